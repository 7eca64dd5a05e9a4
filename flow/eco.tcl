# ECO on the routed layout: setup and hold repair where the extracted slack misses, with
# incremental routing. It runs twice (env SCF_MODE): in the layout constraints on the routed
# database, then in shift mode, which times both clocks together, so the ring bridge's
# crossings that the layout constraints leave without a hold check get one.
source flow/corners.tcl

# The run ends on these checks. Timed ends are left out because the layout SDC leaves the
# scan enable free, and the unread completion bits count as untimed once the ports' delays
# follow the tree.
stage_checks {placement power_grid clocked routed route_violations setup hold limits}
set mode $::env(SCF_MODE)
set input [dict get {layout routed shift eco_layout} $mode]
set output [dict get {layout eco_layout shift eco} $mode]
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
# The SRAM checks follow each mode's SDC as at sign-off. Layout mode reads them a second time,
# which changes nothing.
read_sdc constraints/$mode.sdc
read_sdc constraints/sram_checks.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_net_layers $clock_entry_layers [clock_entry_nets]
set_global_routing_layer_adjustment $lower_routing_layers $lower_routing_adjustment
set_global_routing_layer_adjustment $upper_routing_layers $upper_routing_adjustment
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/${output}_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${output}_before.spef
}
set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
puts [format "eco: %s before, setup %.1f ps at slow, hold %.1f ps at fast" $mode $setup $hold]

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }

  # Shift mode times neither the functional period nor the port budgets, so its hold repair
  # leaves the nets of the functional near-critical paths alone, which the layout pass lists.
  set kept {}
  if {$mode eq "shift"} {
    set source [open $flow_dir/eco_setup_nets.txt]
    foreach name [split [string trim [read $source]] \n] {
      set net [get_nets -quiet $name]
      if {[llength $net]} {
        lappend kept $net
      }
    }
    close $source
    set_dont_touch $kept
    puts "eco: [llength $kept] nets of functional paths under $eco_shift_free_slack ps kept out of hold repair"
  }
  if {[sta::worst_slack -min -scene fast] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
  detailed_placement

  # Wires of every net at a new, resized or moved cell are taken up and routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $flow_dir/${output}_drc.rpt -verbose 1
  set violations [count_violations $flow_dir/${output}_drc.rpt]
} else {
  puts "eco: nothing to repair"
  set violations [count_violations $flow_dir/route_drc.rpt]
  file copy -force $flow_dir/route_drc.rpt $flow_dir/${output}_drc.rpt
}

global_connect
check_supplies eco
write_db $flow_dir/$output.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$output.spef
}

# Nets of the layout's setup paths under eco_shift_free_slack, for the shift pass
if {$mode eq "layout"} {
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco_shift_free_slack] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  set out [open $flow_dir/eco_setup_nets.txt w]
  puts $out [join [dict keys $names] \n]
  close $out
  puts "eco: [dict size $names] nets on setup paths under $eco_shift_free_slack ps"
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
write_figures $flow_dir/$output.txt $violations
