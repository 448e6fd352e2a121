# ------------------------------------------------------------------------------
# report.tcl
# Timing of one stage of the release 1.3 slice in one mode
# ------------------------------------------------------------------------------

# The 1.0 report script reads each mode's constraints from constraints/. The
# 1.3 constraints lie in the patched copy (SLICE_MODE_SDC_DIR), so the
# script's reads are sent there, and a read that names another folder stops.
rename read_sdc read_sdc_of_tool
proc read_sdc {args} {
    set path [lindex $args end]
    if {![string match constraints/svd_slice_*.sdc $path]} {
        error "report: unexpected constraints $path"
    }
    set path $::env(SLICE_MODE_SDC_DIR)/[file tail $path]
    uplevel 1 [list read_sdc_of_tool {*}[lrange $args 0 end-1] $path]
}

source flow/svd_slice/report.tcl
