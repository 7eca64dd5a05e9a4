include = ["signoff/scf_1ghz.limits.toml", "signoff/scf_common.toml"]
design = "$eco/design.json"

# A metal-only ECO on the spare cells of release 3.0's layout of the requirements' outline, at
# the 1 GHz grade. The design is the patched copy that make writes under $eco from the patches
# of a request in eco/, and the layout is the ECO stage's output, judged against the base's
# final database, which it must leave unchanged below the metal. Release 3.0 has no request,
# so nothing runs it yet; release 1.2.1's ECO rebuilds from its tag.
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

[frozen]
start = "$flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal and via change on the spare cells of release 3.0, with the supply straps untouched"

[[goal]]
figure = "cells_added"
max = 0

# Modes, with the core period and its setup margin of the 1 GHz grade in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_checks.sdc"]
vars = { CORE_PERIOD_PS = "1000", CORE_SETUP_MARGIN_PS = "30" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/sram_checks.sdc"]
vars = { CORE_PERIOD_PS = "1000", CORE_SETUP_MARGIN_PS = "30" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_checks.sdc"]

# SRAM macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["$eco/src/tb/models/fakeram_256x128.v", "$eco/src/tb/models/sram_single_port.v", "$eco/src/tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["$eco/src/tb/models/fakeram7_128x64.v", "$eco/src/tb/models/sram_single_port.v", "$eco/src/tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/tb/models/fakeregfile_128x64.v", "$eco/src/tb/models/sram_register_file.v", "$eco/src/tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/src/tb/models/fakeregfile_64x64.v", "$eco/src/tb/models/sram_register_file.v", "$eco/src/tb/models/sram_stuck_bit.v"]
