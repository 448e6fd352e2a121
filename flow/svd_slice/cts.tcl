# ------------------------------------------------------------------------------
# cts.tcl
# Register files on the tree, then timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register tree leaves
# ------------------------------------------------------------------------------

# Nets of the ungated tree that clock flops, in true polarity, each with the
# place of its driver. The walk passes buffers and inverters and stops at the
# clock gates, whose branches open and close with their enables.
set leaves {}
set visited {}
set front [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|HB)} $name]} {
                lappend next [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $name]} {
                lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops > 0 && !$inverted} {
            set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            if {$driver ne ""} {
                lassign [$driver getAvgXY] found x y
                lappend leaves [list $net $x $y]
            }
        }
    }
    set front [lmap entry $next { expr {[lindex $entry 0] eq "NULL" ? [continue] : $entry} }]
}
if {[llength $leaves] == 0} {
    error "cts: core_clk has no register leaves in true polarity"
}

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------

# Both clock pins of a register file load 50 fF, several times a whole leaf of
# flops, so each register file gets a strong buffer of its own beside its
# pins. The buffer is fed from the tree SLICE_REGFILE_LEVELS levels above the
# leaf nearest the pins (2 unless set). The register file is then clocked 30
# to 50 ps before the flops, which covers most of its 50 ps hold time on the
# inputs and adds to the read path. Gated ports hang on the buffer by their
# gates, whose own delay a higher tap takes back.
source $::env(SLICE_FLOW)/regfile_clock.tcl
set levels [expr {[info exists ::env(SLICE_REGFILE_LEVELS)] ? $::env(SLICE_REGFILE_LEVELS) : 2}]
set db     [ord::get_db]
set buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set core   [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set offset [ord::microns_to_dbu 3.0]
set attached 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]] {
    set pins [lmap name {rclk wclk} { regfile_clock_sink [$inst findITerm $name] }]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent $best
    for {set level 0} {$level < $levels} {incr level} {
        set driver [lindex [lmap iterm [$parent getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "cts: [$parent getName] above [$best getName] is not driven by a tree buffer"
        }
        set parent [[$driver findITerm A] getNet]
    }

    set name [string map {\\ "" [ "_" ] "" . "_"} [$inst getName]]
    set cell [odb::dbInst_create $block $buffer clkbuf_$name]
    set net  [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} {
            error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is already connected"
        }
        $iterm connect $net
        incr attached
    }
    set x [expr {$pin_x < $centre ? $pin_x + $offset : $pin_x - $offset - [$buffer getWidth]}]
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
    puts [format "Register file %-40s clocked from %-24s above %s" [$inst getName] \
        [$parent getName] [$best getName]]
}
if {$attached != 12} {
    error "cts: $attached register file clock pins attached, not 12"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Repair against the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Skew bound
# ------------------------------------------------------------------------------

# The stage stops where the flops' clock arrivals spread over more than 30 ps
# at a corner, which keeps every port register well inside the window that
# sign-off allows around the mean arrival. Each register file clock pin is
# reported against the flops' mean, and where SLICE_REGFILE_LEAD_PS is set
# the stage stops on a pin that leads it by less.
source $::env(SLICE_FLOW)/clock_spread.tcl
foreach corner $::env(CORNERS) {
    lassign [register_clock_spread core_clk $corner] earliest latest mean
    puts [format "Clock arrival at %-4s %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $corner $earliest $latest $mean [expr {$latest - $earliest}]]
    if {$latest - $earliest > 30.0} {
        error "cts: flop clock arrivals spread over [expr {$latest - $earliest}] ps at $corner"
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]] {
        if {[get_property $pin lib_pin_name] ni {rclk wclk}} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set head "(core_clk ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "cts: no arrival of core_clk at [get_full_name $pin] at $corner"
        }
        set lead [expr {$mean - ($early + $late) / 2}]
        puts [format "Register file clock at %-4s %-44s %.1f ps before the flops' mean" \
            $corner [get_full_name $pin] $lead]
        if {[info exists ::env(SLICE_REGFILE_LEAD_PS)] && $lead < $::env(SLICE_REGFILE_LEAD_PS)} {
            error "cts: [get_full_name $pin] leads the flops by $lead ps at $corner, under $::env(SLICE_REGFILE_LEAD_PS) ps"
        }
    }
}
