# A new cell named like a cell of the base (FLW 804).
eco_cell {f1} SDFHx1_ASAP7_75t_R {{D} {d_in} {SE} {scan_en}}
