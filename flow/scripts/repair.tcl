# The top times its partitions through their views, which only its corner script reads.
if {[info exists ::env(PARTITION_SLOW_LIBS)]} {
  source [file dirname [info script]]/top_corners.tcl
} else {
  source [file dirname [info script]]/corners.tcl
}
set start [clock seconds]
source [file dirname [info script]]/route_markers.tcl

# EXTRACTION
# Extraction rewrites each net's wire in an order that the detailed router then reads as
# broken (checkConnectivity errors on nets that were not touched), so a database is
# extracted in an OpenROAD session of its own, and this session reads only the parasitics.
proc read_extracted {database} {
  global results
  set script $::env(OBJECTS_DIR)/7_3_repair_extract.tcl
  set handle [open $script w]
  puts $handle [list read_db $database]
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $handle [list write_spef $results/7_3_repair.spef]
  close $handle
  exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
  read_spef -corner slow $results/7_3_repair.spef
  read_spef -corner fast $results/7_3_repair.spef
}

# The timer's worst slack goes stale over many incremental cell swaps (it read -1128 ps on
# the walker where its paths read -52.5 ps), so every delay is computed again first.
proc timing_figures {} {
  sta::delays_invalid
  list [corner_slack slow max] [corner_slack fast max] [corner_slack slow min] \
    [corner_slack fast min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set masters [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $masters
}

# Logic cells and those of them in SLVT, as the final stage counts them.
proc vt_counts {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $logic $slvt
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

source [file dirname [info script]]/gcell_edge_nets.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_2_detailed_route
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_extracted $results/7_2_detailed_route.odb
set before [timing_figures]
set original [cell_masters]
puts "repair: before [format {setup %.1f / %.1f, hold %.1f / %.1f ps, slew %d, cap %d} {*}$before]"

# A state of the design is kept when its routing is clean, the sum of its setup and hold
# misses is no worse and neither grows by more than 5 ps. Its
# figures and path reports are then those of the stage.
proc keep_round {round figures violations} {
  global kept original swapped hold_swapped rerouted reports
  lassign $figures slow_setup fast_setup slow_hold fast_hold slew_pins cap_pins
  lassign [dict get $kept figures] kept_slow_setup kept_fast_setup kept_slow_hold kept_fast_hold \
    kept_slew_pins kept_cap_pins
  set setup_miss [expr {min($slow_setup, $fast_setup, 0)}]
  set hold_miss [expr {min($slow_hold, $fast_hold, 0)}]
  set kept_setup_miss [expr {min($kept_slow_setup, $kept_fast_setup, 0)}]
  set kept_hold_miss [expr {min($kept_slow_hold, $kept_fast_hold, 0)}]
  # Setup and hold misses are weighed together: on the rebuilt walker the first full round
  # gave up 2.3 ps of setup for 22.7 ps of hold and was thrown away on the setup alone.
  set total_miss [expr {$setup_miss + $hold_miss}]
  set kept_total_miss [expr {$kept_setup_miss + $kept_hold_miss}]
  if {$violations > 0 || $total_miss < $kept_total_miss - 1 ||
      $setup_miss < $kept_setup_miss - 5 || $hold_miss < $kept_hold_miss - 5 ||
      $slew_pins > $kept_slew_pins || $cap_pins > $kept_cap_pins} {
    puts "repair: round $round not kept,\
      [format {setup %.1f / %.1f, hold %.1f / %.1f ps, slew %d, cap %d} {*}$figures],\
      $violations router violations"
    return 0
  }
  puts "repair: round $round kept"
  set added 0
  set resized 0
  set now [cell_masters]
  dict for {name cell} $now {
    if {![dict exists $original $name]} {
      incr added
    } elseif {[lindex [dict get $original $name] 0] ne [lindex $cell 0]} {
      incr resized
    }
  }
  lassign [vt_counts] logic_cells slvt_cells
  set kept [dict create round $round figures $figures added $added resized $resized \
    removed [expr {[dict size $original] + $added - [dict size $now]}] swapped $swapped \
    hold_swapped $hold_swapped \
    rerouted $rerouted slvt [expr {100.0 * $slvt_cells / $logic_cells}]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_3_repair_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_3_repair_hold_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/7_3_repair_electrical.txt
  return 1
}

# SETTINGS
# Repairs aim past zero, since the wires of the changed nets are estimated from their
# placement until they are routed. Each round routes its changes and reads their extracted
# parasitics. A round is kept only when its routing is clean and it makes no miss worse,
# and the stage ends with the last round kept, or the routed database if none was.
set setup_margin 15
set hold_margin 5
set slvt_share_limit 0.30
# A scratch run may set fewer rounds (REPAIR_ROUNDS=0 makes the threshold voltage pass alone).
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 3}]

# The design repair here fixes slew and capacitance, which sign-off holds. The flow's fanout
# limit is met by the stages before routing. On the routed walker it had the repair buffer
# 275 nets, at a cost of about 330 ps of estimated setup slack, so it is lifted here.
set_max_fanout 100000 [current_design]
set swapped 0
set hold_swapped 0
set rerouted 0
set rounds_run 0
lassign [vt_counts] logic_cells slvt_cells
set kept [dict create round 0 figures $before added 0 resized 0 removed 0 swapped 0 hold_swapped 0 rerouted 0 \
  slvt [expr {100.0 * $slvt_cells / $logic_cells}]]
set routing_layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)]
set_routing_layers {*}$routing_layers
# Layer adjustments of the incremental global route. The upper layers take none: with the
# global route stage's 10% there, the walker's first round (run 74) ended congested
# (GRT-0115, GRT-0704) and detoured slot page nets from about 8 fF to 53 fF.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set_global_routing_layer_adjustment M2 [setting REPAIR_ADJUST_M2 0.45]
set_global_routing_layer_adjustment M3 [setting REPAIR_ADJUST_M3 0.25]
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) [setting REPAIR_ADJUST_UPPER 0.0]

