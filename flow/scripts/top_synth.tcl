source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# RESET REGISTERS
# The per-partition reset registers share one input, so wreduce and opt_merge would fold them
# into one flop. They are split into single flops and kept, so that each can be placed at its
# own partition's reset pin.
set top $::env(DESIGN_NAME)
select -set reset_registers $top/w:*_rst_n_q %ci1:+\[Q\] $top/t:\$dff %i
simplemap @reset_registers
select -set reset_registers $top/w:*_rst_n_q %ci1:+\[Q\] $top/t:\$_DFF_P_ %i
select -assert-count 8 @reset_registers
setattr -set keep 1 @reset_registers

# COARSE
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# PARTITIONS
# A hardened partition is built at its default parameters, and OpenROAD reads no parameter
# on a cell, so the partition instances drop every parameter the front end left on them.
set partitions [join [lmap name $::env(SYNTH_BLACKBOXES) {string cat t:$name}]]
set cells [tee -q -s result.string dump {*}$partitions]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name {*}$partitions
}

# CLOCK GATES
clockgate -pos {*}$::env(SYNTH_ICG_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_ICG_MIN_FLOPS)

# MAPPING
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
