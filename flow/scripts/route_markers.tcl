# ROUTER MARKERS
# Sorts the markers of a detailed route report into those against a partition's abstract and
# the others: {abstract others}, where abstract is a list of descriptions. A marker against
# an abstract lies inside a block's outline and names the block, between shapes that the
# abstract draws for the block's own metal, which the sign-off DRC of the merged GDS judges.
#
# A top wire that lands on a partition's north or south pin on M5 is collinear with the pin,
# but the abstract gives the pin together with the partition's own via landing beside it,
# and the router reads the union as a shape that is not a rectangle (Rect Only). It names
# only the net then, so the partition is found through the net's pins, and since the pin
# ends at the outline, the marker only has to touch it.
proc route_markers {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set partitions [$inst getName] [$inst getBBox]
    }
  }
  set file [open $report_file]
  set text [read $file]
  close $file
  set abstract {}
  set others 0
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set owners {}
    foreach source $sources {
      if {[regexp {^inst:(.+)$} $source -> name] && [dict exists $partitions $name]} {
        lappend owners $name
      }
    }
    set by_net 0
    if {![llength $owners] && $type eq "Rect Only"} {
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
    utl::error FLW 310 "[expr {$violations - [llength $abstract] - $others}] router violations not parsed in [file tail $report_file]"
  }
  list $abstract $others
}
