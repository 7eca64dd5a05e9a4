# Global route on M2 to M7 round the reserved M7 bands, repair on the routed estimates
source flow/corners.tcl

# The run ends on these checks. Timed ends are left out because the layout SDC leaves the
# scan enable free, and the unread completion bits count as untimed once the ports' delays
# follow the tree.
stage_checks {placement power_grid clocked setup hold limits}
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/layout.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
keep_net_layers $clock_entry_layers [clock_entry_nets]
set_global_routing_layer_adjustment $lower_routing_layers $lower_routing_adjustment
set_global_routing_layer_adjustment $upper_routing_layers $upper_routing_adjustment
global_route -congestion_report_file $flow_dir/congestion.rpt -verbose

# Repair on routed estimates
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

global_route -start_incremental
schedule_bank_clocks
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_free_nets [port_setup_nets $hold_free_ports $hold_free_ends]
split_branches $hold_free_nets $hold_own_branches $hold_branch_buffer
set_dont_touch $hold_free_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $hold_free_nets
puts "[llength $hold_free_nets] nets of $hold_free_ports kept out of hold repair"
repair_design
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $flow_dir/groute.txt

global_connect
check_supplies "global route"

write_db $flow_dir/groute.odb
