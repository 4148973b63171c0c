source [file dirname [info script]]/common.tcl

set source $::env(VIEW_SOURCE)
set view $::env(VIEW)
read_db $results/$source.odb
set block [ord::get_db_block]

# ABSTRACT
# The partition routes M1 to M6. M1 to M4 carry its cells' pins and most of its wiring, and
# are obstructed over the whole outline. On M5 and M6 the abstract gives the partition's own
# shapes, each grown by one minimum spacing of its layer (write_abstract_lef -bloat_factor
# 1), so that the top can cross a partition on the tracks that it leaves free: in the routed
# bank about a quarter of either layer is covered that way. With the whole outline
# obstructed on M5 and M6 as well, the top had only its 12 um channels for every signal
# between the partitions, and M7 over them, and its global route overflowed by 142,142
# track-gcells (runs: Top level from placement to GDS). The database is not written back.
if {$view eq "lef"} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_factor 1 $results/$design.lef

  # V5 CUTS
  # The abstract writer gives no cut shapes, and the kit's V5 spacing table has no entry
  # between its cut classes, so the top's router neither sees nor spaces itself from the
  # partition's V5. At the walker's north pins it put its own V5 64 nm from the walker's,
  # centre to centre, where the deck wants 33 nm between the cuts (V5.S.1-2-3). Every V5
  # cut of the partition, on signal and supply nets, is therefore added to the abstract's
  # obstructions, grown by the table's default spacing, so that a V5 of the top that keeps
  # off them is far enough. The writer drops obstructions on cut layers, so they are added
  # to its file.
  set cut_layer [$tech findLayer V5]
  set bloat 0
  foreach rule [$cut_layer getTechLayerCutSpacingTableDefRules] {
    set bloat [expr {max($bloat, [$rule getDefault])}]
  }
  if {$bloat <= 0} {
    utl::error FLW 404 "no default V5 spacing in the technology"
  }
  proc cut_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
  }
  set cuts {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWirePathItr]
      $shapes begin $wire
      while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} continue
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          lappend cuts {*}[cut_boxes $via $cut_layer [$point getX] [$point getY]]
        }
      }
    }
    # A supply via array is taken as the box around its cuts.
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set boxes [cut_boxes $via $cut_layer {*}[$box getViaXY]]
        if {![llength $boxes]} continue
        lappend cuts [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
          [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
          [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
          [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
      }
    }
  }
  set cuts [lsort -unique $cuts]
  if {![llength $cuts]} {
    utl::error FLW 405 "no V5 cut found in $source"
  }
  set dbu [$block getDbUnitsPerMicron]
  set lines [list "    LAYER V5 ;"]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {max($x0 - $bloat, [$die xMin]) / double($dbu)}] \
      [expr {max($y0 - $bloat, [$die yMin]) / double($dbu)}] \
      [expr {min($x1 + $bloat, [$die xMax]) / double($dbu)}] \
      [expr {min($y1 + $bloat, [$die yMax]) / double($dbu)}]]
  }
  set file [open $results/$design.lef]
  set text [read $file]
  close $file
  set ending "\n  END\nEND $design\n"
  set at [string last $ending $text]
  if {$at < 0} {
    utl::error FLW 406 "no end of the obstructions in $design.lef"
  }
  set file [open $results/$design.lef w]
  puts -nonewline $file "[string range $text 0 $at][join $lines \n][string range $text $at end]"
  close $file
  puts "views: [llength $cuts] V5 cuts obstructed, grown by [expr {double($bloat) / $dbu}] um"

  # PIN STUBS
  # The wires of each pin's net on M5 and M6, as drawn (not grown), so that only a pin's
  # own metal is joined to it (flow/scripts/abstract_pins.py).
  set pin_wires [open $results/${design}_pin_wires.txt w]
  set wire_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni {M5 M6}} continue
        puts $pin_wires [format "%s %s %.4f %.4f %.4f %.4f" [$bterm getName] $layer_name \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        incr wire_count
      }
    }
  }
  close $pin_wires
  puts "views: $wire_count M5 and M6 wire shapes of the pins' nets written"
  puts [exec python3 [file dirname [info script]]/abstract_pins.py $results/$design.lef \
    --layers M5 M6 --wires $results/${design}_pin_wires.txt]
  puts "views: $results/$design.lef from $source"
  exit
}

