set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_walker}
set started [clock milliseconds]
sta::set_thread_count 1
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}

proc elapsed {} {
  expr {([clock milliseconds] - $::started) / 1000.0}
}

# Collects the warnings a command prints, and returns them as a list of lines.
proc warnings_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  regexp -all -inline -line {^.*Warning.*$} $text
}

figure corner $corner
figure mode $mode

# LIBRARIES
# Standard cells come first, so that the session's units are picoseconds as the SDC expects.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_WALKER_NETLIST)
foreach line [warnings_of {link_design mtt}] {
  figure link_warning $line
}
figure linked_s [elapsed]

# Every partition instance must be linked to its netlist's module, and every leaf cell but the
# physical-only ones to a Liberty cell.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    figure unlinked $instance missing
  } elseif {![get_property $cell is_hierarchical]} {
    figure unlinked $instance [get_property $cell ref_name]
  }
}
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set leaf_cells 0
set physical 0
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_cells
  if {[get_property $cell liberty_cell] ne "NULL"} {
    if {[get_property $cell is_clock_gate]} {
      lappend clock_gates $cell
    }
    continue
  }
  set reference [get_property $cell ref_name]
  set allowed 0
  foreach pattern $physical_only {
    if {[string match $pattern $reference]} {
      set allowed 1
    }
  }
  if {$allowed} {
    incr physical
  } elseif {[get_full_name $cell] ni $partitions} {
    figure unlinked [get_full_name $cell] $reference
  }
}
figure leaf_cells $leaf_cells
figure physical_only_cells $physical

# PARASITICS
# One bank extraction serves all four copies.
set spefs [list {} $::env(FLAT_TOP_SPEF)]
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
  lappend spefs $instance $::env(FLAT_BANK_SPEF)
}
lappend spefs u_walker $::env(FLAT_WALKER_SPEF)
foreach {instance spef} $spefs {
  if {$instance eq ""} {
    set lines [warnings_of {read_spef $spef}]
  } else {
    set lines [warnings_of {read_spef -path $instance $spef}]
  }
  figure spef_read [expr {$instance eq "" ? "mtt" : $instance}] [llength $lines] $spef
  foreach line [lrange $lines 0 9] {
    figure spef_warning $line
  }
}
figure parasitics_s [elapsed]

# A driver without parasitics counts only when its net has a load. Unused SRAM outputs and the
# tree builder's dummy loads have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    figure unparsed_annotation $name
    continue
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    incr unannotated
    if {$unannotated <= 10} {
      figure unannotated_net $name
    }
  } else {
    incr unloaded
  }
}
figure unannotated_loaded $unannotated
figure unannotated_unloaded $unloaded

# CONSTRAINTS
# At the top the partitions are blocks, so the SDC's port budgets count from the mean arrival
# of the top's own registers. Read flat, that mean would take in every partition register, so
# the helper's measure is narrowed to the top's own registers each time the SDC sources it.
proc partition_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::partitions && [string first / $name] > 0 ? $head : "top"}
}

proc narrow_mean_arrival {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::clock_arrival::latencies] eq ""} return
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [flat_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::partition_of [sta::get_full_name $pin]] eq "top"} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
  incr ::narrowed
}
set narrowed 0
trace add execution source leave narrow_mean_arrival

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. Shift
# mode's case on scan_en, set ahead of the port budgets, then left the SDC helper only the
# ungated registers to measure, and it chose other reference pins than sign-off's shift mode
# names (for ring_clk a register of ring_out_valid, which put scan_in[25] at -13.8 ps of hold
# in the fourth closure pass). In shift sessions the case on scan_en is not set, so the
# measure takes every register, as sign-off's does. The SDC is read otherwise unchanged.
if {$mode eq "shift"} {
  rename set_case_analysis flat_set_case_analysis
  proc set_case_analysis {value objects} {
    set names [lmap object $objects {sta::get_full_name $object}]
    if {$names eq {scan_en}} {
      incr ::scan_en_case_skipped
      return
    }
    flat_set_case_analysis $value $objects
  }
  set ::scan_en_case_skipped 0
}
foreach line [warnings_of {read_sdc $::env(FLAT_SDC)}] {
  figure sdc_warning $line
}
if {$mode eq "shift"} {
  rename set_case_analysis ""
  rename flat_set_case_analysis set_case_analysis
  if {$::scan_en_case_skipped != 1} {
    puts "flat_timing: shift mode's SDC set $::scan_en_case_skipped cases on scan_en, expected 1"
    exit 1
  }
}
trace remove execution source leave narrow_mean_arrival
figure mean_narrowed $narrowed

# With the case on scan_en left out (above), shift is timed with scan_en free
# at the shift period, so the gated registers are timed too. In
# shift the scan registers' D inputs are not selected, and a case on their SE
# pins does not remove their D checks (the kit's scan flops have no conditional
# arcs), so paths to the D pins of scan registers are not timed in this
# session; the functional sessions time them. scan_en itself changes only with
# the clocks stopped or at shift speed, so its setup is not timed, as in the
# flow's own mode of the SDC; its hold is. Timed with both, the session had
# reported functional D paths against shift mode's port references (hold
# -42.7 ps from ring_in_valid) and scan_en's transition into the ring_clk chain
# under the clock crossing's 909 ps bound (setup -4,272.7 ps).
if {$mode eq "shift"} {
  set data_pins {}
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  foreach pin [get_pins -of_objects $scan_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
  if {![llength $data_pins]} {
    puts "flat_timing: no D pin of a scan register found"
    exit 1
  }
  set_false_path -to $data_pins
  set_false_path -setup -from [get_ports scan_en]
  figure shift_scan_en free
  figure shift_untimed_data_pins [llength $data_pins]
}

# The helper has propagated the clocks already. Setting them again would time the design twice.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  figure port_reference [lindex [split $key ,] 0] [sta::get_full_name $pin]
}
figure constraints_s [elapsed]

