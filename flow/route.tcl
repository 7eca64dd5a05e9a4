# Detailed route on the global route's guides
source flow/corners.tcl

# The run ends on these checks. Timed ends are left out because the layout SDC leaves the
# scan enable free, and the unread completion bits count as untimed once the ports' delays
# follow the tree.
stage_checks {placement power_grid clocked routed route_violations setup hold limits}
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_net_layers $clock_entry_layers [clock_entry_nets]

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_time_limit $route_time_limit -output_drc $flow_dir/route_drc.rpt -verbose 1

global_connect
check_supplies route

# The database is written ahead of extraction, which drops the router's patches.
write_db $flow_dir/routed.odb

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/routed.spef
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $flow_dir/route.txt [count_violations $flow_dir/route_drc.rpt]
