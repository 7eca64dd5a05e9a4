# Floorplan: the fixed outline, macros by query, keep-outs, taps, layers
source flow/open.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $flow_dir/synth.v
link_design scf
read_sdc constraints/layout.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Starting utilization of this netlist in the fixed core
# Every flop is swapped for its scan twin right after this stage, so the area counts the twins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
set report [open $flow_dir/floorplan.utilization w]
puts $report [format "%.5f %.1f %.1f" $utilization $cell_area $macro_area]
close $report

set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# Macros by master and instance name
set banks {}
set program_queues {}
set inflight {}
set age_list {}
set map_queue {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_vbm\.g_bank\[(\d)\]\.} $name -> index] && $master eq $bank_master} {
    dict set banks $index $inst
  } elseif {[regexp {^g_progq\[(\d)\]\.} $name -> index] && $master eq "fakeram7_128x64"} {
    dict set program_queues $index $inst
  } elseif {[regexp {^u_fold\.g_chan\[(\d)\]\.} $name -> index] && $master eq "fakeregfile_64x64"} {
    dict set inflight $index $inst
  } elseif {[regexp {^u_age\.} $name] && $master eq "fakeregfile_128x64"} {
    lappend age_list $inst
  } elseif {[regexp {^u_mapq\.} $name] && $master eq "fakeregfile_128x64"} {
    lappend map_queue $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != $bank_count || [dict size $program_queues] != 4 || [dict size $inflight] != 4 \
    || [llength $age_list] != 1 || [llength $map_queue] != 1} {
  error "floorplan: expected $bank_count banks, 4 program queues, 4 in-flight memories, an age list and a map queue"
}

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

# Macro corners go on the site and row grid of the core, rounded away from the macro placed
# before, because the macro widths are no multiple of the site.
proc place_on_grid {inst x y orient {round ceil}} {
  global core_lx core_ly site_width row_height
  set sites [expr {($x - $core_lx) / $site_width}]
  if {abs($sites - round($sites)) > 1e-6} {
    set sites [tcl::mathfunc::$round $sites]
  }
  set x [expr {$core_lx + round($sites) * $site_width}]
  set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
proc right_edge {inst} { um [[$inst getBBox] xMax] }
proc left_edge {inst} { um [[$inst getBBox] xMin] }

# Bank row along the south edge, in facing pairs: MY has its pins on the east side, R0 on
# the west, so each pair shares one logic channel between its pin edges.
set bank_height [height_of [dict get $banks 0]]
set x $core_lx
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set inst [dict get $banks $bank]
  if {$bank % 2 == 0} {
    place_on_grid $inst $x $core_ly MY
    set x [expr {[right_edge $inst] + $bank_channel}]
  } else {
    place_on_grid $inst $x $core_ly R0
    set x [right_edge $inst]
  }
}
set bank_row_end $x
set bank_top [expr {$core_ly + $bank_height}]

# Channel slices, channel 0 southmost. The program queue faces the port strip, and the
# in-flight memory sits back to back with it, facing the core.
set queue_width [width_of [dict get $program_queues 0]]
set queue_x [expr {$core_ux - $slice_port_strip - $slice_logic_channel - $queue_width}]
proc place_slice {channel queue_x middle} {
  global program_queues inflight
  set queue [dict get $program_queues $channel]
  set memory [dict get $inflight $channel]
  place_on_grid $queue $queue_x [expr {$middle - [height_of $queue] / 2}] MY floor
  place_on_grid $memory [expr {[left_edge $queue] - [width_of $memory]}] [expr {$middle - [height_of $memory] / 2}] R0 floor
}
if {$outline in {full wide}} {
  # Along the east edge, each slice in the middle of its channel's quarter
  set slice_height [expr {$core_height / 4}]
  for {set channel 0} {$channel < 4} {incr channel} {
    place_slice $channel $queue_x [expr {$core_ly + ($channel + 0.5) * $slice_height}]
  }
  if {[left_edge [dict get $inflight 0]] - $bank_row_end < 2 * $macro_halo + 4.0} {
    error [format "floorplan: the core is %.1f um wide, too narrow for the bank row and the channel slices" $core_width]
  }
} else {
  # North of the bank row in two columns: channels 2 and 3 at the east edge beside their
  # pins, channels 0 and 1 west of them, whose port logic takes the strip east of bank 7
  # Each in-flight memory starts just west of an M7 band's end, so that its grid holds all four
  # M5 pair places of the open part of the period; a memory across a band gets one, whose
  # vias the grid can lose.
  set m7_pitch [um [[[$db getTech] findLayer $reserved_layer] getPitchX]]
  set period [expr {$reserved_period_tracks * $m7_pitch}]
  set band [expr {$reserved_band_tracks * $m7_pitch}]
  proc band_end_below {x} {
    upvar period period band band
    expr {floor(($x - $band) / $period) * $period + $band - 0.1}
  }
  set memory_width [width_of [dict get $inflight 0]]
  set memory_height [height_of [dict get $inflight 0]]
  set lower [expr {$bank_top + 2 * $macro_halo + 1.0 + $memory_height / 2}]
  set upper [expr {$core_uy - 6.0 - $memory_height / 2}]
  set queue_x [expr {[band_end_below [expr {$queue_x - $memory_width}]] + $memory_width}]
  place_slice 2 $queue_x $lower
  place_slice 3 $queue_x $upper
  set west_queue_x [expr {[band_end_below [expr {[left_edge [dict get $inflight 2]] - $slice_column_gap \
    - $queue_width - $memory_width}]] + $memory_width}]
  place_slice 0 $west_queue_x $lower
  place_slice 1 $west_queue_x $upper
  if {$core_ux - $bank_row_end < 2 * $macro_halo + 20.0} {
    error [format "floorplan: the core is %.1f um wide, too narrow for the bank row and the east port strip" $core_width]
  }
}

# Age list north of the middle of the bank row, map queue in the north-west band
set age_list [lindex $age_list 0]
set age_x [expr {($core_lx + $bank_row_end) / 2 - [width_of $age_list] / 2}]
set age_y [expr {$bank_top + 0.55 * ($core_uy - $bank_top) - [height_of $age_list] / 2}]
place_on_grid $age_list $age_x $age_y R0
set map_queue [lindex $map_queue 0]
place_on_grid $map_queue [expr {$core_lx + $mapq_west_channel}] [expr {$core_uy - [height_of $map_queue] - $mapq_north_gap}] R0

# Macro legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x1 y1 x2 y2
  set die [$block getDieArea]
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "floorplan: macro [$inst getName] leaves the die"
  }
  foreach {other box2} $placed {
    lassign $box2 u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      error "floorplan: macros [$inst getName] and $other overlap"
    }
  }
  lappend placed [$inst getName] $corners
}

# Rows, keep-outs and taps
# The rows are cut a halo's width around every macro, and a blockage over the same area keeps
# global placement out of it too, which keeps cells off the pin edges.
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserved M7 bands, evenly spaced over the die
set layer [[$db getTech] findLayer $reserved_layer]
set pitch [$layer getPitchX]
set period [expr {$reserved_period_tracks * $pitch}]
set die [$block getDieArea]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $period} {
  set band_end [expr {min($x + $reserved_band_tracks * $pitch, [$die xMax])}]
  odb::dbObstruction_create $block $layer $x [$die yMin] $band_end [$die yMax]
}

write_db $flow_dir/floorplan.odb
