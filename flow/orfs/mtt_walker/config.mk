export DESIGN_NAME = mtt_walker
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../../..)

export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/mtt_walker.sdc
export WALKER_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/walker/*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mtt_pkg.sv \
  $(PROJECT_ROOT)/rtl/mtt_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/mtt_sram_256x128.sv \
  $(WALKER_RTL)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_ICG_CELL = ICGx1_ASAP7_75t_R
export SYNTH_ICG_MIN_FLOPS ?= 4
# The context count defaults to the RTL's, so that the netlist and the RTL agree.
export WALK_CONTEXTS ?= $(shell sed -nE \
  's/^\s*parameter\s+(int\s+unsigned\s+)?WALK_CONTEXTS\s*=\s*([0-9]+).*/\2/p' \
  $(PROJECT_ROOT)/rtl/walker/mtt_walker.sv | head -1)
export VERILOG_TOP_PARAMS = WALK_CONTEXTS $(WALK_CONTEXTS)

# FLOORPLAN
export MACRO_HALO = 2.16
export MACRO_ORIENTATION = fakeram_256x128 MY
export MIN_ROW_WIDTH = 14
export PIN_LAYERS_VERTICAL_EDGE = M4 M6
export PIN_LAYERS_HORIZONTAL_EDGE = M5

# SCAN
export SCAN_CHAINS = 8

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY ?= 0.60
export PLACE_REPAIR_TIMING ?= 1

# WIRE ESTIMATE
# In run 82 the routed walker's extracted wire capacitance was 1.21 to 1.30 times the
# placement estimate on nets over 5 fF (1.18 over all signal nets; the worst path's slot
# lead net 8.0 fF estimated, 15.6 fF routed), and paths that the placement estimate put at
# +0.1 ps missed by 176 ps after routing. The signal wire estimate is scaled by the ratio
# of the nets over 5 fF, so that the timing-driven placer and the repairs before routing
# see those nets nearer their routed load (flow/scripts/scaled_rc.tcl).
override export SET_RC_TCL = $(PROJECT_ROOT)/flow/scripts/scaled_rc.tcl
export WIRE_RC_SCALE = 1.2

# FLOP SIZES
# Synthesis maps to DFFHQN, whose scan twins are the SDFH cells, so SDF cells stay out of
# synthesis. The OpenROAD stages (make's run goal) may size the SDFH flops up: the slot
# registers' x1 flops drove 15 to 22 fF across the slot ring in run 82, and a scratch
# repair round of its routed walker with SDFHx2 to SDFHx4 allowed read -174.8 ps against
# -213.9 ps without.
ifneq ($(filter run,$(MAKECMDGOALS)),)
override export DONT_USE_CELLS := $(subst SDF*,SDFL*,$(DONT_USE_CELLS))
endif
