# ------------------------------------------------------------------------------
# config.mk
# Release 1.2 slice settings, with gated register file clocks
# ------------------------------------------------------------------------------

# Every setting and constraint of the 1.0 slice stands, with the 1.2 netlist
# in its place
include flow/svd_slice/config.mk

export SYNTH_NETLIST_FILES = build/svd_slice_gated/synth/svd_slice.v

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = flow/svd_slice_gated/floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The register file gates hang on the register tree where the 1.0 pins did,
# one level higher to take back the gates' delay, and must lead the flops
export SLICE_REGFILE_LEVELS  = 3
export SLICE_REGFILE_LEAD_PS = 5
