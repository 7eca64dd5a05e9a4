# End-of-stage self-checks of the layout tool, under a name the flow scripts can keep
# when the tool changes
proc stage_checks {items} {
  check_run $items
}
