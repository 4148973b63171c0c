set design $::env(DESIGN_NAME)
set database $::env(CHECK_DATABASE)
set misses 0

proc miss {message} {
  upvar #0 misses misses
  incr misses
  puts "MISS $message"
}

proc pass {message} {
  puts "ok   $message"
}

# TARGETS
# Placed utilization must leave room for the clock tree and hold repair
# below the final 46%.
set utilization_band {38.0 46.0}
set top_layer M6
set targets {
  mtt_bank {
    chains 4
    orientation {fakeram7_64x256 MY fakeram_32x46 R0}
    pins {
      {right 0.0 0.5 {lk_* rsp_*}}
      {right 0.5 1.0 {fill_* miss_*}}
      {right 0.4 0.6 {clk rst_n scan_* bank_id* inv_* stale_busy}}
    }
  }
  mtt_walker {
    chains 8
    orientation {fakeram_256x128 MY}
    pins {
      {left 0.0 1.0 {wr_* run_* glk_w_* hlk_w_* grsp_w_* hrsp_w_*}}
      {right 0.0 1.0 {glk_e_* hlk_e_* grsp_e_* hrsp_e_*}}
      {top 0.0 1.0 {fill_* dmiss_* reg_* inv_*}}
      {bottom 0.0 1.0 {clk rst_n scan_*}}
    }
  }
}
if {![dict exists $targets $design]} {
  miss "no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# SETTINGS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer $::env($name)
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
    miss "$name is $layer, above $top_layer"
  } else {
    pass "$name is $layer"
  }
}
foreach layer [concat $::env(PIN_LAYERS_VERTICAL_EDGE) $::env(PIN_LAYERS_HORIZONTAL_EDGE)] {
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
    miss "pin layer $layer is above $top_layer"
  }
}
set orientation [dict get $target orientation]
dict for {master orient} $::env(MACRO_ORIENTATION) {
  if {![dict exists $orientation $master] || [dict get $orientation $master] ne $orient} {
    miss "setting turns $master to $orient"
  } else {
    pass "setting keeps $master $orient"
  }
}
if {$::env(SCAN_CHAINS) != [dict get $target chains]} {
  miss "setting has $::env(SCAN_CHAINS) scan chains, the plan [dict get $target chains]"
}

# DATABASE
if {![file exists $database]} {
  miss "no placed database ($database)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# MACROS
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $orientation $master]} {
    miss "[$inst getName]: $master is not in the floorplan"
  } elseif {[$inst getOrient] ne [dict get $orientation $master]} {
    miss "[$inst getName] is [$inst getOrient], the floorplan has [dict get $orientation $master]"
  } else {
    pass "[$inst getName] is [$inst getOrient]"
  }
}

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
if {!$intruders} {
  pass "no cell within $::env(MACRO_HALO) um of a macro"
}

# PINS
foreach rule [dict get $target pins] {
  lassign $rule edge from to patterns
  set wrong 0
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    incr checked
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
      miss "$name has no pin"
      incr wrong
      continue
    }
    set box [$pin getBBox]
    switch $edge {
      left { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double([$box yMin] - [$die yMin]) / [$die dy]}] }
      right { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double([$box yMin] - [$die yMin]) / [$die dy]}] }
      bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double([$box xMin] - [$die xMin]) / [$die dx]}] }
      top { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {double([$box xMin] - [$die xMin]) / [$die dx]}] }
    }
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {!$on || $along < $from || $along > $to} {
      incr wrong
      if {$wrong <= 5} {
        miss "$name is not on the $edge edge between [expr {round($from * 100)}] and [expr {round($to * 100)}]%"
      }
    }
    if {[lsearch $layer_order [$layer getName]] > [lsearch $layer_order $top_layer]} {
      incr wrong
      miss "$name is on [$layer getName]"
    }
  }
  if {!$checked} {
    miss "no port matches $patterns"
  } elseif {!$wrong} {
    pass "$checked pins of $patterns on the $edge edge"
  }
}

# SUPPLY LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        miss "[$net getName] has a wire on $layer"
        break
      }
    }
  }
}

# SCAN
set flops 0
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {[string match SDF* $master]} {
      incr scan_flops
    }
  }
}
if {!$flops || $scan_flops != $flops} {
  miss "$scan_flops of $flops flops are scan flops"
} else {
  pass "all $flops flops are scan flops"
}

# Loads of a net reached through buffers and inverters.
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set chains [dict get $target chains]
set stitched 0
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    set loads [loads_through_buffers $net]
    set next {}
    foreach load $loads {
      if {[$load getName] eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {[string match *dbITerm* $load]} {
        lappend next $load
      }
    }
    if {$ended || [llength $next] != 1 || $length > [llength $cells]} break
    set inst [[lindex $next 0] getInst]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ended && $length} {
    incr stitched
    incr traced $length
  } else {
    miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
if {$stitched == $chains && $traced == $scan_flops} {
  pass "$chains chains hold all $traced scan flops"
} elseif {$stitched == $chains} {
  miss "$chains chains hold $traced of $scan_flops scan flops"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: $design meets its floorplan and scan targets"
