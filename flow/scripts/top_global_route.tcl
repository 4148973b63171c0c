source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYERS
# Signals route on M2 to M7 and clocks from M3 up; M8 and M9 carry power only. M2 and M3
# carry the pin access of every cell, so they keep more of their tracks free, as in the
# partitions. M4 to M7 have no cell pins, and over the partitions M5 to M7 are the top's
# only layers: the response and fill buses (four 256-bit response buses, the fill bus to
# every bank) need about 900 vertical tracks at mid-height on each side against about 625
# in a 12 um channel, so the rest must cross over the partitions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# ROUTE
# The global router merges a block's obstructions on each layer into their bounding box,
# so a partition's M5 and M6, where its abstract gives only its own shapes, counted as
# wholly blocked: with the partitions' free M5 and M6 tracks so hidden, the top's global
# route overflowed by 89,341 after 20 iterations (runs: Top level from placement to GDS).
# The router takes another class's obstructions shape by shape. For the route itself the
# partitions' masters are therefore given the class CORE, after pin access has been
# computed for them as blocks, and BLOCK again before anything else runs. The detailed
# router reads the same shapes in either class.
pin_access
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    dict set partition_masters [$master getName] $master
  }
}
dict for {name master} $partition_masters {
  $master setType CORE
}

# The router writes a congestion report only where it leaves overflow, so the reports of
# an earlier run are removed first. The west mouth's count below read seven markers from
# such files after a route that had none.
set congestion_reports [lmap name {7_1_congestion 7_1_congestion_repair 7_1_congestion_timing} {
  file join $reports $name.rpt
}]
file delete {*}[glob -nocomplain $reports/7_1_congestion*.rpt]
global_route -congestion_iterations 20 -verbose \
  -congestion_report_file [lindex $congestion_reports 0]
dict for {name master} $partition_masters {
  $master setType BLOCK
  if {![$master isBlock]} {
    utl::error FLW 710 "partition master $name is not a block again after global route"
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion_reports 1]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [lindex $congestion_reports 2]
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# WEST MOUTH
# The work request and run descriptor pins enter between the two west banks at one-track
# spacing on M4 and M6. Each net's guides that cross the cut halfway along the mouth are
# counted against the tracks across it, layer by layer.
save_stage 7_1_global_route
write_guides $results/7_1_global_route.guide

set bank0 [[$block findInst u_bank0] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set mouth_x [expr {[$bank0 xMax] / 2}]
set mouth_y0 [$bank2 yMax]
set mouth_y1 [$bank0 yMin]
set crossings {}
set handle [open $results/7_1_global_route.guide]
set net ""
while {[gets $handle line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {$x0 <= $mouth_x && $x1 >= $mouth_x && $y0 < $mouth_y1 && $y1 > $mouth_y0} {
      dict set crossings $layer $net 1
    }
  } elseif {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
}
close $handle
set mouth [open $reports/7_1_west_mouth.txt w]
puts $mouth [format "west mouth: cut at x %.3f um, y %.3f to %.3f um" \
  [expr {double($mouth_x) / $dbu}] [expr {double($mouth_y0) / $dbu}] [expr {double($mouth_y1) / $dbu}]]
puts $mouth [format "%-6s %6s %6s %6s" layer nets tracks use]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set nets [expr {[dict exists $crossings $layer_name] ? [dict size [dict get $crossings $layer_name]] : 0}]
  if {[$layer getDirection] ne "HORIZONTAL"} {
    puts $mouth [format "%-6s %6d %6s %6s" $layer_name $nets - -]
    continue
  }
  set grid [[$block findTrackGrid $layer] getGridY]
  set tracks [llength [lmap y $grid {expr {$y > $mouth_y0 && $y < $mouth_y1 ? 1 : [continue]}}]]
  puts $mouth [format "%-6s %6d %6d %5.0f%%" $layer_name $nets $tracks [expr {100.0 * $nets / max($tracks, 1)}]]
}
set markers 0
foreach file $congestion_reports {
  if {![file exists $file]} continue
  set text [read [set report [open $file]]]
  close $report
  foreach {all x0 y0 x1 y1} [regexp -all -inline {\(\s*([0-9.]+),\s*([0-9.]+)\s*\)\s*-\s*\(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $text] {
    if {$x0 * $dbu <= [$bank0 xMax] && $y1 * $dbu >= $mouth_y0 && $y0 * $dbu <= $mouth_y1} {
      incr markers
    }
  }
}
puts $mouth "overflow markers in the mouth: $markers"
close $mouth
puts [exec cat $reports/7_1_west_mouth.txt]

# REPORTS
set summary [open $reports/7_1_global_route_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
puts [exec cat $reports/7_1_global_route_summary.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_1_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_electrical.txt
