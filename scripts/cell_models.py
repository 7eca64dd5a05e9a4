#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in all three threshold flavours.

The kit ships behavioural models for the RVT cells only. The LVT and SLVT cells have the same
function, so their models are the RVT ones renamed, with the shared primitives kept once.
Usage: cell_models.py OUTPUT.v
"""
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT.v")

folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(sources) != 5:
    sys.exit(f"cell_models: expected five RVT model files in {folder}, found {len(sources)}")

text = "".join(open(path).read() + "\n" for path in sources)
primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.S | re.M)
cells = primitive.sub("", text)

with open(sys.argv[1], "w") as out:
    out.write(text)
    for flavour in ("L", "SL"):
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
