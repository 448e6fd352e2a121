# ------------------------------------------------------------------------------
# config.mk
# Release 1.3 slice settings, the 1 GHz grade of release 1.2
# ------------------------------------------------------------------------------

# Every setting of the 1.2 slice stands, with the 1.3 netlist and the 1.3
# constraints, whose period is 1.000 ns
include flow/svd_slice_gated/config.mk

export SYNTH_NETLIST_FILES = build/svd_slice_fast/synth/svd_slice.v
export SDC_FILE            = build/fast/src/constraints/svd_slice_flow.sdc
export SLICE_SDC           = build/fast/src/constraints/svd_slice_flow.sdc
export SLICE_MODE_SDC_DIR  = build/fast/src/constraints
