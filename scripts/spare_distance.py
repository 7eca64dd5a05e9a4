#!/usr/bin/env python3
"""Distance from every register to the nearest free spare cell of each type, by unit.

A spare is free while its inputs hang on its group's tie nets (spare_gNN_low, spare_gNN_high)
and nothing else: a gate with no other connection, a flop whose D pin is tied. A spare that a
metal ECO has wired into the logic is used, is not measured as a spare, and a used flop is
measured as a register."""

import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys

import numpy

# Spare types measured, tie cells aside
MIX = ("INV", "NAND2", "NOR2", "NAND3", "NOR3", "AOI21", "OAI21", "XOR2", "AO22", "BUF", "SDFH")
TIES = ("TIELO", "TIEHI")
TIE_NET = re.compile(r"spare_g\d+_(low|high)$")
USED_UNIT = "used spares"
REGISTER = re.compile(r"(SDF[HL]|DFF|ASYNC_DFF)")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE_SUFFIX = re.compile(r"x(\d+p\d+|p\d+|\d+)[A-Za-z]*$")
LIBERTY_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Bound
# An ECO that uses a spare at distance d from a register routes about L = 2d of wire, out to the
# spare and back, on M4 and M5. Driven by the spare's own output, the wire adds
# R*c*L + r*L*(c*L/2 + C) at the slow corner, where R is the spare's drive resistance (the slope
# of its slowest delay arc between 1.5 and 6 fF at 40 ps input slew in the slow Liberty), r and c
# are the larger of the M4 and M5 values in the platform's setRC.tcl, and C is the register's
# D pin. The bound is the d at which that delay reaches the budget. The default budget is 10% of
# the core period of the grade (CORE_PERIOD_PS, 100 ps at 1 GHz): an ECO's new logic on x1
# spares, up to five levels of 45 to 80 ps at the slow corner between two flops, then still
# closes with room for the wire.
BUDGET_SHARE = 0.10
SLEW_PS = 40.0
LOADS_FF = (1.5, 6.0)
ROUTE_LAYERS = ("M4", "M5")


class CheckError(Exception):
    pass


def cell_type(master):
    return DRIVE_SUFFIX.sub("", VT_SUFFIX.sub("", master))


def unit_of(name):
    parts = re.split(r"(?<!\\)[./]", name, maxsplit=1)
    if len(parts) == 1:
        return "top"
    return re.sub(r"\\?\[.*$", "", parts[0])


