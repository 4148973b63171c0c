# A cell of a master that no library holds (FLW 803).
eco_cell {eco_reg_1} SDFHx1_ASAP7_75t_XYZ {{D} {d_in} {SE} {scan_en}}
