source [file dirname [info script]]/corners.tcl

read_physical_libraries
load_stage 5_2_place
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PIN CLEARANCE
# The M6 straps run out to the partition's edge to form its supply pins, and
# signal pins placed on the same layer at a strap's height short to it. Each
# such pin moves along its edge to the nearest free track.
proc boxes_overlap {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin &&
                $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

set tech [ord::get_db_tech]
set blocked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend blocked [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {![dict exists $blocked $name]} continue
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spacing [$layer getSpacing]
    set conflict 0
    foreach strap [dict get $blocked $name] {
      if {[boxes_overlap $shape $strap $spacing]} {
        set conflict 1
        break
      }
    }
    if {!$conflict} continue
    set pitch [$layer getPitch]
    set along_y [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set found 0
    for {set step 1} {$step < 200 && !$found} {incr step} {
      foreach sign {-1 1} {
        set offset [expr {$sign * $step * $pitch}]
        lassign $shape x0 y0 x1 y1
        if {$along_y} {
          set candidate [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]]
        } else {
          set candidate [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1]
        }
        set clear 1
        foreach other [concat [dict get $blocked $name] [dict get $pin_boxes $name]] {
          if {$other ne $shape && [boxes_overlap $candidate $other $spacing]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$candidate
          dict lappend pin_boxes $name $candidate
          incr moved
          set found 1
          break
        }
      }
    }
    if {!$found} {
      utl::error FLW 113 "no free track for pin [$bterm getName] on $name"
    }
  }
}
puts "pin clearance: $moved pins moved off the supply straps"

# The platform's clock wire estimate is far above M5, where the trunks run.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}
set_clock_wire_rc
estimate_parasitics -placement

# LEAF GATE SPLIT
# Synthesis gives one leaf gate to each enable, and some drive 260 registers.
# Each such group gets a subtree of its own below the gate, two levels deeper
# than the ungated registers, which spread the first tree's arrivals over 260 ps.
# Gates are cloned here so that each drives one cluster of nearby registers.
set leaf_limit $::env(CTS_LEAF_GATE_SINKS)

# A group is also split while it spans more than leaf_span, so that one gate
# drives it within the clock slew limit.
set leaf_span [expr {12 * [$block getDbUnitsPerMicron]}]

proc split_by_location {iterms limit span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 ||
      ([llength $iterms] <= $limit && max($width, $height) <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_by_location [lrange $sorted $half end] $limit $span]]
}

set clones 0
set split_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_clock_gate.* [$inst getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $leaf_limit $leaf_span]
  if {[llength $groups] < 2} continue
  incr split_gates
  # The gate itself keeps the first group and moves to its centre too. Left where
  # synthesis' placement had put it, it drove its group from up to 35 um away, and the
  # routed bank's 34 clock pins over the slew limit were all behind such gates.
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $groups 0]]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_split$clones"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
}
puts "leaf gates: $split_gates split into $clones more, at most $leaf_limit registers each"

# GATE SIZES
# The coarse gate drives the whole gated tree and each leaf gate up to 12
# registers with no buffer, so both are upsized and take the clock cells' LVT.
set leaf_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_clock_gate.* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  } else {
    $inst swapMaster $leaf_master
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN ENABLE
# Case analysis holds scan_en in the flow's SDC, so no repair so far has
# buffered it, and it reaches every scan flop and clock gate from one port.
# The constant is lifted for one repair of the design rules, after the leaf
# gates are cloned, so that their test enables are counted.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
set_clock_wire_rc
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK ROOT
# The coarse gate is driven straight from the clock pin, and a root buffer
# beside it takes every other sink, so that the gate is not left as a leaf
# of the free-running tree (four levels deep in the walker's first tree).
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set coarse_gate [$block findInst u_clock_gate.u_icg]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
set root_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
  clock_root_free]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $coarse_gate} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $free_net
