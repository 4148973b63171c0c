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
  $(ROOT)/flow/scripts/common.tcl $(ROOT)/flow/scripts/corners.tcl $(ROOT)/flow/scripts/top_corners.tcl \
  $(ROOT)/flow/scripts/gcell_edge_nets.tcl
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
eco_run = $(call eco_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) QT_QPA_PLATFORM=offscreen \
  $(ECO_RUN_$(1))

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
	@{ sha256sum $(filter-out eco-%,$^) $(STAMP_FILES); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-force
eco-force:

# SETTINGS
# Thread counts and stage settings are the base level's. The detailed router's result
# depends on the thread count, and the base stage code that the ECO scripts source reads
# the settings.
ECO_CORES_mtt_walker = $(or $(PARTITION_CORES),$(mtt_walker_CORES))
ECO_CORES_mtt = $(TOP_CORES)
ECO_RUN_mtt_walker = GLOBAL_ROUTE_REPAIR=$(mtt_walker_GLOBAL_ROUTE_REPAIR) \
  CTS_HOLD_MARGIN=$(mtt_walker_CTS_HOLD_MARGIN) $(mtt_walker_PDN)
ECO_RUN_mtt = CLOCK_TARGET=$(TOP_CLOCK_TARGET)
ECO_WALKER_RTL = $(sort $(wildcard $(ECO_SOURCES)/rtl/walker/*.sv))
ECO_RTL_mtt_walker = $(ECO_SOURCES)/rtl/mtt_pkg.sv $(ECO_SOURCES)/rtl/mtt_clock_gate.sv \
  $(ECO_SOURCES)/rtl/mtt_sram_256x128.sv $(ECO_WALKER_RTL)
ECO_SETTINGS_mtt_walker = WALKER_RTL='$(ECO_WALKER_RTL)' WALK_CONTEXTS=$(WALK_CONTEXTS) \
  VERILOG_FILES='$(ECO_RTL_mtt_walker)' $(mtt_walker_OUTLINE)

# BASE FILES
# The base revision's files that the stage reads are hashed and tested, never made here, so
# that an ECO target cannot start a base run. Each word is the base target that makes the
# file and the file, joined by a colon.
ECO_BASE_mtt_walker = final-mtt_walker:$(ECO_BASE_FLOW)/mtt_walker/6_final.odb
ECO_BASE_mtt = final-mtt:$(ECO_BASE_FLOW)/mtt/6_final.odb \
  global-place-mtt:$(ECO_BASE_FLOW)/mtt/reports/scan_chains.txt \
  views-mtt_bank:$(ECO_BASE_FLOW)/mtt_bank/mtt_bank.lef \
  views-mtt_bank:$(ECO_BASE_FLOW)/mtt_bank/mtt_bank_slow.lib \
  views-mtt_bank:$(ECO_BASE_FLOW)/mtt_bank/mtt_bank_fast.lib
ECO_BASE_GDS_mtt = gds-mtt_bank:$(ECO_BASE_FLOW)/mtt_bank/6_final.gds
eco_base_files = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))
eco_base_file = $(call eco_base_files,$(filter %/$(1),$(ECO_BASE_$(2)) $(ECO_BASE_GDS_$(2))))

# The top's ECO takes the ECO walker, so its test covers the walker's base too.
ECO_BASE_CHECK_mtt_walker = $(ECO_BASE_mtt_walker)
ECO_BASE_CHECK_mtt = $(ECO_BASE_mtt_walker) $(ECO_BASE_mtt) $(ECO_BASE_GDS_mtt)

.PHONY: eco-base-mtt_walker eco-base-mtt
eco-base-mtt_walker eco-base-mtt: eco-base-%:
	@missing=0; \
	for pair in $(ECO_BASE_CHECK_$*); do \
	  test -f $${pair#*:} || { missing=1; \
	    echo "$*: the ECO stage needs $${pair#*:} from the base flow (make $${pair%%:*})"; }; \
	done; \
	exit $$missing

# TOP
# The top's ECO stage reads the ECO walker's abstract, views and chain report.
ECO_TOP_FILES = $(addprefix $(ECO_SOURCES)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ROOT)/designs/mtt.json'))['files']))"))
ECO_WALKER_CHAINS = $(ECO_FLOW)/mtt_walker/reports/scan_chains.txt
ECO_TOP_LEFS = $(call eco_base_file,mtt_bank.lef,mtt) $(ECO_FLOW)/mtt_walker/mtt_walker.lef
ECO_TOP_MEMORY_LEFS = $(ECO_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_PLATFORM)/lef/fakeram_32x46.lef \
  $(ECO_PLATFORM)/lef/fakeram_256x128.lef
ECO_TOP_MEMORY_LIBS = $(ECO_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(ECO_PLATFORM)/lib/NLDM/fakeram_32x46.lib \
  $(ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib
ECO_TOP_SLOW_LIBS = $(call eco_base_file,mtt_bank_slow.lib,mtt) $(ECO_FLOW)/mtt_walker/mtt_walker_slow.lib
ECO_TOP_FAST_LIBS = $(call eco_base_file,mtt_bank_fast.lib,mtt) $(ECO_FLOW)/mtt_walker/mtt_walker_fast.lib
ECO_TOP_GDS = $(call eco_base_file,6_final.gds,mtt) $(ECO_FLOW)/mtt_walker/6_final.gds
ECO_RTL_mtt = $(ECO_TOP_FILES)
ECO_SETTINGS_mtt = VERILOG_FILES='$(ECO_TOP_FILES)' \
  ADDITIONAL_LEFS='$(ECO_TOP_LEFS) $(ECO_TOP_MEMORY_LEFS)' \
  PARTITION_SLOW_LIBS='$(ECO_TOP_SLOW_LIBS)' PARTITION_FAST_LIBS='$(ECO_TOP_FAST_LIBS)'
ECO_SYNTHESIS_mtt = TOP_SYNTHESIS=1 ADDITIONAL_LIBS='$(ECO_TOP_MEMORY_LIBS)'
ECO_STAGE_mtt = ADDITIONAL_LIBS='$(ECO_TOP_MEMORY_LIBS) $(ECO_TOP_SLOW_LIBS)' \
  ECO_BASE_CHAINS=$(call eco_base_file,scan_chains.txt,mtt) \
  ECO_PARTITION_CHAINS='u_walker $(ECO_WALKER_CHAINS)'

# What each level's ECO stage reads from the ECO revision besides its own synthesis.
ECO_INPUTS_mtt_walker =
ECO_INPUTS_mtt = $(filter $(ECO_FLOW)/%,$(ECO_TOP_LEFS) $(ECO_TOP_SLOW_LIBS) $(ECO_TOP_FAST_LIBS)) \
  $(ECO_WALKER_CHAINS)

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
# A failed stage can leave its database written, so it is moved aside to keep the next
# make from taking it.
$(ECO_FLOW)/$(1)/6_final.hash: private STAMP_SETTINGS = $$(ECO_SETTINGS_$(1)) $$(ECO_STAGE_$(1)) $$(ECO_RUN_$(1))
$(ECO_FLOW)/$(1)/6_final.hash: private STAMP_FILES = $$(call eco_base_files,$$(ECO_BASE_$(1)))
$(ECO_FLOW)/$(1)/6_final.hash: eco-base-$(1) $(ECO_FLOW)/$(1)/1_2_yosys.v $(ECO_STAGE_SCRIPTS) \
    $(ECO_INPUTS_$(1)) $(ROOT)/flow/orfs/$(1)/config.mk $(ROOT)/flow/sdc/$(1).sdc eco-force
	$$(eco_stamp)

$(ECO_FLOW)/$(1)/6_final.odb: $(ECO_FLOW)/$(1)/6_final.hash
	$$(call eco_timed,$(1),eco,{ $$(call eco_run,$(1),$(ROOT)/eco/eco_stage.tcl,6_eco) $$(ECO_STAGE_$(1)) \
	  ECO_BASE=$$(call eco_base_file,6_final.odb,$(1)) ECO_NETLIST=$(ECO_FLOW)/$(1)/1_2_yosys.v || \
	  { mv -f $$@ $(ECO_FLOW)/$(1)/6_failed.odb 2>/dev/null; false; }; })

.PHONY: eco-synth-$(1) eco-stage-$(1) eco-gds-$(1)
eco-synth-$(1): $(ECO_FLOW)/$(1)/1_2_yosys.v
eco-stage-$(1): $(ECO_FLOW)/$(1)/6_final.odb
eco-gds-$(1): $(ECO_FLOW)/$(1)/6_final.gds
endef

$(foreach level,mtt_walker mtt,$(eval $(call eco_level,$(level))))

$(ECO_WALKER_CHAINS): $(ECO_FLOW)/mtt_walker/6_final.odb
	@test -f $@ || { echo "mtt_walker: the ECO stage wrote no $@"; exit 1; }

# GDS
$(ECO_FLOW)/mtt_walker/6_final.gds: $(ECO_FLOW)/mtt_walker/6_final.odb
	$(call eco_timed,mtt_walker,gds,$(call eco_orfs,mtt_walker) do-gds)

# The partitions' own GDS are merged in. Their SRAMs have no layout in the kit, so those
# cells stay empty, as in the partitions' own GDS.
$(ECO_FLOW)/mtt/6_gds.hash: private STAMP_FILES = $(call eco_base_files,$(ECO_BASE_GDS_mtt))
$(ECO_FLOW)/mtt/6_gds.hash: eco-base-mtt $(ECO_FLOW)/mtt/6_final.odb $(ECO_FLOW)/mtt_walker/6_final.gds eco-force
	$(eco_stamp)

$(ECO_FLOW)/mtt/6_final.gds: $(ECO_FLOW)/mtt/6_gds.hash
	$(call eco_timed,mtt,gds,$(call eco_orfs,mtt) ADDITIONAL_GDS='$(ECO_TOP_GDS)' GDS_ALLOW_EMPTY='fakeram.*' do-gds)

# WALKER VIEWS
# Each in an OpenROAD session of its own, the timing views one corner at a time, by the
# base flow's script.
eco_views = $(call eco_run,mtt_walker,$(ROOT)/flow/scripts/views.tcl,views_$(1)) \
  VIEW=$(1) VIEW_SOURCE=6_final CORNER=$(2)

$(ECO_FLOW)/mtt_walker/mtt_walker.lef: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/scripts/views.tcl \
    $(ROOT)/flow/scripts/abstract_pins.py
	$(call eco_timed,mtt_walker,views_lef,$(call eco_views,lef,WC))

$(ECO_FLOW)/mtt_walker/mtt_walker_slow.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/sdc/mtt_walker.sdc \
    $(ROOT)/flow/scripts/views.tcl $(ROOT)/flow/scripts/view_derates.tcl $(ROOT)/flow/scripts/view_derates.py \
    $(ROOT)/flow/scripts/view_slews.py
	$(call eco_timed,mtt_walker,views_slow,$(call eco_views,slow,WC))

$(ECO_FLOW)/mtt_walker/mtt_walker_typ.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/sdc/mtt_walker.sdc \
    $(ROOT)/flow/scripts/views.tcl $(ROOT)/flow/scripts/view_derates.tcl $(ROOT)/flow/scripts/view_derates.py \
    $(ROOT)/flow/scripts/view_slews.py
	$(call eco_timed,mtt_walker,views_typ,$(call eco_views,typ,TC))

$(ECO_FLOW)/mtt_walker/mtt_walker_fast.lib: $(ECO_FLOW)/mtt_walker/6_final.odb $(ROOT)/flow/sdc/mtt_walker.sdc \
    $(ROOT)/flow/scripts/views.tcl $(ROOT)/flow/scripts/view_derates.tcl $(ROOT)/flow/scripts/view_derates.py \
    $(ROOT)/flow/scripts/view_slews.py
	$(call eco_timed,mtt_walker,views_fast,$(call eco_views,fast,BC))

ECO_WALKER_VIEWS = $(addprefix $(ECO_FLOW)/mtt_walker/mtt_walker,.lef _slow.lib _typ.lib _fast.lib)

# TARGETS
# eco-walker and eco-mtt start from the base files, which only the base flow's targets make.
.PHONY: eco-walker eco-views-mtt_walker eco-mtt eco-levels clean-flow-eco
eco-walker: eco-base-mtt_walker $(ECO_FLOW)/mtt_walker/6_final.gds eco-views-mtt_walker

eco-views-mtt_walker: $(ECO_WALKER_VIEWS)
	python3 $(ROOT)/flow/scripts/check_views.py $(ECO_WALKER_VIEWS)

eco-mtt: eco-base-mtt $(ECO_FLOW)/mtt/6_final.gds

eco-levels:
	$(MAKE) --no-print-directory eco-walker
	$(MAKE) --no-print-directory eco-mtt

clean-flow-eco:
	rm -rf $(ECO_FLOW)

# BAD CASES
# Each tests/cases/eco_edits_bad_* file, taken as the patch's edits, must stop the stage's
# edit steps on a small block (tests/cases/eco_stage_block.tcl) with the error named on its
# first line, and the control must pass there. The base file test must fail on an empty
# base folder and on one that holds only the walker's database.
ECO_CASE_DIR = $(ROOT)/build/checks/eco_stage
ECO_BAD_CASES = $(sort $(wildcard $(ROOT)/tests/cases/eco_edits_bad_*.tcl))

# $(1) edits file; the log is $(ECO_CASE_DIR)/<case>.log
eco_case = ECO_CASE=$(1) ECO_CASE_DIR=$(ECO_CASE_DIR)/$$(basename $(1) .tcl) \
  ECO_STAGE_SCRIPT=$(ROOT)/eco/eco_stage.tcl PLATFORM_DIR=$(ECO_PLATFORM) \
  openroad -no_init -no_splash -exit -threads 1 $(ROOT)/tests/cases/eco_stage_block.tcl \
  > $(ECO_CASE_DIR)/$$(basename $(1) .tcl).log 2>&1

# The patch writer's check of its edits against the patched netlist, on a register whose AND
# the patch makes an OR: the control edits and the writer's own must pass, a NOR must not.
ECO_CASE_LIBERTY = $(addprefix $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
  INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib \
  SIMPLE_RVT_SS_nldm_211120.lib.gz)
eco_patch_case = python3 $(ROOT)/eco/eco_patch.py --database $(ROOT)/tests/cases/eco_patch_base.txt \
  --patched $(ROOT)/tests/cases/eco_patch_patched.v --top mtt_case --liberty $(ECO_CASE_LIBERTY) --edits $(1)

# $(1) base folder, $(2) level; the output is $(ECO_CASE_DIR)/base_<level>.log
eco_base_case = $(MAKE) --no-print-directory eco-base-$(2) ECO_BASE_FLOW=$(1) > $(ECO_CASE_DIR)/base_$(2).log 2>&1

.PHONY: check-eco-stage-cases
check-eco-stage-cases:
	@test -n "$(ECO_BAD_CASES)" || { echo "check-eco-stage-cases: no eco_edits_bad_* cases"; exit 1; }
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)/empty_base $(ECO_CASE_DIR)/walker_base/mtt_walker
	@case=$(ROOT)/tests/cases/eco_edits_control.tcl; log=$(ECO_CASE_DIR)/eco_edits_control.log; \
	if $(call eco_case,$$case) && grep -q '^eco case: accepted' $$log; then \
	  echo "eco_edits_control: $$(grep '^eco case: accepted' $$log)"; \
	else echo "eco_edits_control: not accepted, see $$log"; exit 1; fi
	@for case in $(ECO_BAD_CASES); do \
	  name=$$(basename $$case .tcl); log=$(ECO_CASE_DIR)/$$name.log; \
	  code=$$(sed -n '1s/.*(FLW \([0-9]*\)).*/\1/p' $$case); \
	  test -n "$$code" || { echo "$$name: its first line names no FLW error"; exit 1; }; \
	  if $(call eco_case,$$case) || ! grep -q "ERROR FLW-0$$code\]" $$log; then \
	    echo "$$name: not rejected with FLW $$code, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: rejected, $$(grep -m1 "ERROR FLW-0$$code\]" $$log)"; \
	done
	@$(call eco_patch_case,$(ROOT)/tests/cases/eco_patch_edits_control.tcl) --check-only \
	  > $(ECO_CASE_DIR)/eco_patch_control.log 2>&1 && grep -q 'matches' $(ECO_CASE_DIR)/eco_patch_control.log || \
	  { echo "eco_patch_control: not accepted, see $(ECO_CASE_DIR)/eco_patch_control.log"; exit 1; }
	@echo "eco_patch_control: $$(tail -1 $(ECO_CASE_DIR)/eco_patch_control.log)"
	@$(call eco_patch_case,$(ECO_CASE_DIR)/eco_patch_edits.tcl) > $(ECO_CASE_DIR)/eco_patch_written.log 2>&1 || \
	  { echo "eco_patch_written: the writer's own edits failed, see $(ECO_CASE_DIR)/eco_patch_written.log"; exit 1; }
	@echo "eco_patch_written: $$(tail -1 $(ECO_CASE_DIR)/eco_patch_written.log)"
	@if $(call eco_patch_case,$(ROOT)/tests/cases/eco_patch_edits_bad_function.tcl) --check-only \
	    > $(ECO_CASE_DIR)/eco_patch_bad_function.log 2>&1 || \
	    ! grep -q 'differ from' $(ECO_CASE_DIR)/eco_patch_bad_function.log; then \
	  echo "eco_patch_bad_function: not rejected, see $(ECO_CASE_DIR)/eco_patch_bad_function.log"; exit 1; fi
	@echo "eco_patch_bad_function: rejected, $$(grep -m1 'differ from' $(ECO_CASE_DIR)/eco_patch_bad_function.log)"
	@for level in mtt_walker mtt; do \
	  if $(call eco_base_case,$(ECO_CASE_DIR)/empty_base,$$level); then \
	    echo "base_$$level: an empty base folder was not rejected"; exit 1; fi; \
	  echo "base_$$level: empty base rejected, $$(grep -c 'the ECO stage needs' $(ECO_CASE_DIR)/base_$$level.log) files missing"; \
	done
	@touch $(ECO_CASE_DIR)/walker_base/mtt_walker/6_final.odb
	@$(call eco_base_case,$(ECO_CASE_DIR)/walker_base,mtt_walker) || \
	  { echo "base_mtt_walker: the walker's database was not taken, see $(ECO_CASE_DIR)/base_mtt_walker.log"; exit 1; }
	@echo "base_mtt_walker: walker-only base taken"
	@if $(call eco_base_case,$(ECO_CASE_DIR)/walker_base,mtt); then \
	  echo "base_mtt: a base folder without the top was not rejected"; exit 1; fi
	@echo "base_mtt: walker-only base rejected, $$(grep -c 'the ECO stage needs' $(ECO_CASE_DIR)/base_mtt.log) files missing"
