# Grade of the core clock, in ps
# The mode's variables CORE_PERIOD_PS and CORE_SETUP_MARGIN_PS set the core period and its
# setup margin: 1000 and 30 for the 1 GHz grade, 1111 and 33.4 for the 900 MHz grade. They
# come as Tcl globals or from the environment, and a session without them stops here.
foreach {grade_name grade_variable} {core_period CORE_PERIOD_PS core_setup_margin CORE_SETUP_MARGIN_PS} {
  if {[info exists ::$grade_variable]} {
    set $grade_name [set ::$grade_variable]
  } elseif {[info exists ::env($grade_variable)]} {
    set $grade_name $::env($grade_variable)
  } else {
    error "grade.sdc: $grade_variable is not set"
  }
  if {![string is double -strict [set $grade_name]] || [set $grade_name] <= 0} {
    error "grade.sdc: $grade_variable is '[set $grade_name]', not a time in ps"
  }
}
