include $(PROJECT_ROOT)/flow/orfs/mtt_bank/config.mk

# The data SRAMs turned a quarter, so that their pins face south.
export MACRO_ORIENTATION = fakeram7_64x256 R90 fakeram_32x46 R0
