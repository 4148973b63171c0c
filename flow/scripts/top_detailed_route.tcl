source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $results/7_1_global_route.guide

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)
# The router's last passes on a few stubborn tiles at the partitions' edges ran 25 minutes
# each without progress, so the passes are capped. What is left is sorted below.
detailed_route \
  -or_seed 42 \
  -droute_end_iter 45 \
  -output_drc $reports/7_2_route_drc.rpt \
  -output_maze $results/7_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/7_2_antennas.txt

# LEFT-OVER VIOLATIONS
# A violation between one of the top's nets and a partition's abstract, inside the
# partition's outline, is between shapes that the abstract draws for the partition's own
# metal. The sign-off DRC of the merged GDS, which holds the partition's real shapes,
# judges those. Any other violation stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] [$inst getBBox]
  }
}
set file [open $reports/7_2_route_drc.rpt]
set text [read $file]
close $file
set abstract {}
set others 0
foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  set owner ""
  foreach source $sources {
    if {[regexp {^inst:(.+)$} $source -> name] && [dict exists $partitions $name]} {
      set owner $name
    }
  }
  # A top wire that lands on a partition's north or south pin on M5 is collinear with the pin,
  # but the abstract gives the pin together with the partition's own via landing beside it,
  # and the router reads the union as a shape that is not a rectangle (Rect Only). It names
  # only the net then, so the partition is found through the net's pins, and since the pin
  # ends at the outline, the marker only has to touch it.
  set owners [expr {$owner eq "" ? {} : [list $owner]}]
  set by_net 0
  if {$owner eq "" && $type eq "Rect Only"} {
    set by_net 1
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> net_name]} continue
      # The list reading drops the escapes of bus brackets that the database keeps.
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $partitions $name]} {
          lappend owners $name
        }
      }
    }
  }
  set inside 0
  foreach owner $owners {
    set box [dict get $partitions $owner]
    if {$by_net} {
      set hit [expr {$x1 * $dbu >= [$box xMin] && $x0 * $dbu <= [$box xMax] \
        && $y1 * $dbu >= [$box yMin] && $y0 * $dbu <= [$box yMax]}]
    } else {
      set hit [expr {$x0 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] \
        && $y0 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]}]
    }
    if {$hit} {
      set inside 1
    }
  }
  if {$inside} {
    lappend abstract "$type, $sources, ($x0, $y0) - ($x1, $y1) on $layer"
  } else {
    incr others
  }
}
set violations [regexp -all {violation type:} $text]
if {$violations != [llength $abstract] + $others} {
  utl::error FLW 310 "[expr {$violations - [llength $abstract] - $others}] router violations not parsed in 7_2_route_drc.rpt"
}
set file [open $reports/7_2_route_abstract.txt w]
puts $file "[llength $abstract] violations against partition abstracts, $others others"
puts $file [join $abstract \n]
close $file
if {$others} {
  utl::error FLW 311 "$others router violations outside the partitions' abstracts"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_2_detailed_route
