# Libraries at the slow and fast corners, read by the stages from the clock tree on
source flow/settings.tcl
source tools/stage_checks.tcl
source tools/net_routing.tcl

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach liberty [kit_liberty $code] {
    read_liberty -corner $corner $liberty
  }

  # The SRAM views exist at the typical corner only, and the derates of clocks.sdc widen them.
  # A library name may be read once a session, so the fast corner reads a renamed copy.
  foreach master $sram_masters {
    set view $platform_dir/lib/NLDM/$master.lib
    if {$corner eq "fast"} {
      file mkdir $flow_dir/libraries
      set source [open $view]
      set text [regsub {library\s*\(\s*(\w+)\s*\)} [read $source] {library (\1_fast)}]
      close $source
      set view $flow_dir/libraries/${master}_fast.lib
      set copy [open $view w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty -corner $corner $view
  }
}

# Database units to microns
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Every supply pin of every instance on a supply net
proc check_supplies {stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
        error "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Nets of a port's setup paths to the named register ends, kept out of hold repair
# Hold repair also pads ends that meet the margin narrowly, and puts the delay where it
# serves most ends, on the stem behind the port, which every setup path from the port then
# carries. With these nets left as they are, an end short of hold gets its delay on its own
# branch.
proc port_setup_nets {ports ends} {
  set nets {}
  set registers [get_cells $ends]
  if {![llength $registers]} {
    error "no register matches $ends"
  }
  foreach port [get_ports $ports] {
    set paths [find_timing_paths -from $port -to $registers -path_delay max -scenes slow \
      -group_path_count 10000 -endpoint_path_count 5 -unique_paths_to_endpoint]
    foreach path $paths {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net]} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  if {![dict size $nets]} {
    error "no setup path from $ports to $ends"
  }
  return [dict values $nets]
}

# Own branch for each given load pin that sits on one of the nets
proc split_branches {nets pins buffer} {
  set names [lmap net $nets {get_full_name $net}]
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ni $names} continue
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name hold_branch -net_name hold_branch
    puts "own branch for $name"
  }
}

# Buffers and inverters of the tree: one signal input, one output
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
  expr {$inputs == 1 && $outputs == 1}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from the clock entry buffers to the trees' roots
proc clock_entry_nets {} {
  global clock_entry_ports clock_entry_buffer
  set nets {}
  foreach port $clock_entry_ports {
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$buffer getMaster] getName] ne $clock_entry_buffer} {
      error "the $port pin drives no clock entry buffer alone"
    }
    lappend nets [[output_iterm $buffer] getNet]
  }
  return $nets
}

# Bank clock pins against the flops
# Offsets in ps of each bank macro's clock pin from the mean of the flops at the slow corner,
# by the clock gate that drives it
proc bank_clock_offsets {} {
  global early_macro_masters
  set flops {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $early_macro_masters} continue
    set iterm [$inst findITerm clk]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set pin [get_pins [$inst getName]/clk]
    dict set offsets $gate [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return $offsets
}

# Each bank's clock gate moves up the tree to the net whose arrival brings the pin nearest the
# flops' mean, by the repeater delays passed on the way, at most three levels.
proc schedule_bank_clocks {} {
  dict for {gate offset} [bank_clock_offsets] {
    set net [[$gate findITerm CLK] getNet]
    set best $offset
    set best_net ""
    set shift 0.0
    for {set level 0} {$level < 3} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
      set input [input_iterm [$driver getInst]]
      set name [[$driver getInst] getName]
      set out_pin [get_pins $name/[[$driver getMTerm] getName]]
      set in_pin [get_pins $name/[[$input getMTerm] getName]]
      set shift [expr {$shift + [get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
      set net [$input getNet]
      if {abs($offset - $shift) < abs($best)} {
        set best [expr {$offset - $shift}]
        set best_net $net
      }
    }
    if {$best_net ne ""} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $best_net
      puts [format "bank clock gate %s: %+.1f ps, moved up to about %+.1f ps" [$gate getName] $offset $best]
    } else {
      puts [format "bank clock gate %s: %+.1f ps, left" [$gate getName] $offset]
    }
  }
}

# Stage figures for the run table: setup at the slow corner, hold at the fast one, router
# violations, cell area and count without taps and fill
proc write_figures {path {violations ""}} {
  set out [open $path w]
  puts $out [format "setup wns %.1f ps" [sta::worst_slack -max -scene slow]]
  puts $out [format "setup tns %.1f ps" [sta::total_negative_slack -max -scene slow]]
  puts $out [format "hold wns %.1f ps" [sta::worst_slack -min -scene fast]]
  puts $out [format "hold tns %.1f ps" [sta::total_negative_slack -min -scene fast]]
  if {$violations ne ""} {
    puts $out "router violations $violations"
  }
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
  puts $out [format "cell area %.1f um2" $area]
  puts $out "cells $cells"
  close $out
}

# Violations in a report of the router's checker
proc count_violations {report} {
  set source [open $report]
  set count [regexp -all {violation type:} [read $source]]
  close $source
  return $count
}
