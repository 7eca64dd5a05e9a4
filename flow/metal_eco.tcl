# Metal-only ECO on the final database: the patch logic on spare cells, routed incrementally.
# No cell is added, moved or resized, and nothing repairs or legalizes the base cells.
source flow/corners.tcl

stage_checks {placement power_grid clocked routed route_violations setup hold limits}
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_net_layers $clock_entry_layers [clock_entry_nets]
set_global_routing_layer_adjustment $lower_routing_layers $lower_routing_adjustment
set_global_routing_layer_adjustment $upper_routing_layers $upper_routing_adjustment
source $eco_dir/patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set fills_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]

# Base registers by their synthesis name, and the spares by kind
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_(g\d+)_} $name -> group]} {
    lappend spares([[$inst getMaster] getName]) $inst
    set group_of($inst) $group
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    set register([lindex [split $name \$] 0]) $inst
  }
}

proc base_register {name} {
  global register
  if {![info exists register($name)]} {
    error "metal eco: the base has no register $name"
  }
  return $register($name)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while every input is still on its group's tie net.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master point} {
  global spares used
  set best ""
  set best_distance -1
  foreach inst [expr {[info exists spares($master)] ? $spares($master) : {}}] {
    if {[info exists used($inst)] || ![is_free $inst]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $master is left"
  }
  set used($best) 1
  return $best
}

# Joins of the patch ports in the base
# An input taken from a port is joined behind its port buffer, so the port keeps its one load.
set points {}
foreach {port where} $eco_inputs {
  set kind [lindex $where 0]
  if {$kind eq "QN"} {
    set inst [base_register [lindex $where 1]]
    set join($port) [[$inst findITerm QN] getNet]
    set at($port) [centre $inst]
    lappend points $at($port)
  } elseif {$kind eq "D"} {
    set inst [base_register [lindex $where 1]]
    set join($port) [[$inst findITerm D] getNet]
    set at($port) [centre $inst]
    lappend points $at($port)
  } elseif {$kind eq "port"} {
    set net [[$block findBTerm [lindex $where 1]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm Y] getNet]
      set at($port) [centre $buffer]
    } else {
      set at($port) [centre [[lindex $loads 0] getInst]]
    }
    set join($port) $net
    lappend points $at($port)
  } elseif {$kind ne "register"} {
    error "metal eco: input $port has an unknown join $kind"
  }
  if {$kind ne "register" && $join($port) eq "NULL"} {
    error "metal eco: input $port has no net in the base"
  }
}
foreach {port where} $eco_outputs {
  if {[lindex $where 0] eq "D"} {
    set at($port) [centre [base_register [lindex $where 1]]]
    lappend points $at($port)
  }
}
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]

# New registers on spare flops, nearest the middle of the joins
set edits [open $eco_dir/edits.txt w]
foreach {key name} $eco_registers {
  set flop [nearest_spare SDFHx1_ASAP7_75t_R $middle]
  set flop_of($key) $flop
  puts $edits [format "register %s on %s at %.2f %.2f um" $name [$flop getName] {*}[lmap value [centre $flop] {um $value}]]
  foreach {port where} $eco_inputs {
    if {[list {*}$where] eq [list register $key QN]} {
      set join($port) [[$flop findITerm QN] getNet]
      set at($port) [centre $flop]
    }
  }
  foreach {port where} $eco_outputs {
    if {[list {*}$where] eq [list register $key D]} {
      set at($port) [centre $flop]
    }
  }
}

# Patch nets: each port's join, a new net for each output and each inner wire
foreach {left right} $eco_assigns {
  set alias($left) $right
}
proc patch_net {name} {
  global alias
  while {[info exists alias($name)]} {
    set name $alias($name)
  }
  return $name
}
set net_pins [dict create]
foreach entry $eco_cells {
  lassign $entry cell master pins
  foreach {pin name} $pins {
    dict lappend net_pins [patch_net $name] [list $cell $pin]
  }
}

