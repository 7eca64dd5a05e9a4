# Spare cell groups, placed after the first global placement where each unit's registers
# cluster, and fixed on free sites found in the rows
source flow/open.tcl
read_db $flow_dir/place.odb
read_sdc constraints/layout.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit registers and group centres
# A few rounds of k-means over the unit's flops give the centres. Each centre then moves to
# the flop nearest it, which lies in the standard-cell area by construction.
proc unit_flops {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc group_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {($index * $total + $total / 2) / $count}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums {}
    foreach centre $centres {
      lappend sums {0 0 0}
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr sn]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy sn
      lappend moved [expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $centre}]
    }
    set centres $moved
  }
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set nearest ""
    set nearest_distance -1
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    lappend snapped $nearest
  }
  return $snapped
}

# Occupied spans of every row
# Fixed cells (taps and macros), hard blockages and the macro clearances count as occupied.
# Movable cells do not, because detailed placement legalizes them around the spares later.
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin 0
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($macro_halo * $dbu) + $clearance}]
    if {[dict exists $pin_side_keepout [$inst getName]]} {
      incr margin [expr {round([dict get $pin_side_keepout [$inst getName]] * $dbu)}]
    }
  }
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    lappend spans [list $x0 $x1]
  }
  set occupied($row) $spans
  lappend rows [list $row [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A run of free sites of the given width in a row, nearest to x, or "" if none
proc free_run {row width x} {
  global occupied
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set spans [lsort -integer -index 0 $occupied($row)]
  set best ""
  set best_distance -1
  set start [$box xMin]
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span x0 x1
    set from [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    set to [expr {min($x0, [$box xMax]) - $width}]
    if {$to >= $from} {
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set place [expr {max($from, min($want, $origin + (($to - $origin) / $site) * $site))}]
      if {$place >= $from && $place + $width <= min($x0, [$box xMax])} {
        set distance [expr {abs($place + $width / 2 - $x)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $place
          set best_distance $distance
        }
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# Group contents
set members {}
foreach {kind master count} $spare_group {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${kind}_$index [$db findMaster $master]]
  }
}
lappend members [list tielo [$db findMaster $spare_tie_low]] [list tiehi [$db findMaster $spare_tie_high]]
set group_width 0
foreach member $members {
  if {[lindex $member 1] eq "NULL"} {
    error "spares: a master of the group is not in the libraries"
  }
  incr group_width [[lindex $member 1] getWidth]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: clk or scan_en has no net"
}

# One group on the free run nearest a centre
# Rows are cut round the macros, so each piece near the centre is tried.
proc place_group {tag unit cx cy} {
  global rows occupied group_width members block dbu clock_net scan_enable report
  set choice ""
  foreach window [list [expr {20 * $dbu}] [expr {1000 * $dbu}]] {
    set best_distance -1
    foreach entry $rows {
      lassign $entry row row_y
      set dy [expr {abs($row_y - $cy)}]
      if {$dy > $window} continue
      set x [free_run $row $group_width $cx]
      if {$x eq ""} continue
      set distance [expr {$dy + abs($x + $group_width / 2 - $cx)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set choice [list $row $x]
        set best_distance $distance
      }
    }
    if {$choice ne ""} break
  }
  if {$choice eq ""} {
    error "spares: no free run of sites for group $tag of $unit"
  }
  lassign $choice row x
  set y [[$row getBBox] yMin]
  lappend occupied($row) [list $x [expr {$x + $group_width}]]

  set low [odb::dbNet_create $block spare_${tag}_low]
  set high [odb::dbNet_create $block spare_${tag}_high]
  foreach member $members {
    lassign $member kind master
    set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      set pin [$mterm getName]
      if {$kind eq "tielo" && $pin eq "L"} {
        $iterm connect $low
      } elseif {$kind eq "tiehi" && $pin eq "H"} {
        $iterm connect $high
      } elseif {[string match dff* $kind] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match dff* $kind] && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[string match dff* $kind] && $pin in {SI QN}} {
        # The scan stitch connects these.
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    # The gates and ties are kept from the repair steps. The flops are not, because the
    # tree builder must reach their clock pins.
    if {![string match dff* $kind]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set centre [list [expr {[lindex $choice 1] + $group_width / 2}] $y]
  puts $report [format "%s %-16s %8.3f %8.3f" $tag $unit [um [lindex $choice 1]] [um $y]]
  return $centre
}

# Groups by unit
set group 0
set centres {}
set report [open $flow_dir/spares.txt w]
foreach {unit pattern count} $spare_units {
  set points [unit_flops $pattern]
  if {[llength $points] < $count} {
    error "spares: unit $unit has [llength $points] registers for $count groups"
  }
  foreach centre [group_centres $points $count] {
    lappend centres [place_group [format g%02d $group] $unit {*}$centre]
    incr group
  }
}

# Groups for reach
# The unit groups sit where registers cluster, which leaves the outliers of a spread unit far
# from any spare. The register furthest from every group gets one of its own until all are
# within reach. Port flops move to their pins in the second placement, so the pins count as
# registers here.
set registers [unit_flops {^(?!spare_)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {round($spare_reach * $dbu)}]
while 1 {
  set worst ""
  set worst_distance -1
  set far {}
  foreach point $registers {
    lassign $point x y
    set nearest -1
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      lappend far $point
    }
    if {$nearest > $worst_distance} {
      set worst $point
      set worst_distance $nearest
    }
  }
  if {$worst_distance <= $reach} break
  if {$group >= $spare_max_groups} {
    error "spares: a register is [um $worst_distance] um from the nearest group after $group groups"
  }

  # The group goes to the register out of reach that has the most others out of reach
  # around it, among those within half the reach of the furthest one. Half, because the
  # group lands on the nearest free run of sites, which can be a few microns off.
  set target $worst
  set target_count 0
  foreach candidate $far {
    lassign $candidate cx cy
    if {abs($cx - [lindex $worst 0]) + abs($cy - [lindex $worst 1]) > $reach / 2} continue
    set count 0
    foreach point $far {
      if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $target_count} {
      set target $candidate
      set target_count $count
    }
  }
  lappend centres [place_group [format g%02d $group] reach {*}$target]
  incr group
}
close $report
puts "spares: $group groups, [expr {$group * [llength $members]}] cells"

global_connect
check_supplies spares

write_db $flow_dir/spares.odb
