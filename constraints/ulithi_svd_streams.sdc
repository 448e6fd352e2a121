# ------------------------------------------------------------------------------
# ulithi_svd_streams.sdc
# Stream port budgets against the core clock
# ------------------------------------------------------------------------------

# Input stream from the west neighbour
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0   $stream_inputs

# Output stream to the writeback stage
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs
