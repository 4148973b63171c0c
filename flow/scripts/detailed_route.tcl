source [file dirname [info script]]/corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $results/7_1_global_route.guide

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -or_seed 42 \
  -output_drc $reports/7_2_route_drc.rpt \
  -output_maze $results/7_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/7_2_antennas.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_2_detailed_route
