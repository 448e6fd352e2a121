# ------------------------------------------------------------------------------
# config.mk
# Release 1.4.1 top settings, the routed 1.4 top with a metal-only change
# ------------------------------------------------------------------------------

# Every setting of the 1.4 top stands, with the 1.4.1 constraints, which are
# those of 1.4, and the 1.4 slice as built. Only the stages after routing
# run here: the change itself (eco.tcl), then fill, the final report and
# the GDS of the stock flow.
METAL_BUILD                := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build)

include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd_spare/config.mk

TOP_BUILD                  := $(METAL_BUILD)/ulithi_svd_metal
export SDC_FILE             = $(METAL_BUILD)/metal/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
export TOP_MODE_SDC_DIR     = $(METAL_BUILD)/metal/src/constraints
