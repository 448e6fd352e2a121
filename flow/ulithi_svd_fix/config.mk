# ------------------------------------------------------------------------------
# config.mk
# Release 1.5 top settings, 1.4 with two fixes
# ------------------------------------------------------------------------------

# Every setting of the 1.4 top stands, spares and revision pairs included,
# with the 1.5 netlist and constraints and the 1.4 slice
FIX_BUILD                  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build)

include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd_spare/config.mk

TOP_BUILD                  := $(FIX_BUILD)/ulithi_svd_fix
export SDC_FILE             = $(FIX_BUILD)/fix/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
export TOP_MODE_SDC_DIR     = $(FIX_BUILD)/fix/src/constraints

# Spares are held firm from the clock tree stage on
export PRE_CTS_TCL          = $(PROJECT_DIR)/flow/ulithi_svd_fix/spares_firm.tcl
