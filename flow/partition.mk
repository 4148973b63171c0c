PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PARTITION_BUILD ?= $(PARTITION_ROOT)/build/flow
PARTITION_SCRIPTS = $(PARTITION_ROOT)/flow/scripts

# SETTINGS
# The walker is hardened at its RTL default, which the top instantiates without an
# override, so the context count is read from the parameter line. A sweep overrides it.
# Thread count of each level's OpenROAD runs. The detailed router's result depends on it, so
# each level keeps the count its recorded route was made with (runs: Partition routing);
# PARTITION_CORES=N on the command line overrides both.
mtt_bank_CORES = 4
mtt_walker_CORES = 6
WALKER_TOP_RTL = $(PARTITION_ROOT)/rtl/walker/mtt_walker.sv
WALKER_RTL_CONTEXTS := $(shell sed -nE \
  's/^\s*parameter\s+(int\s+unsigned\s+)?WALK_CONTEXTS\s*=\s*([0-9]+).*/\2/p' $(WALKER_TOP_RTL) 2>/dev/null | head -1)
WALK_CONTEXTS ?= $(WALKER_RTL_CONTEXTS)
BANK_WIDTH ?= 91.044
BANK_HEIGHT ?= 109.62
WALKER_WIDTH ?= 113.4
WALKER_HEIGHT ?= 175.23
# A leaf clock gate is cloned until each copy drives at most this many registers.
CTS_LEAF_GATE_SINKS ?= 12
# The top reads the views of the routed partitions.
VIEW_SOURCE ?= 6_final
BANK_RTL ?= $(wildcard $(PARTITION_ROOT)/rtl/bank/*.sv)
WALKER_RTL ?= $(wildcard $(PARTITION_ROOT)/rtl/walker/*.sv)

export PARTITION_CORES CTS_LEAF_GATE_SINKS WALK_CONTEXTS BANK_WIDTH BANK_HEIGHT WALKER_WIDTH WALKER_HEIGHT \
  BANK_RTL WALKER_RTL

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list itself, so it is given on make's command line.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stamps also cover the shared RTL that each configuration reads (package, clock gate
# and SRAM wrappers).
SHARED_RTL = $(PARTITION_ROOT)/rtl/mtt_pkg.sv $(PARTITION_ROOT)/rtl/mtt_clock_gate.sv
mtt_bank_RTL = $(BANK_RTL) $(SHARED_RTL) $(PARTITION_ROOT)/rtl/mtt_sram_64x256.sv \
  $(PARTITION_ROOT)/rtl/mtt_sram_32x46.sv
mtt_walker_RTL = $(WALKER_RTL) $(SHARED_RTL) $(PARTITION_ROOT)/rtl/mtt_sram_256x128.sv
mtt_bank_SYNTHESIS = BANK_RTL='$(BANK_RTL)'
mtt_walker_SYNTHESIS = WALKER_RTL='$(WALKER_RTL)' WALK_CONTEXTS=$(WALK_CONTEXTS)
mtt_bank_OUTLINE = PARTITION_WIDTH=$(BANK_WIDTH) PARTITION_HEIGHT=$(BANK_HEIGHT)
mtt_bank_SETTINGS_CHECK = true
mtt_walker_SETTINGS_CHECK = test -n "$(WALK_CONTEXTS)" || \
  { echo "mtt_walker: no WALK_CONTEXTS default found in $(WALKER_TOP_RTL)"; exit 1; }
mtt_walker_OUTLINE = PARTITION_WIDTH=$(WALKER_WIDTH) PARTITION_HEIGHT=$(WALKER_HEIGHT)

# Scripts that a level's configuration names besides the flow's (flow/orfs/<level>/config.mk),
# so that its stages run again when they change.
mtt_bank_SCRIPTS =
mtt_walker_SCRIPTS = $(PARTITION_SCRIPTS)/scaled_rc.tcl

# Timing repair at global route: see flow/scripts/global_route.tcl. Both levels repair there,
# on the global routes' parasitics, and the detailed router then routes the repaired netlist
# whole. The walker was repaired after routing only for a time, since its setup repair at
# global route once ran 25 minutes without finishing a pass; but in run 82 its repair stage's
# first round reached -31.2 ps on placement estimates of the 2,999 nets it changed and read
# -213.9 ps once they were routed among the others, against -176.0 ps before it.
mtt_bank_GLOBAL_ROUTE_REPAIR = 1
mtt_walker_GLOBAL_ROUTE_REPAIR = 1

# Hold margin of the clock tree stage's repair, in ps. The walker does not repair at global
# route, and its routed hold at the fast corner came out 25.6 ps below the tree stage's
# placement estimate (+4.4 to -21.2 ps, the descriptor SRAM's write data). A margin of 25 ps
# there found 9,957 endpoints, mostly scan paths, took 16,743 hold buffers (5,451 at 5 ps),
# raised the walker's utilization to 55.3% and its setup miss to -78.8 ps, and still left
# some endpoints short of the margin; so both levels keep 5 ps, and the walker's routed hold
# misses stay open.
mtt_bank_CTS_HOLD_MARGIN = 5
mtt_walker_CTS_HOLD_MARGIN = 5

# SRAM clock taps (flow/scripts/cts.tcl): an SRAM whose clock pin shares its leaf buffer
# gets a buffer of its own. The routed walker clocked its descriptor SRAM 39 ps after the
# register that captures its read data, through a shared BUFx8 leaf of 41 fF (106 ps),
# and that path was its worst setup class (-25.3 ps). The bank passes sign-off without.
mtt_bank_CTS_SRAM_TAPS = 0
mtt_walker_CTS_SRAM_TAPS = 1

# Repair rounds after routing (flow/scripts/repair.tcl, three full rounds by default), as
# settings of the repair stage. The tenth closure pass's walker left its third round with one
# input hold path, grsp_w_tag[1] into held_lane[1], that the stage read at +0.7 ps and
# sign-off at -3.2 ps at FF, under the port reference offset; the rounds were spent, and the
# last pass makes threshold voltage swaps only. A fourth full round fixed it but moved
# another hold endpoint to -0.9 ps and was not kept, so the walker takes a hold round
# instead, with delay cells alone (runs: Closure pass, tenth pass). The walker's rounds also
# route with no layer adjustment at all, since with M2 and M3 kept at the stage's defaults a
# round of run 74 detoured nets of the slot ring and read 12 ps worse, with 30 more slew
# pins (runs: Closure pass, fourteenth pass).
# Since the walker repairs at global route (run 86), its repair stage makes full rounds
# whose setup repair has no margin, so that they change no net for setup once a round's
# threshold voltage swaps have met it: run 82's first round, which repaired setup with the
# stage's 15 ps margin and routed the 2,999 nets it changed among the others, read
# -213.9 ps against -176.0 ps before it. The rounds' slew and design repairs are needed:
# run 86's routed walker had 74 slew pins (the scan enable's fanout, a guest pick register
# and a clock gate enable net), which the hold round and the threshold voltage pass do not
# repair. Two full rounds: the first round's sized-up scan enable fanout buffers, once
# legalized and routed, loaded the BUFx2 before them to 364 ps (run 90, 13 pins), which only
# a second round's slew step reads on routed wires.
mtt_bank_REPAIR =
mtt_walker_REPAIR = REPAIR_ROUNDS=2 REPAIR_HOLD_ROUNDS=1 REPAIR_SETUP_REPAIR_MARGIN=0 \
  REPAIR_ADJUST_M2=0 REPAIR_ADJUST_M3=0

# Power grid: the M5 strap pitch of the core grid and of the SRAM grid, in um
# (flow/scripts/pdn.tcl). The bank's static drop was over its limit with 5.4 and 1.35; the
# walker keeps the grid it was routed with.
mtt_bank_PDN = PDN_CORE_M5_PITCH=2.7 PDN_SRAM_M5_PITCH=0.9
mtt_walker_PDN = PDN_CORE_M5_PITCH=5.4 PDN_SRAM_M5_PITCH=1.35

# ORFS make for one level: $(1) level, $(2) another configuration if given
partition_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(or $(2),$(PARTITION_ROOT)/flow/orfs/$(1)/config.mk) \
  PROJECT_ROOT=$(PARTITION_ROOT) \
  RESULTS_DIR=$(PARTITION_BUILD)/$(1) \
  LOG_DIR=$(PARTITION_BUILD)/$(1)/logs \
  REPORTS_DIR=$(PARTITION_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(PARTITION_BUILD)/$(1)/objects \
  NUM_CORES=$(or $(PARTITION_CORES),$($(1)_CORES)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  ADDER_MAP_FILE= \
  $($(1)_SYNTHESIS) $($(1)_OUTLINE)

# one OpenROAD script of a level: $(1) level, $(2) script, $(3) log name
partition_run = $(call partition_orfs,$(1)) run \
  RUN_SCRIPT=$(PARTITION_SCRIPTS)/$(2) RUN_LOG_NAME_STEM=$(3) QT_QPA_PLATFORM=offscreen \
  GLOBAL_ROUTE_REPAIR=$($(1)_GLOBAL_ROUTE_REPAIR) CTS_HOLD_MARGIN=$($(1)_CTS_HOLD_MARGIN) \
  CTS_SRAM_TAPS=$($(1)_CTS_SRAM_TAPS) $($(1)_PDN)

# One view of a level: $(1) level, $(2) lef, slow, typ or fast, $(3) the platform's corner
partition_views = $(call partition_run,$(1),views.tcl,views_$(2)) \
  VIEW=$(2) VIEW_SOURCE=$(VIEW_SOURCE) CORNER=$(3)

# Runs a stage's commands and adds its wall time to the level's record.
# $(1) level, $(2) stage, $(3) commands
define partition_timed
	@mkdir -p $(PARTITION_BUILD)/$(1)
	@start=$$(date +%s); $(3) && \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(PARTITION_BUILD)/$(1)/stage_times.txt
endef

# A stage runs again when the content of its inputs or settings changes.
# The stamp is rewritten only then, so that its date moves only then.
define partition_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out partition-force,$^); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: partition-force
partition-force:

define partition_level
PARTITION_$(1) = $(PARTITION_BUILD)/$(1)
PARTITION_CONFIG_$(1) = $(PARTITION_ROOT)/flow/orfs/$(1)/config.mk
PARTITION_SDC_$(1) = $(PARTITION_ROOT)/flow/sdc/$(1).sdc
PARTITION_COMMON_$(1) = $$(PARTITION_CONFIG_$(1)) $(PARTITION_SCRIPTS)/common.tcl $$($(1)_SCRIPTS)

# SYNTHESIS
$$(PARTITION_$(1))/1_synth.hash: STAMP_SETTINGS = $$($(1)_SYNTHESIS) $(PARTITION_DONT_USE)
$$(PARTITION_$(1))/1_synth.hash: $$($(1)_RTL) $$(PARTITION_COMMON_$(1)) $$(PARTITION_SDC_$(1)) \
    $(PARTITION_SCRIPTS)/synth.tcl $(PARTITION_SCRIPTS)/synth_report.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/1_2_yosys.v: $$(PARTITION_$(1))/1_synth.hash
	@test -n "$$(strip $$($(1)_RTL))" || { echo "$(1): no RTL found"; exit 1; }
	@$$($(1)_SETTINGS_CHECK)
	$$(call partition_timed,$(1),synthesis,$$(call partition_orfs,$(1)) do-yosys-canonicalize do-yosys)
	$$(call partition_run,$(1),synth_report.tcl,1_3_synth_report)

# FLOORPLAN
$$(PARTITION_$(1))/2_floorplan.hash: STAMP_SETTINGS = $$($(1)_OUTLINE) $$($(1)_PDN)
$$(PARTITION_$(1))/2_floorplan.hash: $$(PARTITION_$(1))/1_2_yosys.v $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/floorplan.tcl $(PARTITION_SCRIPTS)/floorplan_$(1).tcl \
    partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/2_floorplan.odb: $$(PARTITION_$(1))/2_floorplan.hash
	$$(call partition_timed,$(1),floorplan,$$(call partition_run,$(1),floorplan.tcl,2_floorplan))

# SCAN
$$(PARTITION_$(1))/3_scan.hash: $$(PARTITION_$(1))/2_floorplan.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/scan.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/3_scan.odb: $$(PARTITION_$(1))/3_scan.hash
	$$(call partition_timed,$(1),scan,$$(call partition_run,$(1),scan.tcl,3_scan))

# POWER GRID
$$(PARTITION_$(1))/4_pdn.hash: private STAMP_SETTINGS = $$($(1)_PDN)
$$(PARTITION_$(1))/4_pdn.hash: $$(PARTITION_$(1))/3_scan.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/pdn.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/4_pdn.odb: $$(PARTITION_$(1))/4_pdn.hash
	$$(call partition_timed,$(1),power_grid,$$(call partition_run,$(1),pdn.tcl,4_pdn))

# GLOBAL PLACEMENT
$$(PARTITION_$(1))/5_1_global_place.hash: $$(PARTITION_$(1))/4_pdn.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/global_place.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/5_1_global_place.odb: $$(PARTITION_$(1))/5_1_global_place.hash
	$$(call partition_timed,$(1),global_placement,$$(call partition_run,$(1),global_place.tcl,5_1_global_place))

# DETAILED PLACEMENT
$$(PARTITION_$(1))/5_2_place.hash: $$(PARTITION_$(1))/5_1_global_place.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/place.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/5_2_place.odb: $$(PARTITION_$(1))/5_2_place.hash
	$$(call partition_timed,$(1),placement,$$(call partition_run,$(1),place.tcl,5_2_place))

# CLOCK TREE
$$(PARTITION_$(1))/6_cts.hash: private STAMP_SETTINGS = CTS_LEAF_GATE_SINKS=$(CTS_LEAF_GATE_SINKS) \
  CTS_HOLD_MARGIN=$$($(1)_CTS_HOLD_MARGIN) CTS_SRAM_TAPS=$$($(1)_CTS_SRAM_TAPS)
$$(PARTITION_$(1))/6_cts.hash: $$(PARTITION_$(1))/5_2_place.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/corners.tcl $(PARTITION_SCRIPTS)/cts.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/6_cts.odb: $$(PARTITION_$(1))/6_cts.hash
	$$(call partition_timed,$(1),clock_tree,$$(call partition_run,$(1),cts.tcl,6_cts))

# GLOBAL ROUTE
$$(PARTITION_$(1))/7_1_global_route.hash: private STAMP_SETTINGS = \
  GLOBAL_ROUTE_REPAIR=$$($(1)_GLOBAL_ROUTE_REPAIR)
$$(PARTITION_$(1))/7_1_global_route.hash: $$(PARTITION_$(1))/6_cts.odb $$(PARTITION_COMMON_$(1)) \
    $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/corners.tcl $(PARTITION_SCRIPTS)/global_route.tcl \
    partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/7_1_global_route.odb: $$(PARTITION_$(1))/7_1_global_route.hash
	$$(call partition_timed,$(1),global_route,$$(call partition_run,$(1),global_route.tcl,7_1_global_route))

# DETAILED ROUTE
$$(PARTITION_$(1))/7_2_detailed_route.hash: $$(PARTITION_$(1))/7_1_global_route.odb \
    $$(PARTITION_COMMON_$(1)) $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/corners.tcl \
    $(PARTITION_SCRIPTS)/detailed_route.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/7_2_detailed_route.odb: $$(PARTITION_$(1))/7_2_detailed_route.hash
	$$(call partition_timed,$(1),detailed_route,$$(call partition_run,$(1),detailed_route.tcl,7_2_detailed_route))

# REPAIR
# Setup, hold and slew are repaired on the routed database with extracted parasitics, and
# only the nets on new, moved or changed cells are routed again (flow/scripts/repair.tcl).
$$(PARTITION_$(1))/7_3_repair.hash: private STAMP_SETTINGS = $$($(1)_REPAIR)
$$(PARTITION_$(1))/7_3_repair.hash: $$(PARTITION_$(1))/7_2_detailed_route.odb \
    $$(PARTITION_COMMON_$(1)) $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/corners.tcl \
    $(PARTITION_SCRIPTS)/repair.tcl $(PARTITION_SCRIPTS)/route_markers.tcl \
    $(PARTITION_SCRIPTS)/gcell_edge_nets.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/7_3_repair.odb: $$(PARTITION_$(1))/7_3_repair.hash
	$$(call partition_timed,$(1),repair,$$(call partition_run,$(1),repair.tcl,7_3_repair) $$($(1)_REPAIR))

# FINAL
# The hand-off files keep the flow's usual names: 6_final.odb, .def, .v, .spef and .gds.
$$(PARTITION_$(1))/6_final.hash: $$(PARTITION_$(1))/7_3_repair.odb \
    $$(PARTITION_COMMON_$(1)) $$(PARTITION_SDC_$(1)) $(PARTITION_SCRIPTS)/corners.tcl \
    $(PARTITION_SCRIPTS)/final.tcl partition-force
	$$(partition_stamp)

$$(PARTITION_$(1))/6_final.odb: $$(PARTITION_$(1))/6_final.hash
	$$(call partition_timed,$(1),final,$$(call partition_run,$(1),final.tcl,6_final))

$$(PARTITION_$(1))/6_final.gds: $$(PARTITION_$(1))/6_final.odb
	$$(call partition_timed,$(1),gds,$$(call partition_orfs,$(1)) do-gds)

.PHONY: route-$(1) repair-$(1) final-$(1) gds-$(1)
route-$(1): $$(PARTITION_$(1))/7_2_detailed_route.odb
repair-$(1): $$(PARTITION_$(1))/7_3_repair.odb
final-$(1): $$(PARTITION_$(1))/6_final.odb
gds-$(1): $$(PARTITION_$(1))/6_final.gds

# VIEWS
# The top's abstract and timing views of the level, from VIEW_SOURCE. Each is written in an
# OpenROAD session of its own, the timing views one corner at a time.
$$(PARTITION_$(1))/$(1).lef: $$(PARTITION_$(1))/$(VIEW_SOURCE).odb $(PARTITION_SCRIPTS)/views.tcl \
    $(PARTITION_SCRIPTS)/abstract_pins.py
	$$(call partition_timed,$(1),views_lef,$$(call partition_views,$(1),lef,WC))

$$(PARTITION_$(1))/$(1)_slow.lib: $$(PARTITION_$(1))/$(VIEW_SOURCE).odb $$(PARTITION_SDC_$(1)) \
    $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_derates.tcl $(PARTITION_SCRIPTS)/view_derates.py \
    $(PARTITION_SCRIPTS)/view_slews.py
	$$(call partition_timed,$(1),views_slow,$$(call partition_views,$(1),slow,WC))

$$(PARTITION_$(1))/$(1)_typ.lib: $$(PARTITION_$(1))/$(VIEW_SOURCE).odb $$(PARTITION_SDC_$(1)) \
    $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_derates.tcl $(PARTITION_SCRIPTS)/view_derates.py \
    $(PARTITION_SCRIPTS)/view_slews.py
	$$(call partition_timed,$(1),views_typ,$$(call partition_views,$(1),typ,TC))

$$(PARTITION_$(1))/$(1)_fast.lib: $$(PARTITION_$(1))/$(VIEW_SOURCE).odb $$(PARTITION_SDC_$(1)) \
    $(PARTITION_SCRIPTS)/views.tcl $(PARTITION_SCRIPTS)/view_derates.tcl $(PARTITION_SCRIPTS)/view_derates.py \
    $(PARTITION_SCRIPTS)/view_slews.py
	$$(call partition_timed,$(1),views_fast,$$(call partition_views,$(1),fast,BC))

PARTITION_VIEWS_$(1) = $$(addprefix $$(PARTITION_$(1))/$(1),.lef _slow.lib _typ.lib _fast.lib)

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) views-$(1) check-floorplan-$(1) clean-flow-$(1)
synth-$(1): $$(PARTITION_$(1))/1_2_yosys.v
floorplan-$(1): $$(PARTITION_$(1))/4_pdn.odb
global-place-$(1): $$(PARTITION_$(1))/5_1_global_place.odb
place-$(1): $$(PARTITION_$(1))/5_2_place.odb

.PHONY: cts-$(1) global-route-$(1)
cts-$(1): $$(PARTITION_$(1))/6_cts.odb
global-route-$(1): $$(PARTITION_$(1))/7_1_global_route.odb
views-$(1): $$(PARTITION_VIEWS_$(1))
	python3 $(PARTITION_SCRIPTS)/check_views.py $$(PARTITION_VIEWS_$(1))

# Holds the most advanced placed database and the level's settings to the
# floorplan and scan targets: $$(1) another configuration if given
partition_check_$(1) = $$(call partition_orfs,$(1),$$(1)) run \
  RUN_SCRIPT=$(PARTITION_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
  CHECK_DATABASE=$$(firstword $$(wildcard $$(addprefix $$(PARTITION_$(1))/,5_2_place.odb 5_1_global_place.odb)) none)

check-floorplan-$(1):
	$$(call partition_check_$(1))

clean-flow-$(1):
	rm -rf $$(PARTITION_$(1))
endef

$(foreach level,mtt_bank mtt_walker,$(eval $(call partition_level,$(level))))

# Each bad case must fail the floorplan check of the bank.
PARTITION_BAD_CASES = $(wildcard $(PARTITION_ROOT)/tests/cases/floorplan_bad_*.mk)

check-floorplan-cases:
	@test -n "$(PARTITION_BAD_CASES)" || { echo "no floorplan_bad_* cases"; exit 1; }
	@for case in $(PARTITION_BAD_CASES); do \
	  log=$(PARTITION_mtt_bank)/logs/$$(basename $$case .mk).log; \
	  if $(call partition_check_mtt_bank,$$case) > $$log 2>&1 || ! grep MISS $$log; then \
	    echo "$$(basename $$case): not rejected by a target, see $$log"; exit 1; \
	  fi; \
	  echo "$$(basename $$case): rejected"; \
	done

# The abstract pin rewrite (flow/scripts/abstract_pins.py) on a small abstract:
# the stubs of a pin's own wire on its track join the pin; a via landing wider
# than the pin, a shape beside the pin, a cross piece on an M6 pin, and the part
# of a merged shape past the pin's own wire (another net's wire on its track)
# stay obstructions. A jog of the pin's own wire that leaves its track joins the
# pin; a jog at another pin whose wires do not cover it stays. Another net's
# shape on a pin's track that abuts the pin's end is cut back from it by 0.05 um,
# a box 0.046 um long across a pin's end is dropped, and a longer one stays.
ABSTRACT_PINS_CASE = tests/cases/abstract_pins_tracks
ABSTRACT_PINS_SCRIPT ?= $(PARTITION_SCRIPTS)/abstract_pins.py
check-abstract-pins-cases:
	@mkdir -p build/checks
	@cp $(ABSTRACT_PINS_CASE).lef build/checks/abstract_pins_tracks.lef
	@python3 $(ABSTRACT_PINS_SCRIPT) build/checks/abstract_pins_tracks.lef --layers M5 M6 \
	  --wires $(ABSTRACT_PINS_CASE).wires
	@sed -n '/^  OBS/,/^  END$$/p' build/checks/abstract_pins_tracks.lef > build/checks/abstract_pins_obs.txt
	@sed -n '/^  PIN merged/,/^  END merged/p' build/checks/abstract_pins_tracks.lef > build/checks/abstract_pins_merged.txt
	@test -s build/checks/abstract_pins_obs.txt || { echo "abstract pins: no obstructions left"; exit 1; }
	@for rect in "3.6 9.927" "5.6 9.815" "0.19 3.95" "2.35 6 5 6.032" "0.45 1 3 1.032" "0.3 2.936 0.6 3.096"; do \
	  grep -q "RECT  $$rect" build/checks/abstract_pins_obs.txt || \
	    { echo "abstract pins: shape $$rect joined to a pin"; exit 1; }; \
	done
	@for rect in "1.6 9.6" "0.185 4.0" "0.144 6.0 5.0" "2.3 6 5" "0.4 1.0 3.0" "0.3 1.936"; do \
	  ! grep -q "RECT  $$rect" build/checks/abstract_pins_obs.txt || \
	    { echo "abstract pins: own stub $$rect left an obstruction"; exit 1; }; \
	done
	@grep -q "RECT  0.144 6 2.3 6.032" build/checks/abstract_pins_merged.txt || \
	  { echo "abstract pins: own part of the merged shape not joined to its pin"; exit 1; }
	@sed -n '/^  PIN jog$$/,/^  END jog/p' build/checks/abstract_pins_tracks.lef > build/checks/abstract_pins_jog.txt
	@grep -q "RECT  7.576 9.676 7.9 9.748" build/checks/abstract_pins_jog.txt || \
	  { echo "abstract pins: the own jog not joined to its pin"; exit 1; }
	@! grep -q "RECT  7.576 9.676 7.9 9.748" build/checks/abstract_pins_obs.txt || \
	  { echo "abstract pins: the own jog left an obstruction"; exit 1; }
	@grep -q "RECT  8.576 9.676 8.9 9.748" build/checks/abstract_pins_obs.txt || \
	  { echo "abstract pins: a jog not on the pin's wires joined to it"; exit 1; }
	@echo "abstract pins: 3 own stubs and 1 own jog joined, 7 other shapes kept as obstructions (2 cut back from a pin's end), 1 bridge across a pin's end dropped"

# Synthesis of the walker at several context counts, each in a folder of
# its own, for sizing the design.
WALK_CONTEXTS_SWEEP ?= 8 16 20

walker-contexts-sweep:
	@for contexts in $(WALK_CONTEXTS_SWEEP); do \
	  folder=$(PARTITION_mtt_walker)/sweep/contexts_$$contexts; \
	  places="RESULTS_DIR=$$folder LOG_DIR=$$folder/logs REPORTS_DIR=$$folder/reports OBJECTS_DIR=$$folder/objects"; \
	  $(call partition_orfs,mtt_walker) WALK_CONTEXTS=$$contexts $$places do-yosys-canonicalize do-yosys && \
	  $(call partition_run,mtt_walker,synth_report.tcl,1_3_synth_report) WALK_CONTEXTS=$$contexts $$places \
	    > $$folder/logs/1_3_synth_report.out || exit 1; \
	done
	@for contexts in $(WALK_CONTEXTS_SWEEP); do \
	  echo "WALK_CONTEXTS=$$contexts"; cat $(PARTITION_mtt_walker)/sweep/contexts_$$contexts/reports/synth_cells.txt; \
	done

.PHONY: place-partitions ci-flow check-floorplan-cases walker-contexts-sweep
place-partitions: place-mtt_bank place-mtt_walker

# CI: the bank from synthesis through global placement, then its floorplan
# and scan targets. The stages stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(PARTITION_ROOT)/flow/partition.mk global-place-mtt_bank && \
	$(MAKE) --no-print-directory -f $(PARTITION_ROOT)/flow/partition.mk check-floorplan-mtt_bank && \
	$(MAKE) --no-print-directory -f $(PARTITION_ROOT)/flow/partition.mk check-floorplan-cases && \
	echo "ci-flow: mtt_bank through global placement and checks in $$(( $$(date +%s) - start )) s"

# CELL COUNT BY UNIT
# A synthesis of a partition with its hierarchy kept, for the cell count of each unit
# (flow/scripts/synth_units.tcl); flow/scripts/synth_units.py writes the table. Outside the chain.
.PHONY: units-mtt_bank units-mtt_walker
units-mtt_bank units-mtt_walker: units-%:
	$(call partition_orfs,$*) RESULTS_DIR=$(PARTITION_BUILD)/units/$* LOG_DIR=$(PARTITION_BUILD)/units/$*/logs \
	  REPORTS_DIR=$(PARTITION_BUILD)/units/$* OBJECTS_DIR=$(PARTITION_BUILD)/units/$*/objects \
	  SYNTH_SCRIPT=$(PARTITION_SCRIPTS)/synth_units.tcl do-yosys-canonicalize do-yosys
	python3 $(PARTITION_SCRIPTS)/synth_units.py $* $(PARTITION_BUILD)/units/$*/synth_units.txt

# The view merge (flow/scripts/view_slews.py) on a two-pin model written at two input
# transitions: the merged view holds one table per constraint with both values, and the merge
# fails on models that do not differ (the transition was not applied), on models with other
# arcs, and on transitions that do not increase.
VIEW_SLEWS_CASE = tests/cases/view_slews_model
.PHONY: check-view-slews-cases
check-view-slews-cases:
	@mkdir -p build/checks/view_slews
	@python3 $(PARTITION_SCRIPTS)/view_slews.py build/checks/view_slews/merged.lib \
	  5 $(VIEW_SLEWS_CASE)_a.lib 300 $(VIEW_SLEWS_CASE)_b.lib
	@grep -q 'index_1("5.00000, 300.00000")' build/checks/view_slews/merged.lib || \
	  { echo "view slews: no transition template in the merged view"; exit 1; }
	@grep -q 'values("-100.00000, -60.00000")' build/checks/view_slews/merged.lib || \
	  { echo "view slews: setup rise of d not merged"; exit 1; }
	@grep -q 'values("21.00000, 4.00000")' build/checks/view_slews/merged.lib || \
	  { echo "view slews: hold fall of d not merged"; exit 1; }
	@test "$$(grep -c '(view_input_slew)' build/checks/view_slews/merged.lib)" = 5 || \
	  { echo "view slews: expected the template and four tables"; exit 1; }
	@grep -q 'values("50.00000, 60.00000")' build/checks/view_slews/merged.lib || \
	  { echo "view slews: the clock-to-output arc changed"; exit 1; }
	@for bad in "5 $(VIEW_SLEWS_CASE)_a.lib 300 $(VIEW_SLEWS_CASE)_a.lib" \
	            "5 $(VIEW_SLEWS_CASE)_a.lib 300 $(VIEW_SLEWS_CASE)_bad_arcs.lib" \
	            "300 $(VIEW_SLEWS_CASE)_a.lib 5 $(VIEW_SLEWS_CASE)_b.lib"; do \
	  if python3 $(PARTITION_SCRIPTS)/view_slews.py build/checks/view_slews/bad.lib $$bad \
	       > build/checks/view_slews/bad.log; then \
	    echo "view slews: merge of $$bad passed"; exit 1; fi; \
	  grep -q "view_slews: FAIL" build/checks/view_slews/bad.log || \
	    { echo "view slews: merge of $$bad failed without its reason"; exit 1; }; \
	done
	@echo "view slews: merged tables checked, three bad inputs refused"
