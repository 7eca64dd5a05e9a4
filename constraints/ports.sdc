# Port budgets by interface, counted from the mean clock arrival

source /opt/signoff/sdc.tcl

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# West: host, invalidation and map record ports
set core_reference [at_mean_arrival clk]
set west_inputs [get_ports {host_valid host_desc* inv_valid inv_unit* map_ready}]
set west_outputs [get_ports {host_ready inv_ready map_valid map_data*}]
set_input_delay {*}$core_reference -max 445 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 445 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East: program, read-back and completion ports of channels 0 to 3
set east_inputs [get_ports {ch*_prog_credit ch*_cmd_credit ch*_cpl_valid ch*_cpl}]
set east_outputs [get_ports {ch*_prog_valid ch*_prog_unit* ch*_prog_desc* ch*_cmd_valid ch*_cmd}]
set_input_delay {*}$core_reference -max 555 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 555 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# North: register ring
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in* ring_node_id*}]
set ring_outputs [get_ports ring_out*]
set_input_delay {*}$ring_reference -max 2000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# North: scan data, on the core clock in every mode
# Every budget is the top's absolute figure, the same in both grades: none follows the period.
set test_budget 444
set_input_delay {*}$core_reference -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# North: resets
# Both resets are asynchronous and go through their own synchronizer, or straight to the
# logic in test mode. They get an arrival at the clock edge so that their paths have a start,
# one core period bounds them, and hold is not checked on them.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