# The global router merges a block's obstructions into their bounding box, so the top's
# partitions take the class CORE while it builds its grid (flow/scripts/top_global_route.tcl).
set partition_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    dict set partition_masters [$master getName] $master
  }
}

# HOLD BY THRESHOLD VOLTAGE
# An SLVT cell on a hold path that stays short goes back to its RVT twin, or else its LVT
# twin, while the setup slack of every path through it stays at or above hold_vt_setup_floor.
# The sixth closure pass left the walker's hold at -4.6 ps in sign-off on one endpoint whose
# path held a single SLVT input buffer, where a delay cell would have cost more setup than
# the path had. Like the swaps to SLVT, these keep every wire, so their timing is exact.
set hold_vt_setup_floor 3
proc hold_vt_swaps {} {
  global hold_margin hold_vt_setup_floor
  set db [ord::get_db]
  # The path ends go stale with the first swap, so every path's cells are listed first.
  set entries {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.1}] -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![$pin is_driver]} continue
      set master_name [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_SL$} $master_name] ||
          [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master_name]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        lappend cells [list $inst [get_full_name $pin]]
      }
    }
    lappend entries [list [get_full_name [$path_end pin]] $cells]
  }
  set swaps 0
  set endpoints 0
  set seen [dict create]
  foreach entry $entries {
    lassign $entry endpoint_name cells
    set endpoint [sta::find_pin $endpoint_name]
    set changed 0
    foreach cell $cells {
      lassign $cell inst output_name
      if {[get_property $endpoint slack_min] >= $hold_margin} break
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} continue
      set output [sta::find_pin $output_name]
      set hold_before [get_property $endpoint slack_min]
      set kept_vt ""
      foreach vt {R L} {
        set twin [$db findMaster $stem$vt]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        if {[get_property $output slack_max] >= $hold_vt_setup_floor &&
            [get_property $endpoint slack_min] > $hold_before + 0.1} {
          set kept_vt $vt
          break
        }
        $inst swapMaster $master
      }
      if {$kept_vt ne ""} {
        incr swaps
        set changed 1
      }
    }
    if {$changed} {
      incr endpoints
    }
  }
  list $swaps $endpoints [llength $entries]
}

