# ------------------------------------------------------------------------------
# svd_slice_flow.sdc
# Slice constraints for synthesis, placement and repair
# ------------------------------------------------------------------------------

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]

source constraints/svd_slice_common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source constraints/svd_slice_chain.sdc

# The test pins stay free, so that shift and BIST paths get setup and hold
# repair, and each mode holds them by case analysis or times them on the test
# clock. Their own budgets lie on the 10 ns test clock or are static, so here
# they take no outside delay on the core clock, with the same hold bound.
set test_inputs [get_ports {test_mode scan_en bist_mode scan_in[*]}]
set_input_delay {*}$outside 0 $test_inputs
set_output_delay {*}$outside 0 [get_ports {scan_out[*]}]
