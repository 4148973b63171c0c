set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set periods {func 909 shift 10000}
if {![dict exists $periods $mode]} {
  error "mtt_walker.sdc: no mode $mode"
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

# work requests and run descriptors
port_budget [get_ports {wr_valid wr_data[*] run_ready}] \
  [get_ports {wr_ready run_valid run_data[*]}]

# lookups
port_budget [get_ports {glk_w_ready hlk_w_ready glk_e_ready hlk_e_ready}] \
  [get_ports {glk_?_valid glk_?_addr[*] glk_?_tag[*] hlk_?_valid hlk_?_addr[*] hlk_?_tag[*]}]

# responses
port_budget [get_ports {grsp_?_valid grsp_?_tag[*] grsp_?_retry grsp_?_error grsp_?_data[*]
  hrsp_?_valid hrsp_?_tag[*] hrsp_?_retry hrsp_?_error hrsp_?_data[*]}] \
  [get_ports {grsp_w_ready hrsp_w_ready grsp_e_ready hrsp_e_ready}]

# descriptor miss and fill
port_budget [get_ports {dmiss_ready fill_valid fill_id[*] fill_error fill_data[*]}] \
  [get_ports {dmiss_valid dmiss_addr[*]}]

# register bus, invalidation and reset
port_budget [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*] inv_busy rst_n}] \
  [get_ports {reg_ack reg_status[*] reg_rdata[*] inv_valid inv_kind[*]}]

# scan
port_budget [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]
