# A mode that comes from the command line, which the check cannot follow
set mode [lindex $argv 0]
read_sdc constraints/$mode.sdc
