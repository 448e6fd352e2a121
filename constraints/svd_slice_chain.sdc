# ------------------------------------------------------------------------------
# svd_slice_chain.sdc
# Chain and reset budgets against the mean clock arrival
# ------------------------------------------------------------------------------

# Chain input and reset
set chain_inputs [get_ports {chain_in_* core_rst_n}]
set_input_delay {*}$outside -max 700 $chain_inputs
set_input_delay {*}$outside -min 0   $chain_inputs

# Chain output
set chain_outputs [get_ports chain_out_*]
set_output_delay {*}$outside -max 700 $chain_outputs

# Each slice holds its outputs 35 ps past the mean clock arrival. That covers the
# skew between slice clock pins and the hold margin, so the hop needs no repair.
set_output_delay {*}$outside -min -35 $chain_outputs
