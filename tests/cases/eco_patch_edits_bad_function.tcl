# A NOR where the patched netlist has an OR, which the check must find.
eco_net {eco_net_1}
eco_cell {eco_1} NOR2x1_ASAP7_75t_R {{A} {a} {B} {b} {Y} {eco_net_1}}
eco_connect {r0} {D} {eco_net_1}
