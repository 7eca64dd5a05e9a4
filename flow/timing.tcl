# Placed timing at the slow corner for one mode (env SCF_MODE: func or bist)
source flow/open.tcl
read_db $flow_dir/placed.odb
set mode $::env(SCF_MODE)
read_sdc constraints/$mode.sdc
read_sdc constraints/sram_checks.sdc

# The clock nets are still single nets of thousands of pins, so their edges are taken as the
# tree will give them, or every pulse width check fails.
set_clock_transition $ideal_clock_slew [all_clocks]

# Hold, pulse widths and slews wait for the clock tree, and setup is reported against the
# stage target.
stage_checks {placement clocked timed}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $flow_dir/timing_$mode.txt
check_setup -unconstrained_endpoints > $flow_dir/unconstrained_$mode.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
