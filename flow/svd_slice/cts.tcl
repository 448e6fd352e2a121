# ------------------------------------------------------------------------------
# cts.tcl
# Timing repair against the built clock tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
