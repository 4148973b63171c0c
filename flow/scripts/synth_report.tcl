source [file dirname [info script]]/common.tcl

read_physical_libraries
read_verilog $results/1_2_yosys.v
link_design $design

# CELL COUNT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 tie 0 buffers 0]
set areas [dict create cells 0.0 flops 0.0 macros 0.0]
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[string match TIE* $name]} {
    dict incr counts tie
  }
  if {[regexp {^BUF} $name]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr vt $flavour
  }
}

set report [open $reports/synth_cells.txt w]
foreach key {cells flops clock_gates macros tie buffers} {
  puts $report [format "%-16s %8d" $key [dict get $counts $key]]
}
foreach key {cells flops macros} {
  puts $report [format "%-16s %10.1f um2" ${key}_area [dict get $areas $key]]
}
# Each flop grows to its scan twin (SDFHx1 0.365 um2 against DFFHQNx1 0.292 um2).
set scan_area [expr {[dict get $areas cells] + 0.25 * [dict get $areas flops]}]
puts $report [format "%-16s %10.1f um2" cells_area_scan $scan_area]
dict for {flavour count} $vt {
  puts $report [format "%-16s %8d" vt_$flavour $count]
}
close $report
puts [exec cat $reports/synth_cells.txt]
