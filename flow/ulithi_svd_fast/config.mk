# ------------------------------------------------------------------------------
# config.mk
# Release 1.3 top settings, the 1 GHz grade of release 1.2
# ------------------------------------------------------------------------------

# Every setting of the 1.2 top stands, with the 1.3 netlist, the 1.3
# constraints, whose period is 1.000 ns, and the 1.3 slice
FAST_BUILD                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build)

include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd_gated/config.mk

TOP_BUILD                  := $(FAST_BUILD)/ulithi_svd_fast
export SLICE_VIEWS          = $(FAST_BUILD)/svd_slice_fast/views
export SDC_FILE             = $(FAST_BUILD)/fast/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
export TOP_MODE_SDC_DIR     = $(FAST_BUILD)/fast/src/constraints
export ADDITIONAL_GDS       = $(FAST_BUILD)/svd_slice_fast/final/svd_slice.gds

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# bd_ram's read path is kept from repair ahead of the 1.2 clock tree script
export POST_CTS_TCL         = $(PROJECT_DIR)/flow/ulithi_svd_fast/cts.tcl
