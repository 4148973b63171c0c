# A new scan flop on clk_aux, whose only register is outside every scan chain (FLW 806).
eco_cell {eco_reg_1} SDFHx1_ASAP7_75t_R {{D} {d_in} {SE} {scan_en}}
eco_clock {eco_reg_1} CLK {{clk_aux}}
