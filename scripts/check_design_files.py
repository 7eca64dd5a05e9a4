#!/usr/bin/env python3
"""The design files of the two grades must agree in everything but the core clock's period."""

import json
import sys


def fail(message):
    print("design files: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_design_files.py DESIGN_1GHZ DESIGN_900MHZ")
try:
    designs = [json.load(open(path)) for path in sys.argv[1:]]
except (OSError, ValueError) as error:
    fail(str(error))

periods = []
for path, design in zip(sys.argv[1:], designs):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        fail(f"{path} has {len(clocks)} entries for clk")
    periods.append((clocks[0].get("period_ns"), clocks[0].get("target_ns")))
    clocks[0].pop("period_ns", None)
    clocks[0].pop("target_ns", None)

if designs[0] != designs[1]:
    keys = sorted(key for key in set(designs[0]) | set(designs[1]) if designs[0].get(key) != designs[1].get(key))
    fail(f"the files differ beyond the core clock, in {', '.join(keys)}")
for path, period, expected in zip(sys.argv[1:], periods, (1.0, 1.111)):
    if period != (expected, expected):
        fail(f"{path} gives clk {period[0]} / {period[1]} ns, not {expected}")
print(f"design files: equal but for clk, {periods[0][0]} and {periods[1][0]} ns")
