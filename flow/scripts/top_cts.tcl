source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
load_stage 5_2_place
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(CLOCK_TARGET)

# The top's clock nets are routed mostly on M3 and M4 and around the partitions, not on M5.
# In a trial route of the top, the M5 estimate left the top's registers 31 ps early against
# the routed figure, and the error varied by 12 ps (standard deviation) between registers.
# These values, set against that routed database, put the error under 1 ps in the mean and
# at 5 ps in deviation.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 0.040 -capacitance 0.165
}
set_clock_wire_rc
estimate_parasitics -placement

# PARTITION PIN TARGETS
# Each partition's clock pin arrives at the target less the mean insertion of the partition's
# own registers from its pin. The figure is measured where the views are written, on the same
# database and parasitics (LEVEL_insertion.txt beside the views), and carries the slow view's
# clock tree path, so that a figure of another run is refused. The walker's clock tree stage,
# read before, gave 27 ps more than its routed database (360.9 against 334.2 ps). A view
# written before the partition's tree has its registers at the pin, and its figure is zero.
proc level_of {inst} {
  return [[$inst getMaster] getName]
}

proc report_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^$key\\s+(\\S+)\\s*$" $text -> value]} {
    return $value
  }
  return ""
}

proc view_tree_path {level} {
  foreach lib $::env(PARTITION_SLOW_LIBS) {
    if {[file tail $lib] ne "${level}_slow.lib"} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    if {$start < 0 || ![regexp -start $start \
        {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> value]} {
      utl::error FLW 601 "$lib has no clock tree path on clk"
    }
    return $value
  }
  utl::error FLW 602 "no slow view of $level"
}

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partitions $inst
  }
}
set pin_targets {}
set internal {}
foreach level [lsort -unique [lmap inst $partitions {level_of $inst}]] {
  set file [lsearch -inline -glob $::env(PARTITION_INSERTION) */${level}_insertion.txt]
  if {$file eq "" || ![file exists $file]} {
    utl::error FLW 603 "$level: no ${level}_insertion.txt beside its views"
  }
  set mean [report_value $file slow_register_insertion_mean_ps]
  set tree [view_tree_path $level]
  if {$mean eq "" || [report_value $file slow_clock_tree_path_ps] ne $tree} {
    utl::error FLW 607 "$level: $file is not from the run of the slow view (clock tree path $tree)"
  }
  set source [report_value $file view_source]
  if {$source ne "6_final"} {
    utl::warn FLW 610 "$level: the views come from $source, not from the routed database"
  }
  dict set internal $level [list $mean "from the views of $source, view tree path $tree"]
}
foreach inst $partitions {
  dict set pin_targets [$inst getName] [expr {$target - [lindex [dict get $internal [level_of $inst]] 0]}]
}

# CLOCK GATE SPLIT
# Synthesis gives one leaf gate to each enable, and the fill register's drives 256 registers.
# A coarse gate drives its region's registers wherever placement put them, and the AXI
# gate's reach from the ring region to the north edge: one of its leaf gates in the south
# was fed over a 140 um wire and came 90 ps after the rest. Each gate is cloned so that
# every copy drives one cluster of nearby sinks, and sits in its middle: a leaf gate at
# most 24 registers within 30 um, a coarse gate any number within 60 um. Coarse copies
# are kept few, since their shared enable arrives from the partitions late in the cycle:
# 20 copies within 40 um each left that enable 200 ps short.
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
  if {[llength $iterms] <= $limit && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc move_to_middle {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set coarse_span [expr {60 * $dbu}]
set clones 0
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $gates {
  if {[regexp {u_gate_\w+\.u_icg} [$inst getName]]} {
    set limit 100000
    set span $coarse_span
  } else {
    set limit 24
    set span [expr {30 * $dbu}]
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} continue
  set groups [split_by_location $sinks $limit $span]
  if {[llength $groups] == 1} continue
  move_to_middle $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gclk getName]_split$clones"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    move_to_middle $clone $group
  }
}
puts "clock gates: $clones clones"
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN ENABLE
# Each copy's test enable joins the scan_en net of the gate it was cloned from, which
# placement had already buffered. One placement buffer came to drive 60 enables across the
# AXI region, 0.416 ns of slew after routing. The design rules are therefore repaired again
# with the copies in place, as in the partitions' clock tree stage. The flow's SDC leaves
# scan_en free of case analysis, so the repair sees its nets.
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# HELPERS
proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

