TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The partition flow's outline settings size the top's floorplan and the stubs.
ifndef PARTITION_ROOT
include $(TOP_ROOT)/flow/partition.mk
endif
FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(TOP_ROOT)/build/flow/mtt
# The top's recorded route was made at eight threads, and the detailed router's result depends
# on the count (runs: Top level from placement to GDS).
TOP_CORES ?= 8
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts
TOP_CONFIG = $(TOP_ROOT)/flow/orfs/mtt/config.mk
TOP_SDC = $(TOP_ROOT)/flow/sdc/mtt.sdc
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/mtt.json'))['files']))"))

# DFFHQx4 has no scan twin, and the platform sets this list itself, so it is given on
# make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CLOCK TREE
# Every register of the core clock, flat, arrives at this time at the slow corner.
TOP_CLOCK_TARGET ?= 500

top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  PROJECT_ROOT=$(TOP_ROOT) \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  PARTITION_BUILD=$(TOP_PARTITION_BUILD) STUB_DIR=$(TOP_STUBS) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  ADDER_MAP_FILE=

# one OpenROAD stage of the top: $(1) script, $(2) log name
top_stage = $(top_orfs) run RUN_SCRIPT=$(TOP_SCRIPTS)/$(1) RUN_LOG_NAME_STEM=$(2) \
  QT_QPA_PLATFORM=offscreen CLOCK_TARGET=$(TOP_CLOCK_TARGET)

# Runs a stage's commands and adds its wall time to the top's record: $(1) stage, $(2) commands
define top_timed
	@mkdir -p $(TOP_BUILD)
	@start=$$(date +%s); $(2) && \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/stage_times.txt
endef

# A stage runs again when the content of its inputs, of the partition views it reads or of
# its settings changes. The stamp is rewritten only then, so that its date moves only then.
define top_stamp
	@mkdir -p $(@D)
	@for view in $(STAMP_VIEWS); do \
	  test -f $$view || { echo "$(notdir $@): missing partition view $$view"; exit 1; }; done
	@{ sha256sum $(filter-out top-force,$^) $(STAMP_VIEWS); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-force
top-force:

# PARTITION VIEWS
# A partition's abstract and timing views come from its own flow, which the top does not
# run. The stamps below hash them, so that the top follows every new view. Until the
# abstract exists a stub of the planned outline stands in, and that partition's boundary
# is not timed.
TOP_STUBS = $(TOP_BUILD)/stubs
TOP_PARTITION_BUILD = $(TOP_ROOT)/build/flow
mtt_bank_STUB_SIZE = STUB_WIDTH=$(BANK_WIDTH) STUB_HEIGHT=$(BANK_HEIGHT)
mtt_walker_STUB_SIZE = STUB_WIDTH=$(WALKER_WIDTH) STUB_HEIGHT=$(WALKER_HEIGHT)
TOP_BANK_LEF = $(firstword $(wildcard $(TOP_PARTITION_BUILD)/mtt_bank/mtt_bank.lef) $(TOP_STUBS)/mtt_bank.lef)
TOP_WALKER_LEF = $(firstword $(wildcard $(TOP_PARTITION_BUILD)/mtt_walker/mtt_walker.lef) $(TOP_STUBS)/mtt_walker.lef)
TOP_LEFS = $(TOP_BANK_LEF) $(TOP_WALKER_LEF)
TOP_SLOW_LIBS = $(wildcard $(TOP_PARTITION_BUILD)/mtt_bank/mtt_bank_slow.lib $(TOP_PARTITION_BUILD)/mtt_walker/mtt_walker_slow.lib)
TOP_CORNER_LIBS = $(foreach level,mtt_bank mtt_walker,$(foreach view,slow fast,\
  $(TOP_PARTITION_BUILD)/$(level)/$(level)_$(view).lib))
TOP_OUTLINE = BANK_WIDTH=$(BANK_WIDTH) BANK_HEIGHT=$(BANK_HEIGHT) \
  WALKER_WIDTH=$(WALKER_WIDTH) WALKER_HEIGHT=$(WALKER_HEIGHT)

# Each partition's register insertion from its pin, measured where its views are written,
# which sets its clock pin's arrival.
TOP_INSERTION = $(foreach level,mtt_bank mtt_walker,$(TOP_PARTITION_BUILD)/$(level)/$(level)_insertion.txt)
TOP_PARTITION_GDS = $(TOP_PARTITION_BUILD)/mtt_bank/6_final.gds $(TOP_PARTITION_BUILD)/mtt_walker/6_final.gds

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

$(TOP_STUBS)/%.lef: $(TOP_STUBS)/%_ports.v $(TOP_STUBS)/%.size $(TOP_SCRIPTS)/top_stubs.tcl
	$(call top_stage,top_stubs.tcl,stub_$*) STUB_NAME=$* STUB_DIR=$(TOP_STUBS) $($*_STUB_SIZE)

# The stubs are drawn only where the partition has no abstract of its own.
TOP_STUB_LEFS = $(filter $(TOP_STUBS)/%,$(TOP_LEFS))
TOP_VIEW_LEFS = $(filter-out $(TOP_STUBS)/%,$(TOP_LEFS))

# SYNTHESIS
# The cell report reads the partitions' abstracts, so they come first.
$(TOP_BUILD)/1_synth.hash: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_SCRIPTS)/top_synth.tcl \
    $(TOP_SCRIPTS)/synth_report.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/1_2_yosys.v: $(TOP_BUILD)/1_synth.hash | $(TOP_STUB_LEFS)
	$(call top_timed,synthesis,$(top_orfs) TOP_SYNTHESIS=1 do-yosys-canonicalize do-yosys)
	$(call top_stage,synth_report.tcl,1_3_synth_report)

