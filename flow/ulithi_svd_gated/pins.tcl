# ------------------------------------------------------------------------------
# pins.tcl
# Every top pin back at its release 1.1 place
# ------------------------------------------------------------------------------

# The 1.0 pin script sets sides, and the pin placer then spreads the pins by
# the placement, which apb_irq and the new netlist would move. Each signal
# pin is put back exactly where the final 1.1 DEF has it.
set block [ord::get_db_block]
set file  [open $::env(TOP_PIN_DEF)]
set text  [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "pins: $::env(TOP_PIN_DEF) is not in the database's units"
}
if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins]} {
    error "pins: $::env(TOP_PIN_DEF) has no PINS section"
}

set places {}
foreach statement [split $pins ";"] {
    if {![regexp {^\s*- (\S+) } $statement -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
    set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
    if {![regexp $pattern [string trim $statement] -> layer x1 y1 x2 y2 x y]} {
        error "pins: cannot read the place of $name in $::env(TOP_PIN_DEF)"
    }
    dict set places $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Place each pin, then read its shape back
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $places $name]} {
        error "pins: $name has no place in $::env(TOP_PIN_DEF)"
    }
    lassign [dict get $places $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $units}] [expr {($y1 + $y2) / 2.0 / $units}]] \
        -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    set box [$bterm getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x1 $y1 $x2 $y2]} {
        error "pins: $name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not $x1 $y1 $x2 $y2"
    }
    dict unset places $name
    incr moved
}
if {[dict size $places] > 0} {
    error "pins: [dict keys $places] of $::env(TOP_PIN_DEF) are not ports of the design"
}
puts "pins: $moved pins at their 1.1 places"
