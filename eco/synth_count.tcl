source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Enabled register groups get an ICG before the flops are mapped. The test
# enable is tied low here and moved to scan_en by the scan stage. Groups
# smaller than SYNTH_ICG_MIN_FLOPS keep their enable mux, as a gate there
# costs more area and clock load than it saves.
clockgate -pos {*}$::env(SYNTH_ICG_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_ICG_MIN_FLOPS)

# MAPPING
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# COUNTING CUTS
# Each module is mapped on its own and flattened only now, so that its ports are
# nets that no cell crosses and an unchanged module maps the same way before and
# after a patch.
flatten
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
