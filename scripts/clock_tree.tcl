# Clock tree of the final layout: insertion delay and skew of each clock at each corner.
# Runs in openroad from the project root; CHECK_DEF and CHECK_SPEF name other files.
source flow/settings.tcl

# Limits, in ps: the tree's own skew over the flops of a clock, and how far a macro's clock
# pin may lie from the mean of the flops
set skew_limit 50
set macro_limit 60

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/final.def"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/eco.spef"}]
foreach path [list $def $spef] {
  if {![file exists $path]} {
    puts "clock_tree: $path is missing"
    exit 1
  }
}

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach liberty [kit_liberty $code] {
    read_liberty -corner $corner $liberty
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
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
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/sram_checks.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Latency of every register and macro clock pin, by clock and corner
set failures 0
set latencies [::clock_arrival::latencies {}]
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name == clk || name == rclk || name == wclk"]
# The macros' Liberty views do not mark them as macros, so their clock pins are told apart by name.
set macro_names {}
foreach pin $macro_pins { dict set macro_names [get_full_name $pin] 1 }
if {[llength $macro_pins] != $macro_clock_pin_count} {
  puts "clock_tree: found [llength $macro_pins] macro clock pins, not the $macro_clock_pin_count of the [expr {$bank_count + 10}] macros"
  incr failures
}
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    puts "clock_tree: $clock reaches no register"
    incr failures
    continue
  }
  foreach corner {slow fast} {
    set flops {}
    set macros {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners $corner] || [dict exists $macro_names [get_full_name $pin]]} continue
      lappend flops [expr {[dict get $corners $corner] * 1e12}]
    }
    foreach pin $macro_pins {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrivals $clock $corner]} {
        dict set macros [get_full_name $pin] [expr {[dict get $arrivals $clock $corner] * 1e12}]
      }
    }
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%-8s %-4s %5d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock $corner [llength $flops] $earliest $latest $mean $skew]
    if {$latest <= 0} {
      puts "clock_tree: $clock has no tree at $corner"
      incr failures
    }
    if {$skew > $skew_limit} {
      puts "clock_tree: $clock skew at $corner is over $skew_limit ps"
      incr failures
    }
    dict for {pin time} $macros {
      set offset [expr {$time - $mean}]
      if {abs($offset) > $macro_limit} {
        puts [format "clock_tree: %s is clocked %+.1f ps from the flops at %s" $pin $offset $corner]
        incr failures
      }
    }
    if {[dict size $macros]} {
      set offsets [lmap time [dict values $macros] {expr {$time - $mean}}]
      puts [format "%-8s %-4s %5d macro clock pins, %+.1f to %+.1f ps from the flops' mean" $clock $corner \
        [dict size $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      set kinds {}
      dict for {pin time} $macros {
        dict lappend kinds [get_property [get_cells -of_objects [get_pins $pin]] ref_name] [expr {$time - $mean}]
      }
      dict for {kind offsets} $kinds {
        puts [format "  %-20s %2d pins, %+.1f to %+.1f ps" $kind [llength $offsets] \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }
  }
}

if {$failures} {
  puts "clock_tree: $failures failures"
  exit 1
}
puts "clock_tree: pass"
