# ------------------------------------------------------------------------------
# eco.tcl
# Interrupt cones built into the routed 1.0 top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(IRQ_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Placement status of every 1.0 cell, held through legalization
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Pins of every net and place of every instance, to find what the ECO touched
proc layout_snapshot {block} {
    set snapshot {}
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set snapshot net [$net getName] $pins
    }
    foreach inst [$block getInsts] {
        dict set snapshot inst [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

remove_fillers

# The 1.0 cells, which the hold rounds hold too
set names [open $::env(RESULTS_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $names [$inst getName]
}
close $names

set before [layout_snapshot $block]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edit records
# ------------------------------------------------------------------------------

# The database escapes the brackets of flattened names. Cells are found by
# their plain names, and registers also without the suffix that synthesis adds.
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set by_key  {}
set by_name {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set by_name $name $inst
    dict set by_key [regsub {\$_\w+_$} $name ""] $inst
}
proc cell_named {name} {
    global by_name
    if {![dict exists $by_name $name]} {
        return "NULL"
    }
    return [dict get $by_name $name]
}

set records {}
set edits [open $::env(IRQ_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend records [split $line "\t"]
}
close $edits

# Cone nets are created once, old nets found on their cell's pin, and an
# input port's net taken behind its input buffer (a hold buffer on some)
set cone_nets {}
proc net_of {reference} {
    global block by_key cone_nets
    lassign [split $reference :] kind name
    switch $kind {
        new {
            if {![dict exists $cone_nets $name]} {
                dict set cone_nets $name [odb::dbNet_create $block eco_irq_net_$name]
            }
            return [dict get $cone_nets $name]
        }
        old {
            set pin  [lindex [split $name /] end]
            set key  [join [lrange [split $name /] 0 end-1] /]
            if {![dict exists $by_key $key]} {
                error "eco: no cell $key in the routed top"
            }
            set iterm [[dict get $by_key $key] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $key has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_irq_net_[dict size $cone_nets]_$pin]
                $iterm connect $net
            }
            return $net
        }
        input {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "eco: unknown net reference $reference"
}

# ------------------------------------------------------------------------------
# New cells and wiring
# ------------------------------------------------------------------------------

set groups {}
set new_flops {}
set new_cells {}
set old_nets {}
foreach record $records {
    switch [lindex $record 0] {
        group {
            dict set groups [lindex $record 1] [lrange $record 2 end]
        }
        flop {
            lassign $record - name cell group
            if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $cell -> size suffix]} {
                error "eco: register $name is a $cell, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] [escaped $name]]
            dict set by_name $name $inst
            lappend new_flops [list $inst $group]
            lappend new_cells $inst
        }
        cell {
            lassign $record - name cell
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "eco: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master $name]
            dict set by_name $name $inst
            lappend new_cells $inst
        }
        pin {
            lassign $record - name pin reference
            [[cell_named $name] findITerm $pin] connect [net_of $reference]
        }
        drive {
            lassign $record - name pin reference
            set inst [cell_named $name]
            if {$inst eq "NULL"} {
                error "eco: no register $name in the routed top"
            }
            set iterm [$inst findITerm $pin]
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [net_of $reference]
        }
        port {
            lassign $record - name reference
            set net   [odb::dbNet_create $block $name]
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType OUTPUT
            $bterm setSigType SIGNAL
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] output_$name]
            [$buffer findITerm A] connect [net_of $reference]
            [$buffer findITerm Y] connect $net
            lappend new_cells $buffer
            set new_port $bterm
        }
    }
}
puts "eco: [llength $new_flops] registers and [expr {[llength $new_cells] - [llength $new_flops]}] gates added"

# ------------------------------------------------------------------------------
# Interrupt pin
# ------------------------------------------------------------------------------

# The pin takes the track halfway between apb_pslverr and apb_pready, which
# lie twice the pin placer's spacing apart, and copies their shape, beside
# the response pins that it joins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
set left   [pin_box apb_pslverr]
set right  [pin_box apb_pready]
set width  [$left getDX]
set centers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$left yMin] && [$box getTechLayer] eq [$left getTechLayer]} {
                lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set centers [lsort -integer $centers]
set spacing 1e18
foreach first [lrange $centers 0 end-1] second [lrange $centers 1 end] {
    set spacing [expr {min($spacing, $second - $first)}]
}
set middle [expr {([$left xMin] + [$right xMin]) / 2}]
set tracks [[$block findTrackGrid [$left getTechLayer]] getGridX]
if {[$left yMin] != [$right yMin] || [$right xMin] - [$left xMin] != 2 * $spacing
    || [lsearch -exact -integer $tracks [expr {$middle + $width / 2}]] < 0} {
    error "eco: no free pin track halfway between apb_pslverr and apb_pready"
}
set bpin [odb::dbBPin_create $new_port]
odb::dbBox_create $bpin [$left getTechLayer] $middle [$left yMin] [expr {$middle + [$left getDX]}] [$left yMax]
$bpin setPlacementStatus [[lindex [[$block findBTerm apb_pslverr] getBPins] 0] getPlacementStatus]
puts [format "eco: apb_irq at x %.3f um on %s" [ord::dbu_to_microns $middle] [[$left getTechLayer] getName]]

# ------------------------------------------------------------------------------
# Dead 1.0 logic
# ------------------------------------------------------------------------------

# Gates whose outputs no longer reach a load go, back to the registers
set removed {}
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}
while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || ![unloaded $net]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
        || [string match ICG* [$master getName]] || [string match TAP* [$master getName]]} continue
    set all_unloaded 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
            set all_unloaded 0
        }
    }
    if {!$all_unloaded} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend old_nets {*}$inputs
}
puts "eco: [llength $removed] gates of 1.0 removed: [lsort $removed]"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that it connects to,
# repeated so that chains of new cells settle between their ends
proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[lsearch -exact $new_cells $peer] >= 0 && ![dict exists $placed [$peer getName]]} continue
                lassign [instance_center $peer] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# Each new register takes the clock and scan enable of the nearest 1.0
