# Layout constraints: the functional clocks with the test inputs left free, so that placement
# buffers the scan enable and later repairs see the shift paths too. A session holds one mode,
# so the layout stages time this merged mode and not func, bist and shift in turn. They take
# the SRAM checks that sign-off reads after every mode.

source constraints/grade.sdc
set ring_period 5000
set ring_setup_margin 150

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/sram_checks.sdc
