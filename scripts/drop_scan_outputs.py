#!/usr/bin/env python3
"""Copy a flat netlist of scf with the scan_out port turned into an internal wire.

The RTL ties scan_out low and the layout drives it from the chains, so the equivalence
check compares the two without that port.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header, found = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
if not found:
    header, found = re.subn(r"\(\s*scan_out\s*,", "(", text, count=1)
body, declared = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", header, count=1)
if not (found and declared):
    sys.exit(f"drop_scan_outputs: no scan_out port in {source}")
open(target, "w").write(body)
