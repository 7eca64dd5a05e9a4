# Global placement, second pass: the stitched netlist, port buffers, electrical repair and
# legal places in the rows
source flow/open.tcl
read_db $flow_dir/scan_stitch.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Registers before the pass
set block [ord::get_db_block]
set first_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set first_places $inst [$inst getLocation]
  }
}

global_placement -incremental -timing_driven -density $place_density

# Registers out of the spares' reach
# The spare groups were placed for the registers of the first pass. A register that this pass
# takes beyond spare_reach of every group goes back to its first place; the timing-driven pass
# pulled two BIST collar flops down to the die edge between the banks, 60 um from any group.
set group_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    dict lappend group_cells $group [$inst getLocation]
  }
}
set centres {}
dict for {group places} $group_cells {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  lappend centres [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
set reach [expr {round($spare_reach * [$block getDbUnitsPerMicron])}]
set restored 0
dict for {inst place} $first_places {
  lassign [$inst getLocation] x y
  set nearest -1
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    $inst setLocation {*}$place
    puts "replace: [$inst getName] back to its first place, [um $nearest] um from the nearest spare group"
    incr restored
  }
}
puts "replace: $restored registers back to their first place"

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

global_connect
check_supplies placement

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
