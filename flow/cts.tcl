# Clock tree: clk from its north pin to the flops and the macros, ring_clk on its own,
# then setup repair at the slow corner and hold repair at the fast one
source flow/corners.tcl

# The run ends on these checks. Timed ends are left out because the layout SDC leaves the
# scan enable free, and the unread completion bits count as untimed once the ports' delays
# follow the tree.
stage_checks {placement power_grid clocked setup hold limits}
read_db $flow_dir/placed.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Macro pins against the tracks
# Macro corners come from the site grid, which leaves each macro's pin column at some phase of
# the M3 and M5 tracks. The age list, whose pins face dense logic, left 358 violations at its
# pins where an M5 track ran 0.006 um inside the pin edge, and routed clean at the map queue's
# phase: an M5 track 0.018 um inside the edge and an M3 track 0.009 um outside it. Every macro
# is moved by at most half the common pitch (0.072 um) to that phase.
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] m3_origin m3_count m3_pitch
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
set dbu [$block getDbUnitsPerMicron]
set m5_inset [expr {round(0.018 * $dbu)}]
set m3_outset [expr {round(0.009 * $dbu)}]
set common_pitch [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set inward -1
  } else {
    set edge [$box xMin]
    set inward 1
  }
  for {set step 0} {$step <= $common_pitch / 2} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set m5_track [expr {$edge + $shift + $inward * $m5_inset - $m5_origin}]
      set m3_track [expr {$edge + $shift - $inward * $m3_outset - $m3_origin}]
      if {$m5_track % $m5_pitch == 0 && $m3_track % $m3_pitch == 0} break
    }
    if {$m5_track % $m5_pitch == 0 && $m3_track % $m3_pitch == 0} break
  }
  lassign [$inst getLocation] x y
  if {$shift != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts "cts: [$inst getName] moved [format %+.3f [um $shift]] um against the tracks"
  }
  lappend macros [list $inst [[$inst getBBox] xMin]]
}

# Back-to-back macros closer than the wide-metal spacing of M4 (0.072 um) break it between
# their obstructions, so the eastern one of such a pair moves east by the common pitch, which
# keeps its pins where they are against the tracks.
set macro_gap [expr {round(0.072 * $dbu)}]
set macros [lsort -integer -index 1 $macros]
foreach west $macros {
  set west [lindex $west 0]
  foreach east $macros {
    set east [lindex $east 0]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] <= [$west_box xMin]} continue
    if {[$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} continue
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap >= $macro_gap} continue
    set pitches [expr {int(ceil(double($macro_gap - $gap) / $common_pitch))}]
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + $pitches * $common_pitch}] $y
    $east setPlacementStatus FIRM
    puts "cts: [$east getName] moved [format %.3f [um [expr {$pitches * $common_pitch}]]] um east of [$west getName]"
  }
}

# Wider keep-out on the pin side where the logic in front is dense
# The blockage turns soft once the cells have left it, because the taps at the row ends
# stand under it.
set keepouts {}
dict for {name width} $pin_side_keepout {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set depth [expr {round($width * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    lappend keepouts [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
detailed_placement
foreach keepout $keepouts {
  $keepout setSoft
}

# Macro clock gates off the tree
# The tree builder gives macros a branch of their own, which clocks them well ahead of the
# flops around them and costs hundreds of hold buffers on their pins. Each macro clock pin is
# driven by its own clock gate from the wrapper, so the gates are taken off the clock net
# here and hung on the register tree once it stands.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    dict set macro_gates $gate $iterm
    [$gate findITerm CLK] disconnect
  }
}
if {[dict size $macro_gates] != $macro_clock_pin_count} {
  error "cts: [dict size $macro_gates] macro clock gates, not one for each of the $macro_clock_pin_count macro clock pins"
}
puts "cts: [dict size $macro_gates] macro clock gates off the clock net"

clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -max_skew $tree_max_skew -max_slew $tree_max_slew

# Clock entry buffers between each clock pin and its tree's root
# The buffer goes in the top row, centred under the pin, and is fixed there once it is legal.
# The repairs would take it out again as a buffer that adds delay, so it is kept.
create_ndr -name $clock_entry_rule -width $clock_entry_width -spacing $clock_entry_spacing
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}
set entry_master [[ord::get_db] findMaster $clock_entry_buffer]
set entry_buffers {}
foreach port $clock_entry_ports {
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: the $port port net has [llength $loads] loads, not the tree's root alone"
  }
  set root [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$entry_master getWidth]) / 2}]
  set buffer [insert_buffer -buffer_cell $clock_entry_buffer -net [$bterm getNet] \
    -location [list [um $x] [um $top_row_y]] -buffer_name ${port}_entry -net_name ${port}_entry]
  # The buffer and its net must not share a name, or the open timer of the hand-off check
  # loses the net's extracted wire, and the timing models then read 10 to 18 ps off.
  $buffer rename ${port}_entry_buffer
  $buffer setDoNotTouch 1
  set entry_net [[output_iterm $buffer] getNet]
  $entry_net rename ${port}_entry
  assign_ndr -ndr $clock_entry_rule -net [$entry_net getName]
  lappend entry_buffers $buffer
  puts "cts: [$buffer getName] at the $port pin drives [$root getName]"
}

# Leaf buffers of the clk tree: repeaters that drive flop clock pins
# The search stops at clock gates, because a macro hung on a gated branch would lose its
# clock whenever the gate is shut.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver [$driver getInst]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $driver ne "NULL" && [is_repeater $driver]} {
      dict set leaves $driver 1
    } elseif {[is_repeater $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
set leaves [dict keys $leaves]
puts "cts: [llength $leaves] leaf buffers on clk"

# Macro clock gates back on the tree
# Each gate is driven from the same net as the leaf buffer nearest to its macro pin, so the
# pin is clocked with the flops around it, and stands beside the pin at the size that drives it.
# A bank's gate is driven from the net one level above.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
dict for {gate iterm} $macro_gates {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set source [[input_iterm $nearest] getNet]
  if {[[[$iterm getInst] getMaster] getName] in $early_macro_masters} {
    set parent [[$source getFirstOutput] getInst]
    if {![is_repeater $parent]} {
      error "cts: the leaf buffer [$nearest getName] has no repeater above it"
    }
    set source [[input_iterm $parent] getNet]
  }
  $gate swapMaster $gate_master
  [$iterm getNet] setSigType CLOCK
  [$gate findITerm CLK] connect $source
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach buffer $entry_buffers {
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "cts: %s placed at %.3f %.3f um" [$buffer getName] [um $x] [um $y]]
}

# Port buffers stay through the repairs, which take out a buffer that does not pay for itself
# in delay, and every port that switches needs one (host_valid lost its own).
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1

# Slews and loads, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_free_nets [port_setup_nets $hold_free_ports $hold_free_ends]
split_branches $hold_free_nets $hold_own_branches $hold_branch_buffer
set_dont_touch $hold_free_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $hold_free_nets
puts "[llength $hold_free_nets] nets of $hold_free_ports kept out of hold repair"

# Hold repair can leave a weak buffer on a long wire.
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $flow_dir/cts.txt

global_connect
check_supplies cts
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/cts.odb
