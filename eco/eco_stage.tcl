# The top times its partitions through their views, which only its corner script reads.
set flow_scripts [file normalize [file dirname [info script]]/../flow/scripts]
if {[info exists ::env(PARTITION_SLOW_LIBS)]} {
  source $flow_scripts/top_corners.tcl
} else {
  source $flow_scripts/corners.tcl
}
set start [clock seconds]

read_physical_libraries
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/eco

# BASE PARASITICS
# The repair below times the nets that the ECO leaves alone on their extracted wires and
# estimates only the nets that change. Extraction rewrites each net's wire in an order that
# the detailed router then reads as broken, so a database is extracted in a session of its
# own.
proc extract_spef {database spef} {
  global results
  set script $results/eco/extract.tcl
  set handle [open $script w]
  puts $handle [list read_db $database]
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $handle [list write_spef $spef]
  close $handle
  exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
}
extract_spef $::env(ECO_BASE) $results/eco/base.spef
read_spef -corner slow $results/eco/base.spef
read_spef -corner fast $results/eco/base.spef

proc is_register {master} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# BASE NETLIST
# Every cell with its place and signal nets, the ports, and the outputs of the macros and
# partitions, for the patch writer.
set handle [open $results/eco/base_cells.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $handle "port [$bterm getName] [string tolower [$bterm getIoType]]\
    [expr {$net eq "NULL" ? "" : [$net getName]}]"
}
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] $master
  }
  puts $handle "cell [$inst getName] [$master getName] [join [centre_of $inst]]"
  foreach iterm [signal_iterms $inst] {
    puts $handle "pin [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
  }
}
dict for {name master} $macro_masters {
  set outputs [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }]
  puts $handle "output $name [join $outputs]"
}
close $handle

# PATCH
# eco/eco_patch.py matches the patched netlist's nets to the database's by function and
# writes the cells to copy and the pins to reconnect.
exec python3 [file dirname [info script]]/eco_patch.py --database $results/eco/base_cells.txt \
  --patched $::env(ECO_NETLIST) --top $design --liberty {*}$::env(WC_NLDM_LIB_FILES) \
  --edits $results/eco/edits.tcl --report $reports/eco_patch.json >@ stdout 2>@ stderr

# SCAN CHAINS OF THE BASE
# Each chain is followed from its scan_in port through the SI pins, across any buffers on
# the way, to the flop of each chain position.
proc serial_next {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
      set next [serial_next $net]
      if {[llength $next] != 1} break
      set flop [lindex $next 0]
      lappend flops [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}

set chain_of [dict create]
set base_chains [trace_chains]
dict for {chain flops} $base_chains {
  foreach name $flops {
    dict set chain_of $name $chain
  }
}
puts "eco: [dict size $chain_of] flops on [dict size $base_chains] scan chains"

# ROUTED STATE
remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_terms $net]
  }
}
set routing_layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)]
set_routing_layers {*}$routing_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# The global router merges a block's obstructions into their bounding box, so the top's
# partitions take the class CORE while it builds its grid (flow/scripts/top_global_route.tcl).
set partition_masters [dict filter $macro_masters script {name master} {
  expr {![string match fakeram* $name]}
}]
dict for {name master} $partition_masters {
  $master setType CORE
}
global_route -start_incremental -allow_congestion
dict for {name master} $partition_masters {
  $master setType BLOCK
}

# EDITS
set new_cells {}
set released {}
set clock_joins {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 801 "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    utl::error FLW 802 "eco: net $name exists"
  }
}

proc eco_cell {name master_name connections} {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 803 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 804 "eco: cell $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_cells $inst
}

proc eco_connect {name pin net} {
  global released
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

proc eco_port {name net} {
  global released
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    lappend released [$bterm getNet]
    $bterm disconnect
  }
  $bterm connect [find_net $net]
}

proc eco_clock {name pin leaves} {
  global clock_joins
  lappend clock_joins [list $name $pin $leaves]
}

source $results/eco/edits.tcl

