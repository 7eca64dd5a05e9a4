# Scan chains: 16 chains stitched by location, balanced to one flop
source flow/open.tcl
read_db $flow_dir/spares.odb
read_sdc constraints/layout.sdc

set db [ord::get_db]
set block [ord::get_db_block]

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

# Clock domain: the port that a flop's clock comes from, through buffers and clock gates
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set port $driver
  } elseif {$kind eq "cell"} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } elseif {[is_repeater $driver]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    } else {
      error "scan stitch: clock net [$net getName] comes from $master"
    }
  } else {
    error "scan stitch: clock net [$net getName] has no driver"
  }
  set clock_ports($net) $port
  return $port
}

# Where a data input comes from, looking through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell" || ![is_repeater $driver]} {
      return [list $kind $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Flops, their clock domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

# First stages of synchronizers: a flop fed by an asynchronous reset pin or by a flop of
# the other clock. A chain must not end on one, because its scan output would then load it.
set asynchronous_inputs {rst_n ring_rst_n}
foreach entry $flops {
  set inst [lindex $entry 0]
  set first_stage($inst) 0
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  lassign [data_source $d_net] kind source
  if {$kind eq "port" && $source in $asynchronous_inputs} {
    set first_stage($inst) 1
  } elseif {$kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
    set first_stage($inst) 1
  }
}

# Chains by location
# The die is cut into 16 strips of equal flop count from west to east. Each chain runs south
# along the western half of its strip and back north along the eastern half, so both its ends
# lie near the test pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }

  # Ring clock flops first and core clock flops last, so a chain changes clock once at most
  # and every scan output comes from a core clock flop, as its output delay assumes.
  set core {}
  set ring {}
  foreach inst $order {
    if {$domain($inst) eq "clk"} {
      lappend core $inst
    } else {
      lappend ring $inst
    }
  }
  set order [concat $ring $core]

  # A chain that would end on a first stage ends on the closest flop before it that is none.
  set last [lindex $order end]
  if {$first_stage($last)} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      if {!$first_stage($candidate) && $domain($candidate) eq $domain($last)} {
        set order [concat [lreplace $order $index $index] [list $candidate]]
        break
      }
    }
  }
  lappend chains $order
}

# A first stage goes straight ahead of its second stage, in whichever chain that is, so that its
# scan output loads only the flop that its data output already loads. A synchronizer's first
# stage must drive one flop of its own clock and nothing else.
foreach entry $flops {
  set inst [lindex $entry 0]
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  lassign [data_source $d_net] kind source
  if {$kind eq "cell" && [info exists first_stage($source)] && $first_stage($source)
      && $domain($source) eq $domain($inst) && ![info exists second_stage($source)]} {
    set second_stage($source) $inst
  }
}
foreach stage [array names second_stage] {
  set moved {}
  foreach order $chains {
    set index [lsearch -exact $order $stage]
    if {$index >= 0} {
      set order [lreplace $order $index $index]
    }
    set index [lsearch -exact $order $second_stage($stage)]
    if {$index >= 0} {
      set order [linsert $order $index $stage]
    }
    lappend moved $order
  }
  set chains $moved
}
puts "scan stitch: [array size second_stage] first stages ahead of their second stages"

# Lengths again within one flop: the last flop of the longest chain moves to the end of the
# shortest, as long as neither end becomes a first stage.
while 1 {
  set lengths [lmap order $chains {llength $order}]
  set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
  set from [lindex $chains $longest]
  set to [lindex $chains $shortest]
  set flop [lindex $from end]
  if {$first_stage($flop) || $first_stage([lindex $from end-1]) || $domain($flop) ne $domain([lindex $to end])} {
    error "scan stitch: chains $longest and $shortest cannot be balanced at their ends"
  }
  lset chains $longest [lrange $from 0 end-1]
  lset chains $shortest [concat $to [list $flop]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitching
# Where a chain passes from one clock to the other it goes through a lockup latch, open while
# the launching clock is low, so the first flop of the next clock samples data held half a
# cycle longer.
set lockup [$db findMaster $lockup_master]
set report [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set latches 0
  set position 0
  foreach inst $order {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [output_net [$latch findITerm Q] "scan_lockup_${chain}_${latches}_q"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_${chain}_[incr position]"]
    set previous $inst
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts $report [format "chain %2d: %5d flops, %d lockup latches, from %s to %s" $chain [llength $order] \
    $latches [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

global_connect
check_supplies "scan stitch"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is in no chain"
  }
}

write_db $flow_dir/scan_stitch.odb
