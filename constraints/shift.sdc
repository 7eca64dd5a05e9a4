# Scan shift mode: both clocks come from the tester at 100 MHz and are timed together

set core_period 10000
set ring_period 10000

# Setup margins are 3% of the period.
set core_setup_margin 300
set ring_setup_margin 300

source constraints/clocks.sdc
source constraints/ports.sdc

# Shift holds the scan enable, and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
