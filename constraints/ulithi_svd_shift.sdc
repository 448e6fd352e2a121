# ------------------------------------------------------------------------------
# ulithi_svd_shift.sdc
# Top constraints in scan shift
# ------------------------------------------------------------------------------

# Test clock, which the clock muxes pass to every register
create_clock -name test_clk -period 10000 [get_ports test_clk]

source constraints/ulithi_svd_common.sdc

# Scan test mode selects the test clock and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# BIST stays off during shift
set_case_analysis 0 [get_ports bist_mode]

# The functional clocks are held low during shift
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# Port budgets, all on the test clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival test_clk]
set apb_outside  $core_outside
source constraints/ulithi_svd_streams.sdc
source constraints/ulithi_svd_apb.sdc

# Scan ports and scan enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -max 5000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# Resets, which the tester drives with the scan inputs
set resets [get_ports {core_rst_n apb_rst_n}]
set_input_delay {*}$core_outside -max 5000 $resets
set_input_delay {*}$core_outside -min 0    $resets
