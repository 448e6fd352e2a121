# ------------------------------------------------------------------------------
# regfile_clock.tcl
# Clock sink of a register file clock pin
# ------------------------------------------------------------------------------

# From release 1.2 each register file port has a clock gate of its own beside
# the macro, and the tree reaches the port at the gate's clock pin. An
# ungated port is reached at its own pin.
proc regfile_clock_sink {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $iterm
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [[$driver getInst] findITerm CLK]
        }
    }
    return $iterm
}
