# ECO STAGE
# The ECO revision of a level is made on the base revision's routed database: the level's
# own synthesis of the ECO sources, then eco/eco_stage.tcl, which copies the changed logic
# in and routes it, then the GDS and, for the walker, the views that the top reads. The
# walker takes ECO 2 and the top ECO 1; the top reads the ECO walker's views and the base
# bank's.
ECO_FLOW := $(ROOT)/build/flow_eco
ECO_BASE_FLOW := $(ROOT)/build/flow
ECO_SOURCES = $(ROOT)/$(ECO_SRC)
ECO_STAGE_SCRIPTS = $(ROOT)/eco/eco_stage.tcl $(ROOT)/eco/eco_patch.py $(ROOT)/flow/checks/scan_shift.py \
  $(ROOT)/flow/scripts/common.tcl
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7

# ORFS make for one level of the ECO revision: $(1) level
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/orfs/$(1)/config.mk \
  PROJECT_ROOT=$(ROOT) \
  RESULTS_DIR=$(ECO_FLOW)/$(1) \
  LOG_DIR=$(ECO_FLOW)/$(1)/logs \
  REPORTS_DIR=$(ECO_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(ECO_FLOW)/$(1)/objects \
  NUM_CORES=$(ECO_CORES_$(1)) \
  DONT_USE_CELLS='$(ECO_DONT_USE)' \
  ADDER_MAP_FILE= \
  $(ECO_SETTINGS_$(1))

# one OpenROAD script: $(1) level, $(2) script, $(3) log name
eco_run = $(call eco_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) QT_QPA_PLATFORM=offscreen

# Runs a stage's commands and adds its wall time to the level's record: $(1) level, $(2)
# stage, $(3) commands
define eco_timed
	@mkdir -p $(ECO_FLOW)/$(1)
	@start=$$(date +%s); $(3) && \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(ECO_FLOW)/$(1)/stage_times.txt
endef

# A stage runs again when the content of its inputs or settings changes, as in the base flow.
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out eco-force eco-src,$^) $(STAMP_FILES); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-force
eco-force:

