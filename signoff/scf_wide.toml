# Wide derivative judged at the 1 GHz grade: four 256x256 bitmap banks in the requirements' outline
include = ["signoff/scf_wide.limits.toml", "signoff/scf_common.toml"]
design = "design_wide.json"

# The wide flow's layout by default; -D layout=placed judges the placed DEF, and -D flow=FOLDER
# the flow products of another build folder
[vars]
layout = "final"
flow = "build/flow_wide"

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
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v", "tb/models/sram_single_port.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v", "tb/models/sram_single_port.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v", "tb/models/sram_register_file.v", "tb/models/sram_stuck_bit.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v", "tb/models/sram_register_file.v", "tb/models/sram_stuck_bit.v"]
