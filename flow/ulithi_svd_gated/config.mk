# ------------------------------------------------------------------------------
# config.mk
# Release 1.2 top settings, with gated register file clocks
# ------------------------------------------------------------------------------

# Every setting of the 1.0 top stands, with the 1.2 netlist, the 1.1
# constraints and the 1.2 slice
GATED_BUILD                := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build)
TOP_BUILD                  := $(GATED_BUILD)/ulithi_svd_gated
export SLICE_VIEWS          = $(GATED_BUILD)/svd_slice_gated/views

include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd/config.mk

export SDC_FILE             = $(GATED_BUILD)/gated/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
export TOP_MODE_SDC_DIR     = $(GATED_BUILD)/gated/src/constraints
export ADDITIONAL_GDS       = $(GATED_BUILD)/svd_slice_gated/final/svd_slice.gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Every pin, apb_irq included, goes back to its 1.1 place once the flow's pin
# placement has run, ahead of the global placement. The pin placer's own
# hook comes after it has written its result, so it cannot serve.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ulithi_svd_gated/pins.tcl
export TOP_PIN_DEF          = $(GATED_BUILD)/ulithi_svd_irq/final/ulithi_svd.def

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The register file gates hang on the register tree where the 1.0 pins did,
# one level higher to take back the gates' delay, and must lead the flops
export TOP_REGFILE_LEVELS   = 4
export TOP_REGFILE_LEAD_PS  = 5

# The 1.2 slices' flops lie about 30 ps deeper than 1.0's, so the top's
# register tree stands behind six delay buffers in place of four, and its
# flops spread over 45 ps at SS once routed (34 ps after the tree). The
# flow's bound follows, and sign-off's own window for port registers stays
# the judge.
export TOP_FLOP_SPREAD_PS   = 50
