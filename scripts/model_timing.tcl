# Port timing of one corner, either through the hand-off timing model or flat on the final netlist.
# Runs from the project root; TIMING_SIDE is model or flat, TIMING_CORNER slow, typical or fast,
# TIMING_TABLE the table to write, TIMING_MODEL another model than the corner's own.
# TIMING_SIDE ideal times the flat netlist as the model was written: no port drivers, and each
# port of TIMING_PORT_SLEWS ("port slew ...", in ps) driven by a ramp of that slew.
# TIMING_TRACE ("port endpoint ...") adds the hold paths of those inputs, delay by delay.
source flow/settings.tcl

set side $::env(TIMING_SIDE)
if {$side ni {model flat ideal}} {
  puts "model_timing: TIMING_SIDE is '$side', not model, flat or ideal"
  exit 1
}
set corner $::env(TIMING_CORNER)
set ::env(SCF_CORNER_ROLE) $corner
set table $::env(TIMING_TABLE)
set views_dir $flow_dir/views
set model [expr {[info exists ::env(TIMING_MODEL)] ? $::env(TIMING_MODEL) : "$views_dir/scf_$corner.lib"}]
set spef $views_dir/scf_$corner.spef
set netlist $flow_dir/final.v
set abstract $views_dir/scf.lef
foreach path [expr {$side eq "model" ? [list $model $abstract] : [list $netlist $spef]}] {
  if {![file exists $path]} {
    puts "model_timing: $path is missing"
    exit 1
  }
}

# Libraries of the corner
# The SRAM views are read on the model side too, so that the derates of the clock constraints
# find their cells in both sessions.
foreach liberty [kit_liberty [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $liberty
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Physical views, which the timer needs only to link
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
if {$side eq "model"} {
  read_lef $abstract
} else {
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Model side: a top that brings every pin of the model cell out under its own name
if {$side eq "model"} {
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */scf] 0]
  if {$cell eq ""} {
    puts "model_timing: $model has no cell scf"
    exit 1
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set wrapper [file rootname $table].v
  set out [open $wrapper w]
  puts $out "module scf_model_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $out "  $direction $range$name;"
  }
  puts $out "  scf u_scf ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design scf_model_top
}

# Flat side: the final netlist with the corner's extracted wires
if {$side ne "model"} {
  read_verilog $netlist
  link_design scf
}

# Constraints of the functional mode against the built tree
# The model was written from the same file without its driving cells. Here both sides keep
# them, since a top drives the block's pins with cells of its own. The flat side reads its
# wires first, so that the SDC picks its reference registers as sign-off does, and again
# after the SDC, whose arrival queries leave the timer with stale net models.
if {$side ne "model"} {
  read_spef $spef
}
if {$side eq "ideal"} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/sram_checks.sdc
set_propagated_clock [all_clocks]
if {$side eq "ideal"} {
  foreach {port slew} $::env(TIMING_PORT_SLEWS) {
    set_input_transition $slew [get_ports $port]
  }
}
if {$side ne "model"} {
  read_spef $spef
}

# Worst setup and hold slack of the port paths, by port group, inputs and outputs apart
# Each row names the clock of the port's delay, because the comparison moves the model's rows
# by the arrival at that clock's reference register (see compare_timing.py).
set groups {
  west {host_* inv_* map_*}
  east {ch*_*}
  ring {ring_in* ring_node_id* ring_out*}
  test {scan_* test_mode}
  reset {rst_n ring_rst_n}
}
set out [open $table w]
puts $out "# $side $corner [expr {$side eq "model" ? $model : $netlist}]"
dict for {group patterns} $groups {
  foreach {direction kind} {-from input -to output} {
    set ports [get_ports $patterns -filter "direction == $kind"]
    foreach delay {max min} {
      set check [dict get {max setup min hold} $delay]
      set rows {}
      if {[llength $ports]} {
        foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] {
          set slack [get_property $path slack]
          if {![string is double -strict $slack]} continue
          set clock [get_property $path [expr {$kind eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
          set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
          set bound [expr {[$path is_path_delay] ? "bounded" : "clocked"}]
          lappend rows [list $slack $clock $bound "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"]
        }
      }
      foreach row [lsort -real -index 0 $rows] {
        lassign $row slack clock bound label
        puts $out [format "path %-5s %-5s %-6s %-8s %-7s %10.2f %s" $group $check $kind $clock $bound $slack $label]
      }
    }
  }
}

# Early and late arrival at the register that each clock's port delays count from
proc arrival_range {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set range {}
  foreach side {min max} {
    set worst ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      set worst [expr {$worst eq "" ? $time : [tcl::mathfunc::$side $worst $time]}]
    }
    $paths finish
    lappend range $worst
  }
  return $range
}
if {$side ne "model"} {
  foreach clock {clk ring_clk} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    lassign [arrival_range $reference $clock] early late
    puts $out [format "reference %-8s %8.2f %8.2f %s" $clock $early $late [get_full_name $reference]]
  }
}
close $out
puts "model_timing: $side $corner written to $table"

# Traced hold paths, both data edges
if {[info exists ::env(TIMING_TRACE)]} {
  foreach {port endpoint} $::env(TIMING_TRACE) {
    set capture [expr {$side eq "model" ? "u_scf/$port" : $endpoint}]
    foreach edge {rise fall} {
      report_checks -path_delay min -${edge}_from [get_ports $port] -to [get_pins $capture] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 3
    }
  }
}
