# Layout constraints: the functional clocks with the test inputs left free, so that placement
# buffers the scan enable and later repairs see the shift paths too

source constraints/grade.sdc
set ring_period 5000
set ring_setup_margin 150

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
