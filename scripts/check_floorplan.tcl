# Placed layout against the floorplan and scan targets, read from the flow's DEF and settings.
# Runs in openroad from the project root; CHECK_DEF names another DEF than the flow's.
source flow/settings.tcl
set fixed_width $core_width
set fixed_height $core_height

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/placed.def"}]
if {![file exists $def]} {
  puts "check_floorplan: $def is missing"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc plain {name} {
  string map {\\ ""} $name
}
proc result {name pass detail} {
  global failures
  puts [format "%-22s %-4s %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} {
    incr failures
  }
}

# Cells and macros
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Utilization
# The outline is fixed, so the netlist's starting utilization is what the floorplan stage
# measured, and placement may add port and repair buffers on top.
set start_file $flow_dir/floorplan.utilization
if {![file exists $start_file]} {
  puts "check_floorplan: $start_file is missing"
  exit 1
}
set start_channel [open $start_file]
set start [lindex [gets $start_channel] 0]
close $start_channel
if {![string is double -strict $start]} {
  puts "check_floorplan: $start_file holds no utilization"
  exit 1
}
# Each outline has its own range: the requirements' 50% start, and the compact derivative's own
# figure.
lassign $start_utilization start_low start_high
result "start utilization" [expr {$start >= $start_low && $start <= $start_high}] \
  [format "%.1f%% of the core (%s outline, %.0f%% to %.0f%%)" [expr {100 * $start}] $outline \
    [expr {100 * $start_low}] [expr {100 * $start_high}]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result "placed utilization" [expr {$utilization <= $start + 0.04}] \
  [format "%.1f%% of the core" [expr {100 * $utilization}]]

# Outline
result outline [expr {abs($core_width - $fixed_width) < 0.001 && abs($core_height - $fixed_height) < 0.001 && abs($core_lx - $core_margin) < 0.001 && abs($core_ly - $core_margin) < 0.001}] \
  [format "core %.3f x %.3f um at %.2f um (fixed %.3f x %.3f at %.2f)" $core_width $core_height $core_lx $fixed_width $fixed_height $core_margin]
set die_ratio [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
set core_ratio [expr {$core_width / $core_height}]
result "aspect ratio" [expr {abs($core_ratio - $aspect_ratio) < 0.02 && abs($die_ratio - $aspect_ratio) < 0.02}] \
  [format "core %.3f, die %.3f, long east-west (target %.2f)" $core_ratio $die_ratio $aspect_ratio]

# Macros by role
set banks {}
set queues {}
set inflight {}
set others {}
foreach inst $macros {
  set name [plain [$inst getName]]
  if {[regexp {^u_vbm\.g_bank\[(\d)\]\.} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^g_progq\[(\d)\]\.} $name -> index]} {
    dict set queues $index $inst
  } elseif {[regexp {^u_fold\.g_chan\[(\d)\]\.} $name -> index]} {
    dict set inflight $index $inst
  } elseif {[regexp {^u_(age|mapq)\.} $name -> unit]} {
    dict set others $unit $inst
  }
}
set found [expr {[dict size $banks] == $bank_count && [dict size $queues] == 4 && [dict size $inflight] == 4 && [dict size $others] == 2}]
result "macro count" [expr {$found && [llength $macros] == $bank_count + 10}] "[llength $macros] macros"
if {!$found} {
  puts "check_floorplan: $failures failed"
  exit 1
}

proc left_edge_of {inst} {
  um [[$inst getBBox] xMin]
}
proc box {inst} {
  set b [$inst getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

# Orientation and arrangement
set wrong {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set inst [dict get $banks $bank]
  set expected [expr {$bank % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "bank $bank is [$inst getOrient]"
  }
  lassign [box $inst] x1 y1 x2 y2
  if {$y1 - $core_ly > 0.1} {
    lappend wrong "bank $bank is [format %.2f [expr {$y1 - $core_ly}]] um off the south edge"
  }
  if {$bank > 0} {
    lassign [box [dict get $banks [expr {$bank - 1}]]] u1 v1 u2 v2
    set gap [expr {$x1 - $u2}]
    if {$bank % 2 && abs($gap - $bank_channel) > 0.5} {
      lappend wrong [format "pair channel before bank %d is %.2f um" $bank $gap]
    } elseif {$bank % 2 == 0 && ($gap < 0 || $gap > 0.1)} {
      lappend wrong [format "banks %d and %d are %.2f um apart back to back" [expr {$bank - 1}] $bank $gap]
    }
  }
}
lassign [box [dict get $banks [expr {$bank_count - 1}]]] x1 y1 bank_row_end bank_top
set previous_top 0
set columns {}
for {set channel 0} {$channel < 4} {incr channel} {
  set queue [dict get $queues $channel]
  set memory [dict get $inflight $channel]
  if {[$queue getOrient] ne "MY" || [$memory getOrient] ne "R0"} {
    lappend wrong "channel $channel slice is [$queue getOrient]/[$memory getOrient]"
  }
  lassign [box $queue] x1 y1 x2 y2
  lassign [box $memory] u1 v1 u2 v2
  if {$x1 - $u2 < -0.001 || $x1 - $u2 > 0.055} {
    lappend wrong "channel $channel in-flight memory is not back to back with its program queue"
  }
  if {$outline in {full wide}} {
    if {abs($core_ux - $x2 - $slice_port_strip - $slice_logic_channel) > 0.5} {
      lappend wrong "channel $channel program queue is not against the east strip"
    }
    if {$y1 < $previous_top} {
      lappend wrong "channel $channel slice is not north of channel [expr {$channel - 1}]"
    }
    set previous_top $y2
  } else {
    # Two columns north of the bank row: channels 2 and 3 east, 0 and 1 west of them, each
    # channel above the one before it in its column
    set column [expr {$channel < 2 ? "west" : "east"}]
    dict set columns $channel [list $x1 $y1 $x2 $y2]
    if {$v1 < $bank_top + 2 * $macro_halo - 0.01} {
      lappend wrong "channel $channel slice is not north of the bank row"
    }
    if {$column eq "east" && $core_ux - $x2 < $slice_port_strip + $slice_logic_channel - 0.5} {
      lappend wrong "channel $channel program queue leaves no east strip"
    }
  }
}
if {$outline eq "compact"} {
  foreach {low high} {0 1 2 3} {
    if {[lindex [dict get $columns $high] 1] < [lindex [dict get $columns $low] 3]} {
      lappend wrong "channel $high slice is not north of channel $low"
    }
  }
  foreach {west east} {0 2 1 3} {
    set gap [expr {[left_edge_of [dict get $inflight $east]] - [lindex [dict get $columns $west] 2]}]
    if {$gap < $slice_column_gap - 0.01} {
      lappend wrong [format "channel %d program queue is %.2f um from the pins of channel %d's in-flight memory" $west $gap $east]
    }
  }
  if {$core_ux - $bank_row_end < 2 * $macro_halo + 20.0} {
    lappend wrong [format "the strip east of bank 7 is %.2f um wide" [expr {$core_ux - $bank_row_end}]]
  }
}
lassign [box [dict get $banks [expr {$bank_count - 1}]]] x1 y1 bank_row_end bank_top
lassign [box [dict get $others age]] x1 y1 x2 y2
if {[[dict get $others age] getOrient] ne "R0" || $y1 < $bank_top || $x1 > $bank_row_end} {
  lappend wrong "age list is not north of the bank row"
}
lassign [box [dict get $others mapq]] x1 y1 x2 y2
if {[[dict get $others mapq] getOrient] ne "R0" || $x2 > $core_lx + $core_width / 3 || $y1 < $bank_top} {
  lappend wrong "map queue is not in the north-west band"
}
result "macro placement" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "banks MY/R0 in facing pairs on the south edge, [expr {$outline in {full wide} ? "slices east, channel 0 south" : "slices in two columns north-east, channel 0 south-west"}]"}]

# Keep-outs: no cell within the halo of a macro
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box $inst] x1 y1 x2 y2
  foreach macro $macros {
    lassign [box $macro] u1 v1 u2 v2
    if {$x1 < $u2 + $macro_halo && $u1 - $macro_halo < $x2 && $y1 < $v2 + $macro_halo && $v1 - $macro_halo < $y2} {
      incr intruders
      set example [plain [$inst getName]]
      break
    }
  }
}
result "macro keep-outs" [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside a halo, such as $example" : "no cell within $macro_halo um of a macro"}]

# Pin sides
set tolerance 0.5
set misplaced {}
set channel_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$x < [um [$die xMin]] + $tolerance} {
    set side west
  } elseif {$x > [um [$die xMax]] - $tolerance} {
    set side east
  } elseif {$y > [um [$die yMax]] - $tolerance} {
    set side north
  } else {
    set side south
  }
  if {[regexp {^(host|inv|map)_} $name]} {
    set expected west
  } elseif {[regexp {^ch(\d)_} $name -> channel]} {
    set expected east
    dict lappend channel_spans $channel $y
  } else {
    set expected north
  }
  if {$side ne $expected} {
    lappend misplaced "$name on the $side edge"
  }
  if {$name eq "clk" && abs($x - [um [$die xMax]] / 2) > 1.0} {
    lappend misplaced [format "clk %.1f um from the middle of the north edge" [expr {$x - [um [$die xMax]] / 2}]]
  }
}
for {set channel 1} {$channel < 4} {incr channel} {
  set below [tcl::mathfunc::max {*}[dict get $channel_spans [expr {$channel - 1}]]]
  if {[tcl::mathfunc::min {*}[dict get $channel_spans $channel]] < $below} {
    lappend misplaced "channel $channel pins reach below channel [expr {$channel - 1}]"
  }
}
# Each channel's east pins stay in their quarter of the edge, at least two tracks apart
set track_step [lindex [[$block findTrackGrid [$tech findLayer $pin_hor_layer]] getGridPatternY 0] 2]
set quarter [expr {[um [expr {[$die yMax] - [$die yMin]}]] / 4}]
set closest ""
for {set channel 0} {$channel < 4} {incr channel} {
  set spans [lsort -real [dict get $channel_spans $channel]]
  if {[lindex $spans 0] < $channel * $quarter || [lindex $spans end] > ($channel + 1) * $quarter} {
    lappend misplaced [format "channel %d pins run from %.3f to %.3f um, outside their quarter" $channel \
      [lindex $spans 0] [lindex $spans end]]
  }
  foreach low [lrange $spans 0 end-1] high [lrange $spans 1 end] {
    if {$closest eq "" || $high - $low < $closest} {
      set closest [expr {$high - $low}]
    }
  }
}
if {$closest < 2 * [um $track_step] - 0.001} {
  lappend misplaced [format "east pins %.3f um apart, under two %s tracks" $closest $pin_hor_layer]
}
result "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : [format "host/inv/map west, ch0-ch3 east from the south in their quarters at least %.3f um apart, ring, test and clocks north" $closest]}]

