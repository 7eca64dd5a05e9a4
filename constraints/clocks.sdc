# Clocks, margins and on-chip variation, in ps and fF (ASAP7)
# The mode file sets core_period, ring_period and the setup margins.

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_margin [get_clocks clk]
set_clock_uncertainty -setup $ring_setup_margin [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they get twice the margin.
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
foreach master $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
