source [file dirname [info script]]/common.tcl

read_physical_libraries
load_stage 5_2_place
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The platform's clock wire estimate is far above M5, where the trunks run.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}
set_clock_wire_rc
estimate_parasitics -placement

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. They are taken off the tree here and hung on it
# again after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]} {
    utl::error FLW 111 "[$inst getName]/clk is not on the coarse gate's clock"
  }
  lappend sram_pins [list $inst $pin $net]
  $pin disconnect
  puts "[$inst getName]/clk taken off [$net getName]"
}

# TREE
# The coarse gate sits beside the clk pin, so the gated tree starts at the root.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# SRAMS ONTO THE REGISTER TREE
# Each SRAM goes on the nearest net of the coarse gate's register tree that
# drives only buffers, one level or more above the registers, so that it is
# clocked at the early end of the window. The builder's separate tree for the
# leaf gates and every net behind a leaf gate are left out.
# Returns {net has_gate} for the net and every buffered net below it.
proc clock_subtree {net} {
  set found {}
  set has_gate 0
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set child [[$inst findITerm Y] getNet]
      if {$child eq "NULL"} continue
      set below [clock_subtree $child]
      if {[lindex $below end 1]} {
        set has_gate 1
      }
      lappend found {*}$below
    } else {
      set drives_sinks 1
      if {[string match ICG* $master]} {
        set has_gate 1
      }
    }
  }
  lappend found [list $net $has_gate $drives_sinks]
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set gated_root [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]
set trunks {}
foreach entry [clock_subtree $gated_root] {
  lassign $entry net has_gate drives_sinks
  if {!$has_gate && !$drives_sinks} {
    lappend trunks $net
  }
}
if {![llength $trunks]} {
  utl::error FLW 112 "no register trunk found below [$gated_root getName]"
}
puts "[llength $trunks] register trunk nets below [$gated_root getName]"

foreach entry $sram_pins {
  lassign $entry inst pin
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set best ""
  set best_distance 0
  foreach net $trunks {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[$inst getName]/clk on [$best getName]"
}
estimate_parasitics -placement

# LEGALIZATION
detailed_placement

# PROPAGATED CLOCKS
# The port budgets are measured against the built tree, so the SDC is read
# again now. Reading it resets the clock wire estimate.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints_complete

# REPORTS
proc latency_stats {pins} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
    }
  }
  if {![llength $times]} {
    utl::error FLW 110 "no clock arrival found on [llength $pins] pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] ne ""} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach entry $sram_pins {
  lassign $entry inst
  lappend macro_pins [get_pins [$inst getName]/clk]
}
lassign [latency_stats $register_pins] register_min register_mean register_max registers
lassign [latency_stats $macro_pins] macro_min macro_mean macro_max macros

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [open $reports/6_cts_summary.txt w]
puts $summary "corner slow"
puts $summary [format "register_clock_pins %d" $registers]
puts $summary [format "register_insertion_min_ps %.1f" $register_min]
puts $summary [format "register_insertion_mean_ps %.1f" $register_mean]
puts $summary [format "register_insertion_max_ps %.1f" $register_max]
puts $summary [format "register_skew_ps %.1f" [expr {$register_max - $register_min}]]
puts $summary [format "sram_clock_pins %d" $macros]
puts $summary [format "sram_insertion_min_ps %.1f" $macro_min]
puts $summary [format "sram_insertion_mean_ps %.1f" $macro_mean]
puts $summary [format "sram_insertion_max_ps %.1f" $macro_max]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "placed_cells %d" $cells]
puts $summary [format "clock_buffers %d" $clock_buffers]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" $utilization]
close $summary
puts [exec cat $reports/6_cts_summary.txt]

report_clock_skew -setup -digits 1 > $reports/6_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold_paths.txt

save_stage 6_cts
