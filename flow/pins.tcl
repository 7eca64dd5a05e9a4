# Pins at the places of release 1.2.1's abstract
# The top swaps the block in place, so every signal pin keeps the layer, place and size that
# the committed table of that abstract gives. The table came from pins placed by region: host,
# invalidation and map ports west above the bank row, each channel on its own quarter of the
# east edge, ring, resets and test pins north, and clk in the middle of the north edge.
source flow/open.tcl
read_db $flow_dir/floorplan.odb
read_sdc constraints/layout.sdc

set block [ord::get_db_block]
set placed {}
set source [open $pin_table]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ni {SIGNAL CLOCK}} continue
  lassign $fields kind name direction use layer x1 y1 x2 y2
  if {[dict exists $placed $name]} {
    error "pins: $name has more than one shape in $pin_table"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_table is no port of the design"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  dict set placed $name 1
}
close $source

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no place in $pin_table"
  }
}
puts "pins: [dict size $placed] pins placed from $pin_table"

write_db $flow_dir/pins.odb
