# ------------------------------------------------------------------------------
# estimate_spef.tcl
# Placement parasitics of a placed level as SPEF
# ------------------------------------------------------------------------------

# Run with EST_LEFS, EST_LIBS, EST_DEF and EST_SPEF in the environment
foreach name {EST_LEFS EST_LIBS EST_DEF EST_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
foreach path [concat $::env(EST_LEFS) $::env(EST_LIBS) [list $::env(EST_DEF)]] {
    if {![file isfile $path]} {
        puts "ERROR missing file $path"
        exit 1
    }
}

foreach lef $::env(EST_LEFS) {
    read_lef $lef
}
foreach library $::env(EST_LIBS) {
    read_liberty $library
}
read_def $::env(EST_DEF)

# The platform's layer and wire resistance and capacitance
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EST_SPEF)
puts "estimate_spef: $::env(EST_DEF) to $::env(EST_SPEF)"
