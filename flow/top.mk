TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The partition flow's outline settings size the top's floorplan and the stubs.
ifndef PARTITION_ROOT
include $(TOP_ROOT)/flow/partition.mk
endif
FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(TOP_ROOT)/build/flow/mtt
TOP_CORES ?= 4
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
TOP_CONFIG = $(TOP_ROOT)/flow/orfs/mtt/config.mk
TOP_SDC = $(TOP_ROOT)/flow/sdc/mtt.sdc
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/mtt.json'))['files']))"))

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it is given on
# make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  PROJECT_ROOT=$(TOP_ROOT) \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  ADDER_MAP_FILE=

# one OpenROAD stage of the top: $(1) script, $(2) log name
top_stage = $(top_orfs) run RUN_SCRIPT=$(TOP_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2) \
  QT_QPA_PLATFORM=offscreen

# PARTITION VIEWS
# A partition's abstract and slow-corner timing view from its own flow win; until the
# abstract exists a stub of the planned outline stands in, and that partition's boundary
# is not timed.
TOP_STUBS = $(TOP_BUILD)/stubs
TOP_PARTITION_BUILD = $(TOP_ROOT)/build/flow
mtt_bank_STUB_SIZE = STUB_WIDTH=$(BANK_WIDTH) STUB_HEIGHT=$(BANK_HEIGHT)
mtt_walker_STUB_SIZE = STUB_WIDTH=$(WALKER_WIDTH) STUB_HEIGHT=$(WALKER_HEIGHT)
TOP_BANK_LEF = $(firstword $(wildcard $(TOP_PARTITION_BUILD)/mtt_bank/mtt_bank.lef) $(TOP_STUBS)/mtt_bank.lef)
TOP_WALKER_LEF = $(firstword $(wildcard $(TOP_PARTITION_BUILD)/mtt_walker/mtt_walker.lef) $(TOP_STUBS)/mtt_walker.lef)
TOP_LIBS = $(wildcard $(TOP_PARTITION_BUILD)/mtt_bank/mtt_bank_slow.lib $(TOP_PARTITION_BUILD)/mtt_walker/mtt_walker_slow.lib)
TOP_OUTLINE = BANK_WIDTH=$(BANK_WIDTH) BANK_HEIGHT=$(BANK_HEIGHT) \
  WALKER_WIDTH=$(WALKER_WIDTH) WALKER_HEIGHT=$(WALKER_HEIGHT)

$(TOP_STUBS)/%_ports.v: $(TOP_ROOT)/designs/%.json
	@mkdir -p $(@D)
	yosys -q -l $(TOP_STUBS)/$*_ports.log -p "read_slang \
	  $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/$*.json'))['files']))")) \
	  $(wildcard $(TOP_ROOT)/sim/models/*.v) --top $*; \
	  hierarchy -top $*; blackbox $*; select -module $*; \
	  write_verilog -noattr -blackboxes $@"

.PRECIOUS: $(TOP_STUBS)/%_ports.v $(TOP_STUBS)/%.size

# A stub is drawn again when its outline setting changes.
$(TOP_STUBS)/%.size: top-force
	@mkdir -p $(@D)
	@echo '$($*_STUB_SIZE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-force
top-force:

$(TOP_STUBS)/%.lef: $(TOP_STUBS)/%_ports.v $(TOP_STUBS)/%.size $(TOP_SCRIPTS)/top_stubs.tcl
	$(call top_stage,top_stubs.tcl,stub_$*) STUB_NAME=$* STUB_DIR=$(TOP_STUBS) $($*_STUB_SIZE)

# SYNTHESIS
# The cell report reads the partitions' abstracts, so they come first.
$(TOP_BUILD)/1_2_yosys.v: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_SCRIPTS)/top_synth.tcl \
    | $(TOP_BANK_LEF) $(TOP_WALKER_LEF)
	$(top_orfs) TOP_SYNTHESIS=1 do-yosys-canonicalize do-yosys
	$(call top_stage,synth_report.tcl,1_3_synth_report)

# FLOORPLAN
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_2_yosys.v $(TOP_BANK_LEF) $(TOP_WALKER_LEF) \
    $(TOP_CONFIG) $(TOP_SDC) $(TOP_SCRIPTS)/top_floorplan.tcl
	$(call top_stage,top_floorplan.tcl,2_floorplan) $(TOP_OUTLINE)

# POWER GRID
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS)/top_pdn.tcl
	$(call top_stage,top_pdn.tcl,4_pdn)

# PLACEMENT
$(TOP_BUILD)/5_2_place.odb: $(TOP_BUILD)/4_pdn.odb $(TOP_SDC) $(TOP_LIBS) $(TOP_SCRIPTS)/top_place.tcl
	$(call top_stage,top_place.tcl,5_place)

# DESIGN DESCRIPTIONS
# designs/*.json are written by flow/scripts/design_files.py from the files in rtl/ and tb/,
# so an added or removed source file needs a rerun. The check fails on a stale file.
.PHONY: design-files check-design-files
design-files:
	python3 $(TOP_SCRIPTS)/design_files.py

check-design-files:
	python3 $(TOP_SCRIPTS)/design_files.py --check

.PHONY: synth-mtt floorplan-mtt place-mtt stubs-mtt clean-flow-mtt early
synth-mtt: $(TOP_BUILD)/1_2_yosys.v
stubs-mtt: $(TOP_STUBS)/mtt_bank.lef $(TOP_STUBS)/mtt_walker.lef
floorplan-mtt: $(TOP_BUILD)/4_pdn.odb
place-mtt: $(TOP_BUILD)/5_2_place.odb

clean-flow-mtt:
	rm -rf $(TOP_BUILD)

# EARLY SIGN-OFF
# Each level is judged on its most advanced placed database, or else on its synthesized
# netlist. A level with neither fails.
early_database = $(firstword $(wildcard $(addprefix $(TOP_PARTITION_BUILD)/$(1)/,5_2_place.odb 5_1_global_place.odb 4_pdn.odb 1_2_yosys.v)))

early:
	@cd $(TOP_ROOT); status=0; \
	$(foreach level,mtt_bank mtt_walker mtt, \
	  database="$(call early_database,$(level))"; \
	  if [ -z "$$database" ]; then echo "early: $(level) has no database or netlist"; status=1; \
	  else signoff run signoff/$(level).toml -j $(TOP_CORES) --early $$database \
	    --out build/signoff/$(level).early || status=1; fi;) \
	exit $$status