# PORT REFERENCE
# Sign-off reads the SDC in one session per corner, where the SDC helper's at_mean_arrival
# picks the register nearest that corner's mean clock arrival as the port budgets'
# reference. This session has both corners loaded, and there it picks the register nearest
# both means at once, which arrives up to about 9 ps away from either (seventh closure
# pass: the walker's u_issue.read_base[13] against sign-off's u_regs.size_table[803] at SS
# and u_split.split_va[34] at FF; the top's m_axi_rdata hold read +5.6 ps here and -1.4 ps
# in sign-off). For each clock, the offset is how much later this session's reference
# arrives than sign-off's at either corner: by that much an input's hold reads better here.
# An input's hold path must keep the margin plus that offset.
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      lappend arrivals [list [sta::get_full_name $pin] [dict get $rising $name]]
    }
  }
  list $means $arrivals
}

proc port_reference_offsets {} {
  global port_setup_offsets
  set offsets [dict create]
  set port_setup_offsets [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [register_arrivals $clock] means arrivals
    set chosen_times {}
    foreach entry $arrivals {
      if {[lindex $entry 0] eq $label} {
        set chosen_times [lindex $entry 1]
      }
    }
    if {![llength $chosen_times]} {
      error "repair: the port reference $label of $clock has no rising arrival"
    }
    set offset 0.0
    set setup_offset 0.0
    dict for {corner mean} $means {
      # Sign-off's pick at this corner alone: the register nearest the corner's mean,
      # ties broken by name as at_mean_arrival breaks them.
      set ranked [lmap entry $arrivals {
        list [expr {abs([dict get [lindex $entry 1] $corner] - $mean)}] [lindex $entry 0] \
          [dict get [lindex $entry 1] $corner]
      }]
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pick pick_time
      set late [sta::time_sta_ui [expr {[dict get $chosen_times $corner] - $pick_time}]]
      puts [format "repair: port reference of %s at %s: %s, sign-off's %s, %.1f ps later" \
        $clock $corner $label $pick $late]
      set offset [expr {max($offset, $late)}]
      set setup_offset [expr {max($setup_offset, -$late)}]
    }
    dict set offsets $clock $offset
    dict set port_setup_offsets $clock $setup_offset
  }
  return $offsets
}
set port_offsets [port_reference_offsets]
set port_offset_max [tcl::mathfunc::max 0.0 {*}[dict values $port_offsets]]

# Where sign-off's reference arrives later than this session's, an input's setup reads better
# here by the difference (the eighth closure pass's top: clk 16.2 ps at SS, where the setup
# margin was 15 ps). repair_timing takes one setup margin for every path, so the stage's
# margin is raised to cover the largest such offset with the hold stage's margin on top.
set port_setup_offset_max [tcl::mathfunc::max 0.0 {*}[dict values $port_setup_offsets]]
set setup_margin [expr {max($setup_margin, $port_setup_offset_max + $hold_margin)}]
puts [format "repair: setup margin %.1f ps (largest setup port reference offset %.1f ps)" \
  $setup_margin $port_setup_offset_max]

# Margin of a full round's setup repair (REPAIR_SETUP_REPAIR_MARGIN, the stage's setup margin
# above by default). A level that is repaired at global route may set 0, so that a round whose
# threshold voltage swaps leave no setup miss changes no net for setup, and routes only the
# nets of its slew, capacitance and hold repairs.
set setup_repair_margin [setting REPAIR_SETUP_REPAIR_MARGIN $setup_margin]

