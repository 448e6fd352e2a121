# ------------------------------------------------------------------------------
# ulithi_svd_scan_ports.sdc
# Scan ports outside scan shift
# ------------------------------------------------------------------------------

# Scan data pins stay timed outside scan shift, on the stream budget. Bit 64
# is the top's first chain, which holds the APB-domain flops (the chains
# follow their clock ports' names), so its ports are timed against apb_clk
# and all others against core_clk. Needs core_outside and apb_outside.
set apb_scan_bit  64
set scan_bits     [llength [get_ports {scan_out[*]}]]
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < $scan_bits} {incr bit} {
    if {$bit != $apb_scan_bit} {
        lappend core_scan_in  "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}

set_input_delay  {*}$core_outside -max 470 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]

set_input_delay  {*}$apb_outside -max 470 [get_ports "scan_in\[$apb_scan_bit\]"]
set_input_delay  {*}$apb_outside -min 0   [get_ports "scan_in\[$apb_scan_bit\]"]
set_output_delay {*}$apb_outside -max 470 [get_ports "scan_out\[$apb_scan_bit\]"]
set_output_delay {*}$apb_outside -min 0   [get_ports "scan_out\[$apb_scan_bit\]"]
