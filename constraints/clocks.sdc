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

# SRAM corners
# The SRAM views are characterized at the typical corner only. The missing corners are
# estimated from the kit's own flop: at the slow corner the macros' late derate is the SS/TT
# ratio of the kit's SDFHx1 (RVT) clock to output, and at the fast corner their early derate
# is its FF/TT ratio, both at the tables' first point, for the output edge further from
# typical, rounded away from typical to 0.01 (scripts/sram_derates.py derives them from the
# kit's Liberty and checks these lines). The other side of each corner keeps twice the cells'
# margin, 10%. The corner comes from the sign-off's SIGNOFF_ROLE or the flow's SCF_CORNER_ROLE
# (slow, typical or fast); a session that holds both the slow and the fast corner, as the
# layout's do, takes the wider derate of each side.
set sram_late_slow 1.53
set sram_early_fast 0.70
set sram_corner_role both
foreach role_variable {SIGNOFF_ROLE SCF_CORNER_ROLE} {
  if {[info exists ::env($role_variable)]} {
    set sram_corner_role $::env($role_variable)
    break
  }
}
switch -- $sram_corner_role {
  slow    { set sram_derates [list 0.90 $sram_late_slow] }
  typical { set sram_derates {0.90 1.10} }
  fast    { set sram_derates [list $sram_early_fast 1.10] }
  both    { set sram_derates [list $sram_early_fast $sram_late_slow] }
  default { error "clocks.sdc: corner role '$sram_corner_role' is not slow, typical or fast" }
}
# Every SRAM master that the design holds, so that the wide derivative's banks take them too
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early [lindex $sram_derates 0] -cell_delay $sram_cells
set_timing_derate -late [lindex $sram_derates 1] -cell_delay $sram_cells
