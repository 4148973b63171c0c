source [file dirname [info script]]/corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_3_repair
set_propagated_clock [all_clocks]
global_connect
check_supply_pins

# NAMES
# insert_buffer numbers cells and nets from separate counters, so a repair stage delay cell
# can take the name of another net (hold_delay15795 on the walker), which Yosys refuses in
# the netlist and which leaves that net without parasitics in sign-off. Such cells are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set new ${name}_cell
  for {set suffix 1} {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {incr suffix} {
    set new ${name}_cell$suffix
  }
  $inst rename $new
  incr renamed
}
puts "final: $renamed cells renamed apart from nets of the same name"

save_stage 6_final

# HAND-OFF FILES
# The DEF is what the GDS is streamed from, so routing obstructions stay out of it.
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc $results/6_final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
check_constraints_complete

# REPORTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports/6_final_summary.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold_paths.txt

# PICTURE
save_image -width 1600 $results/6_final.png