# DEF components
def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("not a component")
    name, master = tokens[1], tokens[2]
    place = None
    at = 3
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise ValueError(f"unexpected '{tokens[at]}'")
        key = tokens[at + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            field = tokens[at + 2:at + 7]
            if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                raise ValueError(f"bad {key} field")
            place = (int(field[1]), int(field[2]), field[4])
            at += 7
        else:
            at += 2
            while at < len(tokens) and tokens[at] != "+":
                at += 1
    return name, master, place


def read_def(path, keep):
    units = None
    count = 0
    components = []
    with open(path) as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                break
        else:
            raise CheckError(f"{path} has no COMPONENTS section")
        if not units:
            raise CheckError(f"{path} gives no distance units before COMPONENTS")

        tokens = []
        for line in stream:
            number += 1
            words = line.split("#", 1)[0].split()
            if not tokens and words[:2] == ["END", "COMPONENTS"]:
                break
            if not tokens:
                start = number
            elif words[:1] == ["-"]:
                raise CheckError(f"{path}:{start}: component without ';'")
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                try:
                    component = parse_component(tokens[:-1])
                except (ValueError, IndexError) as error:
                    raise CheckError(f"{path}:{start}: unparsed component ({error}): {' '.join(tokens)[:120]}")
                count += 1
                if keep(component):
                    components.append(component)
                tokens = []
        else:
            raise CheckError(f"{path} ends inside COMPONENTS")
    if count != declared:
        raise CheckError(f"{path} declares {declared} components and holds {count}")
    return units, components


# DEF nets: the pins of the named components, by component, with their nets
def read_connections(path, wanted):
    connections = collections.defaultdict(list)
    with open(path) as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if words[:1] == ["NETS"]:
                break
        else:
            raise CheckError(f"{path} has no NETS section")
        net = None
        collecting = False
        for line in stream:
            number += 1
            words = line.split()
            if not words:
                continue
            if net is None:
                if words[:2] == ["END", "NETS"]:
                    break
                if words[0] != "-" or len(words) < 2:
                    raise CheckError(f"{path}:{number}: unparsed net line: {line.strip()[:120]}")
                net = words[1]
                collecting = True
                words = words[2:]
            if collecting:
                at = 0
                while at < len(words):
                    word = words[at]
                    if word == "(":
                        if at + 3 >= len(words) or words[at + 3] != ")":
                            raise CheckError(f"{path}:{number}: unparsed connection of net {net}")
                        if wanted(words[at + 1]):
                            connections[words[at + 1]].append((words[at + 2], net))
                        at += 4
                    elif word in ("+", ";"):
                        collecting = False
                        break
                    else:
                        raise CheckError(f"{path}:{number}: unexpected '{word}' in net {net}")
            if words and words[-1] == ";":
                net = None
        else:
            raise CheckError(f"{path} ends inside NETS")
    return connections


def is_free(kind, pins):
    """A gate is free with every pin on a tie net; a flop with its D pin on one."""
    if kind == "SDFH":
        pins = [(pin, net) for pin, net in pins if pin == "D"]
    return bool(pins) and all(TIE_NET.match(net) for _, net in pins)


# LEF sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def centre(place, size, units):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Slow-corner Liberty
class Liberty:
    def __init__(self, directory):
        self.directory = directory
        self.texts = {}

    def library(self, vt):
        if vt not in self.texts:
            pattern = os.path.join(self.directory, f"asap7sc7p5t_*_{LIBERTY_VT[vt]}_SS_nldm_*.lib*")
            paths = sorted(glob.glob(pattern))
            if not paths:
                raise CheckError(f"no slow Liberty matches {pattern}")
            self.texts[vt] = [(gzip.open(p, "rt") if p.endswith(".gz") else open(p)).read() for p in paths]
        return self.texts[vt]

    def cell(self, master):
        vt = VT_SUFFIX.search(master)
        if not vt:
            raise CheckError(f"{master} has no Vt suffix")
        for text in self.library(vt.group(1)):
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), text)
            if match:
                self.check_units(text)
                return text, block_end(text, match.end())
        raise CheckError(f"{master} is in no slow Liberty")

    @staticmethod
    def check_units(text):
        for pattern in (r"time_unit\s*:\s*\"1ps\"", r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
                        r"pulling_resistance_unit\s*:\s*\"1kohm\""):
            if not re.search(pattern, text):
                raise CheckError(f"slow Liberty units are not ps, fF and kohm ({pattern})")

    def drive_kohm(self, master):
        text, (start, end) = self.cell(master)
        templates = dict(re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*(\w+)", text))
        slope = 0.0
        for template, first, second, values in re.findall(
                r"cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                r"\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", text[start:end], re.S):
            if templates.get(template) != "input_net_transition":
                raise CheckError(f"{master}: delay template {template} is not indexed by input slew first")
            slews, loads = numbers(first), numbers(second)
            table = numbers(values.replace("\\", ""))
            if len(table) != len(slews) * len(loads):
                raise CheckError(f"{master}: delay table of {len(table)} values for {len(slews)} x {len(loads)}")
            rows = [table[k * len(loads):(k + 1) * len(loads)] for k in range(len(slews))]
            low, high = (lookup(slews, loads, rows, SLEW_PS, load) for load in LOADS_FF)
            slope = max(slope, (high - low) / (LOADS_FF[1] - LOADS_FF[0]))
        if not slope:
            raise CheckError(f"{master} has no delay arc in the slow Liberty")
        return slope

    def pin_ff(self, master, pin):
        text, (start, end) = self.cell(master)
        match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)" % pin, text[start:end])
        if not match:
            raise CheckError(f"{master} pin {pin} has no capacitance in the slow Liberty")
        return float(match.group(1))


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    at = start
    while depth:
        brace = BRACE.search(text, at)
        if not brace:
            raise CheckError("unbalanced braces in the slow Liberty")
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
    return start, at


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


def lookup(xs, ys, rows, x, y):
    def bracket(axis, value):
        k = max(0, min(len(axis) - 2, next((i - 1 for i, a in enumerate(axis) if a >= value), len(axis) - 2)))
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])
    i, u = bracket(xs, x)
    j, v = bracket(ys, y)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def route_rc(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(str(error))
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        values[layer] = (float(resistance), float(capacitance))
    missing = [layer for layer in ROUTE_LAYERS if layer not in values]
    if missing:
        raise CheckError(f"{path} sets no RC for {', '.join(missing)}")
    return max(values[layer][0] for layer in ROUTE_LAYERS), max(values[layer][1] for layer in ROUTE_LAYERS)


def bound_um(budget, drive, resistance, capacitance, pin):
    quadratic = resistance * capacitance / 2
    linear = drive * capacitance + resistance * pin
    length = (-linear + math.sqrt(linear ** 2 + 4 * quadratic * budget)) / (2 * quadratic)
    return length / 2


def format_table(title, units, counts, values, block):
    lines = [title, f"{'unit':<16}{'registers':>10}" + "".join(f"{kind:>8}" for kind in MIX)]
    for unit in units:
        lines.append(f"{unit:<16}{counts[unit]:>10}" + "".join(f"{values[unit][kind]:>8.1f}" for kind in MIX))
    lines.append(f"{'block':<16}{sum(counts.values()):>10}" + "".join(f"{block[kind]:>8.1f}" for kind in MIX))
    return lines


def check(arguments):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        raise CheckError(f"platform folder {platform} is missing (FLOW_HOME)")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not lefs:
        raise CheckError("no cell LEF found")

    def wanted(component):
        name, master, _ = component
        return name.startswith("spare_") or REGISTER.match(cell_type(master))

    try:
        units, components = read_def(arguments.def_file, wanted)
        connections = read_connections(arguments.def_file, lambda name: name.startswith("spare_"))
        sizes = read_sizes(lefs)
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(str(error))
    except ValueError as error:
        raise CheckError(f"{arguments.def_file}: {error}")

    # Registers and spares
    registers = collections.defaultdict(list)
    register_masters = collections.Counter()
    spares = collections.defaultdict(list)
    spare_masters = collections.defaultdict(set)
    others = collections.Counter()
    used = collections.Counter()
    groups = set()
    for name, master, place in components:
        kind = cell_type(master)
        spare = name.startswith("spare_")
        if spare and kind not in MIX:
            if kind not in TIES:
                others[master] += 1
            continue
        if spare:
            if name not in connections:
                raise CheckError(f"spare {name} is on no net")
            if not is_free(kind, connections[name]):
                used[kind] += 1
                spare = False
                if not REGISTER.match(kind):
                    continue
        if place is None:
            raise CheckError(f"{name} is not placed")
        if master not in sizes:
            raise CheckError(f"{master} of {name} is in no LEF read")
        point = centre(place, sizes[master], units)
        if spare:
            spares[kind].append(point)
            spare_masters[kind].add(master)
            group = re.match(r"spare_(g\d+)_", name)
            if group:
                groups.add(group.group(1))
        else:
            registers[USED_UNIT if name.startswith("spare_") else unit_of(name)].append(point)
            register_masters[master] += 1

    if not spares:
        raise CheckError(f"{arguments.def_file} has no free spare cells ({sum(used.values())} used)"
                         if used else f"{arguments.def_file} has no spare cells")
    missing = [kind for kind in MIX if kind not in spares]
    if missing:
        raise CheckError(f"no free spare of type {', '.join(missing)}")
    if not registers:
        raise CheckError(f"{arguments.def_file} has no registers")

    # Bound for each type
    liberty = Liberty(os.path.join(platform, "lib", "NLDM"))
    resistance, capacitance = route_rc(os.path.join(platform, "setRC.tcl"))
    pin = liberty.pin_ff(register_masters.most_common(1)[0][0], "D")
    bounds = {}
    report = [
        f"spare cells measured: {sum(len(points) for points in spares.values())} free in {len(groups)} groups",
        f"spare cells used: {sum(used.values())}"
        + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(used.items()))})" if used else ""),
        f"bound: budget {arguments.budget:g} ps, wire r {1000 * resistance:.1f} ohm/um c {capacitance:.3f} fF/um "
        f"(larger of {' and '.join(ROUTE_LAYERS)}), D pin {pin:.3f} fF",
        f"{'type':<8}{'spares':>8}{'drive kohm':>12}{'bound um':>10}  masters",
    ]
    for kind in MIX:
        drive = max(liberty.drive_kohm(master) for master in spare_masters[kind])
        bounds[kind] = bound_um(arguments.budget, drive, resistance, capacitance, pin)
        report.append(f"{kind:<8}{len(spares[kind]):>8}{drive:>12.2f}{bounds[kind]:>10.1f}  "
                      + " ".join(sorted(spare_masters[kind])))
    for master, count in sorted(others.items()):
        report.append(f"spare cells outside the mix: {count} {master}")

    # Distances
    worst = collections.defaultdict(dict)
    share = collections.defaultdict(dict)
    counts = {unit: len(points) for unit, points in registers.items()}
    nearest = {kind: [] for kind in MIX}
    units_sorted = sorted(registers, key=lambda unit: -counts[unit])
    for unit in units_sorted:
        points = numpy.array(registers[unit])
        for kind in MIX:
            targets = numpy.array(spares[kind])
            distance = numpy.concatenate([
                numpy.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2).min(axis=1)
                for chunk in numpy.array_split(points, max(1, len(points) // 2000))])
            nearest[kind].append(distance)
            worst[unit][kind] = float(distance.max())
            share[unit][kind] = float(numpy.percentile(distance, 95))
    block_worst = {kind: float(numpy.concatenate(nearest[kind]).max()) for kind in MIX}
    block_share = {kind: float(numpy.percentile(numpy.concatenate(nearest[kind]), 95)) for kind in MIX}

    report.append("")
    report += format_table("worst distance to the nearest spare (um)", units_sorted, counts, worst, block_worst)
    report.append("")
    report += format_table("95th percentile (um)", units_sorted, counts, share, block_share)

    over = [(unit, kind) for unit in units_sorted for kind in MIX if worst[unit][kind] > bounds[kind]]
    if over:
        report.append("")
        for unit, kind in over:
            report.append(f"over the bound: {unit} {kind} {worst[unit][kind]:.1f} um > {bounds[kind]:.1f} um")
    return report, over, worst, bounds, units_sorted


def main():
    parser = argparse.ArgumentParser(description="Distance from registers to the nearest spare cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", metavar="FILE", help="write the table to FILE")
    parser.add_argument("--budget", type=float, metavar="PS",
                        help="wire delay an ECO may add at the slow corner (default 10%% of CORE_PERIOD_PS)")
    parser.add_argument("--lef", action="append", metavar="FILE", help="cell LEF (default: the kit's)")
    arguments = parser.parse_args()

    if arguments.budget is None:
        try:
            arguments.budget = BUDGET_SHARE * float(os.environ["CORE_PERIOD_PS"])
        except (KeyError, ValueError):
            print("spare_distance: FAIL no --budget, and CORE_PERIOD_PS gives no core period")
            return 1

    try:
        report, over, worst, bounds, units = check(arguments)
    except CheckError as error:
        print(f"spare_distance: FAIL {error}")
        return 1
    print("\n".join(report))
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(report) + "\n")

    if over:
        print(f"spare_distance: FAIL {len(over)} unit and type pairs over the bound")
        return 1
    _, unit, kind = min((bounds[kind] - worst[unit][kind], unit, kind) for unit in units for kind in MIX)
    print(f"spare_distance: PASS, closest to its bound {kind} in {unit} at {worst[unit][kind]:.1f} um "
          f"of {bounds[kind]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