# SWEEP
# Logic of the base that drove only the reconnected pins is removed, back to the registers,
# macros and logic that still have loads.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
set pending $released
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[$net isSpecial] || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [is_register [$driver getMaster]]} continue
  set busy 0
  foreach iterm [signal_iterms $driver] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [has_loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [signal_iterms $driver] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
puts "eco: [llength $new_cells] cells added, $swept cells of the base swept"

# PLACEMENT
# Each new cell starts at the mean of the cells and ports it connects to, and the new cells
# are then moved to the mean of their neighbours until they settle. Nets of more than 24
# pins (scan enable, ties and clocks) do not pull.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set fixed_points [dict create]
set new_neighbours [dict create]
foreach inst $new_cells {
  set points {}
  set neighbours {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend neighbours $other_inst
      } else {
        lappend points [centre_of $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set fixed_points [$inst getName] $points
  dict set new_neighbours [$inst getName] $neighbours
}
set all_points [concat {*}[dict values $fixed_points]]
if {![llength $all_points]} {
  set core [$block getCoreArea]
  set all_points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
}
proc mean_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set position [dict create]
foreach inst $new_cells {
  set points [dict get $fixed_points [$inst getName]]
  dict set position [$inst getName] [mean_of [expr {[llength $points] ? $points : $all_points}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $fixed_points $name]
    foreach other [dict get $new_neighbours $name] {
      lappend points [dict get $position [$other getName]]
    }
    if {[llength $points]} {
      dict set position $name [mean_of $points]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register or clock gate joins the leaf net of its clock whose nearest register is
# closest, so that the tree gets no new buffer.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input_term [$driver findITerm $input]
    if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
      return ""
    }
    set net [$input_term getNet]
  }
}

# The sinks of each leaf are listed with their centres when the leaf is first read, and the
# lists follow the joins, so that the search reads no database object.
set sinks [dict create]
proc join_clock {name pin leaves} {
  global released sinks
  set inst [[ord::get_db_block] findInst $name]
  lassign [centre_of $inst] x y
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    if {![dict exists $sinks $leaf]} {
      set entries {}
      foreach iterm [[find_net $leaf] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend entries [list [$iterm getInst] {*}[centre_of [$iterm getInst]]]
        }
      }
      dict set sinks $leaf $entries
    }
    foreach entry [dict get $sinks $leaf] {
      lassign $entry sink sink_x sink_y
      if {$sink eq $inst} continue
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 805 "eco: no clock leaf for $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released $old
    if {[dict exists $sinks [$old getName]]} {
      dict set sinks [$old getName] \
        [lsearch -all -inline -exact -index 0 -not [dict get $sinks [$old getName]] $inst]
    }
    $iterm disconnect
  }
  $iterm connect [find_net $best]
  dict set sinks $best [linsert [dict get $sinks $best] 0 [list $inst $x $y]]
}

foreach join $clock_joins {
  join_clock {*}$join
}
set clock_cells [llength $clock_joins]

# SCAN
# A new scan flop goes into the chain of the nearest chained flop of its clock, just ahead
# of it: it takes that flop's serial input and drives it with its QN. Each flop inverts, so
# the chain's length sets its polarity, and the chain report gives the new lengths.
# The chained flops are listed by clock root with their centres once, so that the search for
# each new flop reads no database object.
set roots [dict create]
proc root_of {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_root $net]
  }
  return [dict get $roots $name]
}

set chained [dict create]
foreach name [dict keys $chain_of] {
  set flop [$block findInst $name]
  dict lappend chained [root_of $flop] [list $flop {*}[centre_of $flop]]
}

# A chained flop on the new flop's own clock leaf comes first, since a serial connection
# between two leaves takes their skew as a hold miss (-10.1 ps at u_front.in_entry[44]/SI
# behind u_split.record_write in the first trial).
proc stitch_scan {inst} {
  global chained chain_of
  set root [root_of $inst]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [centre_of $inst] x y
  set best ""
  set best_distance Inf
  if {[dict exists $chained $root]} {
    foreach entry [dict get $chained $root] {
      lassign $entry flop flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {[[$flop findITerm CLK] getNet] ne $leaf} {
        set distance [expr {$distance + 1e12}]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $flop
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 806 "eco: no scan chain on the clock of [$inst getName]"
  }
  set serial [$best findITerm SI]
  set feed [$serial getNet]
  $serial disconnect
  [$inst findITerm SI] connect $feed
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    [$inst findITerm QN] connect $output
  }
  $serial connect $output
  dict set chain_of [$inst getName] [dict get $chain_of [$best getName]]
  dict lappend chained $root [list $inst $x $y]
}

set stitched 0
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  stitch_scan $inst
  incr stitched
}

# SCAN ENABLE
# The patch connects the SE pins of new flops and clock gates to the scan_en port's own net,
# which then reached 950 ps of slew on the walker. Each takes instead the scan enable leaf of
# the nearest flop of the base whose SE pin is not on the port's net.
set scan_port_net [[$block findBTerm scan_en] getNet]
set enable_leaves {}
foreach name [dict keys $chain_of] {
  set flop [$block findInst $name]
  if {[dict exists $new_names $name]} continue
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || $net eq $scan_port_net} continue
  lappend enable_leaves [list $net {*}[centre_of $flop]]
}
set enable_joins 0
foreach inst $new_cells {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] ne $scan_port_net} continue
  lassign [centre_of $inst] x y
  set best ""
  set best_distance Inf
  foreach entry $enable_leaves {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  incr enable_joins
}
puts "eco: $enable_joins scan enable pins moved from the scan_en port net to the nearest leaf"

