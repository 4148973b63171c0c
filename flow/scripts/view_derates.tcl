# DERATES IN THE TIMING VIEW
# write_timing_model leaves the SDC's timing derates out of every arc. On the fourth closure
# pass's routed walker its slow view gave hrsp_w_tag[5] a setup constraint of -80.2 ps: the
# path into u_response.u_host_port.held_context[12] without the derates (-80.3 ps), where
# the derated path gives -56.8 ps. The top, which reads the views, passed the bank-to-walker
# response paths, and flat timing missed them by 33.6 ps. Each arc is therefore measured
# again here, with every data input at the clock's edge and every output captured at the
# next edge, no clock uncertainty (the top adds its own), once with the derates and once
# without, and the view's arc is shifted by the difference (flow/scripts/view_derates.py).
# Constraints take their own check's derates: setup the late data and early clock, hold the
# reverse. A delay arc serves setup and hold alike, so the slow view, where setup is judged,
# takes the late derate, and the typical and fast views the early one.
#
# Needs: lib (the written view), view (slow, typ or fast), results and design.

set derate_clock [get_clocks -quiet clk]
if {[llength $derate_clock] != 1} {
  utl::error FLW 409 "view derates: no clock clk"
}
set derate_period [get_property $derate_clock period]
set derate_inputs [all_inputs -no_clocks]
set derate_outputs [all_outputs]
set_input_delay 0 -clock $derate_clock $derate_inputs
set_output_delay 0 -clock $derate_clock $derate_outputs
set_clock_uncertainty -setup 0 $derate_clock
set_clock_uncertainty -hold 0 $derate_clock

# Each figure is the port's slack in that transition, in the user's time unit. A port with
# no path, such as an unread data bit, still reads a finite figure (-920.4 ps on an unread
# walker input), so the view itself says which arcs exist: view_derates.py shifts every arc
# of the view and fails if one has no offset. (A timing path search from each port instead
# took over 30 minutes on the walker.)
proc derate_figure {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value]} {
    if {$value in {INF -INF inf -inf}} {
      return ""
    }
    utl::error FLW 410 "view derates: [get_full_name $port] $property reads '$value'"
  }
  if {abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc derate_measure {period inputs outputs} {
  set figures [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set slack [derate_figure $port slack_max_$rf]
      if {$slack ne ""} {
        dict set figures [list $name setup $rf] [expr {$period - $slack}]
      }
      set slack [derate_figure $port slack_min_$rf]
      if {$slack ne ""} {
        dict set figures [list $name hold $rf] [expr {-$slack}]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set slack [derate_figure $port slack_max_$rf]
      if {$slack ne ""} {
        dict set figures [list $name late $rf] [expr {$period - $slack}]
      }
      set slack [derate_figure $port slack_min_$rf]
      if {$slack ne ""} {
        dict set figures [list $name early $rf] $slack
      }
    }
  }
  return $figures
}

set derated [derate_measure $derate_period $derate_inputs $derate_outputs]
unset_timing_derate
set nominal [derate_measure $derate_period $derate_inputs $derate_outputs]

set delay_kind [expr {$view eq "slow" ? "late" : "early"}]
set offsets_file $results/views/${design}_${view}_derates.txt
set handle [open $offsets_file w]
set derate_lines 0
set derate_largest {0.0 none}
dict for {key value} $derated {
  lassign $key name kind rf
  if {![dict exists $nominal $key]} {
    utl::error FLW 411 "view derates: $name $kind $rf is timed only with the derates"
  }
  set offset [expr {$value - [dict get $nominal $key]}]
  if {$kind in {late early}} {
    if {$kind ne $delay_kind} continue
    set kind delay
  }
  puts $handle [format "%s %s %s %.3f" $name $kind $rf $offset]
  incr derate_lines
  if {abs($offset) > abs([lindex $derate_largest 0])} {
    set derate_largest [list $offset "$name $kind $rf"]
  }
}
close $handle
if {!$derate_lines} {
  utl::error FLW 412 "view derates: no arc measured"
}
puts [format "views: %d derate offsets for the %s view, largest %.1f ps (%s)" \
  $derate_lines $view {*}$derate_largest]
puts [exec python3 [file dirname [info script]]/view_derates.py $lib $offsets_file]