# Cell places: each patch cell sits at the mean of its neighbours, the joins held fixed, then
# takes the nearest free spare of its type.
foreach entry $eco_cells {
  set place([lindex $entry 0]) $middle
}
for {set round 0} {$round < 60} {incr round} {
  foreach entry $eco_cells {
    lassign $entry cell master pins
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin name} $pins {
      set name [patch_net $name]
      set neighbours {}
      if {[info exists at($name)]} {
        lappend neighbours $at($name)
      }
      foreach other [dict get $net_pins $name] {
        if {[lindex $other 0] ne $cell} {
          lappend neighbours $place([lindex $other 0])
        }
      }
      foreach point $neighbours {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      set place($cell) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Joins
# Spares are released from dont_touch for the edit and kept under it again afterwards.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
proc join_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

foreach {port where} $eco_outputs {
  set net [odb::dbNet_create $block eco_$port]
  set join($port) $net
  if {[lindex $where 0] eq "D"} {
    set pin [[base_register [lindex $where 1]] findITerm D]
  } else {
    set pin [$flop_of([lindex $where 1]) findITerm D]
  }
  join_pin $pin $net
  puts $edits "output $port drives [[$pin getInst] getName]/D"
}
foreach {port where} $eco_inputs {
  touch $join($port)
  puts $edits "input $port from [$join($port) getName]"
}

set order [lsort -command {apply {{a b} {
  global place middle
  set da [expr {abs([lindex $place($a) 0] - [lindex $middle 0]) + abs([lindex $place($a) 1] - [lindex $middle 1])}]
  set db [expr {abs([lindex $place($b) 0] - [lindex $middle 0]) + abs([lindex $place($b) 1] - [lindex $middle 1])}]
  expr {$da > $db ? -1 : $da < $db ? 1 : [string compare $a $b]}
}}} [lmap entry $eco_cells {lindex $entry 0}]]
foreach entry $eco_cells {
  set pins_of([lindex $entry 0]) [lindex $entry 2]
  set master_of([lindex $entry 0]) [lindex $entry 1]
}
foreach cell $order {
  set spare [nearest_spare $master_of($cell) $place($cell)]
  $spare setDoNotTouch 0
  foreach {pin name} $pins_of($cell) {
    set name [patch_net $name]
    if {![info exists join($name)]} {
      set join($name) [odb::dbNet_create $block eco_net_[string trim $name _]]
    }
    join_pin [$spare findITerm $pin] $join($name)
  }
  $spare setDoNotTouch 1
  lassign $place($cell) x y
  lassign [centre $spare] sx sy
  puts $edits [format "cell %s %s on %s, %.1f um from its place" $cell $master_of($cell) [$spare getName] \
    [um [expr {abs($sx - $x) + abs($sy - $y)}]]]
}

# Every patch pin must now be joined, and no spare output may drive a net that had a driver.
foreach {name pins} $net_pins {
  set drivers 0
  foreach iterm [$join($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$join($name) getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal eco: net [$join($name) getName] has $drivers drivers"
  }
}

# Incremental routing of every net whose pins changed
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $edits "nets routed again: [dict size $touched]"
close $edits
puts "metal eco: [llength $eco_cells] cells and [dict size $eco_registers] register on a spare flop, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_time_limit $route_time_limit -output_drc $eco_dir/route_drc.rpt -verbose 1
set violations [count_violations $eco_dir/route_drc.rpt]

# The fill must be exactly that of the base.
set fills_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
if {$fills_after != $fills_before} {
  error "metal eco: fill changed from $fills_before to $fills_after cells"
}

global_connect
check_supplies "metal eco"
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/eco.spef
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
foreach {port where} $eco_outputs {
  set pin [expr {[lindex $where 0] eq "D" ? [base_register [lindex $where 1]] : $flop_of([lindex $where 1])}]
  set pin [get_pins [$pin getName]/D]
  report_checks -path_delay max -scenes slow -to $pin
  report_checks -path_delay min -scenes fast -to $pin
}
write_figures $eco_dir/eco.txt $violations
