# ------------------------------------------------------------------------------
# pdn.tcl
# Top power grid from M1 rails to the M9 mesh
# ------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strip, channels and mesh
# ------------------------------------------------------------------------------

# The strip and channels repeat the slice's own grid up to M6. The slices block
# it, so over them only M7 and up run.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# M7 straps cross every slice and land on its M6 pins. M8 and M9 carry supply
# only and form the mesh that the bumps feed. Their straps repeat every
# 5.4 um, so each 16 um bump pad covers three straps of its rail; at 10.8 um
# the static drop was 2.67% (VDD) and 4.07% (VSS), over the top's 2.0%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing on V6 and V8,
# so both connections get a wider cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The channels' M6 straps stop 0.5 um short of each slice. Cut at the edge,
# some ended 48 nm from the slice's own M6 straps, below the layer's spacing.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells svd_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------

# Its supply runs in M4 straps, which the strip's M5 straps join
define_pdn_grid -name register_file -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_file -layers {M4 M5}
