add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps over cells and macros, mesh on top whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $mesh_pitch -offset 6.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's V6 spacing and the M8 to M9 wire rules, so the cuts are spread.
# M6 reaches M8 only through M7 straps, since a via stack straight from M6 to M8 leaves the mesh cut off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The register files draw far more current for their area than the SRAMs, so they get M5 straps of their own
# at a finer pitch. These replace the core M5 straps over them.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid register_files -layer M5 -width $m5_width -spacing $m5_spacing -pitch $file_strap_pitch -offset 0.4
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# M7 straps over the register files, where a grade sets their pitch
# They replace the core M7 straps over the files and shorten the M6 run from each M5 strap to an M7 strap.
if {$file_m7_pitch > 0} {
    add_pdn_stripe -grid register_files -layer M7 -width $m7_width -spacing $m7_spacing -pitch $file_m7_pitch -offset $file_m7_offset
    add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid register_files -layers {M7 M8}
}

# the SRAMs take the core M5 straps on their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
