# SRAM timing checks at the corners
# The macros' setup and hold checks are typical too (50 ps). At the slow corner their setup
# checks take a late check derate from the SS/TT ratio of the kit's SDFHx1 (RVT) setup, at the
# table points that bracket the slews at the macro pins and where the flop's typical setup is
# 10 ps or more, the largest over the layouts, and never less than the clock-to-output derate.
# The flop's hold changes sign across its tables and gives no ratio, so the fast corner's hold
# checks take the sign-off's 10%, as does the other check of each corner
# (scripts/sram_derates.py derives and checks these lines). The timer scales setup checks by
# the late factor and hold checks by the early one, so both are above 1.
#
# Sign-off reads this file after each mode's SDC, synthesis and the timing scripts read it
# after theirs, and layout.sdc sources it, so every stage optimizes against the checks that
# are signed off. Synthesis times no hold and takes the late factor alone.
set sram_setup_check_slow 1.73
set sram_hold_check_fast 1.10

# Corner, as in clocks.sdc
set sram_check_role both
foreach role_variable {SIGNOFF_ROLE SCF_CORNER_ROLE} {
  if {[info exists ::env($role_variable)]} {
    set sram_check_role $::env($role_variable)
    break
  }
}
switch -- $sram_check_role {
  slow    { set sram_checks [list 1.10 $sram_setup_check_slow] }
  typical { set sram_checks {1.10 1.10} }
  fast    { set sram_checks [list $sram_hold_check_fast 1.10] }
  both    { set sram_checks [list $sram_hold_check_fast $sram_setup_check_slow] }
  default { error "sram_checks.sdc: corner role '$sram_check_role' is not slow, typical or fast" }
}
set sram_check_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early [lindex $sram_checks 0] -cell_check $sram_check_cells
set_timing_derate -late [lindex $sram_checks 1] -cell_check $sram_check_cells
