source [file dirname [info script]]/common.tcl

read_physical_libraries
read_verilog $results/1_2_yosys.v
link_design $design
read_constraints

# OUTLINE
# The die is the partition's outline. The core stops half a row short of
# the north and south edges so that the outer rails keep their vias.
set width $::env(PARTITION_WIDTH)
set height $::env(PARTITION_HEIGHT)
set margin 0.135
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $margin $width [expr {$height - $margin}]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set orientations [dict create {*}$::env(MACRO_ORIENTATION)]

# Finds the macros of one master, in name order.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Places a macro near x y (um) in the orientation set for its master.
# place_macro moves it by less than a track so that its pins sit on tracks.
proc place_near {inst x y} {
  upvar orientations orientations
  set orient [dict get $orientations [[$inst getMaster] getName]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Layers that a macro touching the die edge blocks for pins, with the span
# that it covers along that edge.
proc edge_blockages {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      left { set touches [expr {[$box xMin] <= [$die xMin]}] }
      right { set touches [expr {[$box xMax] >= [$die xMax]}] }
      bottom { set touches [expr {[$box yMin] <= [$die yMin]}] }
      top { set touches [expr {[$box yMax] >= [$die yMax]}] }
    }
    if {!$touches} continue
    set span [expr {$edge in {left right} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL"} {
        lappend found [list [$layer getName] {*}$span]
      }
    }
  }
  return $found
}

# Spans of the edge, along it, that the partition grid's straps cross on
# their way to the edge, widened by a margin. Pins packed beside the M6 straps
# overflowed the global router's edge cells there (the walker's second route).
# An M5 pin on the track of an M5 strap pair has the strap's end just below it:
# all 19 of the walker's north pins that the router reached by an M6 jog and a
# V5 onto the pin stood on a strap pair, and that via's landing made each pin
# shape one that is not a rectangle, which the top's router marked (Rect Only).
proc strap_keepouts {edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {$edge in {top bottom}} {
    set margin 0.1
    set width [expr {2 * [dict get $::grid_m5 width] + [dict get $::grid_m5 spacing]}]
    set found {}
    for {set x [expr {double([$core xMin]) / $dbu + [dict get $::grid_m5 offset]}]} \
        {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $::env(PDN_CORE_M5_PITCH)}]} {
      lappend found [list M5 [expr {round(($x - $margin) * $dbu)}] \
        [expr {round(($x + $width + $margin) * $dbu)}]]
    }
    return $found
  }
  set margin 0.4
  set width [expr {2 * [dict get $::grid_m6 width] + [dict get $::grid_m6 spacing]}]
  set pitch [dict get $::grid_m6 pitch]
  set found {}
  for {set y [expr {double([$core yMin]) / $dbu + [dict get $::grid_m6 offset]}]} \
      {$y < double([$core yMax]) / $dbu} {set y [expr {$y + $pitch}]} {
    lappend found [list M6 [expr {round(($y - $margin) * $dbu)}] \
      [expr {round(($y + $width + $margin) * $dbu)}]]
  }
  return $found
}

# Places the ports matching the patterns in one row along an edge, between
# two fractions of its length (from its lower or left end). Buses keep
# their bit order. The free tracks of the edge's layers in the row, less
# those that a macro at the edge blocks or that lie beside a supply strap,
# are taken at an even step, so that the pins spread over the whole row.
proc place_pin_row {edge from to patterns} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge in {left right}}]
  set layers [expr {$vertical ? $::env(PIN_LAYERS_VERTICAL_EDGE) : $::env(PIN_LAYERS_HORIZONTAL_EDGE)}]
  set length [expr {$vertical ? [$die dy] : [$die dx]}]
  set start [expr {round($from * $length)}]
  set end [expr {round($to * $length)}]

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      utl::error FLW 104 "no ports match $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  upvar #0 pin_tracks used
  set keepouts [concat [edge_blockages $edge] [strap_keepouts $edge]]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    foreach track $tracks {
      if {$track < $start || $track >= $end || [info exists used($layer_name,$track)]} continue
      set free 1
      foreach keepout $keepouts {
        lassign $keepout name low high
        if {$name eq $layer_name && $track >= $low && $track <= $high} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 105 "$count pins but [llength $slots] free tracks on the $edge edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]] track layer_name
    set used($layer_name,$track) 1
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      left { set location [list 0 $along]; set size [list 0.2 $width] }
      right { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list 0.2 $width] }
      bottom { set location [list $along 0]; set size [list $width 0.2] }
      top { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
  puts "pins: $count on the $edge edge from [format %.2f [expr {double($start) / $dbu}]] to [format %.2f [expr {double($end) / $dbu}]] um, [llength $slots] free tracks"
}

# MACROS AND PINS
source [file dirname [info script]]/floorplan_$design.tcl

# TAPS
# Rows are cut around each macro by its keep-out, and rows narrower than a
# tap interval are dropped.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MIN_ROW_WIDTH)

# KEEP-OUTS
# A hard placement blockage over each macro and its keep-out holds cells
# off it in global placement too, which does not follow the cut rows.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

check_macros

report_design_area
save_stage 2_floorplan
