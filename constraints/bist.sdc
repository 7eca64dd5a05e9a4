# At-speed BIST mode: the functional clocks with the BIST enable register set

source constraints/func.sdc

# BIST mode holds every unit in reset, so only the sequencer, collars and macros switch.
# The register may hold its value on Q or on QN, whichever the flop offers.
foreach pin [get_pins -of_objects [get_cells u_bist.bist_enable*] -filter "direction == output"] {
  set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? 0 : 1}] $pin
}