# SLACK
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure setup_slack_ps $setup_slack
figure hold_slack_ps $hold_slack
figure setup_failing [sta::endpoint_violation_count max]
figure hold_failing [sta::endpoint_violation_count min]
figure timed_s [elapsed]

# The count applies to each path group, so the groups are merged and cut again.
proc list_paths {kind side count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    lappend found [list [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property [lindex $points 0] pin]] \
      [get_full_name [get_property [lindex $points end] pin]]]
  }
  foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lassign $entry slack start end
    figure $kind [format %.1f $slack] $start $end
  }
}
list_paths worst_setup max 10
list_paths worst_hold min 10

# CLOCK ARRIVALS
# An arrival is the mean of the early and late arrival of the pin's active edge, as the SDC
# helper measures it.
proc clock_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set arrivals [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  expr {[lindex [dict values [dict get $arrivals clk]] 0] * 1e12}
}

# SRAMs and clock gates are kept apart from the registers.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  lappend clock_pins $pin [expr {[get_property $cell is_memory] ? "sram" : "register"}]
}
foreach cell $clock_gates {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend clock_pins $pin gate
    }
  }
}
set groups {register {} sram {} gate {}}
foreach {pin group} $clock_pins {
  set arrival [clock_arrival_ps $pin]
  set name [get_full_name $pin]
  if {$arrival eq ""} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" ni $clocks && [llength $clocks]} {
      dict lappend groups $group-[join $clocks -] $name
    } else {
      dict lappend groups unclocked $name
    }
    continue
  }
  dict lappend groups $group [list [partition_of $name] $arrival $name]
}
foreach group [lsort [dict keys $groups]] {
  figure count $group [llength [dict get $groups $group]]
}
if {[dict exists $groups unclocked]} {
  foreach name [lrange [dict get $groups unclocked] 0 9] {
    figure unclocked_pin $name
  }
}

set file [open $out/arrivals.tsv w]
foreach group {register sram gate} {
  foreach entry [dict get $groups $group] {
    lassign $entry region arrival name
    puts $file [format "%s\t%s\t%.2f\t%s" $group $region $arrival $name]
  }
}
close $file

# The pin arrival of a partition is taken at the cells that its clk net reaches first.
foreach instance $partitions {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set arrival [clock_arrival_ps $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    figure pin_arrival $instance [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  } else {
    figure pin_arrival $instance none
  }
}

set region_mean {}
foreach region [list top {*}$partitions] {
  set times [lmap entry [dict get $groups register] {
    expr {[lindex $entry 0] eq $region ? [lindex $entry 1] : [continue]}
  }]
  dict set region_mean $region [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
}
figure clock_s [elapsed]

# BOUNDARY PATHS
# Paths through any partition pin but the clock, the worst to each endpoint. For setup, the
# launching partition's share runs from its mean register arrival to its last cell on the path,
# the capturing partition's from its first cell to the required time, and the top keeps the
# rest, the nets across the boundary included. A path from a top register starts the top's
# share at the top's mean arrival.
set through {}
foreach instance $partitions {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_name $pin] ne "clk"} {
      lappend through $pin
    }
  }
}
figure boundary_pins [llength $through]
set period [get_property [get_clocks clk] period]
figure period_ps $period

proc point_region {point} {
  partition_of [get_full_name [get_property $point pin]]
}

set file [open $out/boundary.tsv w]
foreach {kind side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -through $through \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set start [expr {[get_property [get_property $first pin] is_port] ? "port" : [point_region $first]}]
    set end [expr {[get_property [get_property $last pin] is_port] ? "port" : [point_region $last]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    set launch 0.0
    set top 0.0
    set capture 0.0
    if {$kind eq "setup"} {
      set leave 0
      if {$start ni {top port}} {
        while {$leave + 1 < [llength $points] && [point_region [lindex $points $leave+1]] eq $start} {
          incr leave
        }
        set launch [expr {[get_property [lindex $points $leave] arrival] - [dict get $region_mean $start]}]
      }
      set enter [expr {[llength $points] - 1}]
      if {$end ni {top port}} {
        while {$enter - 1 > $leave && [point_region [lindex $points $enter-1]] eq $end} {
          incr enter -1
        }
        set required [expr {[get_property $last arrival] + $slack}]
        set inside [expr {[get_property $last arrival] - [get_property [lindex $points $enter] arrival]}]
        set capture [expr {[dict get $region_mean $end] + $period - ($required - $inside)}]
      }
      set departure [get_property [lindex $points $leave] arrival]
      if {$start eq "top"} {
        set departure [dict get $region_mean top]
      }
      set top [expr {[get_property [lindex $points $enter] arrival] - $departure}]
    }
    puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $kind $slack $launch $top \
      $capture $start $end [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]]]
  }
}
close $file
figure boundary_s [elapsed]
figure done 1
close $figures
