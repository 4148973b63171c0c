source [file dirname [info script]]/common.tcl

load_stage 3_scan

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top's own rows in the spine and the channels and stop
# at the partitions, which own M1 to M6. M7 runs over everything and meets the partitions'
# M6 supply pins; M8 and M9 carry power across the die to the bumps.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $::top_grid_m5 width] \
  -spacing [dict get $::top_grid_m5 spacing] -pitch [dict get $::top_grid_m5 pitch] \
  -offset [dict get $::top_grid_m5 offset]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 and V8 cuts tighter than the kit's spacing rules allow, so each via
# array gets an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells {mtt_bank mtt_walker} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The partitions' abstracts obstruct M1 to M4 over their outlines but give only their own
# shapes on M5 and M6, so that the top's signals can use the free tracks over them. The top's
# own M5 and M6 straps must still stop at the partitions: while pdngen runs, the outlines are
# obstructed on those layers too, and the obstructions are removed afterwards.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# PARTIAL M5-M6 VIAS
# Where a channel's M5 strap ends inside one of the top's M6 straps, pdngen joins the two with
# a via only as tall as their overlap. In the eighth closure pass's GDS such a via
# (VIA56_1_2_66_58 at x 227.29, y 190.07 um: 94 nm of a 288 nm VDD strap) carried a second M6
# rectangle that reached 8 nm past the strap's edge, a bend on M6 that the database and DEF
# do not hold. An M5-M6 via that does not span its M6 strap's width is removed; the M5 strap
# keeps its vias at the other M6 straps that it crosses.
proc partial_m56_vias {block} {
  set partial {}
  foreach net_name {VDD VSS} {
    set straps {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" \
              && [[$via getTopLayer] getName] eq "M6"} {
            lappend vias $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
          lappend straps $box
        }
      }
    }
    foreach via $vias {
      set x [expr {([$via xMin] + [$via xMax]) / 2}]
      set y [expr {([$via yMin] + [$via yMax]) / 2}]
      foreach strap $straps {
        if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$strap yMin] || $y > [$strap yMax]} {
          continue
        }
        if {[$strap getDX] >= [$strap getDY]} {
          set short [expr {[$via getDY] < [$strap getDY]}]
        } else {
          set short [expr {[$via getDX] < [$strap getDX]}]
        }
        if {$short} {
          lappend partial $via
        }
        break
      }
    }
  }
  return $partial
}
set dbu [$block getDbUnitsPerMicron]
set partial [partial_m56_vias $block]
foreach via $partial {
  puts [format "pdn: partial M5-M6 via %s on %s at %.3f %.3f removed" [[$via getBlockVia] getName] \
    [[[$via getSWire] getNet] getName] [expr {([$via xMin] + [$via xMax]) / 2.0 / $dbu}] \
    [expr {([$via yMin] + [$via yMax]) / 2.0 / $dbu}]]
  odb::dbSBox_destroy $via
}
puts "pdn: [llength $partial] partial M5-M6 vias removed"
check_supply_pins

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid checks (PSM-0021). They
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# BUMPS
# Each rail's bumps stand on a square grid centred on the die, the VSS grid half a pitch
# east of the VDD grid, wherever a whole pad fits on the die. Each bump feeds its rail at
# points along every M9 strap of that rail under its pad; these points go to sign-off as the
# grid's sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set step $::env(BUMP_POINT_STEP)
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc bump_positions {first_x first_y pitch pad width height} {
  set positions {}
  for {set x $first_x} {$x + $pad / 2.0 <= $width} {set x [expr {$x + $pitch}]} {
    if {$x - $pad / 2.0 < 0} continue
    for {set y $first_y} {$y + $pad / 2.0 <= $height} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2.0 < 0} continue
      lappend positions [list $x $y]
    }
  }
  return $positions
}

proc first_position {centre pitch} {
  expr {$centre - $pitch * floor($centre / $pitch)}
}

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set bumps [dict create \
  VDD [bump_positions [first_position $centre_x $pitch] [first_position $centre_y $pitch] \
    $pitch $pad $die_width $die_height] \
  VSS [bump_positions [first_position [expr {$centre_x + $pitch / 2.0}] $pitch] \
    [first_position $centre_y $pitch] $pitch $pad $die_width $die_height]]

set sources [open $reports/4_pdn_bump_sources.txt w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set count 0
  puts $sources "sources.$net_name = \["
  foreach bump [dict get $bumps $net_name] {
    lassign $bump bump_x bump_y
    set points {}
    foreach strap $straps {
      lassign $strap x y0 y1
      if {abs($x - $bump_x) > $pad / 2.0} continue
      for {set y [expr {$bump_y - $pad / 2.0 + $step / 2.0}]} {$y < $bump_y + $pad / 2.0} {set y [expr {$y + $step}]} {
        if {$y < $y0 || $y > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    if {![llength $points]} {
      utl::error FLW 220 [format "no %s strap on M9 under the bump at %.3f %.3f" $net_name $bump_x $bump_y]
    }
    puts $sources "  [join $points {, }],"
    incr count [llength $points]
  }
  puts $sources "\]"
  puts [format "bumps: %d for %s, %d feed points" [llength [dict get $bumps $net_name]] $net_name $count]
}
close $sources

save_stage 4_pdn
