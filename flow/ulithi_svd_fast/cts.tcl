# ------------------------------------------------------------------------------
# cts.tcl
# Release 1.3 top clock tree, with the memory read path kept
# ------------------------------------------------------------------------------

# Hold repair of the first 1.3 top put three buffers between bd_ram's read
# merge and its read register, on the net that the forward register shares
# with the macro's read data, so the read cycle held four cells. Those nets
# and the macro's read data nets are kept from repair, and hold buffers go on
# the forward register's side. The flag stays in the database for the later
# stages and their repairs.
set read_nets {}
foreach pin [get_pins -of_objects [get_cells u_bd_ram.u_sram.u_macro] -filter "direction == output"] {
    lappend read_nets [get_nets -of_objects $pin]
}
foreach cell [get_cells {u_bd_ram.read_register*}] {
    lappend read_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
}
if {[llength $read_nets] != 128} {
    error "cts: [llength $read_nets] read path nets of bd_ram found, 128 expected"
}
set_dont_touch $read_nets
puts "Kept from repair: [llength $read_nets] read path nets of bd_ram"

source $::env(TOP_SCRIPTS)/cts.tcl
