# Pins at the places of release 1.2.1's abstract
# The top swaps the block in place, so every signal pin keeps the layer, place and size that
# the committed table of that abstract gives. The table came from pins placed by region: host,
# invalidation and map ports west above the bank row, each channel on its own quarter of the
# east edge, ring, resets and test pins north, and clk in the middle of the north edge. The
# compact outline keeps the table's sides, order, layers and sizes.
source flow/open.tcl
read_db $flow_dir/floorplan.odb
read_sdc constraints/layout.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set full_width 264.006

# Pins of the table by side, in their order along it
set pins {}
set source [open $pin_table]
foreach line [split [read $source] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ni {SIGNAL CLOCK}} continue
  lassign $fields kind name direction use layer x1 y1 x2 y2
  if {[dict exists $pins $name]} {
    error "pins: $name has more than one shape in $pin_table"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_table is no port of the design"
  }
  dict set pins $name [list $layer $x1 $y1 $x2 $y2]
}
close $source

# Origin and pitch of a layer's track grid
proc track_origin {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  list [um $origin] [um $step]
}
proc snap {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

if {$outline eq "compact"} {
  set east {}
  set north {}
  dict for {name shape} $pins {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 < 0.01} {
      continue
    } elseif {$x2 > $full_width - 0.01} {
      lappend east [list $name $y1]
    } else {
      lappend north [list $name $x1]
    }
  }

  # East pins, a channel at a time in the middle of its quarter, centres on the tracks
  lassign [track_origin $pin_hor_layer y] origin step
  set east [lsort -real -index 1 $east]
  for {set channel 0} {$channel < 4} {incr channel} {
    set names {}
    foreach pin $east {
      if {[string match "ch${channel}_*" [lindex $pin 0]]} {
        lappend names [lindex $pin 0]
      }
    }
    set span [expr {([llength $names] - 1) * $compact_east_pitch}]
    set y [snap [expr {($channel + 0.5) * $die_height / 4 - $span / 2}] $origin $step]
    foreach name $names {
      lassign [dict get $pins $name] layer x1 y1 x2 y2
      set half [expr {($y2 - $y1) / 2}]
      dict set pins $name [list $layer [expr {$die_width - ($x2 - $x1)}] [expr {$y - $half}] $die_width [expr {$y + $half}]]
      set y [expr {$y + $compact_east_pitch}]
    }
  }

  # North pins scaled to the die width, clk in the middle, centres on the tracks
  lassign [track_origin $pin_ver_layer x] origin step
  set scale [expr {$die_width / $full_width}]
  set x -1.0
  foreach pin [lsort -real -index 1 $north] {
    set name [lindex $pin 0]
    lassign [dict get $pins $name] layer x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    if {$name eq "clk"} {
      set wanted [expr {$die_width / 2}]
    } else {
      set wanted [expr {($x1 + $half) * $scale}]
    }
    set x [snap [expr {max($wanted, $x + $compact_north_spacing)}] $origin $step]
    dict set pins $name [list $layer [expr {$x - $half}] [expr {$die_height - ($y2 - $y1)}] [expr {$x + $half}] $die_height]
  }
  if {$x + $half > $die_width - 0.5} {
    error "pins: the north pins run off the compact die"
  }
}

set placed {}
dict for {name shape} $pins {
  lassign $shape layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  dict set placed $name 1
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no place in $pin_table"
  }
}
puts "pins: [dict size $placed] pins placed from $pin_table"

write_db $flow_dir/pins.odb
