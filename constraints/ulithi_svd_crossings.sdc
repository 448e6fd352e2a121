# ------------------------------------------------------------------------------
# ulithi_svd_crossings.sdc
# Asynchronous resets and the APB to core crossings
# ------------------------------------------------------------------------------

# Reset pins, on the clock of the synchronizer that takes each
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside  0 [get_ports apb_rst_n]

# Both resets are asynchronous and land on two-flop synchronizers. One core
# period bounds each wire, and no hold check applies.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n apb_rst_n}]

# Asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# The configuration handshake and the BIST status cross between apb_clk and
# core_clk only through two-flop synchronizers or data that they qualify. One
# core period bounds every such wire, so the data settles before its
# synchronized qualifier arrives.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same bound from core_clk to apb_clk
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Nor in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
