# Trial top round the block's abstract, routed and checked as a chip top would route to it
source flow/settings.tcl
source tools/stage_checks.tcl

set abstract $::env(TOP_ABSTRACT)
set top_dir $::env(TOP_DIR)
set run_start [clock seconds]
file mkdir $top_dir
file delete $top_dir/results.txt $top_dir/route_drc.rpt

# The router's result depends on the thread count, so it is pinned for counts that repeat.
set_thread_count 4

stage_checks {routed route_violations}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster scf]
if {$master eq "NULL"} {
  error "trial top: $abstract holds no macro scf"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Block pins by edge
set pins [dict create]
set supplies {}
set edge_count [dict create west 0 east 0 north 0 south 0]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  set shapes {}
  set edge ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] $rect]
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMax] == $height} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      }
    }
  }
  if {$edge eq "" || [llength $shapes] != 1} {
    error "trial top: pin [$mterm getName] is not one shape on the block's edge"
  }
  dict set pins [$mterm getName] [list $edge [lindex $shapes 0]]
  dict incr edge_count $edge
}
puts "trial top: [dict size $pins] signal pins, [join [lmap {edge count} $edge_count {string cat "$edge $count"}] {, }]"

# Margin
# Every wire of an edge must be able to turn onto a track of its own outside the block, on the
# two layers that cross its pin layer (M7 is left to the buses). That width is rounded up to
# 8.64 um, the period at which every track grid of the platform repeats, M2's row pattern
# included, so the block's tracks run on into the top.
set turn_layers {west {M3 M5} east {M3 M5} north {M4 M6} south {M4 M6}}
set needed 0.0
dict for {edge count} $edge_count {
  set tracks_per_um 0.0
  foreach name [dict get $turn_layers $edge] {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $name] getPitch])}]
  }
  set needed [expr {max($needed, $count / $tracks_per_um)}]
}
set track_period 8.64
set margin_um [expr {$track_period * ceil($needed / $track_period)}]
set margin [expr {round($margin_um * $dbu)}]
puts [format "trial top: margin %.2f um, %.2f um needed to turn the densest edge's wires" $margin_um $needed]

# Top with the block in the middle
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip scf_top]
set top_width [expr {$width + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $top_width $top_height]
source $platform_dir/openRoad/make_tracks.tcl

set inst [odb::dbInst_create $block $master u_scf]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
set outline [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

# A port on a box of the top's edge
proc add_port {net name direction layer rect} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType SIGNAL
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$rect
  $bpin setPlacementStatus FIRM
  return $bterm
}

# One net a pin, from the pin to a port of the same layer and size on the top's edge
set pin_nets [dict create]
set net_terms [dict create]
dict for {name pin} $pins {
  lassign $pin edge shape
  lassign $shape layer rect
  lassign $rect lx ly ux uy
  set lx [expr {$lx + $margin}]
  set ux [expr {$ux + $margin}]
  set ly [expr {$ly + $margin}]
  set uy [expr {$uy + $margin}]
  set port [switch $edge {
    west  {list 0 $ly [expr {$ux - $lx}] $uy}
    east  {list [expr {$top_width - ($ux - $lx)}] $ly $top_width $uy}
    north {list $lx [expr {$top_height - ($uy - $ly)}] $ux $top_height}
    south {list $lx 0 $ux [expr {$uy - $ly}]}
  }]
  set net [odb::dbNet_create $block $name]
  add_port $net $name [[$master findMTerm $name] getIoType] $layer $port
  [$inst findITerm $name] connect $net
  dict set pin_nets $name [list $layer [list $lx $ly $ux $uy]]
  dict set net_terms $name [list [list $layer [list $lx $ly $ux $uy]] [list $layer $port]]
}

# Reserved bands in top coordinates, as the floorplan plans them
set m7 [$tech findLayer $reserved_layer]
set m7_pitch [$m7 getPitch]
set band_width [expr {$reserved_band_tracks * $m7_pitch}]
set band_period [expr {$reserved_period_tracks * $m7_pitch}]
set bands {}
for {set x 0} {$x < $width} {incr x $band_period} {
  lappend bands [list [expr {$margin + $x}] [expr {$margin + min($x + $band_width, $width)}]]
}

# A bus net across each band, on the last track before its middle, from the north to the south edge
set tracks [[$block findTrackGrid $m7] getGridX]
set port_depth [expr {2 * $m7_pitch}]
set half_width [expr {[$m7 getWidth] / 2}]
set band_nets {}
foreach band $bands {
  set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
  set x [lindex $tracks [lsearch -integer -sorted -bisect $tracks $middle]]
  set name bus_[llength $band_nets]
  set net [odb::dbNet_create $block $name]
  set north [list [expr {$x - $half_width}] [expr {$top_height - $port_depth}] [expr {$x + $half_width}] $top_height]
  set south [list [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $port_depth]
  add_port $net ${name}_north INPUT $reserved_layer $north
  add_port $net ${name}_south OUTPUT $reserved_layer $south
  dict set net_terms $name [list [list $reserved_layer $north] [list $reserved_layer $south]]
  lappend band_nets $name
}
puts "trial top: [llength $band_nets] bus nets across the bands of $reserved_layer"

# Supply straps
# Each M9 supply pin gets a top strap of its own width over the whole height of the top, as a
# top grid on M9 would lay it. The top's M8 is kept off the block, whose M8 straps it obstructs.
set m9 [$tech findLayer M9]
set straps {}
foreach mterm $supplies {
  set net [odb::dbNet_create $block [$mterm getName]]
  $net setSpecial
  $net setSigType [$mterm getSigType]
  set iterm [$inst findITerm [$mterm getName]]
  $iterm connect $net
  $iterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m9} continue
      set strap [list [expr {$margin + [$box xMin]}] 0 [expr {$margin + [$box xMax]}] $top_height]
      odb::dbSBox_create $swire $m9 {*}$strap STRIPE
      lappend straps $strap
    }
  }
}

