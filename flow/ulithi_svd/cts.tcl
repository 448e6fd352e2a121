# ------------------------------------------------------------------------------
# cts.tcl
# Top register file on the tree, repair and clock bounds
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set root  [[[$block findInst u_core_clk_mux.u_ao] findITerm Y] getNet]

# ------------------------------------------------------------------------------
# Register tree leaves
# ------------------------------------------------------------------------------

# Nets of the ungated tree that clock flops, in true polarity, each with the
# place of its driver. The walk passes buffers and inverters and stops at the
# clock gates and the slices.
set leaves {}
set visited {}
set front [list [list $root 0]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $name]} {
                lappend next [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $name]} {
                lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops > 0 && !$inverted} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [$driver getAvgXY] found x y
                lappend leaves [list $net $x $y]
            }
        }
    }
    set front [lmap entry $next { expr {[lindex $entry 0] eq "NULL" ? [continue] : $entry} }]
}
if {[llength $leaves] == 0} {
    error "cts: [$root getName] has no register leaves in true polarity"
}

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------

# Both clock pins load 50 fF, several times a whole leaf of flops, so the
# register file gets a strong buffer of its own beside its pins, fed from the
# tree TOP_REGFILE_LEVELS levels above the leaf nearest the pins (2 unless
# set). It is then clocked a little before the flops, which covers part of
# its hold time on the inputs. Gated ports hang on the buffer by their gates,
# whose own delay a higher tap takes back.
source $::env(PROJECT_DIR)/flow/svd_slice/regfile_clock.tcl
set levels [expr {[info exists ::env(TOP_REGFILE_LEVELS)] ? $::env(TOP_REGFILE_LEVELS) : 2}]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set offset [ord::microns_to_dbu 3.0]
set attached 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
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
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$parent getName] above [$best getName] is not driven by a tree buffer"
        }
        set parent [[[$driver getInst] findITerm A] getNet]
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

    # The pins face east, so the buffer stands east of them
    $cell setLocation [expr {$pin_x + $offset}] $pin_y
    $cell setPlacementStatus PLACED
    puts [format "Register file %-32s clocked from %-24s above %s" [$inst getName] \
        [$parent getName] [$best getName]]
}
if {$attached != 2} {
    error "cts: $attached register file clock pins attached, not 2"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Slice clock tree
# ------------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/plan.tcl
source $::env(TOP_SCRIPTS)/clock_balance.tcl

# The eight clock pins lie in one line along the slices' south edges, so a
# binary tree of equal branches reaches them all at the same time: one buffer
# for each pair of pins, one for each pair of those, and a root. Every buffer
# stands just below the slice row, midway between the two points it drives.
set slice_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set below        [ord::microns_to_dbu 4.0]
set points [lmap slice [plan::slices] {
    set iterm [$slice findITerm core_clk]
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
}]
set level_y [expr {[lindex $points 0 1] - $below}]
set level 3
while {[llength $points] > 1} {
    set upper {}
    foreach {west east} $points {
        set x    [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
        set name slices_${level}_[llength $upper]
        set cell [odb::dbInst_create $block $slice_buffer clkbuf_$name]
        set net  [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        foreach point [list $west $east] {
            [lindex $point 2] connect $net
        }
        $cell setLocation [expr {$x - [$slice_buffer getWidth] / 2}] $level_y
        $cell setPlacementStatus PLACED
        lappend upper [list $x $level_y [$cell findITerm A]]
    }
    set points $upper
    incr level -1
}
set slice_root [lindex $points 0 2]
global_connect
detailed_placement

# The slices' own flops lie 160 ps (SS) behind their clock pins, more than
# the register tree's depth less this tree's, so the register tree is
# delayed behind buffers at the clock root until the offset of the slices'
# flops from the top's mean flop arrival is used up. A buffer there delays
# every flop of the top alike and keeps the spread. The flow constraints
# leave test_mode free, which gives the clock pins late arrivals through the
# clock mux, so it is held low while the offset is measured.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
$slice_root connect $root
set delay_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# A buffer that takes the given loads off a clock net, next to the first load
proc delay_loads {net master name loads} {
    set block [ord::get_db_block]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set cell [odb::dbInst_create $block $master clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $cell setPlacementStatus PLACED
    detailed_placement
    return [$cell findITerm A]
}

# At most eight buffers: 1.0's slices took four, and the 1.2 slices, whose
# flops lie about 30 ps deeper, take six.
set delays 0
while 1 {
    estimate_parasitics -placement
    set offset [dict get [clock_balance core_clk slow] offset]
    puts [format "Slice tree with %d delay buffers: offset %+.1f ps at slow" $delays $offset]
    if {$offset <= 10.0 || $delays == 8} break
    set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] && $iterm ne $slice_root ? $iterm : [continue]} }]
    delay_loads $root $delay_buffer register_delay_$delays $loads
    incr delays
}

# ------------------------------------------------------------------------------
# Test clock into the APB tree
# ------------------------------------------------------------------------------

# The tree builder balances test_clk at the two clock muxes against the trees
# behind them as it built them. The delay put in front of the register tree
# above must then be put on test_clk's branch into the APB clock mux as well,
# or in shift mode the APB flops are clocked well before the mean arrival,
# which the hold budgets of their ports count from.
set apb_pins [lmap pin [all_registers -rise_clock apb_clk -edge_triggered -clock_pins] {
    expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
set_case_analysis 1 [get_ports test_mode]
set head [[$block findInst u_apb_clk_mux.u_ao] findITerm B1]
set test_branch [$head getNet]
set apb_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delays 0
while 1 {
    estimate_parasitics -placement
    set all_mean [lindex [register_clock_spread test_clk slow] 2]
    set apb_arrivals [lmap pin $apb_pins { pin_clock_arrival test_clk $pin slow }]
    set apb_mean [expr {[tcl::mathop::+ {*}$apb_arrivals] / [llength $apb_arrivals]}]
    puts [format "APB flops in shift with %d delay buffers: %+.1f ps from the mean at slow" $delays \
        [expr {$apb_mean - $all_mean}]]
    if {$apb_mean >= $all_mean - 15.0 || $delays == 12} break
    set head [delay_loads $test_branch $apb_buffer test_delay_$delays [list $head]]
    incr delays
}
unset_case_analysis [get_ports test_mode]

# Later steps keep the hand-built cells and nets as they are
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(slices_|register_delay_|test_delay_|u_)} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Repair against the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register file clock lead
# ------------------------------------------------------------------------------

# The register file's clock pins against the mean arrival at the top's flops,
# which drive its inputs and take its read data. Where TOP_REGFILE_LEAD_PS is
# set, the stage stops on a pin that leads by less.
foreach corner $::env(CORNERS) {
    set mean [lindex [register_clock_spread core_clk $corner] 2]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]] {
        if {[get_property $pin lib_pin_name] ni {rclk wclk}} continue
        set lead [expr {$mean - [pin_clock_arrival core_clk $pin $corner]}]
        puts [format "Register file clock at %-4s %-36s %.1f ps before the flops' mean" \
            $corner [get_full_name $pin] $lead]
        if {[info exists ::env(TOP_REGFILE_LEAD_PS)] && $lead < $::env(TOP_REGFILE_LEAD_PS)} {
            error "cts: [get_full_name $pin] leads the flops by $lead ps at $corner, under $::env(TOP_REGFILE_LEAD_PS) ps"
        }
    }
}
