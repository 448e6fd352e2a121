# ------------------------------------------------------------------------------
# macros.tcl
# Register file columns on the west and east edges
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left  [$core xMin]
set core_right [$core xMax]
set core_top   [$core yMax]

# Register files of each bank, found by the bank in their hierarchical name
set banks [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    if {![regexp {bank[^0-9]*([01])} [$inst getName] -> bank]} {
        error "macros: [$inst getName] names no bank"
    }
    dict lappend banks $bank $inst
}

# Bank 0 stands on the west edge and bank 1 on the east edge, each a column
# down from the core's top edge. The macro's pins lie on its west side, so bank
# 0 is mirrored (MY) and both columns face the datapath between them. Rows
# start on the M4 pin grid of 0.048 um so that the pins meet their tracks.
set pin_grid [ord::microns_to_dbu 0.048]
set site     [ord::microns_to_dbu 0.054]
dict for {bank column} $banks {
    if {[llength $column] != 3} {
        error "macros: bank $bank has [llength $column] register files, not 3"
    }
    set y [expr {($core_top / $pin_grid) * $pin_grid}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $column] {
        set master [$inst getMaster]
        set width  [$master getWidth]
        set y [expr {$y - [$master getHeight]}]
        if {$bank == 0} {
            set x [expr {int(ceil(double($core_left) / $site)) * $site}]
            $inst setOrient MY
        } else {
            set x [expr {(($core_right - $width) / $site) * $site}]
            $inst setOrient R0
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "Macro %-48s bank %d at %.3f %.3f %s" [$inst getName] $bank \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
}
