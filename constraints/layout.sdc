# Layout constraints: the functional clocks with the test inputs left free, so that placement
# buffers the scan enable and later repairs see the shift paths too

set core_period 1111
set ring_period 5000
set core_setup_margin 33.4
set ring_setup_margin 150

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
