# Power grid: M1/M2 rails, M5 straps over cells and macros, M8/M9 mesh with M9 pins
source flow/open.tcl
read_db $flow_dir/pins.odb
read_sdc constraints/layout.sdc
source $platform_dir/setRC.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source flow/grid.tcl
pdngen

# M8 and M9 carry no resistance in the platform's tables, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, and each net one piece fed from its pins
check_supplies power
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/power.odb
