set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# LIBRARIES
source $::env(PLATFORM_TCL)
suppress_message PPL 70
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# SETTINGS
# The M6 straps of a partition's grid, which run out to its edges as its supply
# pins. Signal pins on M6 keep clear of them (floorplan.tcl).
set ::grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The partitions' M5 strap pairs; their pitch is the level's PDN_CORE_M5_PITCH.
set ::grid_m5 {width 0.12 spacing 0.072 offset 0.3}

# The top's own M5 straps, which its north and south pins keep clear of.
set ::top_grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# Fanout limit of the flow's design repair only. A select net of 124 loads on
# one buffer in the bank's MSHR came out of routing at 0.406 ns of slew.
set ::flow_max_fanout 32

# Reads the level's SDC and stops on any warning, so that a constraint
# naming an object that does not exist fails the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|Warning).*$} $messages line]} {
    utl::error FLW 101 "SDC [file tail $::env(SDC_FILE)]: $line"
  }
  source $::env(SET_RC_TCL)
  set_max_fanout $::flow_max_fanout [current_design]
}

# Fails on any finding of check_setup: an unconstrained endpoint, an
# unclocked register, a loop or a clock problem.
proc check_constraints_complete {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    utl::error FLW 106 "timing constraints are incomplete"
  }
  puts "check_setup: clean"
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# Fails when a power or ground pin of any instance is left off its net.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 102 "$open supply pins are unconnected"
  }
}

# Fails on a macro outside the core, off the manufacturing grid, overlapping
# another macro or its keep-out, or in an orientation other than the setting.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set orientations [dict create {*}$::env(MACRO_ORIENTATION)]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {![dict exists $orientations $master]} {
      puts "macro $name: no orientation set for $master"
      incr faults
    } elseif {[$inst getOrient] ne [dict get $orientations $master]} {
      puts "macro $name is [$inst getOrient], the floorplan has [dict get $orientations $master]"
      incr faults
    }
  }
  # Rows beside a macro are either absent or wide enough for a tap.
  set min_gap [expr {round($::env(MIN_ROW_WIDTH) * $dbu) + 2 * $halo}]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
      if {$gap > 0 && $gap < $min_gap} {
        puts "macro [$inst getName] leaves a row shorter than $::env(MIN_ROW_WIDTH) um at the core edge"
        incr faults
      }
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set b [$second getBBox]
      set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      if {$gap_x < 0 && $gap_y < 0} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      } elseif {$gap_y < 0 && $gap_x > 0 && $gap_x < $min_gap} {
        puts "macros [$first getName] and [$second getName] are too close for a tapped row"
        incr faults
      }
    }
  }
  if {$faults} {
    utl::error FLW 103 "$faults macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}
