source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
# As flow/scripts/synth.tcl, with the hierarchy kept so that each unit is counted.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
clockgate -pos {*}$::env(SYNTH_ICG_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_ICG_MIN_FLOPS)

# MAPPING
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge

# REPORT
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args