# SETTINGS
# Thread counts are the base flow's, since the detailed router's result depends on them.
ECO_CORES_mtt_walker = $(mtt_walker_CORES)
ECO_CORES_mtt = $(TOP_CORES)
ECO_WALKER_RTL = $(sort $(wildcard $(ECO_SOURCES)/rtl/walker/*.sv))
ECO_RTL_mtt_walker = $(ECO_SOURCES)/rtl/mtt_pkg.sv $(ECO_SOURCES)/rtl/mtt_clock_gate.sv \
  $(ECO_SOURCES)/rtl/mtt_sram_256x128.sv $(ECO_WALKER_RTL)
ECO_SETTINGS_mtt_walker = WALKER_RTL='$(ECO_WALKER_RTL)' WALK_CONTEXTS=$(WALK_CONTEXTS) \
  VERILOG_FILES='$(ECO_RTL_mtt_walker)' PARTITION_WIDTH=$(WALKER_WIDTH) PARTITION_HEIGHT=$(WALKER_HEIGHT)

# The top reads the ECO walker's abstract and views and the base bank's.
ECO_TOP_FILES = $(addprefix $(ECO_SOURCES)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/designs/mtt.json'))['files']))"))
ECO_TOP_LEFS = $(ECO_BASE_FLOW)/mtt_bank/mtt_bank.lef $(ECO_FLOW)/mtt_walker/mtt_walker.lef
ECO_TOP_MEMORY_LEFS = $(ECO_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_PLATFORM)/lef/fakeram_32x46.lef \
  $(ECO_PLATFORM)/lef/fakeram_256x128.lef
ECO_TOP_MEMORY_LIBS = $(ECO_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(ECO_PLATFORM)/lib/NLDM/fakeram_32x46.lib \
  $(ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib
ECO_TOP_SLOW_LIBS = $(ECO_BASE_FLOW)/mtt_bank/mtt_bank_slow.lib $(ECO_FLOW)/mtt_walker/mtt_walker_slow.lib
ECO_TOP_FAST_LIBS = $(ECO_BASE_FLOW)/mtt_bank/mtt_bank_fast.lib $(ECO_FLOW)/mtt_walker/mtt_walker_fast.lib
ECO_TOP_GDS = $(ECO_BASE_FLOW)/mtt_bank/6_final.gds $(ECO_FLOW)/mtt_walker/6_final.gds
ECO_RTL_mtt = $(ECO_TOP_FILES)
ECO_SETTINGS_mtt = VERILOG_FILES='$(ECO_TOP_FILES)' \
  ADDITIONAL_LEFS='$(ECO_TOP_LEFS) $(ECO_TOP_MEMORY_LEFS)' \
  PARTITION_SLOW_LIBS='$(ECO_TOP_SLOW_LIBS)' PARTITION_FAST_LIBS='$(ECO_TOP_FAST_LIBS)'
ECO_SYNTHESIS_mtt = TOP_SYNTHESIS=1 ADDITIONAL_LIBS='$(ECO_TOP_MEMORY_LIBS)'
ECO_STAGE_mtt = ADDITIONAL_LIBS='$(ECO_TOP_MEMORY_LIBS) $(ECO_TOP_SLOW_LIBS)' \
  ECO_BASE_CHAINS=$(ECO_BASE_FLOW)/mtt/reports/scan_chains.txt \
  ECO_PARTITION_CHAINS='u_walker $(ECO_FLOW)/mtt_walker/reports/scan_chains.txt'

# What each level's ECO stage reads besides its own synthesis.
ECO_BASE_mtt_walker = $(ECO_BASE_FLOW)/mtt_walker/6_final.odb
ECO_BASE_mtt = $(ECO_BASE_FLOW)/mtt/6_final.odb $(ECO_BASE_FLOW)/mtt/reports/scan_chains.txt \
  $(ECO_TOP_LEFS) $(ECO_TOP_SLOW_LIBS) $(ECO_TOP_FAST_LIBS) $(ECO_FLOW)/mtt_walker/reports/scan_chains.txt

define eco_level
# SYNTHESIS
# The ECO sources are copied and patched again first, and the level is synthesized again only
# when their content changed.
$(ECO_FLOW)/$(1)/1_synth.hash: private STAMP_SETTINGS = $$(ECO_SETTINGS_$(1)) $$(ECO_SYNTHESIS_$(1)) $(ECO_DONT_USE)
$(ECO_FLOW)/$(1)/1_synth.hash: private STAMP_FILES = $$(ECO_RTL_$(1))
$(ECO_FLOW)/$(1)/1_synth.hash: $(ROOT)/flow/orfs/$(1)/config.mk $(ROOT)/flow/sdc/$(1).sdc \
    $(ROOT)/flow/scripts/synth.tcl $(ROOT)/flow/scripts/top_synth.tcl eco-src eco-force
	$$(eco_stamp)

$(ECO_FLOW)/$(1)/1_2_yosys.v: $(ECO_FLOW)/$(1)/1_synth.hash
	$$(call eco_timed,$(1),synthesis,$$(call eco_orfs,$(1)) $$(ECO_SYNTHESIS_$(1)) do-yosys-canonicalize do-yosys)

# STAGE
# The base files are hashed, not made: a stale base stage must not start a base run from here.
$(ECO_FLOW)/$(1)/6_final.hash: private STAMP_SETTINGS = $$(ECO_SETTINGS_$(1)) $$(ECO_STAGE_$(1))
$(ECO_FLOW)/$(1)/6_final.hash: private STAMP_FILES = $$(ECO_BASE_$(1))
$(ECO_FLOW)/$(1)/6_final.hash: $(ECO_FLOW)/$(1)/1_2_yosys.v $(ECO_STAGE_SCRIPTS) \
    $(ROOT)/flow/orfs/$(1)/config.mk $(ROOT)/flow/sdc/$(1).sdc eco-force
	@for file in $$(ECO_BASE_$(1)); do \
	  test -f $$$$file || { echo "$(1): the ECO stage needs $$$$file from the base flow"; exit 1; }; \
	done
	$$(eco_stamp)

$(ECO_FLOW)/$(1)/6_final.odb: $(ECO_FLOW)/$(1)/6_final.hash
	$$(call eco_timed,$(1),eco,$$(call eco_run,$(1),$(ROOT)/eco/eco_stage.tcl,6_eco) $$(ECO_STAGE_$(1)) \
	  ECO_BASE=$(firstword $$(ECO_BASE_$(1))) ECO_NETLIST=$(ECO_FLOW)/$(1)/1_2_yosys.v)
endef

$(foreach level,mtt_walker mtt,$(eval $(call eco_level,$(level))))

# GDS
$(ECO_FLOW)/mtt_walker/6_final.gds: $(ECO_FLOW)/mtt_walker/6_final.odb
	$(call eco_timed,mtt_walker,gds,$(call eco_orfs,mtt_walker) do-gds)

# The partitions' own GDS are merged in. Their SRAMs have no layout in the kit, so those
# cells stay empty, as in the partitions' own GDS.
$(ECO_FLOW)/mtt/6_gds.hash: $(ECO_FLOW)/mtt/6_final.odb $(ECO_TOP_GDS) eco-force
	$(eco_stamp)

$(ECO_FLOW)/mtt/6_final.gds: $(ECO_FLOW)/mtt/6_gds.hash
	$(call eco_timed,mtt,gds,$(call eco_orfs,mtt) ADDITIONAL_GDS='$(ECO_TOP_GDS)' GDS_ALLOW_EMPTY='fakeram.*' do-gds)

# WALKER VIEWS
# Each in an OpenROAD session of its own, the timing views one corner at a time, by the
# base flow's script.
eco_views = $(call eco_run,mtt_walker,$(ROOT)/flow/scripts/views.tcl,views_$(1)) \
  VIEW=$(1) VIEW_SOURCE=6_final CORNER=$(2)

$(ECO_FLOW)/mtt_walker/mtt_walker.lef: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/scripts/views.tcl
	$(call eco_timed,mtt_walker,views_lef,$(call eco_views,lef,WC))

$(ECO_FLOW)/mtt_walker/mtt_walker_slow.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/scripts/views.tcl
	$(call eco_timed,mtt_walker,views_slow,$(call eco_views,slow,WC))

$(ECO_FLOW)/mtt_walker/mtt_walker_typ.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/scripts/views.tcl
	$(call eco_timed,mtt_walker,views_typ,$(call eco_views,typ,TC))

$(ECO_FLOW)/mtt_walker/mtt_walker_fast.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/scripts/views.tcl
	$(call eco_timed,mtt_walker,views_fast,$(call eco_views,fast,BC))

ECO_WALKER_VIEWS = $(addprefix $(ECO_FLOW)/mtt_walker/mtt_walker,.lef _slow.lib _typ.lib _fast.lib)

# TARGETS
# eco-walker and eco-mtt start from the base databases, which the base flow's targets make.
.PHONY: eco-walker eco-views-walker eco-mtt eco-levels clean-flow-eco
eco-walker: $(ECO_FLOW)/mtt_walker/6_final.gds eco-views-walker

eco-views-walker: $(ECO_WALKER_VIEWS)
	python3 $(ROOT)/flow/scripts/check_views.py $(ECO_WALKER_VIEWS)

eco-mtt: $(ECO_FLOW)/mtt/6_final.gds

eco-levels:
	$(MAKE) --no-print-directory eco-walker
	$(MAKE) --no-print-directory eco-mtt

clean-flow-eco:
	rm -rf $(ECO_FLOW)