# Timing pins of database pins. The database keeps the escapes of bus brackets in a name,
# which the timer's names do not have.
proc sta_pins {iterms} {
  lmap iterm $iterms {
    sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}

# insert_buffer numbers the names it is given, so each new buffer is found by what it returns.
proc buffer_on {net_name cell location name args} {
  set where [expr {[llength $args] ? $args : [list -net [get_nets $net_name]]}]
  set inst [insert_buffer {*}$where -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

set clock_box [[$block findBTerm clk] getBBox]
set port_location [list [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] \
  [expr {[$clock_box yMax] / double($dbu) + 1.0}]]

# BRANCHES
# The core clock is not left to the tree builder's H-tree, which it roots in the middle of
# the die: bank 2's pin came at 350 ps against a target of 250, and registers behind the
# AXI gates and the reset registers at the partitions at up to 594 ps against 500. Every
# sink of the clock port gets a branch of its own from a buffer at the port, with repeaters
# every 60 um: each partition's clock pin, each coarse gate and each copy of it, and each
# cluster of the other sinks (at most 16 within 40 um, behind a buffer in its middle). One
# branch shared by the AXI gate's copies, north and south, brought their registers to
# 591 ps. The tree builder then builds only below the clock gates and on ring_clk.
set port_net [[$block findBTerm clk] getNet]
set branches {}
foreach inst $partitions {
  dict set branches [$inst getName] [list [$inst findITerm clk]]
}
set clustered {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] in [lmap partition $partitions {$partition getMaster}]} continue
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_gate_\w+\.u_icg} [$inst getName]]} {
    dict set branches [$inst getName] [list $iterm]
  } else {
    lappend clustered $iterm
  }
}
set cluster 0
foreach group [split_by_location $clustered 16 [expr {40 * $dbu}]] {
  dict set branches core_[incr cluster] $group
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set local_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
proc new_clock_buffer {master name input location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}
# The port drives one strong buffer, which drives the branches. Driven from the port's own
# BUFx4, 31 branches gave a 155 ps slew.
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set root_net [new_clock_buffer $root_master clock_root $port_net $port_location]
dict for {name iterms} $branches {
  set net [new_clock_buffer $buffer_master clock_branch_$name $root_net $port_location]
  if {[llength $iterms] > 1} {
    set net [new_clock_buffer $local_master clock_local_$name $net [centroid $iterms]]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}
puts "clock branches: [dict size $branches], $cluster of them to clusters of other sinks"

# TREE
# Built with LVT buffers only, the flavour of the partitions' trees, so that the top's
# branches and theirs move together between corners. Left to balance the gates' subtrees
# itself, the builder added 135 delay buffers and put every partition pin near 880 ps, so
# it builds the plain trees only; the delays come afterwards, below.
set tree_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set other_flavours [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL}]
set_dont_use $other_flavours
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
unset_dont_use $other_flavours

# COARSE GATE DRIVERS
# A coarse gate is an ICGx1 that drives its region's whole tree, and the tree builder puts
# that tree's root buffers where the registers are, tens of um away (240 ps and a 440 ps
# slew through the AXI gate in the first run). Each coarse gate gets a strong buffer at its
# output, so that the gate drives one short wire. A buffer there before the tree stops the
# tree builder below it (CTS-0105).
set coarse_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] ||
      ![regexp {u_gate_(\w+)\.u_icg} [$gate getName] -> name]} continue
  dict set coarse_gates $gate gate_$name
  set output [$gate findITerm GCLK]
  buffer_on [[$output getNet] getName] BUFx12_ASAP7_75t_L [centroid [list $output]] clock_gate_$name
}
foreach name {west east axi} {
  if {$name ni [lmap group [dict values $coarse_gates] {string range $group 5 end}]} {
    utl::error FLW 604 "no coarse gate u_gate_$name"
  }
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The port budgets are measured against the built tree, so the SDC is read again now.
# Reading it resets the clock wire estimate.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# The slow corner's latency of a clock pin, midway between its early and late arrival.
proc arrival {iterm} {
  set pin [sta_pins [list $iterm]]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $found {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  utl::error FLW 608 "no clock arrival at [get_full_name $pin]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The group of a clock pin on clk and the coarse gate that it is behind: {gate_NAME GATE},
# or {core ""}. Pins on ring_clk belong to none.
proc trace_clock {iterm} {
  upvar #0 coarse_gates coarse_gates
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [expr {[$bterm getName] eq "clk" ? "core" : ""}] ""]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {"" ""}
    }
    if {[dict exists $coarse_gates $driver]} {
      return [list [dict get $coarse_gates $driver] [$driver getName]]
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return {"" ""}
    }
    set net [$input getNet]
  }
  return {"" ""}
}

