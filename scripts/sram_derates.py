#!/usr/bin/env python3
"""SRAM corner estimates from the kit's own flop.

The SRAM views are typical only. The slow corner's late delay derate on the macros is the SS/TT
ratio of the kit's SDFHx1 (RVT) clock-to-output delay, and the fast corner's early delay derate
its FF/TT ratio, both at the first point of the delay tables (smallest input slew and load), for
the rising and the falling output, whichever lies further from typical, rounded away from
typical to 0.01.

The macros' setup check at the slow corner takes the flop's SS/TT setup ratio at the table
points that bracket the slews measured at the macro pins (rising clock slew, both data edges,
tied pins left out), over both constraint edges and every condition of the D pin, where the
flop's typical setup is at least 10 ps, rounded up to 0.01 and never below the clock-to-output
derate. Each layout has its own table of slews, and the factor is the largest that the tables
give. Below 10 ps the flop's setup is a small difference of its data and clock paths, and its
ratio (negative where the table crosses zero) says nothing about a 50 ps check. The hold check
at the fast corner keeps 10%, since the flop's hold changes sign across its tables.

The script prints the numbers and, given the SDCs, checks that they set them.

    sram_derates.py [--slews TABLE]... [constraints/clocks.sdc [constraints/sram_checks.sdc]]
"""

import argparse
import csv
import glob
import math
import os
import re
import sys

CELL = "SDFHx1_ASAP7_75t_R"
OUTPUT = "QN"
SETUP_FLOOR_PS = 10.0
HOLD_CHECK_FAST = 1.10
SLEWS = "runs/macro_pin_slews_2.0.tsv"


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


def cell_text(code):
    text = liberty(code)
    start = text.find(f"cell ({CELL})")
    if start < 0:
        fail(f"{CELL} is not in the {code} view")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def pin_text(cell, name, code):
    pin = re.search(r"\n\s*pin\s*\(\s*%s\s*\)" % name, cell)
    if not pin:
        fail(f"{CELL} has no pin {name} in the {code} view")
    end = re.search(r"\n\s*pin\s*\(", cell[pin.end():])
    return cell[pin.end():pin.end() + end.start() if end else len(cell)]


def numbers(text, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"unreadable {what}")


def first_points(code):
    """Clock-to-output delay of CELL at the tables' first point: {edge: ps}."""
    body = pin_text(cell_text(code), OUTPUT, code)
    timing = re.search(r'timing\s*\(\s*\)\s*\{[^{}]*?related_pin\s*:\s*"CLK"', body)
    if not timing:
        fail(f"{CELL}/{OUTPUT} has no arc from CLK in the {code} view")
    body = body[timing.start():]
    delays = {}
    for edge in ("cell_rise", "cell_fall"):
        table = re.search(edge + r'\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(\s*(?:\\\s*)?"([^"]*)"', body)
        if not table:
            fail(f"{CELL}/{OUTPUT} has no {edge} table in the {code} view")
        delays[edge] = numbers(table.group(1), f"first value of {edge} in the {code} view")[0]
    return delays


def setup_tables(code):
    """Setup of D against the rising CLK: {(condition, edge): (data index, clock index, rows)}."""
    body = pin_text(cell_text(code), "D", code)
    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", body, flags=re.S):
        arc = timing.group(1)
        if not re.search(r"timing_type\s*:\s*setup_rising\s*;", arc):
            continue
        condition = re.search(r'when\s*:\s*"([^"]*)"', arc)
        condition = condition.group(1) if condition else "always"
        for edge in ("rise_constraint", "fall_constraint"):
            table = re.search(edge + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\);\s*'
                              r'index_2\s*\(\s*"([^"]*)"\s*\);\s*values\s*\((.*?)\);', arc, flags=re.S)
            if not table:
                fail(f"{CELL}/D has no readable {edge} table ({condition}) in the {code} view")
            rows = [numbers(row, f"{edge} ({condition}) in the {code} view")
                    for row in re.findall(r'"([^"]*)"', table.group(3))]
            data_index = numbers(table.group(1), "index_1")
            clock_index = numbers(table.group(2), "index_2")
            if len(rows) != len(data_index) or any(len(row) != len(clock_index) for row in rows):
                fail(f"{edge} ({condition}) in the {code} view does not match its indices")
            tables[(condition, edge)] = (data_index, clock_index, rows)
    if not tables:
        fail(f"{CELL}/D has no setup_rising arc in the {code} view")
    return tables


