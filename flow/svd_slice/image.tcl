# ------------------------------------------------------------------------------
# image.tcl
# Picture of the routed slice
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(SLICE_DEF)

# Cells, register files and signal wires. Fill and the supply grid would
# cover the rest.
save_image -width 300 \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(SLICE_IMAGE)