proc group_of {iterm} {
  lindex [trace_clock $iterm] 0
}

# Register clock pins on clk by the net that drives them: {net {iterm ...}}.
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {[group_of $clock] eq ""} continue
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  return $leaves
}

proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# The latest leaf of a group's registers, or of those behind one gate of the group.
proc latest_leaf {group {gate ""}} {
  set latest ""
  dict for {net iterms} [register_leaves] {
    lassign [trace_clock [lindex $iterms 0]] leaf_group leaf_gate
    if {$leaf_group ne $group || ($gate ne "" && $leaf_gate ne $gate)} continue
    set value [mean [lmap iterm $iterms {arrival $iterm}]]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Adds one buffer ahead of the given input pin, next to it, and returns the buffer's input.
proc add_delay {iterm cell} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [buffer_on [[$iterm getNet] getName] $cell $location clock_delay \
    -load_pins [sta_pins [list $iterm]]]
  return [$buffer findITerm A]
}

# Gives each inserted buffer the cell that brings its measure closest to its goal. A whole
# stage is about 20 ps, and the cell at the end of a chain sets the remainder: the single
# BUFx4 ahead of u_bank0's pin put it 11 ps over its goal in the trial. Every buffer tries
# one cell at a time, all together, since a swap needs new parasitics. Each entry is
# {instance goal measure cells}.
set fit_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc fit_cells {entries} {
  upvar #0 fit_cells all_cells
  set errors {}
  foreach cell $all_cells {
    foreach entry $entries {
      lassign $entry inst goal measure cells
      if {$cell in $cells} {
        replace_cell [get_cells [$inst getName]] $cell
      }
    }
    refresh
    foreach entry $entries {
      lassign $entry inst goal measure cells
      if {[[$inst getMaster] getName] eq $cell} {
        dict set errors [$inst getName] $cell [expr {abs([{*}$measure] - $goal)}]
      }
    }
  }
  foreach entry $entries {
    lassign $entry inst
    set best ""
    dict for {cell error} [dict get $errors [$inst getName]] {
      if {$best eq "" || $error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell [get_cells [$inst getName]] $best
  }
  refresh
}

# Grows a chain of buffers ahead of a pin until the measure reaches the goal within half a
# stage. The stage delay is measured as the chain grows. Returns the buffers added.
set stage 20.0
proc delay_until {iterm goal measure name} {
  upvar #0 stage stage
  set now [{*}$measure]
  set added 0
  set rounds 0
  while {$goal - $now > $stage / 2} {
    if {[incr rounds] > 20} {
      utl::error FLW 606 "$name stays at $now ps against $goal ps"
    }
    set count [expr {max(1, int(($goal - $now - $stage / 2) / $stage))}]
    for {set index 0} {$index < $count} {incr index} {
      set iterm [add_delay $iterm BUFx2_ASAP7_75t_L]
    }
    incr added $count
    refresh
    set after [{*}$measure]
    if {$after - $now > 1.0} {
      set stage [expr {($after - $now) / $count}]
    }
    set now $after
  }
  return $added
}

# PARTITION AND GATE DELAYS
# Each partition's pin gets a chain ahead of it until it reaches its target. Each coarse
# gate gets one ahead of its clock pin until its latest leaf reaches the target; earlier
# leaves behind it are delayed one by one afterwards.
refresh
set tap_report {}

# The target rises to the latest leaf that a gate's registers reach with no delay of ours,
# or to the latest flat mean that a partition's pin allows, since nothing can make those
# earlier, and so do the partitions' pin targets. Above 560 ps the 590 ps insertion limit
# keeps no margin, and the stage stops.
set natural $target
dict for {gate group} $coarse_gates {
  set latest [latest_leaf $group [$gate getName]]
  if {$latest ne "" && $latest > $natural} {
    set natural $latest
  }
}
foreach inst $partitions {
  set flat [expr {[arrival [$inst findITerm clk]] + [lindex [dict get $internal [level_of $inst]] 0]}]
  if {$flat > $natural} {
    set natural $flat
  }
}
if {$natural > $target} {
  lappend tap_report [format "target raised from %.1f to %.1f ps, the latest gated leaf or partition" $target $natural]
  set target [expr {ceil($natural)}]
  foreach inst $partitions {
    dict set pin_targets [$inst getName] [expr {$target - [lindex [dict get $internal [level_of $inst]] 0]}]
  }
}
if {$target > 560} {
  utl::error FLW 609 "the clock target would be $target ps, too close to the 590 ps insertion limit"
}

set pin_fits {}
set pin_before {}
set pin_added {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set goal [dict get $pin_targets $name]
  set before [arrival $pin]
  dict set pin_before $name $before
  set added 0
  if {$goal - $before > $stage / 2} {
    set first [add_delay $pin BUFx4_ASAP7_75t_L]
    refresh
    set added [expr {1 + [delay_until $first $goal [list arrival $pin] $name]}]
    lappend pin_fits [list [$first getInst] $goal [list arrival $pin] $fit_cells]
  }
  dict set pin_added $name $added
}
if {[llength $pin_fits]} {
  fit_cells $pin_fits
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$inst getName]
  lappend tap_report [format "%-10s goal %6.1f ps, before %6.1f, after %6.1f, %3d buffers" \
    $name [dict get $pin_targets $name] [dict get $pin_before $name] [arrival [$inst findITerm clk]] \
    [dict get $pin_added $name]]
}
dict for {gate group} $coarse_gates {
  set name [$gate getName]
  set before [latest_leaf $group $name]
  if {$before eq ""} continue
  set added [delay_until [$gate findITerm CLK] $target [list latest_leaf $group $name] $name]
  if {$added} {
    set last [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    fit_cells [list [list $last $target [list latest_leaf $group $name] $fit_cells]]
  }
  lappend tap_report [format "%-10s goal %6.1f ps, before %6.1f, after %6.1f, %3d buffers (%s)" \
    $group $target $before [latest_leaf $group $name] $added $name]
}
lappend tap_report [format "%-10s latest leaf %6.1f ps, left to the leaf delays" core [latest_leaf core]]

# LEAF DELAYS
# Inside a group, leaves behind a leaf gate arrive later than those beside it. The registers
# of a leaf more than 8 ps ahead of the target get a buffer of their own, and a chain ahead
# of it. The leaf's other loads, such as a partition's branch, stay where they are. All
# leaves are done in one pass from the measured stage delay, and those still short get
# another pass. Each pass is legalized before it is measured, because a chain's buffers are
# inserted on one spot. In the trial, measured before legalization, leaves moved by up to
# 18 ps between this pass and the end of the stage. The buffer at the registers then takes
# the cell that brings their mean closest.
set leaf_tolerance 8.0
proc leaf_mean {iterms} {
  mean [lmap iterm $iterms {arrival $iterm}]
}
set leaf_inputs {}
set leaf_drivers {}
set leaf_before {}
set leaf_added {}
dict for {net_name iterms} [register_leaves] {
  set now [leaf_mean $iterms]
  if {$target - $now <= $leaf_tolerance} continue
  set cell [expr {[llength $iterms] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set input [[buffer_on $net_name $cell [centroid $iterms] clock_delay -load_pins [sta_pins $iterms]] findITerm A]
  dict set leaf_inputs $net_name [list $input $iterms]
  dict set leaf_drivers $net_name [$input getInst]
  dict set leaf_before $net_name $now
  dict set leaf_added $net_name 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  detailed_placement
  refresh
  set short 0
  dict for {net_name entry} $leaf_inputs {
    lassign $entry input iterms
    set now [leaf_mean $iterms]
    if {$target - $now <= $stage / 2} continue
    incr short
    set count [expr {max(1, round(($target - $now) / $stage))}]
    for {set index 0} {$index < $count} {incr index} {
      set input [add_delay $input BUFx2_ASAP7_75t_L]
    }
    dict set leaf_inputs $net_name [list $input $iterms]
    dict incr leaf_added $net_name $count
  }
  if {!$short} break
}
detailed_placement
refresh
set leaf_fits {}
dict for {net_name inst} $leaf_drivers {
  set iterms [lindex [dict get $leaf_inputs $net_name] 1]
  if {abs([leaf_mean $iterms] - $target) <= 3.0} continue
  set cells [expr {[llength $iterms] > 12 ? [lrange $fit_cells 2 end] : $fit_cells}]
  lappend leaf_fits [list $inst $target [list leaf_mean $iterms] $cells]
}
if {[llength $leaf_fits]} {
  fit_cells $leaf_fits
}
set leaf_report {}
dict for {net_name entry} $leaf_inputs {
  set iterms [lindex $entry 1]
  lappend leaf_report [format "%-40s %3d registers, %6.1f -> %6.1f ps, %3d buffers" $net_name \
    [llength $iterms] [dict get $leaf_before $net_name] [leaf_mean $iterms] [dict get $leaf_added $net_name]]
}
puts "clock groups:\n[join $tap_report \n]"
puts "leaves delayed: [llength $leaf_report]"
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
sta::worst_slack_cmd max
proc corner_stats {iterms corner} {
  set times {}
  foreach iterm $iterms {
    set pin [sta_pins [list $iterm]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {![llength $times]} {
    utl::error FLW 605 "no clock arrival on [llength $iterms] pins"
  }
  list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]
}

set core_pins [concat {*}[dict values [register_leaves]]]
set ring_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[group_of $clock] eq ""} {
    lappend ring_pins $clock
  }
}
set cells 0
set cell_area 0.0
set macro_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set macro_area [expr {$macro_area + double(max($width, 0)) * max($height, 0) / $dbu / $dbu}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^(clkbuf|clock_|delaybuf|clkload)} [$inst getName]]} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/6_cts_summary.txt w]
puts $summary [format "clock_target_ps %.1f" $target]
puts $summary [format "clock_target_setting_ps %.1f" $::env(CLOCK_TARGET)]
foreach corner {slow fast} {
  lassign [corner_stats $core_pins $corner] low average high count
  puts $summary [format "%s_register_clock_pins %d" $corner $count]
  puts $summary [format "%s_register_insertion_min_ps %.1f" $corner $low]
  puts $summary [format "%s_register_insertion_mean_ps %.1f" $corner $average]
  puts $summary [format "%s_register_insertion_max_ps %.1f" $corner $high]
  puts $summary [format "%s_register_skew_ps %.1f" $corner [expr {$high - $low}]]
  lassign [corner_stats $ring_pins $corner] low average high count
  puts $summary [format "%s_ring_register_clock_pins %d" $corner $count]
  puts $summary [format "%s_ring_register_insertion_min_ps %.1f" $corner $low]
  puts $summary [format "%s_ring_register_insertion_mean_ps %.1f" $corner $average]
  puts $summary [format "%s_ring_register_insertion_max_ps %.1f" $corner $high]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
    set name [$inst getName]
    lassign [corner_stats [list [$inst findITerm clk]] $corner] pin_arrival
    puts $summary [format "%s_%s_clock_pin_ps %.1f" $corner $name $pin_arrival]
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$inst getName]
  lassign [dict get $internal [level_of $inst]] own how
  lassign [corner_stats [list [$inst findITerm clk]] slow] pin_arrival
  puts $summary [format "%s_clock_pin_target_ps %.1f" $name [dict get $pin_targets $name]]
  puts $summary [format "%s_internal_mean_ps %.1f" $name $own]
  puts $summary [format "%s_flat_mean_ps %.1f" $name [expr {$pin_arrival + $own}]]
}
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [corner_slack $corner max]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [corner_slack $corner min]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "placed_cells %d" $cells]
puts $summary [format "clock_cells %d" $clock_buffers]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [exec cat $reports/6_cts_summary.txt]

set detail [open $reports/6_cts_groups.txt w]
puts $detail "Partition internal means:"
dict for {level entry} $internal {
  puts $detail [format "  %-10s %6.1f ps  %s" $level {*}$entry]
}
puts $detail "\nPartition pins and groups (slow corner):"
foreach line $tap_report {
  puts $detail "  $line"
}
puts $detail "\nLeaves delayed toward $target ps (slow corner):"
foreach line $leaf_report {
  puts $detail "  $line"
}
close $detail

report_clock_skew -setup -digits 1 > $reports/6_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold_paths.txt

save_stage 6_cts
