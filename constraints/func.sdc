# Functional mode: core clock 900 MHz, register ring 200 MHz, asynchronous to each other

set core_period 1111
set ring_period 5000

# Setup margins are 3% of each period, rounded up to 0.1 ps.
set core_setup_margin 33.4
set ring_setup_margin 150

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Test inputs are static in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