# CORNER
# Each timing view is written in a session that holds one corner only. With several corners
# loaded, write_timing_model gives every view the slow corner's clock-to-output.
set processes {slow SS typ TT fast FF}
if {![dict exists $processes $view]} {
  utl::error FLW 401 "no view $view, expected lef, slow, typ or fast"
}
set process [dict get $processes $view]
foreach lib $::env(LIB_FILES) {
  if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> found] && $found ne $process} {
    utl::error FLW 402 "the $view view would read [file tail $lib]; this session must hold $process libraries only"
  }
}

# CONSTRAINTS
# write_timing_model counts the input ports' driving cell into every arc, which the top then
# counts again with its own drivers. The views are written from a copy of the level's SDC
# without set_driving_cell.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
file mkdir $results/views
set derived $results/views/${design}_views.sdc
set file [open $derived w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: $removed set_driving_cell lines left out of [file tail $::env(SDC_FILE)]"

# A database after clock tree synthesis holds the tree builder's clkbuf cells. Its clocks are
# then propagated, and port budgets count from the built tree's mean arrival.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
set ::env(SDC_FILE) $derived
read_constraints
if {$tree} {
  set_propagated_clock [all_clocks]
}

# The model carries no source latency, which the top adds from its own tree.
set_clock_latency -source 0 [all_clocks]

# PARASITICS
if {[file exists $results/$source.spef]} {
  read_spef $results/$source.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# write_timing_model gives each input a scalar setup and hold constraint, taken at the input
# transition that the session sets. Written at an ideal edge, the fifth closure pass's slow
# walker view hid the top's slow edges at partition pins: in flat timing the top drove a
# walker response pin through 32.6 fF at 326.6 ps, the walker's first buffer took 83.1 ps
# instead of about 25 ps, and the path missed by 31.8 ps where the top, timed with the view,
# passed. So the model is written once for each input transition in view_input_slews, the
# late transition for setup and the early one for hold, and flow/scripts/view_slews.py
# merges them into constraint tables indexed by the data pin's transition. The top then
# times each partition input at the edge its own net gives. The first transition's model is
# the view's base (clock-to-output arcs do not depend on the input transition).
set lib $results/${design}_$view.lib
set view_input_slews {5 40 120 240 480}
set slew_inputs [all_inputs -no_clocks]
set slew_models {}
foreach slew $view_input_slews {
  set_input_transition $slew $slew_inputs
  set model $results/views/${design}_${view}_slew$slew.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $model
  lappend slew_models $slew $model
}
puts [exec python3 [file dirname [info script]]/view_slews.py $lib {*}$slew_models]
set_input_transition 0 $slew_inputs

# Before the tree the arcs count from an ideal clock at the registers, but the model's clock
# tree path still takes the unbuffered clock nets' delay (about 4 ns behind the coarse gate).
# A top with ideal clocks subtracts that path from every arc, so it is set to zero here.
if {!$tree} {
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} \
    $text {\10.00000\20.00000} text]
  if {$count != 2} {
    utl::error FLW 403 "found $count clock tree paths in [file tail $lib], expected 2"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
puts [format "views: %s_%s.lib from %s, clock tree %s, worst setup slack %.1f ps" \
  $design $view $source [expr {$tree ? "built" : "ideal"}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# CLOCK INSERTION
# The top sets each partition's clock pin from the mean insertion of the partition's own
# registers at the slow corner. It is measured here, on the database and parasitics that the
# views come from, and written beside the view with the view's clock tree path, by which the
# top tells a figure of another run.
if {$view eq "slow"} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0 || ![regexp -start $start \
      {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> tree_path]} {
    utl::error FLW 407 "[file tail $lib] has no clock tree path on clk"
  }
  lassign [::clock_arrival::measure clk] name pins
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      lappend times [sta::time_sta_ui $time]
    }
  }
  if {$tree && ![llength $times]} {
    utl::error FLW 408 "no register clock arrival on clk in $source"
  }
  if {![llength $times]} {
    set times 0.0
    set registers [llength [sta::all_registers -clock_pins]]
  } else {
    set registers [llength $times]
  }
  set file [open $results/${design}_insertion.txt w]
  puts $file "view_source $source"
  puts $file "slow_clock_tree_path_ps $tree_path"
  puts $file "slow_register_clock_pins $registers"
  puts $file [format "slow_register_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
  puts $file [format "slow_register_insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $file [format "slow_register_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
  close $file
  puts [exec cat $results/${design}_insertion.txt]
}

# DERATES
# The view's arcs are shifted by the level's timing derates (flow/scripts/view_derates.tcl).
source [file dirname [info script]]/view_derates.tcl
