source [file dirname [info script]]/common.tcl

read_physical_libraries
read_verilog $results/1_2_yosys.v
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINES
# The partition flow's outline settings size the die. An abstract of another size is stale.
set bank_width $::env(BANK_WIDTH)
set bank_height $::env(BANK_HEIGHT)
set walker_width $::env(WALKER_WIDTH)
set walker_height $::env(WALKER_HEIGHT)
foreach {master width height} [list mtt_bank $bank_width $bank_height mtt_walker $walker_width $walker_height] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    utl::error FLW 201 "no abstract for $master"
  }
  set size [list [expr {double([$found getWidth]) / $dbu}] [expr {double([$found getHeight]) / $dbu}]]
  if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    utl::error FLW 206 "$master abstract is [join $size { x }] um, the partition outline is $width x $height um"
  }
}

# DIE
# Two bank columns with the walker's spine between them, and one horizontal channel between
# the bank rows. The core stops half a row short of the north and south edges so that the
# outer rails keep their vias.
set channel $::env(CHANNEL_WIDTH)
set die_width [expr {2 * $bank_width + 2 * $channel + $walker_width}]
set die_height [expr {2 * $bank_height + $channel}]
set margin 0.135
initialize_floorplan \
  -die_area [format "0 0 %.3f %.3f" $die_width $die_height] \
  -core_area [format "0 %.3f %.3f %.3f" $margin $die_width [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc box_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# The partitions touch the die's edges, outside the core rows, which place_macro refuses.
# Each is placed at its outline position and then moved by less than one track pattern,
# toward its channel, so that its pins fall on the top's tracks (both M4 and M6 are
# on-grid-only layers). A y-mirrored bank cannot have its M4 and its M6 pins on track at
# once: the two grids' offsets differ by a quarter of M4's pitch, and mirroring doubles it.
# Such a bank gets the layer with more pins on track, and the count of the others is
# reported.
# Counts the pins of each layer along one axis by their distance past the last track, in
# database units: {pitch {residue count}}.
proc pin_residues {inst axis} {
  set block [ord::get_db_block]
  set residues {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mpins [$mterm getMPins]
    if {![llength $mpins]} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal != ($axis eq "y")} continue
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$horizontal} {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    dict update residues $pitch counts {
      dict incr counts [expr {($centre - [lindex $tracks 0]) % $pitch}]
    }
  }
  return $residues
}

# Moves the instance along one axis, in the given direction (1 or -1), by the shortest
# distance that puts most of its pins on track, and returns the distance and the pins left off.
proc snap_to_tracks {inst axis direction} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pattern [expr {round(0.192 * $dbu)}]
  set residues [pin_residues $inst $axis]
  set total 0
  dict for {pitch counts} $residues {
    dict for {residue count} $counts {
      incr total $count
    }
  }
  set best {}
  for {set step 0} {$step < $pattern} {incr step} {
    set shift [expr {$direction * $step}]
    set off $total
    dict for {pitch counts} $residues {
      dict for {residue count} $counts {
        if {($residue + $shift) % $pitch == 0} {
          incr off -$count
        }
      }
    }
    if {![llength $best] || $off < [lindex $best 1]} {
      set best [list $shift $off]
    }
    if {!$off} break
  }
  lassign $best shift off
  lassign [$inst getLocation] x y
  if {$axis eq "x"} {
    $inst setLocation [expr {$x + $shift}] $y
  } else {
    $inst setLocation $x [expr {$y + $shift}]
  }
  return [list [expr {double($shift) / $dbu}] $off]
}

proc place_partition {inst x y orient x_direction y_direction} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set moved {}
  foreach axis {x y} direction [list $x_direction $y_direction] {
    lassign [snap_to_tracks $inst $axis $direction] shift off
    lappend moved $shift
    if {$off} {
      puts "[$inst getName] $orient: $off pins stay off the top's tracks along $axis"
    }
    dict set ::pins_off [$inst getName] $axis $off
  }
  $inst setPlacementStatus FIRM
  return $moved
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# WALKER
# Centred in the spine, with the AXI region above it and the ring region below it. It moves
# west onto the tracks, and the east banks follow it, so that neither channel grows.
set walkers [instances_of mtt_walker]
if {[llength $walkers] != 1} {
  utl::error FLW 204 "found [llength $walkers] walkers, the floorplan has one"
}
set walker [lindex $walkers 0]
lassign [place_partition $walker [expr {$bank_width + $channel}] \
  [expr {($die_height - $walker_height) / 2}] R0 -1 -1] walker_shift
set spine_x0 [expr {[lindex [box_of $walker] 0]}]
set spine_x1 [expr {[lindex [box_of $walker] 2]}]

