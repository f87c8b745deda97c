source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the V6 and V7 cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}

# register files: M5 straps across their horizontal M4 supply stripes
define_pdn_grid -name rams -macro -cells {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies [ord::get_db_block]

write_db $results/2_2_pdn.odb
