# ------------------------------------------------------------------------------
# flat_timing.tcl
# Both levels timed flat in one mode and corner
# ------------------------------------------------------------------------------

# Run from the project's root, where the constraints source each other, with
# FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF, FLAT_PROPAGATED and FLAT_OUT in the environment

proc fail {message} {
    puts "ERROR $message"
    exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF
              FLAT_PROPAGATED FLAT_OUT FLAT_SDC_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set sdc       $::env(FLAT_SDC_DIR)/ulithi_svd_$mode.sdc
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) \
                  $::env(FLAT_SLICE_SPEF) $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary "read mode $mode corner $corner"
puts $summary "read top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "read slice_netlist $::env(FLAT_SLICE_NETLIST)"
puts $summary "read top_spef $::env(FLAT_TOP_SPEF)"
puts $summary "read slice_spef $::env(FLAT_SLICE_SPEF)"
puts $summary "read sdc $sdc"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach family [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                        AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $library_dir/asap7sc7p5t_$family
    }
}

# The register files have a typical view only, which the constraints derate
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $library_dir/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design ulithi_svd]} {
    fail "the top does not link"
}

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == svd_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    fail "[llength $slices] slice instances, not 8"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts $summary "read slices [join $slices ,]"
report_parasitic_annotation > $out/annotation.txt
set handle [open $out/annotation.txt]
puts $summary "annotation [join [split [string trim [read $handle]] \n] { }]"
close $handle

# A driver without parasitics matters only where its net has a load that is
# not a tie: the rest are unloaded outputs (a full adder's CON) and tie cells
report_parasitic_annotation -report_unannotated > $out/annotation_detail.txt
set handle [open $out/annotation_detail.txt]
set unloaded 0
set ties 0
set loaded {}
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    # Drivers stand one space in; the load pins of a partly annotated driver
    # stand deeper and are counted with their driver
    if {$name eq "" || [string match "Found *" $name] || [string match "  *" $line]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        lappend loaded $name
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr ties
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
        incr unloaded
    } else {
        lappend loaded $name
    }
}
close $handle
puts $summary "unannotated loaded [llength $loaded] unloaded $unloaded ties $ties [join [lrange $loaded 0 4] ,]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# After the tree, the port budgets count from the mean clock arrival
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
puts $summary "read clocks [expr {$::env(FLAT_PROPAGATED) ? {propagated} : {ideal}}]"

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

proc ns {seconds} {
    format %.3f [expr {[sta::time_sta_ui $seconds] / 1000.0}]
}

foreach {check delay} {setup max hold min} {
    puts $summary "design $check wns [ns [sta::worst_slack_cmd $delay]] tns [ns [sta::total_negative_slack_cmd $delay]]"
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths.txt

# ------------------------------------------------------------------------------
# Slice boundaries
# ------------------------------------------------------------------------------

# Worst path through the given pins, or none where no path is timed
proc worst {name delay through} {
    global summary out
    set ends [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $summary "path $name [dict get {max setup min hold} $delay] none"
        return
    }
    set end [lindex $ends 0]
    puts $summary "path $name [dict get {max setup min hold} $delay] [ns [sta::PathEnd_slack $end]]\
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    report_checks -path_delay $delay {*}$through -digits 3 >> $out/boundary_paths.txt
}

set last [expr {[llength $slices] - 1}]
foreach index [lsort -integer [lmap slice $slices { regsub {.*_} $slice {} }]] {
    set slice [lindex $slices $index]
    set inputs [get_pins -filter "direction == input" [lsearch -all -inline -not -exact \
        [names [get_pins $slice/*]] $slice/core_clk]]
    set outputs [get_pins -filter "direction == output" $slice/*]
    if {$index < $last} {
        set next [lindex $slices [expr {$index + 1}]]
        foreach delay {max min} {
            worst hop_${slice}_to_$next $delay [list -through [get_pins $slice/chain_out_*] \
                                                     -through [get_pins $next/chain_in_*]]
        }
        set outputs [get_pins [lsearch -all -inline -not -glob [names $outputs] $slice/chain_out_*]]
    }
    if {$index > 0} {
        set inputs [get_pins [lsearch -all -inline -not -glob [names $inputs] $slice/chain_in_*]]
    }
    foreach delay {max min} {
        worst top_to_$slice $delay [list -through $inputs]
        worst ${slice}_to_top $delay [list -through $outputs]
    }
}
close $summary
puts "flat_timing: $mode at $corner written to $out"