# BANKS
# Bank b caches lines whose address bits [1:0] are b, so bit 0 picks the side it serves (west
# for 0 and 2) and bit 1 the row. Every bank faces the spine with its pin edge, and its fill
# end faces the AXI or ring region. Each moves toward the middle channel onto the tracks.
set orientations {0 R0 1 MY 2 MX 3 R180}
set banks [instances_of mtt_bank]
if {[llength $banks] != 4} {
  utl::error FLW 203 "found [llength $banks] banks, the floorplan has four"
}
foreach inst $banks {
  if {![regexp {u_bank(\d)$} [$inst getName] -> number]} {
    utl::error FLW 202 "bank instance [$inst getName] has no bank number"
  }
  set x [expr {$number % 2 == 0 ? 0 : $die_width - $bank_width + $walker_shift}]
  set y [expr {$number / 2 == 0 ? $die_height - $bank_height : 0}]
  place_partition $inst $x $y [dict get $orientations $number] \
    [expr {$number % 2 == 0 ? 1 : -1}] [expr {$number / 2 == 0 ? -1 : 1}]
}

set die [$block getDieArea]
foreach inst [concat $banks $walkers] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 207 "[$inst getName] lies outside the die"
  }
}

set report [open $reports/2_floorplan_outline.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $banks $walkers]] {
  puts $report [format "%-8s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] {*}[box_of $inst]]
}
foreach {name first second axis} {
  west u_bank0 u_walker x east u_walker u_bank1 x
  west_middle u_bank2 u_bank0 y east_middle u_bank3 u_bank1 y
} {
  set a [box_of [$block findInst $first]]
  set b [box_of [$block findInst $second]]
  set gap [expr {$axis eq "x" ? [lindex $b 0] - [lindex $a 2] : [lindex $b 1] - [lindex $a 3]}]
  puts $report [format "channel %-11s %.3f um" $name $gap]
  if {$gap > $channel + 0.0005} {
    utl::error FLW 212 [format "the %s channel is %.3f um, wider than %s um" $name $gap $channel]
  }
}
set walker_box [box_of $walker]
puts $report [format "AXI region %.3f um tall, ring region %.3f um tall" \
  [expr {$die_height - [lindex $walker_box 3]}] [lindex $walker_box 1]]
dict for {name axes} $::pins_off {
  puts $report [format "%-8s pins off track: %d across, %d up and down" $name [dict get $axes x] [dict get $axes y]]
}
close $report

# WORK REQUEST AND RUN PINS
# They enter the west channel's mouth, between bank 2's top and bank 0's bottom,
# alternating between M4 and M6. They follow the order of the walker's own pins, so that no
# two cross in the channel. The M6 pins take adjacent tracks and the M4 pins every second
# one, over the whole mouth: on adjacent M4 tracks within the keep-outs (7.56 um), the
# top's detailed route still had 124 violations at these pins after ten passes, where the
# grid's M2 to M5 via stacks at x 0.3 and 0.49 um take M4 tracks at every rail.
set bank0 [box_of [$block findInst u_bank0]]
set bank2 [box_of [$block findInst u_bank2]]
set mouth_y0 [lindex $bank2 3]
set mouth_y1 [lindex $bank0 1]
set track_step [dict create M4 2 M6 1]

set ordered {}
foreach port [get_ports {wr_* run_*}] {
  set name [get_full_name $port]
  set iterm [$walker findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 208 "the walker has no pin $name"
  }
  lappend ordered [list $name [[$iterm getBBox] yMin]]
}
set ordered [lsort -integer -index 1 $ordered]

set layers {M4 M6}
set per_layer [expr {([llength $ordered] + 1) / 2}]
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) * [dict get $track_step $layer_name]}]
  set span [expr {($per_layer - 1) * $pitch}]
  set centre [expr {round(($mouth_y0 + $mouth_y1) / 2 * $dbu)}]
  set first [expr {[lindex $tracks 0] + int(ceil(double($centre - $span / 2 - [lindex $tracks 0]) / $pitch)) * $pitch}]
  if {$first < $mouth_y0 * $dbu || $first + $span > $mouth_y1 * $dbu} {
    utl::error FLW 209 "$per_layer pins do not fit on $layer_name in the west channel's mouth"
  }
  dict set track_start $layer_name $first
  dict set track_pitch $layer_name $pitch
}
set index 0
foreach entry $ordered {
  set layer_name [lindex $layers [expr {$index % 2}]]
  set layer [$tech findLayer $layer_name]
  set y [expr {double([dict get $track_start $layer_name] + ($index / 2) * [dict get $track_pitch $layer_name]) / $dbu}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  place_pin -pin_name [lindex $entry 0] -layer $layer_name -location [list 0 $y] \
    -pin_size [list 0.2 $width] -force_to_die_boundary
  incr index
}
set pins [open $reports/2_floorplan_pins.txt w]
puts $pins [format "west %d pins on M4 and M6, y %.3f to %.3f um" [llength $ordered] \
  [expr {min([dict get $track_start M4], [dict get $track_start M6]) / double($dbu)}] \
  [expr {max([dict get $track_start M4] + ($per_layer - 1) * [dict get $track_pitch M4],
             [dict get $track_start M6] + ($per_layer - 1) * [dict get $track_pitch M6]) / double($dbu)}]]

# OTHER PINS
# The AXI port sits on the north edge over the spine, and the ring, resets and scan on the
# south edge under it. The clock enters at the spine's centre, where its tree starts north.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 205 "no ports match $patterns"
  }
  return $names
}

