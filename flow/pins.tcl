# Pins: host, invalidation and map ports west, channels east, ring and test north
source flow/open.tcl
read_db $flow_dir/floorplan.odb
read_sdc constraints/layout.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# West, above the bank row
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_top [expr {max($bank_top, [um [[$inst getBBox] yMax]])}]
  }
}
set_io_pin_constraint -pin_names [ports_like {host_* inv_* map_*}] \
  -region left:[expr {$bank_top + 2.0}]-[um [$core yMax]]

# East, one quarter of the edge a channel, channel 0 southmost
set quarter [expr {([um [$core yMax]] - [um [$core yMin]]) / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
  set low [expr {[um [$core yMin]] + $channel * $quarter}]
  set_io_pin_constraint -pin_names [ports_like ch${channel}_*] \
    -region right:[expr {$low + 1.0}]-[expr {$low + $quarter - 1.0}]
}

# North: ring, resets, test, and the core clock in the middle of the edge
set_io_pin_constraint -pin_names [ports_like {ring_* rst_n scan_* test_mode}] -region top:*
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $middle [um [$die yMax]]] \
  -pin_size {0.024 0.5} -force_to_die_boundary

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

write_db $flow_dir/pins.odb
