source [file dirname [info script]]/common.tcl

load_stage 4_pdn
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Only the spine regions and the channels have rows, so the top's cells land there.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/5_place_timing.txt
report_tns >> $reports/5_place_timing.txt
report_worst_slack -min >> $reports/5_place_timing.txt
puts [exec cat $reports/5_place_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt

# Utilization of the top's own rows: standard cells and taps over the core less the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [format "cells %d, cell area %.1f um2, free core %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr {$core_area - $macro_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $utilization
set report [open $reports/5_place_utilization.txt w]
puts $report $utilization
close $report
report_design_area

save_stage 5_2_place