# The hold margin of a path end: the stage's margin, and the clock's port reference offset
# where the path starts at an input port.
proc path_hold_margin {path_end} {
  global hold_margin port_offsets
  set start [get_property $path_end startpoint]
  if {[sta::sta_to_db_inst [$start instance]] ne "NULL" || ![$start is_driver]} {
    return $hold_margin
  }
  set clock [get_property $path_end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return $hold_margin
  }
  set name [get_property $clock name]
  expr {$hold_margin + ([dict exists $port_offsets $name] ? [dict get $port_offsets $name] : 0.0)}
}

# Input-port hold paths that sign-off would read as missing: slack under the clock's offset.
proc port_hold_short {} {
  global hold_margin port_offset_max
  set short 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$port_offset_max - 0.1}]] {
    set margin [path_hold_margin $path_end]
    if {$margin > $hold_margin && [get_property $path_end slack] < $margin - $hold_margin} {
      incr short
    }
  }
  return $short
}

# DELAY CELLS
# HB1xp67 adds about 19 ps at FF and 36 ps at SS on a light load (Liberty, read through
# OpenSTA); the HB4xp67 used before adds about 50 ps at FF and 106 ps at SS, which a guard of
# 20 ps of setup slack did not cover, and in front of an endpoint it also delays that
# endpoint's register-to-register paths. The cell goes on the load pin of the worst hold
# path with the most setup slack, other than the net of an input port, whose buffer the
# sign-off's electrical check wants at the port.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_setup_guard 50
proc hold_delay_cells {} {
  global delay_cell delay_setup_guard hold_margin port_offset_max
  set block [ord::get_db_block]
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin + $port_offset_max - 0.1}]] {
    set margin [path_hold_margin $path_end]
    if {[get_property $path_end slack] < $margin - 0.1} {
      lappend short [list [get_full_name [$path_end pin]] $margin]
    }
  }
  set cells 0
  set endpoints 0
  foreach entry $short {
    lassign $entry endpoint_name margin
    set endpoint [sta::find_pin $endpoint_name]
    set added 0
    for {set count 0} {$count < 3} {incr count} {
      set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$path_end eq "" || [get_property $path_end slack] >= $margin} break
      set best ""
      set best_slack $delay_setup_guard
      foreach pin [[$path_end path] pins] {
        if {![$pin is_load]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      if {$best eq ""} break
      # The net's prefix differs from the cell's: SPEF read-back takes a net named like an
      # instance for that instance, and drops the net's inner nodes (STA-1652).
      insert_buffer -load_pins $best -buffer_cell $delay_cell \
        -buffer_name hold_delay -net_name hold_delay_net
      incr cells
      set added 1
    }
    incr endpoints $added
  }
  list $cells $endpoints [llength $short]
}