def measured_slews(path):
    """Rising clock slews and data slews (both edges) at the macro pins, tied pins left out."""
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    clock, data = [], []
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        try:
            rise, fall = float(row["rise_ps"]), float(row["fall_ps"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable row {row}")
        if row["kind"] == "clock":
            clock.append(rise)
        elif row["kind"] == "data":
            data += [rise, fall]
        elif row["kind"] != "tied":
            fail(f"{path}: unknown pin kind '{row['kind']}'")
    if not clock or not data:
        fail(f"{path} has no clock or no data pins")
    return clock, data, len(rows)


def bracket(index, low, high):
    """Positions of the table points from the last at or below low to the first at or above high."""
    if low < index[0] or high > index[-1]:
        fail(f"slews {low:.1f} to {high:.1f} ps lie outside the table's {index[0]:g} to {index[-1]:g} ps")
    first = max(i for i, point in enumerate(index) if point <= low)
    last = min(i for i, point in enumerate(index) if point >= high)
    return range(first, last + 1)


def setup_check_ratio(slews_path):
    clock, data, pins = measured_slews(slews_path)
    print(f"slews at {pins} macro pins ({slews_path}): clock rising {min(clock):.1f} to {max(clock):.1f} ps, "
          f"data {min(data):.1f} to {max(data):.1f} ps")
    tt, ss = setup_tables("TT"), setup_tables("SS")
    if tt.keys() != ss.keys():
        fail("the TT and SS views have different setup arcs on D")
    taken, left_out = [], []
    for key, (data_index, clock_index, rows) in sorted(tt.items()):
        if ss[key][:2] != (data_index, clock_index):
            fail(f"the TT and SS tables of {key} have different indices")
        for i in bracket(data_index, min(data), max(data)):
            for j in bracket(clock_index, min(clock), max(clock)):
                point = (key, data_index[i], clock_index[j], rows[i][j], ss[key][2][i][j])
                (taken if rows[i][j] >= SETUP_FLOOR_PS else left_out).append(point)
    if not taken:
        fail(f"no bracketing table point has a typical setup of {SETUP_FLOOR_PS:g} ps or more")
    print(f"{CELL} setup SS/TT at the bracketing points with a typical setup of {SETUP_FLOOR_PS:g} ps or more:")
    for (condition, edge), data_slew, clock_slew, typical, slow in taken:
        print(f"  {condition:12s} {edge:15s} data {data_slew:5g} ps, clock {clock_slew:5g} ps: "
              f"TT {typical:6.1f} ps, SS {slow:6.1f} ps ({slow / typical:.3f})")
    print(f"  left out under {SETUP_FLOOR_PS:g} ps: {len(left_out)} points, TT "
          + ", ".join(f"{point[3]:.1f}" for point in left_out))
    return max(slow / typical for *_, typical, slow in taken)


def read_setting(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = re.findall(r"^set %s (\S+)\s*$" % name, text, flags=re.M)
    if len(lines) != 1:
        fail(f"{path} sets {name} {len(lines)} times, not once")
    try:
        return float(lines[0])
    except ValueError:
        fail(f"{path} sets {name} to '{lines[0]}'")


def check(path, expected):
    for name, value in expected.items():
        found = read_setting(path, name)
        if abs(found - value) > 1e-9:
            fail(f"{path} sets {name} {found:g}, the kit gives {value:.2f}")
    print(f"sram_derates: {path} matches")


def main():
    parser = argparse.ArgumentParser(description="SRAM corner derates from the kit's flop")
    parser.add_argument("--slews", action="append", help="slews at the macro pins of one layout "
                        f"(scripts/critical_paths.tcl), once for each layout; {SLEWS} without it")
    parser.add_argument("sdc", nargs="*", help="constraints/clocks.sdc, then constraints/sram_checks.sdc")
    arguments = parser.parse_args()
    if len(arguments.sdc) > 2:
        parser.error("at most two SDC files")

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

    tables = arguments.slews or [SLEWS]
    if len(set(tables)) != len(tables):
        parser.error("a slews table is given twice")
    factors = {}
    for table in tables:
        ratio = setup_check_ratio(table)
        factors[table] = max(late_round, math.ceil(ratio * 100 - 1e-9) / 100)
        print(f"sram_derates: {table} gives a slow setup check of {factors[table]:.2f} (setup SS/TT "
              f"{ratio:.3f}, clock-to-output {late_round:.2f})")
    setup_check = max(factors.values())
    print(f"sram_derates: slow setup check {setup_check:.2f}, the largest that the slews tables give, "
          f"fast hold check {HOLD_CHECK_FAST:.2f}")

    if len(arguments.sdc) > 0:
        check(arguments.sdc[0], {"sram_late_slow": late_round, "sram_early_fast": early_round})
    if len(arguments.sdc) > 1:
        committed = read_setting(arguments.sdc[1], "sram_setup_check_slow")
        for table, factor in factors.items():
            verdict = "covers" if committed >= factor - 1e-9 else "is below"
            print(f"sram_derates: the committed {committed:.2f} {verdict} the {factor:.2f} of {table}")
        check(arguments.sdc[1], {"sram_setup_check_slow": setup_check, "sram_hold_check_fast": HOLD_CHECK_FAST})


main()
