source flow/common/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's cells. M7 straps
# also cross the slices, and the mesh on M8 and M9 brings the supply in from
# above. The notch's obstructions keep every strap out of it. The rails reach
# M5 only where a strap crosses them, and a rail that ran 6 um to the nearest
# strap of its net, between two register files, dropped 14 mV (top-route-09),
# so the M5 straps stand 5.4 um apart.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.16 -pitch $m7_strap_pitch -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's via arrays from M6 to M7 and from M8 to M9 break the via spacing
# rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice brings its supply out on M6 straps, which join the M7 straps above.
define_pdn_grid -name slices -macro -cells decoder_slice -halo 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# RAMS
# The RAMs' supply pins are M4 rails. A register file (8.36 um wide) drew
# its 5.5 mW through a single strap of the core grid (top-route-08), so each
# RAM gets M5 straps of its own, denser over the register files, joined to
# the core grid's M6.
define_pdn_grid -name rams -macro -cells fakeram7_256x256 -halo $macro_halo
add_pdn_stripe -grid rams -layer M5 -width $m5_strap_width -spacing 0.072 -pitch [expr {$rail_strap_pitch / 2}] -offset 1.08
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width -spacing 0.072 -pitch [expr {$rail_strap_pitch / 5}] -offset 0.54
add_pdn_stripe -grid register_files -layer M6 -width $m6_strap_width -spacing 0.096 -pitch [expr {$rail_strap_pitch / 5}] -offset 0.54
add_pdn_stripe -grid register_files -layer M7 -width $m7_strap_width -spacing 0.16 -pitch [expr {$rail_strap_pitch / 5}] -offset 0.54
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

require_supplies
save_stage 3_pdn
