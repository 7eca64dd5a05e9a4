# Power grid definition, shared by the power stage and the grid estimates: M1/M2 rails, M5
# straps, an M8/M9 mesh with the M9 pins, and a denser M5 grid over each macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps go in VDD/VSS pairs in the open part of each period of the reserved M7 bands, so
# that the stacked vias up to M8 never land in a band. The open part holds four pair places
# at an even pitch; the core uses the outer two, the macros all four.
set m7 [$tech findLayer $reserved_layer]
set period [um [expr {$reserved_period_tracks * [$m7 getPitchX]}]]
set band [um [expr {$reserved_band_tracks * [$m7 getPitchX]}]]
set core_x [um [[$block getCoreArea] xMin]]
proc m5_pairs {grid width places} {
  upvar period period band band core_x core_x
  set pair_width [expr {2 * $width + $::m5_strap_spacing}]
  set place_pitch [expr {($period - $band) / 4.0}]
  foreach place $places {
    set centre [expr {$band + ($place + 0.5) * $place_pitch}]
    set offset [expr {fmod($centre - $pair_width / 2 - $core_x + 2 * $period, $period)}]
    add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $::m5_strap_spacing \
      -pitch $period -offset $offset
  }
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
m5_pairs core $m5_strap_width $core_m5_places
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$period / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches above M6 follow the deck's via spacing, which pdngen's default arrays break; the
# rows of the M5 to M8 stacks are limited so that their M6 pads stay within M6's widest rule.
set stack_rows [expr {$m5_m8_max_rows > 0 ? "-max_rows $m5_m8_max_rows" : ""}]
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} {*}$stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids, one for each macro: M5 straps over the macro, on the same pair
# places as the core's but more of them, pick up the M4 supply pins and join the core's M8
# straps. A macro grid counts its offsets from its own left edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set grid "sram_[regsub -all {[^A-Za-z0-9_]} $name _]"
  define_pdn_grid -name $grid -macro -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  set left [um [[$inst getBBox] xMin]]
  set right [um [[$inst getBBox] xMax]]
  set pair_width [expr {2 * $m5_macro_strap_width + $m5_strap_spacing}]
  set place_pitch [expr {($period - $band) / 4.0}]
  set straps 0
  for {set start [expr {floor($left / $period) * $period}]} {$start < $right} {set start [expr {$start + $period}]} {
    foreach place $macro_m5_places {
      set x [expr {$start + $band + ($place + 0.5) * $place_pitch - $pair_width / 2}]
      if {$x < $left || $x + $pair_width > $right} continue
      add_pdn_stripe -grid $grid -layer M5 -width $m5_macro_strap_width -spacing $m5_strap_spacing \
        -pitch $period -offset [expr {$x - $left}] -number_of_straps 1
      incr straps
    }
  }
  if {$straps == 0} { error "grid: no M5 strap pair fits over $name" }
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.114 0.114} {*}$stack_rows
}
