# Functional mode: core clock of the grade (1 GHz, or 900 MHz for the 1.x grade), register ring
# 200 MHz, asynchronous to each other

# The core period and its setup margin (3% of the period) are the mode's variables.
source constraints/grade.sdc
set ring_period 5000
set ring_setup_margin 150

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Test inputs are static in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
