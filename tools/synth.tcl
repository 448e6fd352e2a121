# ------------------------------------------------------------------------------
# synth.tcl
# Gate netlist of either level from the RTL
# ------------------------------------------------------------------------------

set rtl_files [lassign $argv top netlist sdc reports]
set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
file mkdir $reports

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first so that its units and flops lead
foreach vt {LVT SLVT} {
    read_liberty [list \
        $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Register files last, since their Liberty is in ns and pF
read_liberty [list \
    $libraries/fakeregfile_128x64.lib \
    $libraries/fakeregfile_64x64.lib]

# Flops without a scan twin, latches, scan flops (which the scan swap places)
# and the platform's barred sizes. Clock gates come only from the RTL's
# wrapper, since gating is not inferred.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_clock_gating -off

# SLVT counts 40% larger for its leakage, which holds it to the latest paths.
# A speed grade may price it lower (SYNTH_SLVT_PRICE), so that its paths gain
# speed from the threshold voltage rather than from larger cells.
set slvt_price 0.4
if {[info exists ::env(SYNTH_SLVT_PRICE)]} {
    set slvt_price $::env(SYNTH_SLVT_PRICE)
}
set_layout_estimate -figures [list leak_price $slvt_price]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL stays, under its name and polarity, for sign-off's
# register checks and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# The top keeps the hardened slice as a black box
set boxes {}
set resets {core_rst_n}
if {$top ne "svd_slice"} {
    set boxes [list -blackbox svd_slice]
    lappend resets apb_rst_n
}
set_reset_inputs $resets
read_rtl -top $top -include rtl {*}$boxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as it is
synthesize -stages $reports/stages
write_netlist $netlist

report_results     > $reports/results.txt
report_estimate    > $reports/estimate.txt
report_cell_usage  > $reports/cell_usage.txt

# Cells, flops and SLVT share, for the cell ceiling and the Vt target
set cells 0
set flops 0
set slvt  0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master] || $master eq "svd_slice"} continue
    incr cells
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[string match *_SL $master]} { incr slvt }
}
set counts [open $reports/counts.txt w]
puts $counts [format "%-10s %-8s %-8s %s" level cells flops slvt_pct]
puts $counts [format "%-10s %-8d %-8d %.1f" $top $cells $flops [expr {100.0 * $slvt / max($cells, 1)}]]
close $counts
