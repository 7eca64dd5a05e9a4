# Cell density in the channel of each bank pair of the final layout, over the whole channel
# and in its densest bin, with the global router's congestion entries that fall in it.
# Runs in openroad from the project root; CHECK_DEF names another DEF than the flow's.
source flow/settings.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/final.def"}]
set report $flow_dir/congestion_repair.rpt
foreach path [list $def $report] {
  if {![file exists $path]} {
    puts "channel_density: $path is missing"
    exit 1
  }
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
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Congestion entries of the last global route
set entries {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend entries [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
}
close $file

# Banks by index
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[([0-7])\\?\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
if {[dict size $banks] != $bank_count} {
  puts "channel_density: found [dict size $banks] banks, not $bank_count"
  exit 1
}

# Bins of 4.32 um, 16 rows
set bin [expr {int(4.32 * $dbu)}]
set failures 0
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  set left [dict get $banks [expr {2 * $pair}]]
  set right [dict get $banks [expr {2 * $pair + 1}]]
  set x1 [$left xMax]
  set x2 [$right xMin]
  set y1 [expr {max([$left yMin], [$right yMin])}]
  set y2 [expr {min([$left yMax], [$right yMax])}]
  if {$x2 <= $x1} {
    puts "channel_density: pair $pair has no channel"
    incr failures
    continue
  }
  set area 0.0
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell}]
    set key "[expr {($cx - $x1) / $bin}],[expr {($cy - $y1) / $bin}]"
    if {![dict exists $bins $key]} { dict set bins $key 0.0 }
    dict set bins $key [expr {[dict get $bins $key] + $cell}]
  }
  set width [um [expr {$x2 - $x1}]]
  set height [um [expr {$y2 - $y1}]]
  set bin_area [expr {pow([um $bin], 2)}]
  set densest 0.0
  set where ""
  dict for {key cell} $bins {
    lassign [split $key ,] bx by
    # Bins cut by the channel's edge are left out
    if {($bx + 1) * $bin > $x2 - $x1 || ($by + 1) * $bin > $y2 - $y1} continue
    if {$cell / $bin_area > $densest} {
      set densest [expr {$cell / $bin_area}]
      set where [format "(%.1f, %.1f)" [um [expr {$x1 + $bx * $bin}]] [um [expr {$y1 + $by * $bin}]]]
    }
  }
  set congested 0
  foreach entry $entries {
    lassign $entry ex ey
    if {$ex >= [um $x1] && $ex < [um $x2] && $ey >= [um $y1] && $ey < [um $y2]} { incr congested }
  }
  puts [format "pair %d  channel %.2f x %.2f um  cells %.1f um2 (%.1f%%)  densest bin %.1f%% at %s  congestion entries %d" \
    $pair $width $height $area [expr {100 * $area / ($width * $height)}] [expr {100 * $densest}] $where $congested]
}
puts "congestion entries on the die: [llength $entries]"
if {$failures} {
  puts "channel_density: $failures failures"
  exit 1
}