# FLOORPLAN
$(TOP_BUILD)/2_floorplan.hash: private STAMP_VIEWS = $(TOP_VIEW_LEFS)
$(TOP_BUILD)/2_floorplan.hash: private STAMP_SETTINGS = $(TOP_OUTLINE)
$(TOP_BUILD)/2_floorplan.hash: $(TOP_BUILD)/1_2_yosys.v $(TOP_STUB_LEFS) $(TOP_CONFIG) $(TOP_SDC) \
    $(TOP_SCRIPTS)/common.tcl $(TOP_SCRIPTS)/top_floorplan.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash
	$(call top_timed,floorplan,$(call top_stage,top_floorplan.tcl,2_floorplan) $(TOP_OUTLINE))

# SCAN
$(TOP_BUILD)/3_scan.hash: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS)/top_scan.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.hash
	$(call top_timed,scan,$(call top_stage,top_scan.tcl,3_scan))

# POWER GRID
$(TOP_BUILD)/4_pdn.hash: $(TOP_BUILD)/3_scan.odb $(TOP_SCRIPTS)/top_pdn.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/4_pdn.hash
	$(call top_timed,power_grid,$(call top_stage,top_pdn.tcl,4_pdn))

# GLOBAL PLACEMENT AND SCAN CHAINS
$(TOP_BUILD)/5_1_global_place.hash: private STAMP_VIEWS = $(TOP_SLOW_LIBS)
$(TOP_BUILD)/5_1_global_place.hash: $(TOP_BUILD)/4_pdn.odb $(TOP_SDC) \
    $(TOP_SCRIPTS)/top_global_place.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/5_1_global_place.odb: $(TOP_BUILD)/5_1_global_place.hash
	$(call top_timed,global_placement,$(call top_stage,top_global_place.tcl,5_1_global_place))

# DETAILED PLACEMENT
$(TOP_BUILD)/5_2_place.hash: private STAMP_VIEWS = $(TOP_SLOW_LIBS)
$(TOP_BUILD)/5_2_place.hash: $(TOP_BUILD)/5_1_global_place.odb $(TOP_SDC) \
    $(TOP_SCRIPTS)/top_place.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/5_2_place.odb: $(TOP_BUILD)/5_2_place.hash
	$(call top_timed,placement,$(call top_stage,top_place.tcl,5_2_place))

# CLOCK TREE
$(TOP_BUILD)/6_cts.hash: private STAMP_VIEWS = $(TOP_CORNER_LIBS) $(TOP_INSERTION)
$(TOP_BUILD)/6_cts.hash: private STAMP_SETTINGS = CLOCK_TARGET=$(TOP_CLOCK_TARGET)
$(TOP_BUILD)/6_cts.hash: $(TOP_BUILD)/5_2_place.odb $(TOP_SDC) $(TOP_SCRIPTS)/top_corners.tcl \
    $(TOP_SCRIPTS)/top_cts.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.hash
	$(call top_timed,clock_tree,$(call top_stage,top_cts.tcl,6_cts) \
	  PARTITION_INSERTION='$(TOP_INSERTION)')

# GLOBAL ROUTE
$(TOP_BUILD)/7_1_global_route.hash: private STAMP_VIEWS = $(TOP_CORNER_LIBS)
$(TOP_BUILD)/7_1_global_route.hash: $(TOP_BUILD)/6_cts.odb $(TOP_SDC) $(TOP_SCRIPTS)/top_corners.tcl \
    $(TOP_SCRIPTS)/top_global_route.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/7_1_global_route.odb: $(TOP_BUILD)/7_1_global_route.hash
	$(call top_timed,global_route,$(call top_stage,top_global_route.tcl,7_1_global_route))

