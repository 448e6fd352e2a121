# ------------------------------------------------------------------------------
# svd_slice_mbist.sdc
# Slice constraints in memory BIST mode
# ------------------------------------------------------------------------------

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]

source constraints/svd_slice_common.sdc

# Memory BIST runs on the core clock with scan off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# bist_mode is static and high through the whole test
set_case_analysis 1 [get_ports bist_mode]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source constraints/svd_slice_chain.sdc

# Scan ports on the chain budget, since scan data pins stay timed
set_input_delay  {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