# Scan chains, traced from each scan input to its scan output
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}
# Buffers and inverters, clock cells among them: one signal input, one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![string match SDF* [[$inst getMaster] getName]]}
}

proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set port $driver
  } elseif {$kind eq "cell"} {
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set port [clock_port [[$driver findITerm $input] getNet]]
  }
  set clock_ports($net) $port
  return $port
}

# The scan load of a net: an SI pin or a lockup latch, also behind buffers and inverters
proc scan_load {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

set total_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total_flops
  }
}
set lengths {}
set problems {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set domain ""
  set after_latch 0
  set last ""
  while 1 {
    lassign [scan_load $net] kind inst
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $inst"
      }
      break
    } elseif {$kind eq "flop"} {
      set here [clock_port [[$inst findITerm CLK] getNet]]
      if {$domain ne "" && $here ne $domain && !$after_latch} {
        lappend problems "chain $chain changes clock without a lockup latch"
      }
      set domain $here
      set after_latch 0
      set last $inst
      incr flops
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set after_latch 1
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend problems "chain $chain breaks after $flops flops"
      break
    }
    if {$net eq "NULL" || $flops > $total_flops} {
      lappend problems "chain $chain breaks after $flops flops"
      break
    }
  }
  lappend lengths $flops
  incr chained $flops

  # The last flop must not be the first stage of a synchronizer.
  if {$last ne ""} {
    lassign [driver_of [[$last findITerm D] getNet]] kind source
    while {$kind eq "cell" && [is_repeater $source]} {
      lassign [driver_of [[$source findITerm A] getNet]] kind source
    }
    if {($kind eq "port" && $source in {rst_n ring_rst_n})
        || ($kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]
            && [clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$last findITerm CLK] getNet]])} {
      lappend problems "chain $chain ends on a synchronizer's first stage"
    }
  }
}
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend problems "chain lengths differ by $spread"
  }
}
if {$chained != $total_flops} {
  lappend problems "$chained of $total_flops flops are in a chain"
}
result "scan chains" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]

