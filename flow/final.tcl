# Final layout: fill, then the database, DEF and netlist that sign-off and the views read
source flow/corners.tcl

stage_checks {placement power_grid routed route_violations}
read_db $flow_dir/eco.odb

filler_placement $fill_cells
check_placement
global_connect
check_supplies final
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $flow_dir/final.v
