source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $results/7_1_global_route.guide

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)
# The router's last passes on a few stubborn tiles at the partitions' edges ran 25 minutes
# each without progress, so the passes are capped. What is left is sorted below.
detailed_route \
  -or_seed 42 \
  -droute_end_iter 45 \
  -output_drc $reports/7_2_route_drc.rpt \
  -output_maze $results/7_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/7_2_antennas.txt

# LEFT-OVER VIOLATIONS
# Markers against a partition's abstract are listed, and any other stops the flow
# (flow/scripts/route_markers.tcl).
source [file dirname [info script]]/route_markers.tcl
lassign [route_markers $reports/7_2_route_drc.rpt] abstract others
set file [open $reports/7_2_route_abstract.txt w]
puts $file "[llength $abstract] violations against partition abstracts, $others others"
puts $file [join $abstract \n]
close $file
if {$others} {
  utl::error FLW 311 "$others router violations outside the partitions' abstracts"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_2_detailed_route