# The rounds run while a miss is left. Hold rounds (REPAIR_HOLD_ROUNDS, none by default)
# follow them, which only put delay cells on the hold endpoints under their margin and route
# those nets: on the tenth closure pass's walker a fourth full round left one such endpoint
# (grsp_w_tag[1] into held_lane[1], -3.2 ps in sign-off) fixed but moved another to -0.9 ps
# with its setup and design repairs, and was not kept. A last pass after them makes the
# threshold voltage swaps alone, whose timing is exact, on the last round kept.
set hold_rounds [expr {[info exists ::env(REPAIR_HOLD_ROUNDS)] ? $::env(REPAIR_HOLD_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds + $hold_rounds + 1} {incr round} {
  lassign [dict get $kept figures] slow_setup fast_setup slow_hold fast_hold slew_pins cap_pins
  if {min($slow_setup, $fast_setup) >= 0 && min($slow_hold, $fast_hold) >= 0 &&
      $slew_pins == 0 && $cap_pins == 0 && [port_hold_short] == 0} break
  set hold_only [expr {$round > $rounds && $round <= $rounds + $hold_rounds}]

  if {!$hold_only} {
  # THRESHOLD VOLTAGE
  # A cell of the SLVT family has the same outline and pins as its LVT and RVT twins, so
  # the swap keeps every wire, and it is made before the global router watches the netlist.
  # Clock cells and registers keep their masters. A swap that takes the cell's hold slack
  # below the margin is undone. The path ends go stale with the first swap, so the cells
  # are listed before any is swapped.
  lassign [vt_counts] logic_cells slvt_cells
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
      set master_name [[$inst getMaster] getName]
      set clocked [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getSigType]}
      }]
      set eligible [expr {[regexp {_ASAP7_75t_(R|L)$} $master_name] && "CLOCK" ni $clocked &&
                          ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master_name]}]
      dict set candidates [$inst getName] [list $eligible $inst [get_full_name $pin]]
    }
  }
  set round_swaps 0
  set undone 0
  dict for {name candidate} $candidates {
    lassign $candidate eligible inst output
    if {!$eligible} continue
    if {$slvt_cells + 1 > $slvt_share_limit * $logic_cells} break
    set master [$inst getMaster]
    regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    if {[get_property [sta::find_pin $output] slack_min] < $hold_margin} {
      $inst swapMaster $master
      incr undone
    } else {
      incr round_swaps
      incr slvt_cells
    }
  }
  incr swapped $round_swaps
  puts "repair: round $round, $round_swaps cells to SLVT ($undone undone for hold),\
    SLVT share [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]]%"
  lassign [hold_vt_swaps] hold_swaps hold_endpoints hold_short
  incr hold_swapped $hold_swaps
  puts "repair: round $round, $hold_swaps SLVT cells back to RVT or LVT on $hold_endpoints of\
    $hold_short hold endpoints under the margin"

  # The swaps alone change no wire, so their timing is exact and they are kept on their own
  # first, in case the rest of the round is not.
  set label [expr {$round > $rounds + $hold_rounds ? "final" : $round}]
  if {($round_swaps || $hold_swaps) && [keep_round "$label (threshold voltage)" [timing_figures] 0]} {
    save_stage 7_3_repair
  }
  }
  if {$round > $rounds + $hold_rounds} break
  remove_fillers
  set routed [cell_masters]
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_terms $net]
    }
  }

  # REPAIR
  # The repairs see the extracted parasitics of every net they leave alone. The nets they
  # change are estimated from their placement, because the resizer's estimate from global
  # routes stops on this database (RSZ-0074). The global router only records the changed
  # nets here, and routes them once the cells are legal. Buffers are not removed, since
  # the router stops on the merged net's routes (GRT-0703), and threshold voltages are left
  # to the swaps above, which keep their wires.
  dict for {name master} $partition_masters {
    $master setType CORE
  }
  global_route -start_incremental -allow_congestion
  dict for {name master} $partition_masters {
    $master setType BLOCK
  }

  if {!$hold_only} {
  # SLEW ON ROUTED WIRES
  # The design repair below sees the placement estimate, which can keep a net under the
  # slew limit that its routed wires put over it (on the bank, the scan enable's fanout
  # buffers behind one BUFx2 at 0.346 ns). Buffers that drive such a net are sized up
  # here, while the extracted parasitics are still loaded. A sized-up buffer loads the net
  # before it more, which can put that net over the limit in turn (run 86: the scan
  # enable's BUFx2 behind seven fanout buffers sized up, 358 ps after the round), so the
  # check runs again until a pass sizes up nothing, four passes at most.
  set slew_report $reports/7_3_repair_round_slew.txt
  set upsized [dict create]
  for {set slew_pass 1} {$slew_pass <= 4} {incr slew_pass} {
  set pass_start [dict size $upsized]
  report_check_types -max_slew -violators > $slew_report
  set report_file [open $slew_report]
  foreach line [split [read $report_file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin_name]} continue
    # The report prints bus bits unescaped, while the database keeps the escapes
    # (u_front.fill_q_data\[123\]$_DFFE_PP_), so both spellings are tried.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "repair: round $round, slew pin $name/$pin_name not found in the database"
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> size vt] &&
          $size < 12 && ![dict exists $upsized [$driver getName]]} {
        replace_cell [$driver getName] BUFx12f_ASAP7_75t_$vt
        dict set upsized [$driver getName] 1
      }
    }
  }
  close $report_file
  if {[dict size $upsized] == $pass_start} break
  }
  puts "repair: round $round, [dict size $upsized] buffers sized up on routed slew"
  est::set_parasitics_src placement
  repair_design -slew_margin 15 -cap_margin 10

  # repair_timing switches to estimates from global routes when every net has wires, as in
  # a round where the design repair inserted nothing, and its rebuffering then stops on
  # RSZ-0074. The check answers that the design is not routed while the repairs run.
  rename design_is_routed routed_check
  proc design_is_routed {args} {
    return 0
  }
  repair_timing -setup -setup_margin $setup_repair_margin -skip_last_gasp -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent 10
  rename design_is_routed ""
  rename routed_check design_is_routed
  }

  # Hold repair can stop with endpoints still short (RSZ-0064), and it does not see the
  # port reference offsets. Each short endpoint gets a delay cell at the pin of its worst
  # hold path with the most setup slack, while that slack stays above the cell's delay.
  lassign [hold_delay_cells] delay_cells delay_endpoints delay_short
  puts "repair: round $round, $delay_cells delay cells on $delay_endpoints of $delay_short\
    hold endpoints under their margin"

  # LEGALIZATION
  # Cells that kept their master and place are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES
  # A net loses its wires when its pins changed, or one of its cells moved or changed master.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq
        [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_terms $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr rerouted [dict size $touched]
  puts "repair: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  global_connect

  # The detailed router leaves some wires ending on a pin's M2 bar exactly at a gcell line,
  # with every access point of the pin across it (scan pins of SDFHx1 on the walker). A later
  # worker that starts at that line and rips the net up stops with DRT-1231, so these nets
  # lose their wires here and are routed again from their guides.
  set edge_nets [gcell_edge_nets $block]
  foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted [llength $edge_nets]
  puts "repair: round $round, [llength $edge_nets] nets ending on a pin at a gcell line routed again"
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1 &&
        [llength [$net getGuides]] == 0} {
      puts "repair: net [$net getName] has neither wires nor guides"
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 120 "$unguided nets have neither wires nor guides"
  }

  # ROUTE
  # The detailed router can stop on a pin without an access point on a net that kept its
  # wires (DRT-1231). That net loses its wires too, and the router runs again. A second
  # detailed_route in the same session starts from the router's own copy of the design:
  # on the walker (runs 28 and the scratch build of the fourth closure pass) it then kept
  # 77 and 190 shorts between new and kept nets through 50 iterations. So the database is
  # written, and every further attempt reads it in an OpenROAD session of its own, which
  # also fills and saves the round. This session then only judges the round and stops.
  utl::teeStringBegin
  set failed [catch {detailed_route -or_seed 42 -output_drc $reports/7_3_route_drc.rpt \
                       -verbose 1} message]
  set output [utl::teeStringEnd]
  set routed_elsewhere 0
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    # Each new session takes about 10 minutes on the walker. In its second round of the fifth
    # closure pass every attempt stopped on another scan pin of u_regs, so after two the round
    # is given up: it is not kept, and the stage ends with the last kept round.
    set retry_nets {}
    set route_failed ""
    for {set attempt 1} {1} {incr attempt} {
      if {$attempt > 2} {
        set route_failed "pins without access points after two new sessions"
        break
      }
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 122 "detailed route: no net at $pin_name"
      }
      lappend retry_nets [[$iterm getNet] getName]
      puts "repair: no access point at $pin_name, net [[$iterm getNet] getName] routed again\
        in a new session (attempt $attempt)"
      if {$attempt == 1} {
        foreach name $retry_nets {
          set net [$block findNet $name]
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        write_db $results/7_3_repair_reroute.odb
      }
      set script $::env(OBJECTS_DIR)/7_3_repair_route.tcl
      set handle [open $script w]
      puts $handle [list read_db $results/7_3_repair_reroute.odb]
      puts $handle [list foreach name $retry_nets {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }]
      puts $handle [list set_routing_layers {*}$routing_layers]
      puts $handle [list detailed_route -or_seed 42 -output_drc $reports/7_3_route_drc.rpt \
                      -verbose 1]
      puts $handle [list filler_placement $::env(FILL_CELLS)]
      puts $handle "global_connect"
      puts $handle "check_placement -verbose"
      puts $handle [list write_db $results/7_3_repair_round.odb]
      close $handle
      set log $::env(OBJECTS_DIR)/7_3_repair_route.log
      file delete $results/7_3_repair_round.odb
      catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads \
               [thread_count] $script > $log 2>@1}
      set handle [open $log]
      set output [read $handle]
      close $handle
      puts $output
      if {[file exists $results/7_3_repair_round.odb]} break
      if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        set route_failed "the detailed route in a new session failed (see [file tail $log])"
        break
      }
    }
    if {$route_failed ne ""} {
      puts "repair: round $round not kept, $route_failed"
      set rounds_run $round
      break
    }
    set routed_elsewhere 1
  }
  set rounds_run $round
  # At the top, the markers against the partitions' abstracts that the detailed route stage
  # leaves (Rect Only at the walker's north pins) come back in every round, and only the
  # others are counted, as in that stage.
  set violations 0
  if {[file exists $reports/7_3_route_drc.rpt]} {
    if {[dict size $partition_masters]} {
      lassign [route_markers $reports/7_3_route_drc.rpt] abstract violations
    } else {
      set handle [open $reports/7_3_route_drc.rpt]
      set violations [regexp -all -line {^\s*violation type} [read $handle]]
      close $handle
    }
  }
  if {!$routed_elsewhere} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    save_stage 7_3_repair_round
  }
  read_extracted $results/7_3_repair_round.odb
  set figures [timing_figures]
  puts "repair: round $round, [format {setup %.1f / %.1f, hold %.1f / %.1f ps, slew %d, cap %d} {*}$figures],\
    $violations router violations"

  # KEEP
  if {![keep_round $round $figures $violations]} break
  file copy -force $results/7_3_repair_round.odb $results/7_3_repair.odb
  # This session's database has the round's cells but not its wires.
  if {$routed_elsewhere} break
}
file delete -force $results/7_3_repair_reroute.odb
file delete $results/7_3_repair_round.odb
if {[dict get $kept round] == 0} {
  file copy -force $results/7_2_detailed_route.odb $results/7_3_repair.odb
}

