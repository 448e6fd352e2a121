# ------------------------------------------------------------------------------
# scan.tcl
# Top scan chains stitched by domain and location
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set chain_limit 400

# ------------------------------------------------------------------------------
# The top's own chains
# ------------------------------------------------------------------------------

# The slices' chains pass through the top as wires, so the top's own chains
# are the scan outputs that the netlist still ties low, through a buffer or not
proc tied_low {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            TIELO*  { return 1 }
            BUF*    { set net [[$inst findITerm A] getNet] }
            default { return 0 }
        }
    }
    return 0
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    if {[$bterm getNet] eq "NULL" || [tied_low [$bterm getNet]]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    error "scan: no tied scan output for the top's chains"
}

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------

# Traced back from the clock pin through clock gates, buffers and the clock
# mux's functional input to the clock port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            ICG*    { set input CLK }
            AO22*   { set input A1 }
            BUF*    { set input A }
            INV*    { set input A }
            HB*     { set input A }
            default { break }
        }
        set net [[$inst findITerm $input] getNet]
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

# A synchronizer's first stage always shifts straight into its own second
# stage, so it neither ends a chain nor gains another load
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *u_stage2 $name]} continue
    set members [list $inst]
    if {[string match *u_stage1 $name]} {
        set second [$block findInst [string range $name 0 end-1]2]
        if {$second eq "NULL"} {
            error "scan: $name has no second stage"
        }
        lappend members $second
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $members]
    incr flop_count [llength $members]
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Chains are shared out by flop count, at least one for each domain, so the
# APB flops never share a chain with the core's
set shares {}
set left [llength $chains]
set flops_left $flop_count
foreach root [lsort [dict keys $domains]] {
    set flops 0
    foreach unit [dict get $domains $root] {
        incr flops [llength [lindex $unit 2]]
    }
    set others [expr {[dict size $domains] - [dict size $shares] - 1}]
    set count [expr {max(1, min($left - $others, int(round(double($left) * $flops / $flops_left))))}]
    dict set shares $root $count
    incr left -$count
    incr flops_left -$flops
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Rows of 2.16 um, taken alternately west to east and back
set row_pitch [ord::microns_to_dbu 2.16]
proc serpentine {units row_pitch} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $row_pitch}] $unit
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$east ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
        set east [expr {!$east}]
    }
    return $order
}

# A tie or buffer left with no load goes, and its input net with it
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} return
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                return
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set net "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set net [$input getNet]
        }
        odb::dbInst_destroy $driver
    }
}

# Each domain's flops fall into stripes of equal count from west to east
set plan {}
set next 0
foreach root [lsort [dict keys $domains]] {
    set count [dict get $shares $root]
    set units [lsort -integer -index 0 [dict get $domains $root]]
    set flops 0
    foreach unit $units {
        incr flops [llength [lindex $unit 2]]
    }

    # An overlong chain is stitched all the same, so that placement goes on,
    # and the floorplan check fails it
    set per_chain [expr {int(ceil(double($flops) / $count))}]
    if {$per_chain > $chain_limit} {
        puts "scan: WARNING $flops flops of $root in $count chains of $per_chain, over $chain_limit"
    }

    set stripe {}
    set stripe_flops 0
    set closed 0
    foreach unit $units {
        lappend stripe $unit
        incr stripe_flops [llength [lindex $unit 2]]
        if {$stripe_flops >= $per_chain && $closed < $count - 1} {
            lappend plan [list [lindex $chains $next] $root $stripe]
            incr next
            incr closed
            set stripe {}
            set stripe_flops 0
        }
    }
    lappend plan [list [lindex $chains $next] $root $stripe]
    incr next
}
if {$next != [llength $chains]} {
    error "scan: [expr {[llength $chains] - $next}] scan outputs left without a chain"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %-6s %-40s %s" chain domain flops first last]
foreach entry $plan {
    lassign $entry chain root stripe
    set flops {}
    foreach unit [serpentine $stripe $row_pitch] {
        lappend flops {*}[lindex $unit 2]
    }
    if {[llength $flops] == 0} {
        error "scan: chain $chain of $root has no flop"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie cell and buffer for the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unloaded $tied

    puts $report [format "%-6d %-10s %-6d %-40s %s" $chain $root [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan: $flop_count flops in [llength $plan] chains"