set clock_layer [$tech findLayer M5]
set clock_tracks [[$block findTrackGrid $clock_layer] getGridX]
set clock_pitch [expr {[lindex $clock_tracks 1] - [lindex $clock_tracks 0]}]
set centre [expr {round(($spine_x0 + $spine_x1) / 2 * $dbu)}]
set clock_x [expr {double([lindex $clock_tracks 0] + (($centre - [lindex $clock_tracks 0]) / $clock_pitch) * $clock_pitch) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] \
  -pin_size [list [expr {double([$clock_layer getWidth]) / $dbu}] 0.2] -force_to_die_boundary

set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_x0 $spine_x1] \
  -pin_names [port_names {m_axi_*}]

# The west banks' chains (0 to 3 and 8 to 11) take the west end of the south edge and the
# east banks' the east end, below the channels that their wires come down. Their chain ends
# are connected only at the scan stage, after this.
set west_chains {}
set east_chains {}
foreach chain {0 1 2 3 8 9 10 11} {
  lappend west_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend east_chains "scan_in\[[expr {$chain + 4}]\]" "scan_out\[[expr {$chain + 4}]\]"
}
set end_span 12.0
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_x0 [expr {$spine_x0 + $end_span}]] \
  -pin_names [port_names $west_chains]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_x1 - $end_span}] $spine_x1] \
  -pin_names [port_names $east_chains]
set middle {}
foreach name [port_names {ring_* rst_n scan_*}] {
  if {$name ni $west_chains && $name ni $east_chains} {
    lappend middle $name
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$spine_x0 + $end_span}] \
  [expr {$spine_x1 - $end_span}]] -pin_names $middle

# The top's M5 straps reach the north and south edges in the spine, so the pins there keep
# 0.4 um clear of each strap pair. Pins beside and under them left access vias that the
# detailed router could not space from the straps (V4 cut spacing and M5 shorts at the
# ring_out_data pins, second top route).
set core [$block getCoreArea]
set margin 0.4
set pair [expr {2 * [dict get $::top_grid_m5 width] + [dict get $::top_grid_m5 spacing]}]
set strap_excludes {}
for {set x [expr {double([$core xMin]) / $dbu + [dict get $::top_grid_m5 offset]}]} \
    {$x < double([$core xMax]) / $dbu} {set x [expr {$x + [dict get $::top_grid_m5 pitch]}]} {
  foreach edge {top bottom} {
    lappend strap_excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {$x - $margin}] \
      [expr {$x + $pair + $margin}]]
  }
}
place_pins -hor_layers $::env(PIN_LAYERS_VERTICAL_EDGE) \
  -ver_layers $::env(PIN_LAYERS_HORIZONTAL_EDGE) \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 1 {*}$strap_excludes

# Every pin keeps to its edge and span.
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match m_axi_* $name]} {
    set inside [expr {$y >= $die_height - 0.2 && $x >= $spine_x0 && $x <= $spine_x1}]
  } elseif {[regexp {^(wr|run)_} $name]} {
    set inside [expr {$x <= 0.2 && $y >= $mouth_y0 && $y <= $mouth_y1}]
  } else {
    set inside [expr {$y <= 0.2 && $x >= $spine_x0 && $x <= $spine_x1}]
  }
  if {!$inside} {
    puts "pin $name at [format {%.3f %.3f} $x $y] is off its edge segment"
    incr faults
  }
}
if {$faults} {
  utl::error FLW 210 "$faults pins off their edge segments"
}
foreach {edge patterns} {north m_axi_* south {ring_* rst_n scan_* clk}} {
  set xs {}
  foreach name [port_names $patterns] {
    set box [[$block findBTerm $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  puts $pins [format "%s %d pins, x %.3f to %.3f um" $edge [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
puts $pins [format "clk at x %.3f um on the south edge" $clock_x]
close $pins
puts [exec cat $reports/2_floorplan_outline.txt $reports/2_floorplan_pins.txt]

# TAPS
# Rows are cut around each partition by its keep-out. Channel rows are short, so each is
# kept and gets a tap at both ends.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MIN_ROW_WIDTH)

# KEEP-OUTS
# A hard placement blockage over each partition and its keep-out holds cells off it in
# global placement too, which does not follow the cut rows.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
foreach inst [concat $banks $walkers] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# TIE CELLS
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

report_design_area
save_stage 2_floorplan
