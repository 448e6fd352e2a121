# ------------------------------------------------------------------------------
# ulithi_svd_common.sdc
# Top margins, derates and port loads
# ------------------------------------------------------------------------------

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit's register file has a typical view only, so its delays take 10%
# both ways. The slices' register files are inside their own timing views.
set register_files [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
