# Compact derivative judged at the 1 GHz grade: the same netlist and modes as scf_1ghz in a
# smaller outline
include = ["signoff/scf_compact.limits.toml", "signoff/scf_common.toml"]
design = "design.json"

# The compact flow's layout by default; -D layout=placed judges the placed DEF
[vars]
layout = "final"
flow = "build/flow_compact"

[files]
synth = "$flow/synth.v"
def = "$flow/$layout.def"
gds = "$flow/final.gds"

# Modes, with the core period and its setup margin of the grade in ps (constraints/grade.sdc)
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
model = ["tb/models/fakeram_256x128.v", "tb/models/sram_single_port.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v", "tb/models/sram_single_port.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v", "tb/models/sram_register_file.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v", "tb/models/sram_register_file.v", "tb/models/sram_stuck_bit.v"]
