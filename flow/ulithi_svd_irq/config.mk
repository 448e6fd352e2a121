# ------------------------------------------------------------------------------
# config.mk
# Release 1.1 top settings, an ECO on the 1.0 top
# ------------------------------------------------------------------------------

# Every setting of the 1.0 top stands, with the patched netlist and
# constraints in their place
include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd/config.mk

IRQ_BUILD                  ?= $(PROJECT_DIR)/build/ulithi_svd_irq
export SYNTH_NETLIST_FILES  = $(IRQ_BUILD)/synth/ulithi_svd.v
export SDC_FILE             = $(IRQ_BUILD)/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