# DETAILED ROUTE AND FILL
$(TOP_BUILD)/7_2_detailed_route.hash: private STAMP_VIEWS = $(TOP_CORNER_LIBS)
$(TOP_BUILD)/7_2_detailed_route.hash: $(TOP_BUILD)/7_1_global_route.odb $(TOP_SDC) \
    $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_detailed_route.tcl $(TOP_SCRIPTS)/route_markers.tcl \
    $(TOP_SCRIPTS)/gcell_edge_nets.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/7_2_detailed_route.odb: $(TOP_BUILD)/7_2_detailed_route.hash
	$(call top_timed,detailed_route,$(call top_stage,top_detailed_route.tcl,7_2_detailed_route))

# REPAIR
# Setup, hold and slew are repaired on the routed database with extracted parasitics, and
# only the nets on new, moved or changed cells are routed again (flow/scripts/repair.tcl).
$(TOP_BUILD)/7_3_repair.hash: private STAMP_VIEWS = $(TOP_CORNER_LIBS)
$(TOP_BUILD)/7_3_repair.hash: $(TOP_BUILD)/7_2_detailed_route.odb $(TOP_SDC) \
    $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/repair.tcl $(TOP_SCRIPTS)/route_markers.tcl \
    $(TOP_SCRIPTS)/gcell_edge_nets.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/7_3_repair.odb: $(TOP_BUILD)/7_3_repair.hash
	$(call top_timed,repair,$(call top_stage,repair.tcl,7_3_repair))

# FINAL
# The hand-off files keep the flow's usual names: 6_final.odb, .def, .v, .spef, .sdc and .gds.
$(TOP_BUILD)/6_final.hash: private STAMP_VIEWS = $(TOP_CORNER_LIBS)
$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/7_3_repair.odb $(TOP_SDC) \
    $(TOP_SCRIPTS)/top_corners.tcl $(TOP_SCRIPTS)/top_final.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash
	$(call top_timed,final,$(call top_stage,top_final.tcl,6_final))

# GDS
# The partitions' own GDS are merged in. Their SRAMs have no layout in the kit, so those
# cells stay empty, as in the partitions' own GDS.
$(TOP_BUILD)/6_gds.hash: private STAMP_VIEWS = $(TOP_PARTITION_GDS)
$(TOP_BUILD)/6_gds.hash: $(TOP_BUILD)/6_final.odb top-force
	$(top_stamp)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_gds.hash
	$(call top_timed,gds,$(top_orfs) ADDITIONAL_GDS='$(TOP_PARTITION_GDS)' GDS_ALLOW_EMPTY='fakeram.*' do-gds)

# BUMP FEED POINTS
# signoff's ir check feeds the grid at the points under [power] sources, which must be the
# ones that the power grid stage placed under the bumps.
top_check_sources = python3 $(TOP_SCRIPTS)/top_power_sources.py \
  $(TOP_BUILD)/reports/4_pdn_bump_sources.txt $(TOP_ROOT)/signoff/mtt.toml

.PHONY: check-power-sources-mtt
check-power-sources-mtt:
	$(top_check_sources)

# DESIGN DESCRIPTIONS
# designs/*.json are written by flow/scripts/design_files.py from the files in rtl/ and tb/,
# so an added or removed source file needs a rerun. The check fails on a stale file.
.PHONY: design-files check-design-files
design-files:
	python3 $(TOP_SCRIPTS)/design_files.py

check-design-files:
	python3 $(TOP_SCRIPTS)/design_files.py --check

.PHONY: synth-mtt floorplan-mtt scan-mtt global-place-mtt place-mtt cts-mtt global-route-mtt \
  route-mtt repair-mtt final-mtt gds-mtt stubs-mtt clean-flow-mtt early
synth-mtt: $(TOP_BUILD)/1_2_yosys.v
stubs-mtt: $(TOP_STUBS)/mtt_bank.lef $(TOP_STUBS)/mtt_walker.lef
floorplan-mtt: $(TOP_BUILD)/4_pdn.odb
scan-mtt: $(TOP_BUILD)/3_scan.odb
global-place-mtt: $(TOP_BUILD)/5_1_global_place.odb
place-mtt: $(TOP_BUILD)/5_2_place.odb
cts-mtt: $(TOP_BUILD)/6_cts.odb
global-route-mtt: $(TOP_BUILD)/7_1_global_route.odb
route-mtt: $(TOP_BUILD)/7_2_detailed_route.odb
repair-mtt: $(TOP_BUILD)/7_3_repair.odb
final-mtt: $(TOP_BUILD)/6_final.odb
	$(top_check_sources)
gds-mtt: $(TOP_BUILD)/6_final.gds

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
