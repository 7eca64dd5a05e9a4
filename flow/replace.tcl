# Global placement, second pass: the stitched netlist, port buffers, electrical repair and
# legal places in the rows
source flow/open.tcl
read_db $flow_dir/scan_stitch.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

global_connect
check_supplies placement

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
