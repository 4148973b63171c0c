# A new flop sent to a clock leaf that has no register on it (FLW 805).
eco_net {eco_net_1}
eco_cell {eco_buf_1} BUFx2_ASAP7_75t_R {{A} {clk} {Y} {eco_net_1}}
eco_cell {eco_reg_1} SDFHx1_ASAP7_75t_R {{D} {d_in} {SE} {scan_en}}
eco_clock {eco_reg_1} CLK {{eco_net_1}}
