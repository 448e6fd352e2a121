# ------------------------------------------------------------------------------
# ulithi_svd_func.sdc
# Top constraints in functional mode
# ------------------------------------------------------------------------------

# Core and APB clocks, asynchronous to each other
create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

source constraints/ulithi_svd_common.sdc

# Functional mode holds every test pin low
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# test_clk is held low outside scan test
set_case_analysis 0 [get_ports test_clk]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
source constraints/ulithi_svd_streams.sdc
source constraints/ulithi_svd_apb.sdc

source constraints/ulithi_svd_scan_ports.sdc

source constraints/ulithi_svd_crossings.sdc
