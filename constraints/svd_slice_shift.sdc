# ------------------------------------------------------------------------------
# svd_slice_shift.sdc
# Slice constraints in scan shift
# ------------------------------------------------------------------------------

# Test clock, which the top's clock mux passes to the core_clk pin
create_clock -name test_clk -period 10000 [get_ports core_clk]

source constraints/svd_slice_common.sdc

# Scan test mode bypasses the clock gates' enables
set_case_analysis 1 [get_ports test_mode]

# BIST stays off during shift
set_case_analysis 0 [get_ports bist_mode]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
source constraints/svd_slice_chain.sdc

# Scan ports and scan enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 7000 $scan_inputs
set_input_delay {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
