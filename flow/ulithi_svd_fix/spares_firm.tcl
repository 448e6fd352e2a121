# ------------------------------------------------------------------------------
# spares_firm.tcl
# Release 1.5 clock tree setup, with the spares held in place
# ------------------------------------------------------------------------------

# The legalisation of the clock tree and route stages moved two spare cells
# of a 1.5 layout up to 3.49 um from their cluster's centroid, which broke
# two clusters. Every spare is firm from here on, where placement left it.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c*_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
if {$spares == 0} {
    error "spares_firm: no spare cell found to hold"
}
puts "Held firm: $spares spare cells"

source $::env(TOP_SCRIPTS)/cts_setup.tcl
