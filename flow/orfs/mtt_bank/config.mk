export DESIGN_NAME = mtt_bank
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../../..)

export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/mtt_bank.sdc
export BANK_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mtt_pkg.sv \
  $(PROJECT_ROOT)/rtl/mtt_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/mtt_sram_64x256.sv \
  $(PROJECT_ROOT)/rtl/mtt_sram_32x46.sv \
  $(BANK_RTL)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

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

# FLOORPLAN
export MACRO_HALO = 2.16
export MACRO_ORIENTATION = fakeram7_64x256 MY fakeram_32x46 R0
export MIN_ROW_WIDTH = 14
# The top places two banks mirrored in y (MX and R180). Their M4 and M6 pins cannot both
# land on the top's tracks (the M6 pins stood 0.008 um off), and the top's detailed route
# of such banks left most of its violations at those pins, so the bank's pins are on M4.
export PIN_LAYERS_VERTICAL_EDGE = M4
export PIN_LAYERS_HORIZONTAL_EDGE = M5

# SCAN
export SCAN_CHAINS = 4

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY ?= 0.60
export PLACE_REPAIR_TIMING ?= 1
