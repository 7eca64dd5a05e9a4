#!/usr/bin/env python3
"""SRAM corner estimates from the kit's own flop.

The SRAM views are typical only. The slow corner's late derate on the macros is the SS/TT ratio
of the kit's SDFHx1 (RVT) clock-to-output delay, and the fast corner's early derate its FF/TT
ratio, both at the first point of the delay tables (smallest input slew and load), for the
rising and the falling output, whichever lies further from typical, rounded away from typical
to 0.01. The script prints both and, given an SDC, checks that it sets those numbers.

    sram_derates.py [constraints/clocks.sdc]
"""

import glob
import math
import os
import re
import sys

CELL = "SDFHx1_ASAP7_75t_R"
OUTPUT = "QN"


def fail(message):
    print("sram_derates: FAIL: " + message)
    sys.exit(1)


def liberty(code):
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM",
                           f"asap7sc7p5t_SEQ_RVT_{code}_nldm_*.lib*")
    paths = sorted(glob.glob(pattern))
    if len(paths) != 1:
        fail(f"expected one view for {pattern}, found {len(paths)}")
    path = paths[0]
    if path.endswith(".gz"):
        import gzip
        return gzip.open(path, "rt").read()
    return open(path).read()


def first_points(code):
    """Clock-to-output delay of CELL at the tables' first point: {edge: ps}."""
    text = liberty(code)
    start = text.find(f"cell ({CELL})")
    if start < 0:
        fail(f"{CELL} is not in the {code} view")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    pin = re.search(r"pin\s*\(\s*%s\s*\)" % OUTPUT, cell)
    if not pin:
        fail(f"{CELL} has no pin {OUTPUT} in the {code} view")
    body = cell[pin.end():]
    timing = re.search(r'timing\s*\(\s*\)\s*\{[^{}]*?related_pin\s*:\s*"CLK"', body)
    if not timing:
        fail(f"{CELL}/{OUTPUT} has no arc from CLK in the {code} view")
    body = body[timing.start():]
    delays = {}
    for edge in ("cell_rise", "cell_fall"):
        table = re.search(edge + r'\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(\s*(?:\\\s*)?"([^"]*)"', body)
        if not table:
            fail(f"{CELL}/{OUTPUT} has no {edge} table in the {code} view")
        try:
            delays[edge] = float(table.group(1).split(",")[0])
        except ValueError:
            fail(f"unreadable first value of {edge} in the {code} view")
    return delays


def main():
    tt, ss, ff = first_points("TT"), first_points("SS"), first_points("FF")
    late = max(ss[edge] / tt[edge] for edge in tt)
    early = min(ff[edge] / tt[edge] for edge in tt)
    late_round = math.ceil(late * 100 - 1e-9) / 100
    early_round = math.floor(early * 100 + 1e-9) / 100
    for edge in tt:
        print(f"{CELL} CLK->{OUTPUT} {edge}: TT {tt[edge]:.1f} ps, SS {ss[edge]:.1f} ps "
              f"({ss[edge] / tt[edge]:.3f}), FF {ff[edge]:.1f} ps ({ff[edge] / tt[edge]:.3f})")
    print(f"sram_derates: slow late {late_round:.2f} (SS/TT {late:.3f}), fast early {early_round:.2f} "
          f"(FF/TT {early:.3f})")
    if len(sys.argv) > 1:
        sdc = open(sys.argv[1]).read()
        found = {}
        for name in ("sram_late_slow", "sram_early_fast"):
            lines = re.findall(r"^set %s (\S+)\s*$" % name, sdc, flags=re.M)
            if len(lines) != 1:
                fail(f"{sys.argv[1]} sets {name} {len(lines)} times, not once")
            try:
                found[name] = float(lines[0])
            except ValueError:
                fail(f"{sys.argv[1]} sets {name} to '{lines[0]}'")
        if abs(found["sram_late_slow"] - late_round) > 1e-9 or abs(found["sram_early_fast"] - early_round) > 1e-9:
            fail(f"{sys.argv[1]} sets late {found['sram_late_slow']} and early {found['sram_early_fast']}, "
                 f"the kit gives {late_round:.2f} and {early_round:.2f}")
        print(f"sram_derates: {sys.argv[1]} matches")


main()
