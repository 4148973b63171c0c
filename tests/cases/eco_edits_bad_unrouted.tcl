# A new net that the global route leaves without guides (FLW 807).
set unrouted {eco_net_1}
eco_net {eco_net_1}
eco_cell {eco_buf_1} BUFx2_ASAP7_75t_R {{A} {d_in} {Y} {eco_net_1}}
eco_connect {f1} {D} {eco_net_1}