# register on its clock
proc distance {first second} {
    lassign [instance_center $first] x1 y1
    lassign [instance_center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach entry $new_flops {
    lassign $entry inst group
    set nearest "NULL"
    set best 1e18
    foreach name [dict get $groups $group] {
        set peer [cell_named $name]
        if {$peer eq "NULL"} continue
        set gap [distance $inst $peer]
        if {$gap < $best} {
            set best $gap
            set nearest $peer
        }
    }
    if {$nearest eq "NULL"} {
        error "eco: no register of the routed top shares the clock of [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    puts [format "eco: %s clocked from %s, %.1f um away" [$inst getName] [[[$nearest findITerm CLK] getNet] getName] [ord::dbu_to_microns $best]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The next register of a chain is found through the hold buffers that the
# shift repair placed on the scan path
proc scan_successor {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $net]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# The new registers of one clock join the chain of the nearest 1.0 register
# of that clock that is no synchronizer's first stage, in order of place, each
# synchronizer's first stage followed by its second
proc join_chain {flops peers} {
    global block by_name
    set x_sum 0
    set y_sum 0
    foreach inst $flops {
        lassign [instance_center $inst] x y
        incr x_sum $x
        incr y_sum $y
    }
    set center [list [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]]
    set anchor "NULL"
    set best 1e18
    foreach name $peers {
        if {[string match *u_stage1 $name]} continue
        set peer [cell_named $name]
        if {$peer eq "NULL"} continue
        lassign [instance_center $peer] x y
        set gap [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$gap < $best && [llength [scan_successor $peer]] > 0} {
            set best $gap
            set anchor $peer
        }
    }
    if {$anchor eq "NULL"} {
        error "eco: no chain to join"
    }
    lassign [scan_successor $anchor] next feed

    set units {}
    foreach inst $flops {
        set name [plain [$inst getName]]
        if {[string match *u_stage2 $name]} continue
        set members [list $inst]
        if {[string match *u_stage1 $name]} {
            lappend members [cell_named [plain [string range $name 0 end-1]2]]
        }
        lappend units [list [lindex [instance_center $inst] 0] $members]
    }
    set order {}
    foreach unit [lsort -integer -index 0 $units] {
        lappend order {*}[lindex $unit 1]
    }
    if {[llength $order] != [llength $flops]} {
        error "eco: a synchronizer stage has no partner"
    }

    [$next findITerm SI] disconnect
    set previous $feed
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$next findITerm SI] connect $previous
    puts "eco: [llength $order] registers join the chain after [$anchor getName], before [$next getName]"
}

set by_group {}
foreach entry $new_flops {
    lassign $entry inst group
    dict lappend by_group $group $inst
}
dict for {group flops} $by_group {
    join_chain $flops [dict get $groups $group]
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every 1.0 cell is held, so that only the new ones move
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set after [layout_snapshot $block]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $before net $name] && [dict get $before net $name] eq [dict get $after net $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_eco_irq_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/5_1_eco_irq_drc.rpt] > 0} {
    error "eco: the router left violations, see $::env(REPORTS_DIR)/5_1_eco_irq_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/5_1_eco_irq.odb
