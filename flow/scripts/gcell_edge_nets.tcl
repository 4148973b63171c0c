# Nets whose wires end on one of their pins exactly at a gcell line, while every preferred
# access point of that pin lies across the line. A detailed route worker whose box starts at
# that line finds no access point for the pin and stops (DRT-1231). Read by the repair stage
# (flow/scripts/repair.tcl) and the top's detailed route stage.
proc gcell_edge_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set points {}
    set layer ""
    set last {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set last {}
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          set last [list $x $y]
          lappend points [list $layer $x $y]
        }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        if {[llength $last]} {
          lappend points [list $layer {*}$last]
        }
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
                $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      }
    }
    if {![llength $points]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore]} continue
      lassign [$inst getLocation] inst_x inst_y
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ap_x ap_y
        lappend access [expr {$inst_x + $ap_x}] [expr {$inst_y + $ap_y}]
      }
      if {![llength $access]} continue
      set found 0
      foreach point $points {
        lassign $point layer x y
        set on_pin 0
        foreach geometry [$iterm getGeometries] {
          lassign $geometry tech_layer rect
          if {[$tech_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] &&
              [$rect yMin] <= $y && $y <= [$rect yMax]} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} continue
        foreach {coordinate lines index} [list $x $lines_x 0 $y $lines_y 1] {
          if {![dict exists $lines $coordinate]} continue
          set below 0
          set above 0
          foreach {ap_x ap_y} $access {
            set ap_coordinate [expr {$index ? $ap_y : $ap_x}]
            if {$ap_coordinate < $coordinate} {
              incr below
            } elseif {$ap_coordinate > $coordinate} {
              incr above
            }
          }
          if {$below * 2 == [llength $access] || $above * 2 == [llength $access]} {
            set found 1
          }
        }
        if {$found} break
      }
      if {$found} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
