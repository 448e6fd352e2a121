# ------------------------------------------------------------------------------
# ulithi_svd_flow.sdc
# Top constraints for synthesis, placement and repair
# ------------------------------------------------------------------------------

# Core, APB and test clocks
create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]

# test_clk reaches every register through the clock muxes, which test_mode
# switches, so it never runs beside the functional clocks
set_clock_groups -logically_exclusive -group test_clk -group {core_clk apb_clk}

source constraints/ulithi_svd_common.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
set test_outside [at_mean_arrival test_clk]
source constraints/ulithi_svd_streams.sdc
source constraints/ulithi_svd_apb.sdc
source constraints/ulithi_svd_crossings.sdc

# The test pins stay free, so that shift and BIST paths get setup and hold
# repair, and each mode holds them by case analysis or times them on test_clk.
# The static pins take no outside delay on the core clock.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$test_outside -max 5000 $scan_inputs
set_input_delay  {*}$test_outside -min 0    $scan_inputs
set_output_delay {*}$test_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0    [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside 0 [get_ports {test_mode bist_mode}]
