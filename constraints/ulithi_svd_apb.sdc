# ------------------------------------------------------------------------------
# ulithi_svd_apb.sdc
# APB and BIST status budgets against the APB clock
# ------------------------------------------------------------------------------

# APB requests
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 5500 $apb_inputs
set_input_delay {*}$apb_outside -min 0    $apb_inputs

# APB responses and BIST status
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail}]
set_output_delay {*}$apb_outside -max 5500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs
