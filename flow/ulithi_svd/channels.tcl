# ------------------------------------------------------------------------------
# channels.tcl
# Soft blockages over the channels between slices
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

# Global placement keeps logic out of the channels, while repair buffers may
# still go there, so registers never sit between two slices.
set block  [ord::get_db_block]
set um     [expr {double([$block getDbUnitsPerMicron])}]
set slices [plan::slices]

foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
    $blockage setSoft
    puts [format "channels: %s to %s, %.3f um wide" [$west getName] [$east getName] \
              [expr {([$east_box xMin] - [$west_box xMax]) / $um}]]
}
