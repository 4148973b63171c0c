set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set periods {func 909 shift 10000}
if {![dict exists $periods $mode]} {
  error "mtt_bank.sdc: no mode $mode"
}
set period [dict get $periods $mode]

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODES
if {$mode eq "func"} {
  # Scan enable is low in functional mode, so the SE pins of the scan flops
  # and clock gates carry no functional path.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable is high in shift mode, so only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# A boundary path leaves this partition 35% of the period, so each port
# sees 65% outside it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {round(0.65 * $period)}]

proc port_budget {inputs outputs} {
  upvar outside outside outside_delay outside_delay
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $outside_delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $outside_delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# lookup
port_budget [get_ports {lk_valid lk_kind lk_addr[*] lk_tag[*]}] [get_ports lk_ready]

# response
port_budget [get_ports rsp_ready] \
  [get_ports {rsp_valid rsp_kind rsp_tag[*] rsp_retry rsp_error rsp_data[*]}]

# miss
port_budget [get_ports miss_ready] [get_ports {miss_valid miss_addr[*] miss_slot[*]}]

# fill
port_budget [get_ports {fill_valid fill_id[*] fill_error fill_data[*]}] {}

# invalidation, reset and bank number
port_budget [get_ports {inv_valid inv_kind[*] rst_n bank_id[*]}] [get_ports stale_busy]

# scan
port_budget [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]
