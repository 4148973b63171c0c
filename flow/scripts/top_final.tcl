source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_3_repair
set_propagated_clock [all_clocks]
global_connect
check_supply_pins
set_upper_layer_rc
check_power_grid -net VDD
check_power_grid -net VSS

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

# CLOCK ARRIVALS
# Every register of the top on clk and every partition's clock pin, at each corner, from
# the extracted wires.
proc clock_stats {pins corner} {
  set times {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {$clock eq "clk"} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 701 "no clock arrival on [llength $pins] pins"
  }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $times]
}

sta::worst_slack_cmd max
set block [ord::get_db_block]
set register_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partition_pins [$inst getName] [sta::find_pin [$inst getName]/clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend register_pins [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
  }
}

# REPORTS
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set macro_area [expr {$macro_area + double(max($width, 0)) * max($height, 0) / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
foreach corner {slow fast} {
  lassign [clock_stats $register_pins $corner] low average high count
  puts $summary [format "%s_register_clock_pins %d" $corner $count]
  puts $summary [format "%s_register_insertion_min_ps %.1f" $corner $low]
  puts $summary [format "%s_register_insertion_mean_ps %.1f" $corner $average]
  puts $summary [format "%s_register_insertion_max_ps %.1f" $corner $high]
  puts $summary [format "%s_register_skew_ps %.1f" $corner [expr {$high - $low}]]
  foreach {name pin} $partition_pins {
    puts $summary [format "%s_%s_clock_pin_ps %.1f" $corner $name [lindex [clock_stats [list $pin] $corner] 0]]
  }
}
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# PICTURES
# The whole die with its wires, and the west mouth where the work request and run
# descriptor pins come in. Display controls take effect only in a session that has
# started the GUI.
set bank0 [[$block findInst u_bank0] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set mouth [format "0 %.3f %.3f %.3f" [expr {[$bank2 yMax] / double($dbu) - 4}] \
  [expr {[$bank0 xMax] / double($dbu) + 14}] [expr {[$bank0 yMin] / double($dbu) + 4}]]
gui::show [string map [list @RESULTS@ $results @MOUTH@ $mouth] {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 @RESULTS@/6_final.png
  save_image -area {@MOUTH@} -width 1600 @RESULTS@/6_final_west_mouth.png
}] false