# Clock gates open in shift: each test enable comes from scan_en
set loose {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell" || ![is_repeater $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [list $kind $driver] ne {port scan_en}} {
    lappend loose [plain [$inst getName]]
  }
}
result "clock gates" [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] test enables not on scan_en, such as [lindex $loose 0]" : "$gates gates, every test enable on scan_en"}]

# Routing layers: signals on M7 and below, supply pins on M9
lassign [split $signal_layers -] bottom top
set top_level [[$tech findLayer $top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$pin_box getTechLayer] getName] ne "M9"} {
          lappend high "[$bterm getName] on [[$pin_box getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        lappend high "[$bterm getName] on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
result "routing layers" [expr {$top eq "M7" && ![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 4] "; "] : "signals $signal_layers, supply pins on M9"}]

# M7 reservation: a third of the tracks in evenly spaced bands over the full height
set layer [$tech findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[$obstruction_box getTechLayer] ne $layer} continue
  lappend bands [list [$obstruction_box xMin] [$obstruction_box xMax] [$obstruction_box yMin] [$obstruction_box yMax]]
}
set bands [lsort -integer -index 0 $bands]
set covered 0
set tracks 0
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] ne $layer} continue
  foreach x [$grid getGridX] {
    incr tracks
    foreach band $bands {
      if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
        incr covered
        break
      }
    }
  }
}
set uneven {}
set starts {}
foreach band $bands {
  lassign $band x1 x2 y1 y2
  if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
    lappend uneven "a band stops short of the die"
  }
  lappend starts $x1
}
for {set index 2} {$index < [llength $starts]} {incr index} {
  set step [expr {[lindex $starts $index] - [lindex $starts $index-1]}]
  if {$step != [lindex $starts 1] - [lindex $starts 0]} {
    lappend uneven "band spacing changes at band $index"
  }
}
# The supply grid keeps its M7 via pads out of the bands.
set m7_shapes 0
set in_bands 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set shapes {}
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {$layer in [list [$via getTopLayer] [$via getBottomLayer]]} {
          lappend shapes [list [$wire xMin] [$wire xMax]]
        }
      } elseif {[$wire getTechLayer] eq $layer} {
        lappend shapes [list [$wire xMin] [$wire xMax]]
      }
      foreach shape $shapes {
        incr m7_shapes
        foreach band $bands {
          if {[lindex $shape 0] < [lindex $band 1] && [lindex $band 0] < [lindex $shape 1]} {
            incr in_bands
            break
          }
        }
      }
    }
  }
}
if {$in_bands} {
  lappend uneven "$in_bands of $m7_shapes supply shapes on $reserved_layer lie in a band"
}
set share [expr {$tracks ? double($covered) / $tracks : 0}]
result "M7 reservation" [expr {$tracks && $share >= 1.0 / 3 && $share < 1.0 / 3 + 0.02 && [llength $bands] > 1 && ![llength $uneven]}] \
  [format "%d of %d tracks (%.1f%%) in %d bands, %d supply shapes on %s outside them%s" $covered $tracks \
    [expr {100 * $share}] [llength $bands] [expr {$m7_shapes - $in_bands}] $reserved_layer \
    [expr {[llength $uneven] ? ": [lindex $uneven 0]" : ""}]]

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
