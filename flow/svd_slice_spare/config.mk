# ------------------------------------------------------------------------------
# config.mk
# Release 1.4 slice settings, 1.3 with spare cells
# ------------------------------------------------------------------------------

# Every setting of the 1.3 slice stands, with the 1.4 netlist and constraints
include flow/svd_slice_fast/config.mk

export SYNTH_NETLIST_FILES   = build/svd_slice_spare/synth/svd_slice.v
export SDC_FILE              = build/spare/src/constraints/svd_slice_flow.sdc
export SLICE_SDC             = build/spare/src/constraints/svd_slice_flow.sdc
export SLICE_MODE_SDC_DIR    = build/spare/src/constraints

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters on a lattice whose Manhattan circles of the reach tile the core,
# placed after global placement and legalised with the design. A reach of
# 16 um leaves 4 um for legalisation against the 20 um limit, with 1.0 um
# kept clear of the register files.
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export SPARE_REACH_UM        = 16.0
export SPARE_HALO_UM         = 1.0
export SPARE_REVISION_PAIRS  = 0
