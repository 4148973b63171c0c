# MODE
# Sign-off names the mode. The flow runs without one, and then times the functional clocks
# with scan_en left free, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 909
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode holds the chains in capture, so scan paths are not timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds the chains in shift at 100 MHz, so only chains and ports are timed.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan_en changes only while the clocks run at shift speed, and neither sign-off mode times
  # its transition, so the flow checks its hold but not its setup at the functional period.
  # Left in, its 1,200 loads took most of the setup repair at placement.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeram*}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# The partitions' timing views carry their own level's derates in every arc (the view stage
# shifts each arc by the derated path's difference), so the top leaves them underated. With
# the top's late derate on the walker's view as well, the clock-to-output arc of reg_ack read
# 570.5 ps where the view gives 543.4 ps, and the top missed setup by 13.5 ps on reg_ack into
# a ring station clock gate, where flat timing of both netlists read +15.3 ps (runs: Closure
# pass, eighth pass). In flat timing the partitions are modules, not library cells, and
# nothing here applies.
set partition_views [get_lib_cells -quiet {*/mtt_walker */mtt_bank}]
if {[llength $partition_views]} {
  set_timing_derate -cell_delay -early 1.0 $partition_views
  set_timing_derate -cell_delay -late 1.0 $partition_views
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
  set work_request 4000
  set run_descriptor 4000
  set memory 4000
} else {
  set work_request 320
  set run_descriptor 365
  set memory 500
}
set other [expr {0.4 * $core_period}]

# work requests
set_input_delay {*}$core -max $work_request [get_ports {wr_valid wr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_data[*]}]
set_output_delay {*}$core -max $work_request [get_ports wr_ready]
set_output_delay {*}$core -min 0 [get_ports wr_ready]

# run descriptors
set_input_delay {*}$core -max $run_descriptor [get_ports run_ready]
set_input_delay {*}$core -min 0 [get_ports run_ready]
set_output_delay {*}$core -max $run_descriptor [get_ports {run_valid run_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {run_valid run_data[*]}]

# AXI read port, with its reset, which is synchronous to clk
set axi_inputs [get_ports {m_axi_aresetn m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$core -max $memory $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $memory $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan
# Chain 25 runs through the ring station's ring_clk registers, so its ports are timed
# against ring_clk, and every other chain's against clk.
set core_chains_in {scan_en}
set core_chains_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set ring_scan [expr {0.4 * 10000}]
set_input_delay {*}$core -max $other [get_ports $core_chains_in]
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_output_delay {*}$core -max $other [get_ports $core_chains_out]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_input_delay {*}$ring -max $ring_scan [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max $ring_scan [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]

# RESET INPUTS
# rst_n and ring_rst_n change at any time and enter two-flop synchronizers, so they have no
# clock. One core period bounds the wire to the first stage, and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The ring station's request, acknowledge and core reset level cross through two-flop
# synchronizers, and its access and reply fields are held while the handshake is up. One core
# period keeps each held field ahead of the request or acknowledge that qualifies it, which
# takes at least two cycles of the capturing clock through its synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