# REPAIR OF THE NEW LOGIC
# The new cells are copies at the smallest drive, placed at the mean of their neighbours, and
# the base drivers they load were sized without them. The resizer may change only the new
# cells, the nets that the ECO made or changed, and the cells of the base on those nets;
# every other cell and net is held. Clock and scan enable nets are held too, although new
# flops joined them, so that no register is sized. Wires are estimated from the placement,
# as in the repair stage, with margins for the routing that follows. Each cell it adds and
# each cell of the base it sizes counts in the ECO's instance count.
set setup_margin 15
set hold_margin 5
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set enable_nets [[$iterm getNet] getName] 1
  }
}
set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $enable_nets $name]} continue
  set new_pins 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set new_pins 1
      break
    }
  }
  if {$new_pins || ![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
    dict set changed_nets $name 1
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set boundary 0
  foreach iterm [signal_iterms $inst] {
    if {[dict exists $changed_nets [[$iterm getNet] getName]]} {
      set boundary 1
      break
    }
  }
  if {!$boundary} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [dict size $changed_nets] nets open to the repair"
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 100000 [current_design]
est::set_parasitics_src placement
# Every cell of the base that the resizer sized would count in the ECO's instance count,
# and on the first repair trial it swapped 44 of them to SLVT, so each goes back to its
# master after each repair. The new cells keep their sizes.
set base_resized 0
proc set_back_base {} {
  global routed base_resized
  set block [ord::get_db_block]
  dict for {name cell} $routed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $cell 0]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $cell 0]]
      incr base_resized
    }
  }
}

# A repair that stops (RSZ-3006 on a net whose loads it could not split, say) leaves its
# changes so far, and the steps after it go on.
proc repair_step {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "eco: [lindex $args 0] stopped: $message"
  }
}

# The timer's worst slack goes stale over the edits of the repair. On the frozen walker it
# read -1106.8 ps after the delay cells, where the worst path read -55.9 ps, so every delay
# is computed again before the figures are read.
proc repair_slacks {} {
  sta::delays_invalid
  list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]
}

repair_step repair_design -slew_margin 15 -cap_margin 10
puts [format "eco: after the design repair setup %.1f ps (slow), hold %.1f / %.1f ps (slow / fast)" \
  {*}[repair_slacks]]

# repair_timing switches to estimates from global routes when every net has wires, and its
# rebuffering then stops on RSZ-0074, so the check answers that the design is not routed.
rename design_is_routed routed_check
proc design_is_routed {args} {
  return 0
}
# The timing repairs then change only the new cells and the nets they drive: every cell of
# the base is held, and so is every net that a cell of the base drives, where a buffer would
# have to move pins of held cells (RSZ-3009 at u_slots.g_slot[11].vf[2]). Pin swaps and gate
# clones would move pins of held nets (ODB-0372).
set_back_base
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set new_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $routed [[$iterm getInst] getName]]} {
      set new_driver 1
    }
  }
  if {!$new_driver} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Sizing first, with every base cell held. A buffer in front of the base loads of a new net
# cannot go in while those loads are held: on the tenth closure pass's trial the first such
# buffer stopped the whole repair (RSZ-3006 on eco_net_306, ODB-1211), and setup stayed at
# -172 ps before the hold repair and -304 ps after routing.
repair_step repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_buffering
set_back_base
# Then buffering, with the base cells free so that their input pins can move onto a new
# buffer's net. The nets that base cells drive stay held, no cell is swapped to another
# threshold voltage or sized down, and any base cell that the resizer sized goes back to its
# master.
set base_held {}
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend base_held $inst
  }
}
repair_step repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap -skip_size_down
set_back_base
foreach inst $base_held {
  $inst setDoNotTouch 1
}
puts [format "eco: after the setup repair setup %.1f ps (slow)" [lindex [repair_slacks] 0]]
repair_step repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent 1
set_back_base
rename design_is_routed ""
rename routed_check design_is_routed

foreach item $held {
  $item setDoNotTouch 0
}

