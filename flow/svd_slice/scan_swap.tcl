# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by scan flops
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of its size and Vt, under the same name. Both
# store D and drive QN, so the function and register names stay. The masters'
# pins differ, so a new instance takes the old one's nets.
set swapped 0
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $flop -> size suffix]} continue

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} {
    error "scan_swap: $left flops have no scan twin"
}
puts "Scan swap: $swapped flops replaced"
