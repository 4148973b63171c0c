source [file dirname [info script]]/corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $results/7_1_global_route.guide

# PIN VIAS
# The router reached 19 of the walker's 398 M5 pins on its north edge from the next
# track, by a V5 via up to an M6 jog and a V5 via down onto the pin. That via's M5
# enclosure is wider than the 0.024 um pin, so pin and enclosure make one M5 shape that
# is not a rectangle: the top's router marks it (Rect Only, a rule of the M5 layer) where
# its wire lands on the pin, and the jog's metal lies beside the pin where the abstract
# shows no shape of the pin's net. A V5 obstruction over every M5 pin keeps each pin's
# wire on the pin's own track.
set block [ord::get_db_block]
set pin_via_obstructions 0
set cut_layer [[ord::get_db_tech] findLayer V5]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      odb::dbObstruction_create $block $cut_layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr pin_via_obstructions
    }
  }
}
puts "detailed route: $pin_via_obstructions V5 obstructions over M5 pins"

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
