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
set lib $results/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib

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