# Route
# Signal wires keep to M2 to M7, the block's signal layers. M1 is left to cells, and M8 and M9
# to the top's supply grid, whose M8 stays off the block.
set_routing_layers -signal $signal_layers
set route_failure ""
set route_start [clock seconds]
if {[catch {global_route -critical_nets_percentage 0 -guide_file $top_dir/route.guide \
    -congestion_report_file $top_dir/congestion.rpt -verbose} message]} {
  set route_failure "global route: $message"
} elseif {[catch {detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $top_dir/route_drc.rpt -verbose 1} message]} {
  set route_failure "detailed route: $message"
}
set route_seconds [expr {[clock seconds] - $route_start}]
write_db $top_dir/top.odb
write_def $top_dir/top.def

# Results
set failures 0
set results [open $top_dir/results.txt w]
proc result {name passed detail} {
  global failures results
  set line [format "%-18s %s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  puts $line
  puts $results $line
  if {!$passed} {
    incr failures
  }
}
proc um {value} {
  format %.3f [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc overlap {first second} {
  expr {[lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2]
    && [lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]}
}
proc touch {first second} {
  expr {[lindex $first 0] <= [lindex $second 2] && [lindex $second 0] <= [lindex $first 2]
    && [lindex $first 1] <= [lindex $second 3] && [lindex $second 1] <= [lindex $first 3]}
}
proc inside {rect box} {
  expr {[lindex $rect 0] >= [lindex $box 0] && [lindex $rect 1] >= [lindex $box 1]
    && [lindex $rect 2] <= [lindex $box 2] && [lindex $rect 3] <= [lindex $box 3]}
}
proc grow {rect by} {
  lassign $rect lx ly ux uy
  list [expr {$lx - $by}] [expr {$ly - $by}] [expr {$ux + $by}] [expr {$uy + $by}]
}

# Shapes of a net's routed wire, one item a segment or via: a list of {layer rect}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set item {}
      foreach box [$via getBoxes] {
        lappend item [list [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
      }
      lappend items $item
    } else {
      lappend items [list [list [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
  }
  return $items
}

# Connected sets of items that touch on a layer: the set of each item
proc set_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set index $parent($index)
  }
  return $index
}
proc connected_sets {items} {
  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set joined 0
      foreach a [lindex $items $first] {
        foreach b [lindex $items $second] {
          if {[lindex $a 0] eq [lindex $b 0] && [touch [lindex $a 1] [lindex $b 1]]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        set parent([set_root parent $first]) [set_root parent $second]
      }
    }
  }
  lmap index [lsort -integer [array names parent]] {set_root parent $index}
}

# Router's report, one violation in three lines
set violations 0
set kinds [dict create]
set unparsed {}
if {$route_failure eq "" && [file exists $top_dir/route_drc.rpt]} {
  set report [open $top_dir/route_drc.rpt]
  set kind ""
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> kind]} {
      incr violations
    } elseif {[regexp {^\s+srcs: } $line]} {
    } elseif {[regexp {^\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$} $line -> layer] && $kind ne ""} {
      dict incr kinds "$kind on $layer"
      set kind ""
    } else {
      lappend unparsed $line
    }
  }
  close $report
}
if {$route_failure ne ""} {
  result "router violations" 0 $route_failure
} elseif {![file exists $top_dir/route_drc.rpt]} {
  result "router violations" 0 "no report from the router"
} elseif {[llength $unparsed]} {
  result "router violations" 0 "[llength $unparsed] lines of the report not read, such as '[lindex $unparsed 0]'"
} else {
  set most [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 7]
  result "router violations" [expr {$violations == 0}] \
    "$violations in route_drc.rpt[join [lmap {kind count} $most {string cat ", $count $kind"}] {}]"
}

# Connectivity of each net over its routed shapes and terms
set open_nets {}
set unrouted {}
set broken {}
dict for {name terms} $net_terms {
  set wire [wire_shapes [$block findNet $name]]
  if {$wire eq {}} {
    lappend unrouted $name
    lappend broken $name
    continue
  }
  set roots [connected_sets [concat [lmap term $terms {list $term}] $wire]]
  set sets [llength [lsort -unique $roots]]
  if {[llength [lsort -unique [lrange $roots 0 [llength $terms]-1]]] > 1} {
    lappend open_nets "$name (terms apart, $sets sets)"
    lappend broken $name
  } elseif {$sets > 1} {
    lappend open_nets "$name ($sets sets)"
    lappend broken $name
  }
}
set detail "[llength $unrouted] of [dict size $net_terms] nets have no wire"
if {[llength $unrouted]} {
  append detail ", such as [lindex $unrouted 0]"
}
result "unrouted nets" [expr {[llength $unrouted] == 0}] $detail

set pin_joined 0
dict for {name pin} $pin_nets {
  if {[lsearch -exact $broken $name] < 0} {
    incr pin_joined
  }
}
set bus_joined [expr {[dict size $net_terms] - [llength $broken] - $pin_joined}]
set detail "$pin_joined of [dict size $pin_nets] pin nets and $bus_joined of [llength $band_nets] bus nets\
  are each one set of touching shapes holding all their terms"
if {[llength $open_nets]} {
  append detail ", open: [join [lrange $open_nets 0 2] {, }]"
}
result "connections" [expr {[llength $broken] == 0}] $detail

# Top wires over the block: only in the bands on M7, or at the net's own pin
set pin_clearance [expr {round(0.05 * $dbu)}]
proc allowed {layer clip pin_layer pin_rect} {
  global bands reserved_layer pin_clearance
  if {$layer eq $reserved_layer} {
    foreach band $bands {
      if {[lindex $clip 0] >= [lindex $band 0] && [lindex $clip 2] <= [lindex $band 1]} {
        return 1
      }
    }
  }
  expr {$layer eq $pin_layer && [inside $clip [grow $pin_rect $pin_clearance]]}
}
set covered_layers {M1 M2 M3 M4 M5 M6 M7}
set intrusions {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  lassign [expr {[dict exists $pin_nets $name] ? [dict get $pin_nets $name] : {none {0 0 0 0}}}] pin_layer pin_rect
  foreach item [wire_shapes $net] {
    foreach box $item {
      lassign $box layer rect
      if {$layer ni $covered_layers || ![overlap $rect $outline]} continue
      set clip [list [expr {max([lindex $rect 0], [lindex $outline 0])}] [expr {max([lindex $rect 1], [lindex $outline 1])}] \
        [expr {min([lindex $rect 2], [lindex $outline 2])}] [expr {min([lindex $rect 3], [lindex $outline 3])}]]
      if {![allowed $layer $clip $pin_layer $pin_rect]} {
        lappend intrusions [list $name $layer $clip]
      }
    }
  }
}
if {[llength $intrusions]} {
  lassign [lindex $intrusions 0] name layer clip
  set nets [llength [lsort -unique [lmap intrusion $intrusions {lindex $intrusion 0}]]]
  result "block outline" 0 "[llength $intrusions] shapes of $nets nets over the block, such as $name on $layer\
    ([um [lindex $clip 0]], [um [lindex $clip 1]]) ([um [lindex $clip 2]], [um [lindex $clip 3]])"
} else {
  result "block outline" 1 "no top wire over the block on M1 to M7 but in the bands and at the pins"
}

# Bus nets straight across the block inside their bands
set crossing 0
set missing {}
foreach name $band_nets band $bands {
  set found 0
  foreach item [wire_shapes [$block findNet $name]] {
    foreach box $item {
      lassign $box layer rect
      lassign $rect lx ly ux uy
      if {$layer eq $reserved_layer && $lx >= [lindex $band 0] && $ux <= [lindex $band 1]
          && $ly <= [lindex $outline 1] && $uy >= [lindex $outline 3]} {
        set found 1
      }
    }
  }
  if {$found} {
    incr crossing
  } else {
    lappend missing $name
  }
}
set detail "$crossing of [llength $band_nets] bus nets cross the block's height on $reserved_layer inside their band"
if {[llength $missing]} {
  append detail ", not [join $missing {, }]"
}
result "band crossings" [expr {$crossing == [llength $band_nets]}] $detail

# Supply straps clear of the block's M9 obstructions
set blocked 0
foreach strap $straps {
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $m9} continue
    set rect [list [expr {$margin + [$obstruction xMin]}] [expr {$margin + [$obstruction yMin]}] \
      [expr {$margin + [$obstruction xMax]}] [expr {$margin + [$obstruction yMax]}]]
    if {[overlap $rect $strap]} {
      incr blocked
      break
    }
  }
}
result "supply straps" [expr {[llength $straps] > 0 && $blocked == 0}] \
  "[llength $straps] top straps on M9 over the supply pins, $blocked of them over a block obstruction"

puts $results "trial top: $failures failed"
close $results
puts [format "trial top: $failures failed, route %d s, run %d s" $route_seconds [expr {[clock seconds] - $run_start}]]
if {$failures} {
  error "trial top: $failures checks failed"
}