foreach inst [list $root_buffer $coarse_gate] {
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# TREE
# Trees are built on the free-running net and the coarse gate's net only. The
# SRAMs and the leaf gates share the builder's macro tree, so the SRAMs are
# clocked a gate ahead of the registers, at the early end. Each leaf gate
# drives its registers directly, which saves the two levels that the builder
# would put below it.
set clock_nets [list $free_net [[$coarse_gate findITerm GCLK] getNet]]
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
clock_tree_synthesis \
  -clk_nets $clock_net_names \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# LEGALIZATION
detailed_placement

# PROPAGATED CLOCKS
# The port budgets are measured against the built tree, so the SDC is read
# again now. Reading it resets the clock wire estimate.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
set_propagated_clock [all_clocks]

# BALANCING
# The builder balances the free-running registers against the coarse gate's
# tree by delay chains aimed at its slowest branch, and clocks the leaf gates
# well ahead of their registers. Its delay chains are taken out, and every
# leaf gate or ungated leaf net is then delayed to the latest one: a gate
# with its whole subtree, by buffers at its clock input, so that its enable
# keeps the cycle less one gate and leaf net.
set delay_chain {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_chain [$inst getName]
  }
}
if {[llength $delay_chain]} {
  remove_buffers {*}$delay_chain
}
puts "balancing: [llength $delay_chain] delay buffers of the builder removed"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each register is delayed at its leaf gate, or else at its own leaf net.
proc balance_point {net} {
  set leaf $net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_clock_gate.* [$inst getName]]} break
      return [list gate [$inst getName]]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return [list net [$leaf getName]]
}

proc balance_arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max
  set points {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrivals]} continue
    dict lappend points [balance_point [$iterm getNet]] \
      [sta::time_sta_ui [dict get [lindex $arrivals 1] slow]]
  }
  set means {}
  dict for {point times} $points {
    dict set means $point [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Puts count buffers in series between the net and the given input pins.
# The buffer next to the loads keeps the drive of the leaf driver it stands in
# for. The others are the smallest clock buffer.
proc delay_loads {net loads count location} {
  global block delay_buffers
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set i 0} {$i < $count} {incr i} {
    incr delay_buffers
    set master [expr {$i == 0 && [llength $loads] > 1 ? $strong : $small}]
    set buffer [odb::dbInst_create $block $master balancebuf_$delay_buffers]
    set below [odb::dbNet_create $block balance_net_$delay_buffers]
    $below setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set loads [list [$buffer findITerm A]]
  }
}

# A chain's last buffer drives its loads from their centre. Loads spread
# wider or higher than balance_span_um are split as the leaf gates' groups
# are, and each group gets a chain of its own. On the walker of run 55 one
# chain's last BUFx12 drove 12 registers over 7.6 x 98.8 um, and their clock
# pins saw a 74.8 ps slew at TT against the specification's 60 ps (Clock
# tree). The bank's chains spread 41.6 um at most, so they stay whole.
set balance_span_um 50.0

# The target is the latest point before any buffer goes in. Points that
# share a net and a count share one chain, so that the net's load stays put.
set delay_buffers 0
set buffer_delay_ps 24.0
set target ""
foreach pass {1 2 3} {
  set means [balance_arrivals]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set chains {}
  dict for {point mean} $means {
    set count [expr {int(round(($target - $mean) / $buffer_delay_ps))}]
    if {$count < 1} continue
    lassign $point kind name
    if {$kind eq "gate"} {
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      dict lappend chains [list [[$clock_pin getNet] getName] $count] $clock_pin
    } else {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend chains [list $name $count] $iterm
        }
      }
    }
  }
  set inserted 0
  set split 0
  set span [expr {round($balance_span_um * [$block getDbUnitsPerMicron])}]
  dict for {key all_loads} $chains {
    lassign $key name count
    set net [$block findNet $name]
    set groups [split_by_location $all_loads [llength $all_loads] $span]
    if {[llength $groups] > 1} {
      incr split
      puts [format "balancing: %d loads of %s in %d groups" [llength $all_loads] $name [llength $groups]]
    }
    foreach loads $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      delay_loads $net $loads $count $location
      incr inserted $count
    }
  }
  puts [format "balancing pass %d: target %.1f ps, %d points, %d chains, %d split, %d buffers" \
    $pass $target [dict size $means] [dict size $chains] $split $inserted]
  if {!$inserted} break
  global_connect
  detailed_placement
}
set means [balance_arrivals]
puts [format "balanced: %d points from %.1f to %.1f ps, %d buffers" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  $delay_buffers]

# SRAM CLOCK TAPS
# The SRAMs are meant to be clocked at the early end. On the routed walker the descriptor
# SRAM's clock pin shared a BUFx8 leaf with three leaf gates (41 fF, 106 ps) and was
# clocked 39 ps after the register that captures its read data (u_front.stage_cached,
# setup -25.3 ps; runs: Closure pass, third pass). Where the level asks for it
# (CTS_SRAM_TAPS), an SRAM clock pin that shares its leaf buffer gets a BUFx12 of its
# own, fed from the leaf buffer's input net and placed at the pin.
set sram_taps 0
if {$::env(CTS_SRAM_TAPS)} {
  set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 2} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set feed [[$leaf findITerm A] getNet]
    incr sram_taps
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$sram_taps]
    set tap_net [odb::dbNet_create $block sram_clock_tap_net_$sram_taps]
    $tap_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $tap_net
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    set pin_box [$clock_pin getBBox]
    $tap setLocation [$pin_box xMin] [$pin_box yMin]
    $tap setPlacementStatus PLACED
    puts "sram clock tap: [$inst getName]/clk off [$leaf getName] ([llength [$net getITerms]] pins)"
  }
  if {$sram_taps} {
    global_connect
    detailed_placement
  }
}
puts "sram clock taps: $sram_taps"