# DELAY CELLS
# Hold repair can leave endpoints short, among them the serial inputs that the new flops
# now drive. Each gets a delay cell on the load pin of its worst hold path with the most
# setup slack, on a net that the ECO made or changed or at a new cell's own pin. A pin of
# the base on a port's net is left alone, as in the repair stage. HB1xp67 adds about 36 ps
# at SS.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_setup_guard 50
set delay_cells 0

# A delay cell that leaves its endpoint short takes a larger size, HB2xp67 up to HB4xp67
# (about 106 ps at SS), before another goes in, while the setup slack at its output keeps the
# setup margin. Every cell counts in the ECO's instance count, and on the frozen walker
# chains of two and three HB1xp67 in front of the new held_entry_write registers, which
# take the response ports' data directly, were 19 of the 21 delay cells. The sizes are
# tried in turn and the smallest that ends the miss is kept, or else the one with the best
# hold slack: in front of these registers HB2xp67 read 1 to 9 ps worse than HB1xp67. A swap
# changes the timing graph's edges, so the worst path is found again after every try.
set delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc size_up_delay_cell {inst endpoint} {
  global delay_sizes setup_margin hold_margin
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $delay_sizes $master]
  if {$index < 0} {
    return 0
  }
  set best $master
  set best_hold [get_property $endpoint slack_min]
  foreach size [lrange $delay_sizes $index+1 end] {
    replace_cell $name $size
    set hold [get_property $endpoint slack_min]
    if {[get_property [sta::find_pin $name/Y] slack_max] >= $setup_margin && $hold > $best_hold + 0.1} {
      set best $size
      set best_hold $hold
      if {$hold >= $hold_margin} break
    }
  }
  if {[[$inst getMaster] getName] ne $best} {
    replace_cell $name $best
  }
  expr {$best ne $master}
}

# The path ends go stale with the first cell, so the endpoints are listed by name first.
set short [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.1}]] {
  get_full_name [$path_end pin]
}]
foreach endpoint_name $short {
  set endpoint [sta::find_pin $endpoint_name]
  set cell NULL
  set inserted 0
  while {$inserted < 3} {
    if {$cell ne "NULL" && [get_property $endpoint slack_min] < $hold_margin &&
        [size_up_delay_cell $cell $endpoint]} continue
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $hold_margin} break
    set best ""
    set best_slack $delay_setup_guard
    foreach pin [[$path_end path] pins] {
      if {![$pin is_load]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      set base_pin [dict exists $routed [$inst getName]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ($base_pin && [llength [$net getBTerms]]) ||
          ($base_pin && ![dict exists $changed_nets [$net getName]])} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best $pin
        set best_iterm $iterm
        set best_slack $slack
      }
    }
    if {$best eq "" || [catch {insert_buffer -load_pins $best -buffer_cell $delay_cell \
                                 -buffer_name eco_hold_cell -net_name eco_hold_net} message]} break
    incr delay_cells
    incr inserted
    set cell NULL
    foreach iterm [[$best_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
  }
}

# The cells that the resizer added join the new cells, and a base cell that changed master
# would count as moved.
set repair_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name] || [[$inst getMaster] isFiller]} continue
  if {![dict exists $routed $name]} {
    lappend new_cells $inst
    dict set new_names $name 1
    incr repair_cells
  }
}
puts "eco: $repair_cells cells from the repair, $delay_cells of them delay cells, $base_resized base cells\
  sized and set back"
puts [format "eco: after repair setup %.1f ps (slow), hold %.1f / %.1f ps (slow / fast)" \
  {*}[repair_slacks]]

# LEGALIZATION
# Every cell of the base is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_names $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# A net loses its wires when its pins changed, or one of its cells is new, moved or sized.
set touched [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name] || [[$inst getMaster] isFiller]} continue
  if {[lrange [dict get $routed $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend moved $inst
  }
}
foreach inst [concat $new_cells $moved] {
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion
global_connect

# Fails on a net of several pins that the incremental global route left without guides.
proc check_route_guides {} {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1 &&
        [llength [$net getGuides]] == 0} {
      puts "eco: net [$net getName] has neither wires nor guides"
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 807 "eco: $unguided nets have neither wires nor guides"
  }
}
check_route_guides

# ROUTE
# A kept net that ends on a pin exactly at a gcell line, with every access point of the pin
# across it, stops a router worker that starts at that line (DRT-1231 at the SE pin of
# u_merge.u_records.entry[287] on net8681 in the first run on the frozen walker). Such nets
# lose their wires and are routed again from their guides, as in the repair stage.
source $flow_scripts/gcell_edge_nets.tcl
set edge_nets [gcell_edge_nets $block]
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $edge_nets] nets ending on a pin at a gcell line routed again"

