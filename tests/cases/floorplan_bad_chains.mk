include $(PROJECT_ROOT)/flow/orfs/mtt_bank/config.mk

# Two scan chains where the bank has four.
export SCAN_CHAINS = 2