# SUMMARY
set summary [open $reports/7_3_repair_summary.txt w]
foreach {label index} {slow_setup_wns_ps 0 fast_setup_wns_ps 1 slow_hold_wns_ps 2 fast_hold_wns_ps 3} {
  puts $summary [format "%s %.1f (before %.1f)" $label [lindex [dict get $kept figures] $index] \
    [lindex $before $index]]
}
puts $summary "slew_violations [lindex [dict get $kept figures] 4] (before [lindex $before 4])"
puts $summary "cap_violations [lindex [dict get $kept figures] 5] (before [lindex $before 5])"
puts $summary "rounds_run $rounds_run"
puts $summary "round_kept [dict get $kept round]"
foreach key {swapped hold_swapped added resized removed rerouted} label {slvt_swaps hold_vt_swaps
    cells_added cells_resized cells_removed rerouted_nets} {
  puts $summary "$label [dict get $kept $key]"
}
puts $summary [format "slvt_pct %.1f" [dict get $kept slvt]]
dict for {clock offset} $port_offsets {
  puts $summary [format "port_reference_offset_%s_ps %.1f" $clock $offset]
}
dict for {clock offset} $port_setup_offsets {
  puts $summary [format "port_setup_offset_%s_ps %.1f" $clock $offset]
}
puts $summary [format "setup_margin_ps %.1f" $setup_margin]
puts $summary "runtime_s [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/7_3_repair_summary.txt]
