# The OR that the patched netlist loads into r0, which the check takes.
eco_net {eco_net_1}
eco_cell {eco_1} OR2x2_ASAP7_75t_R {{A} {a} {B} {b} {Y} {eco_net_1}}
eco_connect {r0} {D} {eco_net_1}