# The port delays' reference register is chosen again on the balanced tree.
read_constraints
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold_paths_before_repair.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_paths_before_repair.txt
save_stage 6_cts_tree

# REPAIR
set before_setup_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_setup_repair [$inst getName] 1
}
repair_timing -setup -setup_margin 0

# DELAY CHAINS
# Setup repair can put a light load behind one more buffer each time it rebuffers the
# driver's net. On the sixth closure pass's walker it left 37 BUFx2 in series within 4 um,
# between two flops of one leaf gate (held_context[36] to held_context[52]'s SI pin), about
# 0.8 ns that made the worst setup path after global routing (-59.7 ps). Chains of four or
# more buffers from that repair, each driving one pin and all within 10 um of the chain's
# driver and load, are removed before hold repair.
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return NULL
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
  }
  return NULL
}
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        return $driver
      }
    }
  }
  return NULL
}
set repair_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_setup_repair [$inst getName]] &&
      [regexp {^BUFx[0-9]+f?_ASAP7} [[$inst getMaster] getName]]} {
    dict set repair_buffers [$inst getName] $inst
  }
}
set chain_buffers {}
set chains 0
set micron [$block getDbUnitsPerMicron]
dict for {name inst} $repair_buffers {
  set driver [input_driver $inst]
  if {$driver ne "NULL" && [dict exists $repair_buffers [[$driver getInst] getName]] &&
      [single_load [$driver getInst]] ne "NULL"} continue
  set chain [list $inst]
  set load [single_load $inst]
  while {$load ne "NULL" && [dict exists $repair_buffers [[$load getInst] getName]]} {
    lappend chain [$load getInst]
    set load [single_load [$load getInst]]
  }
  if {[llength $chain] < 4 || $driver eq "NULL" || $load eq "NULL"} continue
  set xs {}
  set ys {}
  foreach member [concat $chain [list [$driver getInst] [$load getInst]]] {
    lassign [$member getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  if {$span > 10.0} continue
  incr chains
  puts "delay chain: [llength $chain] buffers within [format %.1f $span] um into\
    [[$load getInst] getName]/[[$load getMTerm] getName]"
  foreach member $chain {
    lappend chain_buffers [$member getName]
  }
}
# remove_buffers takes instance names as arguments, and with none it removes every buffer.
if {[llength $chain_buffers]} {
  set count [llength [$block getInsts]]
  remove_buffers {*}$chain_buffers
  if {$count - [llength [$block getInsts]] != [llength $chain_buffers]} {
    utl::error FLW 130 "delay chains: [expr {$count - [llength [$block getInsts]]}] buffers\
      removed, [llength $chain_buffers] expected"
  }
  estimate_parasitics -placement
}
puts "delay chains: $chains removed, [llength $chain_buffers] buffers"

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 60
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_constraints_complete

# REPORTS
proc latency_stats {pins corner} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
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
foreach corner {slow fast} {
  lassign [latency_stats $register_pins $corner] register_min register_mean register_max registers
  lassign [latency_stats $macro_pins $corner] macro_min macro_mean macro_max macros
  puts $summary [format "%s_register_clock_pins %d" $corner $registers]
  puts $summary [format "%s_register_insertion_min_ps %.1f" $corner $register_min]
  puts $summary [format "%s_register_insertion_mean_ps %.1f" $corner $register_mean]
  puts $summary [format "%s_register_insertion_max_ps %.1f" $corner $register_max]
  puts $summary [format "%s_register_skew_ps %.1f" $corner [expr {$register_max - $register_min}]]
  puts $summary [format "%s_sram_clock_pins %d" $corner $macros]
  puts $summary [format "%s_sram_insertion_min_ps %.1f" $corner $macro_min]
  puts $summary [format "%s_sram_insertion_mean_ps %.1f" $corner $macro_mean]
  puts $summary [format "%s_sram_insertion_max_ps %.1f" $corner $macro_max]
}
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
