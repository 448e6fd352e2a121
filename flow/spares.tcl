# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters and revision tie pairs
# ------------------------------------------------------------------------------

# Sourced after global placement. Detailed placement then legalises the new
# cells with the design's own.
set block  [ord::get_db_block]
set db     [ord::get_db]
set um     [expr {double([$block getDbUnitsPerMicron])}]
set reach  [expr {round($::env(SPARE_REACH_UM) * $um)}]
set halo   [expr {round($::env(SPARE_HALO_UM) * $um)}]
set prefix spare_

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Low threshold voltage, as in the design's own repairs, and no size that the
# flow keeps from repair
set cluster_cells {
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L
    nor2_1  NOR2x1_ASAP7_75t_L
    and2    AND2x2_ASAP7_75t_L
    or2     OR2x2_ASAP7_75t_L
    ao21    AO21x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    inv_0   INVx2_ASAP7_75t_L
    inv_1   INVx2_ASAP7_75t_L
    buf     BUFx2_ASAP7_75t_L
    sdf     SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

foreach {kind name} $cluster_cells {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
}

# ------------------------------------------------------------------------------
# Where clusters may go
# ------------------------------------------------------------------------------

# Inside the core, clear of macros and blockages (the top's channels) by the
# halo, so that no spare flop lands in a channel
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_allowed {x y} {
    upvar 1 core core keepouts keepouts halo halo
    if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo
        || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# The nearest allowed point within half the reach, in steps of 0.5 um
proc spare_nudge {x y} {
    upvar 1 core core keepouts keepouts halo halo reach reach um um
    if {[spare_allowed $x $y]} {
        return [list $x $y]
    }
    set step [expr {round(0.5 * $um)}]
    for {set ring 1} {$ring * $step <= $reach / 2} {incr ring} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spare_allowed $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Registers to serve
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $registers] == 0} {
    error "spares: no registers found"
}

proc spare_nearest {x y centres} {
    set best -1
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

# Manhattan circles of the reach around the points of a lattice whose
# coordinates, in units of the reach, have an even sum tile the plane, so the
# lattice serves every point of the core. Points that serve no register are
# dropped, and points in a macro or channel move to the nearest allowed spot.
set centres {}
set columns [expr {([$core dx] + $reach - 1) / $reach + 1}]
set rows    [expr {([$core dy] + $reach - 1) / $reach + 1}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set x [expr {[$core xMin] + $reach / 2 + $column * $reach}]
        set y [expr {[$core yMin] + $reach / 2 + $row * $reach}]
        set served 0
        foreach register $registers {
            lassign $register rx ry
            if {abs($rx - $x) + abs($ry - $y) <= $reach} {
                set served 1
                break
            }
        }
        if {!$served} continue
        set point [spare_nudge [expr {min($x, [$core xMax])}] [expr {min($y, [$core yMax])}]]
        if {$point ne ""} {
            lappend centres $point
        }
    }
}
set lattice_count [llength $centres]

# One more cluster at each register that is still out of reach, nearest
# allowed spot first
foreach register $registers {
    lassign $register rx ry
    if {[spare_nearest $rx $ry $centres] > $reach} {
        set point [spare_nudge $rx $ry]
        if {$point eq ""} {
            error [format "spares: no allowed spot near the register at %.2f %.2f um" \
                       [expr {$rx / $um}] [expr {$ry / $um}]]
        }
        lappend centres $point
    }
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Each cluster's cells start in three short rows around its centre. Every
# input is tied low by the cluster's own tie cell (spare_cNNN_tie, on net
# spare_cNNN_low) and every output is open.
# Gates are kept from repair. The flop is not, since the clock tree builder
# stops on a kept flop; its clock pin is tied, so it is no sink.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "%sc%03d" $prefix $index]
    set net [odb::dbNet_create $block ${cluster}_low]
    $net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
    [$tie findITerm L] connect $net

    set members [list $tie]
    foreach {kind name} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        if {![regexp {^SDF} $name]} {
            $inst setDoNotTouch 1
        }
        lappend members $inst
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1

    set slot 0
    set width_total 0
    foreach inst $members {
        incr width_total [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width_total / 3}]
    set x [expr {$cx - $row_width / 2}]
    set y [expr {$cy - $row_height}]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$x > $cx + $row_width / 2} {
            set x [expr {$cx - $row_width / 2}]
            incr y $row_height
        }
    }
    incr index
}

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------

# Each metal revision bit's tie-low cell and the tie-high cell of the other
# value go side by side in one row where the tie-low cell was placed, firm,
# so that legalisation keeps them abutted
set pairs 0
set taken {}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set other [$inst getBBox]
        lappend fixed_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
}
foreach low [$block getInsts] {
    if {![regexp {^(.*u_metal_revision\.u_metal[0-9]+)_lo$} [$low getName] -> stem]} continue
    set high [$block findInst ${stem}_hi]
    if {$high eq "NULL"} {
        error "spares: no ${stem}_hi beside [$low getName]"
    }
    set box [$low getBBox]
    set wanted_x [$box xMin]
    set wanted_y [$box yMin]
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $wanted_y) > 4 * $row_height} continue
        set site_width [[$row getSite] getWidth]
        set span [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
        set x [expr {[$row_box xMin] + (($wanted_x - [$row_box xMin]) / $site_width) * $site_width}]
        for {set tries 0} {$tries < 200} {incr tries} {
            set clear [expr {$x >= [$row_box xMin] && $x + $span <= [$row_box xMax]}]
            foreach other $fixed_boxes {
                if {!$clear} break
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $x + $span && $x < $ox1 && $oy0 < [$row_box yMax] && [$row_box yMin] < $oy1} {
                    set clear 0
                }
            }
            foreach interval $taken {
                lassign $interval tx0 tx1 ty
                if {$ty == [$row_box yMin] && $tx0 < $x + $span && $x < $tx1} {
                    set clear 0
                }
            }
            if {$clear} break
            incr x $site_width
        }
        if {!$clear} continue
        set cost [expr {abs($x - $wanted_x) + abs([$row_box yMin] - $wanted_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x [$row_box yMin] [$row getOrient] $span]
        }
    }
    if {$best eq ""} {
        error "spares: no free row span for [$low getName]"
    }
    lassign $best cost x y orient span
    $low setOrient $orient
    $low setLocation $x $y
    $low setPlacementStatus FIRM
    $high setOrient $orient
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
    $high setPlacementStatus FIRM
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend taken [list $x [expr {$x + $span}] $y]
    incr pairs
}

if {$pairs != $::env(SPARE_REVISION_PAIRS)} {
    error "spares: $pairs revision tie pairs placed, $::env(SPARE_REVISION_PAIRS) expected"
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set worst 0
foreach register $registers {
    lassign $register rx ry
    set worst [expr {max($worst, [spare_nearest $rx $ry $centres])}]
}
set cells_per_cluster [expr {[llength $cluster_cells] / 2 + 1}]
puts [format "spares: %d clusters (%d on the lattice), %d cells, %d registers within %.2f um (reach %.2f um), %d revision tie pairs" \
          [llength $centres] $lattice_count [expr {[llength $centres] * $cells_per_cluster}] \
          [llength $registers] [expr {$worst / $um}] [expr {$reach / $um}] $pairs]
