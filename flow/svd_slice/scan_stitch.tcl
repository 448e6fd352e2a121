# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 8
set chain_limit 400

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# With every pin fixed the flow skips its first placement, so the flops get
# their locations here
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock] && [string match SDFH* [[$inst getMaster] getName]]} {
        incr placed
    }
}
if {$placed == 0} {
    global_placement -density $::env(PLACE_DENSITY)
}

# ------------------------------------------------------------------------------
# Scan units
# ------------------------------------------------------------------------------

# A synchronizer's first stage always shifts straight into its own second
# stage, so it neither ends a chain nor gains another load
set units {}
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *u_stage2 $name]} continue
    set members [list $inst]
    if {[string match *u_stage1 $name]} {
        set second [$block findInst [string range $name 0 end-1]2]
        if {$second eq "NULL"} {
            error "scan_stitch: $name has no second stage"
        }
        lappend members $second
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
    incr flop_count [llength $members]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Rows of 2.16 um, taken alternately west to east and back; a chain climbs
# its stripe's west half and comes down the east half, so that both ends lie
# next to the south edge's scan pins
set row_pitch [ord::microns_to_dbu 2.16]
proc serpentine {units row_pitch upward} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $row_pitch}] $unit
    }
    set order {}
    set east 1
    foreach row [lsort -integer -increasing [dict keys $rows]] {
        set direction [expr {$east ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
        set east [expr {!$east}]
    }
    if {!$upward} {
        set order [lreverse $order]
    }
    return $order
}

# Stripes of equal flop count from west to east
set units [lsort -integer -index 0 $units]
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
if {$per_chain > $chain_limit} {
    error "scan_stitch: $flop_count flops need chains of $per_chain, over $chain_limit"
}
set stripes {}
set stripe {}
set stripe_flops 0
foreach unit $units {
    lappend stripe $unit
    incr stripe_flops [llength [lindex $unit 2]]
    if {$stripe_flops >= $per_chain && [llength $stripes] < $chain_count - 1} {
        lappend stripes $stripe
        set stripe {}
        set stripe_flops 0
    }
}
lappend stripes $stripe

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %-40s %s" chain flops first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set half   [expr {[llength $stripe] / 2}]
    set order  [concat \
        [serpentine [lrange $stripe 0 [expr {$half - 1}]] $row_pitch 1] \
        [serpentine [lrange $stripe $half end] $row_pitch 0]]
    set flops {}
    foreach unit $order {
        lappend flops {*}[lindex $unit 2]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie cell for the last flop's output
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    set ties [lmap iterm [$tied getITerms] { $iterm getInst }]
    set loads [llength [$tied getBTerms]]
    foreach inst $ties {
        if {![string match TIE* [[$inst getMaster] getName]]} { incr loads }
    }
    if {$loads == 0} {
        foreach inst $ties { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $tied
    }

    puts $report [format "%-6d %-6d %-40s %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Scan stitch: $flop_count flops in $chain_count chains of at most $per_chain"
