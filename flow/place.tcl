# Global placement, first pass: places the scan flops for stitching by location
source flow/open.tcl
read_db $flow_dir/scan_swap.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

global_placement -density $place_density

write_db $flow_dir/place.odb
