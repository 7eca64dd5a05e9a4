# Power grid: M1/M2 rails, M5 straps over cells and macros, M8/M9 mesh with M9 pins
source flow/open.tcl
read_db $flow_dir/pins.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps
# Two VDD/VSS pairs in every period of the reserved M7 bands, both in the open part, so the
# stacked vias up to M8 never land in a band.
set m7 [$tech findLayer $reserved_layer]
set period [um [expr {$reserved_period_tracks * [$m7 getPitchX]}]]
set band [um [expr {$reserved_band_tracks * [$m7 getPitchX]}]]
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set m5_pitch [expr {$period / 2}]
set first_pair [expr {($band + $m5_pitch - $pair_width) / 2}]
set core_x [um [[$block getCoreArea] xMin]]
set m5_offset [expr {fmod($first_pair - $core_x + $period, $m5_pitch)}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch [expr {2 * $period}] -offset [expr {$period / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches above M6 follow the deck's via spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: the core's M5 straps cross the macros and pick up their M4 supply pins.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 carry no resistance in the platform's tables, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, and each net one piece fed from its pins
check_supplies power
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/power.odb
