source [file dirname [info script]]/common.tcl

read_physical_libraries
load_stage 4_pdn
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# The scan flops are cut into equal chains by horizontal bands and
# threaded through each band in a serpentine of 5 um strips. Each flop's
# SI takes the QN of the one before it, so every chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {5 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 301 "$count scan flops for $chains chains"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_idle_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [$iterm isOutputSignal] &&
        [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set ordered {}
  foreach entry $band {
    lassign $entry inst x y
    set row [expr {($y - [lindex $band 0 2]) / $strip}]
    lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 302 "no scan ports for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [output_net $inst QN]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_idle_ties $tied
  }
  $scan_out connect $previous
  puts $report "chain $chain [llength $ordered] flops [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]"
}
close $report
puts [exec cat $reports/scan_chains.txt]

# PORT BUFFERS
buffer_ports
global_connect

# LEGALIZATION
# Global placement lets cells spill into the macro keep-outs. A first
# legalization here puts them on rows, so that the keep-outs and the
# placement can be held to their rules from this stage on.
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints_complete
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros

report_worst_slack -max
report_tns
save_stage 5_1_global_place
