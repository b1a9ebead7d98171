source flow/top/load.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and the mesh
# M8 and M9 repeat every 7.2 um for each net, so a 16 um bump pad is centred on an M9 strap of
# its own net and covers two more. pdngen puts the ground strap of each pair first, centred on
# the offset, so the M9 offset is the first VSS bump column reduced by the pitch.
set m9_offset [expr {fmod($vss_first_column, $mesh_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# V6 cuts at 0.078 um keep the deck's 45 nm spacing, and V8 cuts need 0.114 um
add_pdn_connect -grid top -layers {M1 M2}
# two columns of cuts at each rail, because stacks as wide as the strap filled M3 to M6 under it
# at every rail, and global route left M5 edges over capacity where those columns met the pin
# fields of the slices (T30)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $v6_cut_pitch -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# slice supply pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
