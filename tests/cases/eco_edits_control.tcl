# A new scan flop on clk with a buffer ahead of its data, which the stage takes.
eco_net {eco_net_1}
eco_cell {eco_buf_1} BUFx2_ASAP7_75t_R {{A} {d_in} {Y} {eco_net_1}}
eco_cell {eco_reg_1} SDFHx1_ASAP7_75t_R {{D} {eco_net_1} {SE} {scan_en}}
eco_clock {eco_reg_1} CLK {{clk}}