# A second detailed_route in one session starts from the router's own copy of the design.
# In the first run on the frozen walker, the route again after DRT-1231 kept the 835 markers
# that the stopped route had left, through 60 iterations. So the route reads the database in
# an OpenROAD session of its own, which also fills and saves the stage. After DRT-1231 the
# pin's net loses its wires too, and a new session routes again.
write_db $results/eco/6_eco_placed.odb
set retry_nets {}
set route_script $results/eco/route.tcl
set route_log $results/eco/route.log
for {set sessions 1} {1} {incr sessions} {
  set handle [open $route_script w]
  puts $handle [list source $flow_scripts/common.tcl]
  puts $handle [list read_db $results/eco/6_eco_placed.odb]
  puts $handle [list foreach name $retry_nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }]
  puts $handle [list set_routing_layers {*}$routing_layers]
  puts $handle [list detailed_route -or_seed 42 -output_drc $reports/eco_route_drc.rpt -verbose 1]
  puts $handle [list filler_placement $::env(FILL_CELLS)]
  puts $handle "global_connect"
  puts $handle "check_placement -verbose"
  puts $handle "check_supply_pins"
  puts $handle "save_stage 6_final"
  puts $handle [list write_def $results/6_final.def]
  close $handle
  file delete -force $reports/eco_route_drc.rpt $results/6_final.odb
  catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [thread_count] \
           $route_script > $route_log 2>@1}
  set handle [open $route_log]
  set output [read $handle]
  close $handle
  puts $output
  if {[file exists $results/6_final.odb]} break
  if {$sessions >= 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    utl::error FLW 809 "eco: the detailed route failed in session $sessions (see $route_log)"
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 810 "eco: no net at $pin_name"
  }
  lappend retry_nets [[$iterm getNet] getName]
  puts "eco: no access point at $pin_name, net [[$iterm getNet] getName] routed again in a new session"
}
file delete $results/eco/6_eco_placed.odb
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set handle [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# HAND-OFF FILES
# This session holds the netlist without fillers or wires, which the route session saved.
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc $results/6_final.sdc

# CHAIN REPORT
# A partition's chains are traced again. The top's report keeps the base's rows, with the
# new lengths of its own chains and the lengths of the partitions' chains from their ECO
# reports (ECO_PARTITION_CHAINS: instance and report, in pairs).
set chains [trace_chains]
set report [open $reports/scan_chains.txt w]
if {![info exists ::env(ECO_BASE_CHAINS)]} {
  dict for {chain flops} $chains {
    puts $report "chain $chain [llength $flops] flops [lindex $flops 0] [lindex $flops end]"
  }
} else {
  set partition_lengths [dict create]
  foreach {instance path} $::env(ECO_PARTITION_CHAINS) {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^chain (\d+) (\d+) flops} $line -> chain length]} {
        dict set partition_lengths "$instance/scan_in\[$chain\]" $length
      }
    }
    close $handle
  }
  set handle [open $::env(ECO_BASE_CHAINS)]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s+\S+\s+)(\S+)( \.\.\. )(\S+)$} $line -> chain clock \
           length middle first dots last]} {
      if {[dict exists $partition_lengths $first]} {
        set length [dict get $partition_lengths $first]
      } elseif {[dict exists $chains $chain]} {
        set flops [dict get $chains $chain]
        set length [llength $flops]
        set first [lindex $flops 0]
        set last [lindex $flops end]
      }
      set line "$chain$clock$length$middle$first$dots$last"
    }
    puts $report $line
  }
}
close $report

# EXTRACTION AND TIMING
extract_spef $results/6_final.odb $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

set summary [open $reports/eco_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "cells_added [llength $new_cells]"
puts $summary "repair_cells $repair_cells"
puts $summary "hold_delay_cells $delay_cells"
puts $summary "base_cells_sized_and_set_back $base_resized"
puts $summary "base_cells_moved [llength $moved]"
puts $summary "instances_added_or_moved [expr {[llength $new_cells] + [llength $moved]}]"
puts $summary "cells_swept $swept"
puts $summary "clock_pins_joined $clock_cells"
puts $summary "scan_flops_stitched $stitched"
puts $summary "scan_enable_pins_joined $enable_joins"
puts $summary "nets_routed [dict size $touched]"
puts $summary "gcell_edge_nets_routed [llength $edge_nets]"
puts $summary "route_sessions $sessions"
puts $summary "router_violations $violations"
puts $summary "runtime_s [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/eco_summary.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
if {$violations} {
  utl::error FLW 808 "eco: $violations router violations"
}
