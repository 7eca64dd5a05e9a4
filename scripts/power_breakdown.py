#!/usr/bin/env python3
"""Power breakdown of a sign-off run's workload window, with the savings of clock gating and tree sizing."""

import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
import numpy
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY_LINES = (
    "foreach {objects setter}",
    "foreach object $objects",
    "set name [string map",
    "if {[info exists ::so::activity(",
    "}",
)
MACRO_PORTS = {"clk": ("ce_in", "we_in"), "rclk": ("ren_in",), "wclk": ("wen_in",)}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    if not path.is_file():
        fail(f"{path}: missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def mw(watts):
    return watts * 1e3


def uw(watts):
    return watts * 1e6


# Run record

def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "bench_power_from_ns", "bench_power_to_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return report


def tcl_string(path, name):
    match = re.search(rf'^set {re.escape(name)} "([^"]*)"', read_text(path), re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    return match.group(1)


def tcl_list(path, name):
    match = re.search(rf"^set {re.escape(name)} \[list ([^\]]*)\]", read_text(path), re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    return re.findall(r'"([^"]*)"', match.group(1))


def read_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        if not line.startswith("create_clock"):
            continue
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", line)
        if not match:
            fail(f"{path}: unparsed clock: {line}")
        clocks[match.group(1)] = {"port": match.group(3), "period_ns": float(match.group(2))}
    if not clocks:
        fail(f"{path}: no clocks")
    return clocks


def read_macro_load(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    load = limits.get("power", {}).get("macro_mw")
    if not isinstance(load, dict):
        fail(f"{path}: no power.macro_mw")
    return load


# Power table

def read_table(path):
    rows = {}
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: last line cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            fail(f"{path}:{number}: unparsed line")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: number out of range")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    return rows


# Activity

def read_activity(path):
    activity = {}
    applying = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match and not applying:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            continue
        if line.strip().startswith(APPLY_LINES):
            applying = True
            continue
        fail(f"{path}:{number}: unparsed line")
    if not applying:
        fail(f"{path}: the lines that apply the activity are missing")
    return activity


def toggles(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin][0]


def duty(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin][1]


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
        voltage_unit = re.search(r'voltage_unit\s*:\s*"?1V"?\s*;', text)
        if not load_unit or not voltage or not voltage_unit:
            fail(f"{path}: no capacitive_load_unit, nom_voltage or voltage_unit of 1V")
        scale = {"ff": 1e-15, "pf": 1e-12}.get(load_unit.group(2).lower())
        if scale is None:
            fail(f"{path}: capacitance unit {load_unit.group(2)}")
        farad = float(load_unit.group(1)) * scale
        volts = float(voltage.group(1))
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if stack == ["library", "cell"]:
                    cell = {"pins": {}, "gate": False, "state": False, "memory": False, "volts": volts}
                    cells[name] = cell
                elif stack == ["library", "cell", "pin"] or stack == ["library", "cell", "bus"]:
                    pin = {"direction": None, "capacitance": None, "clock": False, "energy": []}
                    cell["pins"][name] = pin
                elif stack in (["library", "cell", "ff"], ["library", "cell", "latch"]):
                    cell["state"] = True
                elif stack == ["library", "cell", "memory"]:
                    cell["memory"] = True
            elif len(stack) == 2 and stack[1] == "cell" and "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            elif len(stack) == 3 and stack[2] in ("pin", "bus"):
                attribute = re.match(r"\s*(\w+)\s*:\s*([^;]+);", line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "capacitance" and pin["capacitance"] is None:
                        pin["capacitance"] = float(value) * farad
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
            elif len(stack) == 5 and stack[3] == "internal_power" and stack[4] in ("rise_power", "fall_power"):
                values = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
                if values:
                    # Energy is in the library's capacitance unit times its volt squared.
                    pin["energy"].append([float(value) * farad for value in values.group(1).split(",")])
            closing = line.count("}")
            if closing:
                del stack[len(stack) - closing:]
        if stack:
            fail(f"{path}: braces do not balance")
    return cells


def output_pins(library, cell):
    return {name for name, pin in library[cell]["pins"].items() if pin["direction"] == "output"}


def is_repeater(library, cell):
    pins = library[cell]["pins"].values()
    inputs = [pin for pin in pins if pin["direction"] == "input"]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    return len(inputs) == 1 and len(outputs) == 1 and not library[cell]["state"] and not library[cell]["gate"]


def drive(cell):
    match = re.search(r"x(\d*)(?:p(\d+))?f?_", cell)
    if not match or not (match.group(1) or match.group(2)):
        fail(f"no drive strength in the cell name {cell}")
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def function_of(cell):
    return re.sub(r"x[\dp]+f?_.*$", "", cell)


# Netlist

def read_netlist(path, library):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    line = 1
    for statement in text.split(";"):
        start = line
        line += statement.count("\n")
        body = statement.strip()
        if not body or body == "endmodule":
            continue
        word = body.split()[0]
        if word in ("module", "endmodule"):
            continue
        if word in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", body[len(word):]).replace(",", " ").split():
                ports.add(name.lstrip("\\"))
            continue
        if word == "wire":
            continue
        if word == "assign":
            fail(f"{path}:{start}: assign statements are not traced")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            fail(f"{path}:{start}: unparsed statement")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell not in library:
            fail(f"{path}:{start}: cell {cell} is in no Liberty file of the run")
        pins = {}
        tokens = re.findall(r"\\\S+|\.\w+|[(){},]|[^\s(){},\\]+", connections)
        index = 0
        while index < len(tokens):
            pin = tokens[index]
            if not pin.startswith(".") or tokens[index + 1: index + 2] != ["("]:
                fail(f"{path}:{start}: unparsed connection of {name}")
            index += 2
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(tokens[index].lstrip("\\"))
                    index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(tokens[index].lstrip("\\"))
                index += 1
            if tokens[index] != ")":
                fail(f"{path}:{start}: unparsed connection of {name}")
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            if len(nets) == 1:
                pins[pin[1:]] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin[1:]}[{bit}]"] = net
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def net_loads(instances, library):
    loads = defaultdict(list)
    for name, instance in instances.items():
        outputs = output_pins(library, instance["cell"])
        for pin, net in instance["pins"].items():
            if re.sub(r"\[\d+\]$", "", pin) not in outputs:
                loads[net].append((name, pin))
    return loads


# Clock network

def trace_clocks(clocks, instances, loads, library, ports):
    tree = {}
    sinks = {}
    strays = []
    for clock, setting in clocks.items():
        if setting["port"] not in ports:
            fail(f"clock port {setting['port']} is not in the netlist")
        frontier = [(setting["port"], 0, None)]
        while frontier:
            net, level, gate = frontier.pop()
            for name, pin in loads[net]:
                cell = instances[name]["cell"]
                entry = library[cell]
                if is_repeater(library, cell) or (entry["gate"] and entry["pins"][pin]["clock"]):
                    if name in tree:
                        fail(f"{name} is reached twice on the clock network")
                    output = next(iter(output_pins(library, cell)))
                    out_net = instances[name]["pins"].get(output)
                    tree[name] = {"clock": clock, "level": level + 1, "gate": gate, "output": output,
                                  "loads": len(loads.get(out_net, [])), "gated_cell": entry["gate"]}
                    if out_net is not None:
                        frontier.append((out_net, level + 1, name if entry["gate"] else gate))
                elif entry["state"] or cell_is_macro(entry):
                    sinks[(name, pin)] = {"clock": clock, "gate": gate, "level": level}
                else:
                    strays.append((name, pin, clock))
    return tree, sinks, strays


def cell_is_macro(entry):
    return entry["memory"]


# Names

def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top level"
    if len(parts) > 2 and re.fullmatch(r"g_\w+\[\d+\]", parts[1]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# Synthesis names a flop after its generic cell, and an E ends the name of one with a load
# enable (u_gather.emit_bits[3]$_DFFE_PP_).
def load_enable(instance):
    match = re.search(r"\$_([A-Z]+)_", instance)
    if not match:
        return "unknown"
    return "yes" if match.group(1).endswith("E") else "no"


def group_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# Breakdown

def breakdown(args):
    run = Path(args.run)
    report = read_report(run)
    figures = report["figures"]
    power_dir = run / "power"
    libraries = [Path(path) for path in tcl_list(power_dir / "power.tcl", "::so::libs")]
    for path in libraries:
        if not path.is_file():
            fail(f"{path}: missing (named in power.tcl)")
    if args.limits:
        limits_path = Path(args.limits)
    else:
        root = Path(tcl_string(power_dir / "clocks.tcl", "::so::root"))
        if not isinstance(report.get("name"), str):
            fail(f"{run / 'report.json'}: no design name")
        limits_path = root / "signoff" / f"{report['name']}.limits.toml"
    macro_load = read_macro_load(limits_path)
    clocks = read_clocks(power_dir / "mode.sdc")

    library = read_liberty(libraries)
    table = read_table(power_dir / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    instances, ports = read_netlist(Path(args.netlist), library)
    loads = net_loads(instances, library)

    for name, instance in instances.items():
        if name not in table:
            fail(f"{name} of the netlist is not in the power table")
        if table[name]["cell"] != instance["cell"]:
            fail(f"{name} is {instance['cell']} in the netlist and {table[name]['cell']} in the power table")

    # Fill and tap cells are in the table but not in the netlist
    for name, row in table.items():
        if name in instances:
            continue
        entry = library.get(row["cell"])
        signal_pins = entry["pins"] if entry else {}
        if signal_pins or (entry is None and row["internal"] + row["switching"] + row["leakage"] != 0):
            fail(f"{name} ({row['cell']}) of the power table is not in the netlist")

    # Window and clocks
    window_ns = figures["bench_power_to_ns"] - figures["bench_power_from_ns"]
    for clock, setting in clocks.items():
        setting["hz"] = toggles(activity, setting["port"]) / 2
        setting["cycles"] = setting["hz"] * window_ns * 1e-9
        if setting["hz"] <= 0:
            fail(f"clock {clock} does not toggle in the window")

    tree, sinks, strays = trace_clocks(clocks, instances, loads, library, ports)

    # Parts
    def part_of(name):
        if name not in instances:
            return "physical cells"
        entry = library[instances[name]["cell"]]
        if cell_is_macro(entry):
            return "macros"
        if entry["gate"]:
            return "clock gates"
        if name in tree:
            return "clock tree"
        if entry["state"]:
            return "registers"
        if is_repeater(library, instances[name]["cell"]):
            return "other buffers and inverters"
        return "combinational"

    parts = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    for name, row in table.items():
        part = parts[part_of(name)]
        part["count"] += 1
        for key in ("internal", "switching", "leakage"):
            part[key] += row[key]
    table_w = sum(row["internal"] + row["switching"] + row["leakage"] for row in table.values())
    parts_w = sum(part["internal"] + part["switching"] + part["leakage"] for part in parts.values())
    macro_cells = Counter(instance["cell"] for instance in instances.values() if cell_is_macro(library[instance["cell"]]))
    for cell in macro_cells:
        if cell not in macro_load:
            fail(f"{limits_path}: no power.macro_mw for {cell}")
    fixed_mw = sum(macro_load[cell] * count for cell, count in macro_cells.items())
    remainder_mw = figures["power_mw"] - mw(table_w) - fixed_mw
    if abs(mw(parts_w) - mw(table_w)) > 1e-6:
        fail("the parts do not add up to the power table")

    # Macros
    macros = []
    for name, instance in sorted(instances.items()):
        entry = library[instance["cell"]]
        if not cell_is_macro(entry):
            continue
        row = table[name]
        ports_seen = []
        clock_pin_w = 0.0
        for pin_name, pin in sorted(entry["pins"].items()):
            if not pin["clock"]:
                continue
            if not pin["energy"]:
                fail(f"{instance['cell']}: no internal power on clock pin {pin_name}")
            values = [value for table_values in pin["energy"] for value in table_values]
            if max(values) - min(values) > 1e-9:
                fail(f"{instance['cell']}: the energy of {pin_name} depends on slew")
            energy_j = statistics.mean(values)
            pin_toggles = toggles(activity, f"{name}.{pin_name}")
            pin_w = energy_j * pin_toggles
            clock_pin_w += pin_w
            enables = [port for port in MACRO_PORTS.get(pin_name, ()) if port in entry["pins"]]
            if not enables:
                fail(f"{instance['cell']}: no enable pin known for clock pin {pin_name}")
            shares = {port: duty(activity, f"{name}.{port}") for port in enables}
            charge_w = 0.5 * (pin["capacitance"] or 0.0) * entry["volts"] ** 2 * pin_toggles
            ports_seen.append({"clock_pin": pin_name, "clock_pin_mw": mw(pin_w), "clock_toggles": pin_toggles,
                               "pin_charge_mw": mw(charge_w),
                               "enable": enables[0], "enabled_share": shares[enables[0]], "shares": shares,
                               "clock": sinks.get((name, pin_name), {}).get("clock"),
                               "gated": sinks.get((name, pin_name), {}).get("gate") is not None})
        if clock_pin_w > row["internal"] + 1e-9:
            fail(f"{name}: clock-pin power {mw(clock_pin_w):.3f} mW exceeds its internal power")
        macros.append({"instance": name, "cell": instance["cell"], "internal_mw": mw(row["internal"]),
                       "switching_mw": mw(row["switching"]), "leakage_mw": mw(row["leakage"]),
                       "clock_pin_mw": mw(clock_pin_w), "fixed_mw": macro_load[instance["cell"]], "ports": ports_seen})

    # Register clock pins
    # A flop's clock-pin energy per toggle is fitted by least squares to the internal power of
    # all flops of its cell against the toggles of each pin. A cell with fewer than 200 flops
    # takes the median of its flops whose data, scan and output pins never toggle, so that their
    # whole internal power is the clock's. Either is capped at each flop's own internal power,
    # because the energy of a clock edge varies a few percent with slew and state.
    quiet = defaultdict(list)
    registers = {}
    for name, instance in instances.items():
        entry = library[instance["cell"]]
        if not entry["state"] or entry["gate"] or cell_is_macro(entry):
            continue
        clock_pins = [pin for pin, data in entry["pins"].items() if data["clock"]]
        if len(clock_pins) != 1:
            fail(f"{instance['cell']}: {len(clock_pins)} clock pins")
        clock_pin = clock_pins[0]
        outputs = sorted(output_pins(library, instance["cell"]))
        clock_toggles = toggles(activity, f"{name}.{clock_pin}")
        others = [pin for pin, net in instance["pins"].items() if pin != clock_pin]
        if clock_toggles > 0 and all(toggles(activity, f"{name}.{pin}") == 0 for pin in others):
            quiet[instance["cell"]].append(table[name]["internal"] / clock_toggles)
        sink = sinks.get((name, clock_pin))
        if sink is None:
            fail(f"{name}: clock pin not reached from any clock port")
        registers[name] = {"cell": instance["cell"], "clock": sink["clock"], "gate": sink["gate"],
                           "clock_toggles": clock_toggles,
                           "output_toggles": sum(toggles(activity, f"{name}.{pin}") for pin in outputs if pin in instance["pins"]),
                           "pin_toggles": [clock_toggles] + [toggles(activity, f"{name}.{pin}") for pin in sorted(others)],
                           "internal": table[name]["internal"],
                           "pin_cap": entry["pins"][clock_pin]["capacitance"] or 0.0, "volts": entry["volts"]}
    if not quiet:
        fail("no register without data activity to take the clock-pin energy from")
    overall = statistics.median(value for values in quiet.values() for value in values)
    clock_energy = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = sorted({data["cell"] for data in registers.values()} - set(clock_energy))
    fitted = {}
    for cell in clock_energy:
        members = [data for data in registers.values() if data["cell"] == cell]
        if len(members) >= 200 and len({len(data["pin_toggles"]) for data in members}) == 1:
            matrix = numpy.array([data["pin_toggles"] for data in members])
            power = numpy.array([data["internal"] for data in members])
            fitted[cell] = float(numpy.linalg.lstsq(matrix, power, rcond=None)[0][0])
    capped = 0
    for data in registers.values():
        energy = fitted.get(data["cell"], clock_energy.get(data["cell"], overall))
        switching = 0.5 * data["pin_cap"] * data["volts"] ** 2
        data["clock_internal_w"] = min(energy * data["clock_toggles"], max(data["internal"], 0.0))
        capped += energy * data["clock_toggles"] > data["internal"]
        data["clock_charge_w"] = switching * data["clock_toggles"]
        data["clock_pin_w"] = data["clock_internal_w"] + data["clock_charge_w"]

    units = defaultdict(lambda: {"flops": 0, "latches": 0, "ungated": 0, "internal": 0.0, "switching": 0.0,
                                 "leakage": 0.0, "clock_internal": 0.0, "clock_charge": 0.0})
    for name, data in registers.items():
        unit = units[unit_of(name)]
        if re.match(r"DLL|DHL|DLH", data["cell"]):
            unit["latches"] += 1
        else:
            unit["flops"] += 1
        if data["gate"] is None:
            unit["ungated"] += 1
        for key in ("internal", "switching", "leakage"):
            unit[key] += table[name][key]
        unit["clock_internal"] += data["clock_internal_w"]
        unit["clock_charge"] += data["clock_charge_w"]

    # Clock tree by level and by size
    levels = defaultdict(lambda: {"buffers": 0, "gates": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    sizes = defaultdict(list)
    for name, node in tree.items():
        row = table[name]
        level = levels[(node["clock"], node["level"])]
        if node["gated_cell"]:
            level["gates"] += 1
            continue
        level["buffers"] += 1
        for key in ("internal", "switching", "leakage"):
            level[key] += row[key]
        out_toggles = toggles(activity, f"{name}.{node['output']}")
        volts = library[instances[name]["cell"]]["volts"]
        node["out_toggles"] = out_toggles
        node["load_cap"] = 2 * row["switching"] / (volts ** 2 * out_toggles) if out_toggles else None
        sizes[(node["clock"], node["level"], instances[name]["cell"], node["gate"] is not None)].append(name)

    # Clock gates
    gates = []
    for name, node in sorted(tree.items()):
        if not node["gated_cell"]:
            continue
        row = table[name]
        clock_toggles = toggles(activity, f"{name}.CLK") if "CLK" in instances[name]["pins"] else 0.0
        gated_toggles = toggles(activity, f"{name}.{node['output']}")
        gates.append({"instance": name, "clock": node["clock"], "level": node["level"],
                      "enabled_share": gated_toggles / clock_toggles if clock_toggles else 0.0,
                      "internal": row["internal"], "switching": row["switching"], "leakage": row["leakage"],
                      "clock_toggles": clock_toggles, "gated_toggles": gated_toggles})
    if not gates:
        fail("no clock gate in the netlist to take a gate's own power from")
    gate_energy = statistics.median(gate["internal"] / gate["clock_toggles"] for gate in gates if gate["clock_toggles"])
    gate_leakage = statistics.median(gate["leakage"] for gate in gates)
    behind = [name for name, node in tree.items() if not node["gated_cell"] and node["gate"] is not None
              and tree[node["gate"]]["level"] == node["level"] - 1]
    behind_energy = statistics.median(table[name]["internal"] / tree[name]["out_toggles"]
                                      for name in behind if tree[name]["out_toggles"]) if behind else 0.0

    def gate_cost(clock_hz, share):
        return gate_energy * 2 * clock_hz + gate_leakage + behind_energy * 2 * clock_hz * share

    # Saving (a): macro clock pins
    macro_savings = []
    for macro in macros:
        for port in macro["ports"]:
            hz = port["clock_toggles"] / 2
            share = port["enabled_share"]
            cost = gate_cost(hz, share)
            saving = port["clock_pin_mw"] / 1e3 * (1 - share) - cost
            macro_savings.append({"instance": macro["instance"], "clock_pin": port["clock_pin"], "enabled_share": share,
                                  "clock_pin_mw": port["clock_pin_mw"], "gate_mw": mw(cost), "saving_mw": mw(saving),
                                  "pin_charge_saving_mw": port["pin_charge_mw"] * (1 - share),
                                  "gated_today": port["gated"]})

    # Saving (b): ungated register groups
    groups = defaultdict(lambda: {"width": 0, "clock_pins": 0.0, "shares": [], "clock": None, "unit": None, "enable": set()})
    for name, data in registers.items():
        if data["gate"] is not None:
            continue
        group = groups[group_of(name)]
        group["width"] += 1
        group["clock_pins"] += data["clock_pin_w"]
        group["shares"].append(data["output_toggles"] / clocks[data["clock"]]["hz"])
        group["clock"] = data["clock"]
        group["unit"] = unit_of(name)
        group["enable"].add(load_enable(name))
    ranked = []
    for name, group in groups.items():
        hz = clocks[group["clock"]]["hz"]
        low = min(1.0, max(group["shares"]))
        high = min(1.0, sum(group["shares"]))
        best = group["clock_pins"] * (1 - low) - gate_cost(hz, low)
        worst = group["clock_pins"] * (1 - high) - gate_cost(hz, high)
        enable = group["enable"].pop() if len(group["enable"]) == 1 else "mixed"
        ranked.append({"group": name, "unit": group["unit"], "clock": group["clock"], "width": group["width"], "enable": enable,
                       "clock_pin_mw": mw(group["clock_pins"]), "change_share_low": low, "change_share_high": high,
                       "saving_low_mw": mw(worst), "saving_high_mw": mw(best)})
    ranked.sort(key=lambda group: -group["clock_pin_mw"])
    top = ranked[:args.groups]

    # Saving (c): clock buffer sizes
    # Each buffer gets the smallest tree size whose load per unit of drive stays within the
    # heaviest that a smallest leaf carries as built, the one load the built tree shows to meet
    # its slew. Macro buffers keep their size, which was set for skew.
    tree_cells = sorted({instances[name]["cell"] for name, node in tree.items() if not node["gated_cell"]}, key=drive)
    smallest = tree_cells[0]
    reference = [tree[name]["load_cap"] / drive(smallest) for name, node in tree.items()
                 if instances[name]["cell"] == smallest and tree[name].get("load_cap")]
    limit = max(reference)
    energy_by_cell = {}
    for cell in tree_cells:
        values = [table[name]["internal"] / tree[name]["out_toggles"] for name in tree
                  if instances[name]["cell"] == cell and tree[name].get("out_toggles")]
        energy_by_cell[cell] = statistics.median(values)
    leakage_by_cell = {cell: statistics.median(table[name]["leakage"] for name in tree if instances[name]["cell"] == cell)
                       for cell in tree_cells}
    input_cap = {}
    for cell in tree_cells:
        inputs = [pin for pin in library[cell]["pins"].values() if pin["direction"] == "input"]
        input_cap[cell] = inputs[0]["capacitance"] or 0.0
    resized = []
    for name, node in tree.items():
        if node["gated_cell"] or name.startswith("clkbuf_macro") or not node.get("load_cap"):
            continue
        cell = instances[name]["cell"]
        sizes_alike = [size for size in tree_cells if function_of(size) == function_of(cell)]
        target = next((size for size in sizes_alike if node["load_cap"] / drive(size) <= limit), cell)
        if drive(target) >= drive(cell):
            continue
        volts = library[cell]["volts"]
        saving = ((energy_by_cell[cell] - energy_by_cell[target]) * node["out_toggles"]
                  + 0.5 * volts ** 2 * (input_cap[cell] - input_cap[target]) * node["out_toggles"]
                  + leakage_by_cell[cell] - leakage_by_cell[target])
        resized.append({"instance": name, "clock": node["clock"], "level": node["level"], "from": cell, "to": target,
                        "behind_gate": node["gate"] is not None,
                        "loads": node["loads"], "load_ff": node["load_cap"] * 1e15, "saving_mw": mw(saving)})

    result = {
        "run": str(run), "netlist": str(args.netlist), "window_ns": window_ns,
        "clocks": clocks,
        "total": {"power_mw": figures["power_mw"], "table_mw": mw(table_w), "fixed_macro_mw": fixed_mw,
                  "remainder_mw": remainder_mw, "run_clock_power_mw": figures.get("clock_power_mw")},
        "parts": {name: {"count": part["count"], "internal_mw": mw(part["internal"]), "switching_mw": mw(part["switching"]),
                         "leakage_mw": mw(part["leakage"])} for name, part in parts.items()},
        "macros": macros,
        "units": {name: {"flops": unit["flops"], "latches": unit["latches"], "ungated": unit["ungated"],
                         "internal_mw": mw(unit["internal"]), "switching_mw": mw(unit["switching"]),
                         "leakage_mw": mw(unit["leakage"]), "clock_internal_mw": mw(unit["clock_internal"]),
                         "clock_charge_mw": mw(unit["clock_charge"])}
                  for name, unit in units.items()},
        "register_clock_pins": {
            "ungated": sum(1 for data in registers.values() if data["gate"] is None),
            "ungated_mw": mw(sum(data["clock_pin_w"] for data in registers.values() if data["gate"] is None)),
            "gated": sum(1 for data in registers.values() if data["gate"] is not None),
            "gated_mw": mw(sum(data["clock_pin_w"] for data in registers.values() if data["gate"] is not None)),
        },
        "register_clock_energy_fj": {cell: value * 1e15 for cell, value in clock_energy.items()},
        "register_clock_energy_fallback": fallback,
        "register_clock_energy_fit_fj": {cell: value * 1e15 for cell, value in fitted.items()},
        "register_clock_capped": capped,
        "levels": [{"clock": clock, "level": level, "buffers": data["buffers"], "gates": data["gates"],
                    "internal_mw": mw(data["internal"]), "switching_mw": mw(data["switching"]),
                    "leakage_mw": mw(data["leakage"])} for (clock, level), data in sorted(levels.items())],
        "sizes": [{"clock": clock, "level": level, "cell": cell, "behind_gate": gated, "count": len(names),
                   "loads_min": min(tree[name]["loads"] for name in names),
                   "loads_median": statistics.median(tree[name]["loads"] for name in names),
                   "loads_max": max(tree[name]["loads"] for name in names),
                   "load_ff_median": statistics.median(tree[name]["load_cap"] * 1e15 for name in names if tree[name]["load_cap"])
                   if any(tree[name]["load_cap"] for name in names) else None,
                   "power_mw": mw(sum(table[name]["internal"] + table[name]["switching"] + table[name]["leakage"] for name in names))}
                  for (clock, level, cell, gated), names in sorted(sizes.items())],
        "gates": [{"instance": gate["instance"], "clock": gate["clock"], "level": gate["level"],
                   "enabled_share": gate["enabled_share"], "internal_mw": mw(gate["internal"]),
                   "switching_mw": mw(gate["switching"]), "leakage_mw": mw(gate["leakage"])} for gate in gates],
        "gate_cost": {"internal_fj_per_toggle": gate_energy * 1e15, "leakage_uw": uw(gate_leakage),
                      "buffer_behind_fj_per_toggle": behind_energy * 1e15},
        "strays": [{"instance": name, "pin": pin, "clock": clock} for name, pin, clock in strays],
        "savings": {
            "macro_gates": macro_savings,
            "macro_gates_mw": sum(item["saving_mw"] for item in macro_savings if not item["gated_today"]),
            "macro_pin_charge_mw": sum(item["pin_charge_saving_mw"] for item in macro_savings if not item["gated_today"]),
            "register_groups": top,
            "register_groups_low_mw": sum(max(0.0, group["saving_low_mw"]) for group in top),
            "register_groups_high_mw": sum(max(0.0, group["saving_high_mw"]) for group in top),
            "buffer_sizes": resized,
            "buffer_sizes_mw": sum(item["saving_mw"] for item in resized),
            "buffer_load_limit_ff_per_drive": limit * 1e15,
        },
        "all_groups": ranked,
    }
    if abs(remainder_mw) > TOLERANCE_MW:
        result["error"] = (f"power_mw {figures['power_mw']:.3f} mW is not the table's {mw(table_w):.3f} mW "
                           f"plus the fixed macro load {fixed_mw:.3f} mW (remainder {remainder_mw:+.3f} mW)")
    return result


# Printing

def print_table(title, header, rows):
    print(f"\n{title}")
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for number, row in enumerate(text):
        print("  " + "  ".join(cell.rjust(width) if column else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
        if number == 0:
            print("  " + "  ".join("-" * width for width in widths))


def print_breakdown(result):
    total = result["total"]
    print(f"run {result['run']}, window {result['window_ns']:.1f} ns")
    for clock, setting in result["clocks"].items():
        print(f"clock {clock}: {setting['hz'] / 1e6:.2f} MHz in the window, {setting['cycles']:.0f} cycles")
    print(f"power_mw {total['power_mw']:.3f} = table {total['table_mw']:.3f} + fixed macro load "
          f"{total['fixed_macro_mw']:.3f}, remainder {total['remainder_mw']:+.6f} mW")

    order = ["macros", "registers", "clock tree", "clock gates", "other buffers and inverters", "combinational", "physical cells"]
    rows = []
    for name in order + sorted(set(result["parts"]) - set(order)):
        if name not in result["parts"]:
            continue
        part = result["parts"][name]
        dynamic = part["internal_mw"] + part["switching_mw"]
        rows.append([name, part["count"], f"{part['internal_mw']:.3f}", f"{part['switching_mw']:.3f}",
                     f"{dynamic:.3f}", f"{part['leakage_mw']:.3f}"])
    leakage = sum(part["leakage_mw"] for part in result["parts"].values())
    dynamic = sum(part["internal_mw"] + part["switching_mw"] for part in result["parts"].values())
    rows.append(["all cells", sum(part["count"] for part in result["parts"].values()), "", "", f"{dynamic:.3f}", f"{leakage:.3f}"])
    print_table("Parts (mW)", ["part", "cells", "internal", "switching", "dynamic", "leakage"], rows)

    rows = []
    for macro in result["macros"]:
        shares = ", ".join(f"{port['clock_pin']} {port['enabled_share']:.3f}"
                           + (f" (write {port['shares']['we_in']:.3f})" if "we_in" in port["shares"] else "")
                           for port in macro["ports"])
        rows.append([macro["instance"], macro["cell"], f"{macro['internal_mw']:.3f}", f"{macro['switching_mw']:.4f}",
                     f"{macro['leakage_mw']:.3f}", f"{macro['clock_pin_mw']:.3f}", shares])
    print_table("Macros (mW; enabled share of window cycles per clock pin)",
                ["instance", "cell", "internal", "switching", "leakage", "clock pins", "enabled"], rows)

    rows = []
    for name, unit in sorted(result["units"].items(), key=lambda item: -item[1]["internal_mw"] - item[1]["switching_mw"]):
        rows.append([name, unit["flops"], unit["latches"], unit["ungated"], f"{unit['internal_mw']:.3f}",
                     f"{unit['switching_mw']:.3f}", f"{unit['leakage_mw']:.3f}",
                     f"{unit['clock_internal_mw']:.3f}", f"{unit['clock_charge_mw']:.3f}"])
    print_table("Registers by unit (mW)",
                ["unit", "flops", "latches", "ungated", "internal", "switching", "leakage", "clock internal", "pin charge"], rows)
    clock_pins = result["register_clock_pins"]
    print(f"  clock pins (internal and charge) {clock_pins['ungated_mw']:.3f} mW on {clock_pins['ungated']} registers "
          f"of ungated branches, {clock_pins['gated_mw']:.3f} mW on {clock_pins['gated']} behind gates")
    print("  the pin charge is booked under the clock tree, whose buffers drive it")
    energies = ", ".join(f"{cell} {value:.3f}" for cell, value in sorted(result["register_clock_energy_fj"].items()))
    fits = ", ".join(f"{cell} {value:.3f}" for cell, value in sorted(result["register_clock_energy_fit_fj"].items()))
    print(f"  clock-pin internal energy per toggle, fitted over all flops of the cell (fJ): {fits}")
    print(f"  the same from the flops without data activity (fJ): {energies}")
    print(f"  {result['register_clock_capped']} registers have their clock part capped at their own internal power")
    if result["register_clock_energy_fallback"]:
        print(f"  no quiet register of {', '.join(result['register_clock_energy_fallback'])}: the median of all cells is used")

    rows = [[level["clock"], level["level"], level["buffers"], level["gates"], f"{level['internal_mw']:.3f}",
             f"{level['switching_mw']:.3f}", f"{level['leakage_mw']:.4f}"] for level in result["levels"]]
    print_table("Clock tree by level (mW; gates are counted here and their power is under the gates)",
                ["clock", "level", "buffers", "gates", "internal", "switching", "leakage"], rows)
    tree_mw = sum(level["internal_mw"] + level["switching_mw"] + level["leakage_mw"] for level in result["levels"])
    gate_mw = sum(gate["internal_mw"] + gate["switching_mw"] + gate["leakage_mw"] for gate in result["gates"])
    print(f"  tree {tree_mw:.3f} + gates {gate_mw:.3f} = {tree_mw + gate_mw:.3f} mW; the run's clock_power_mw is "
          f"{total['run_clock_power_mw']}")
    for stray in result["strays"]:
        print(f"  clock reaches {stray['instance']}.{stray['pin']}, which is no buffer, gate or register")

    rows = [[size["clock"], size["level"], size["cell"], "yes" if size["behind_gate"] else "no", size["count"],
             f"{size['loads_min']}/{size['loads_median']:g}/{size['loads_max']}",
             f"{size['load_ff_median']:.1f}" if size["load_ff_median"] is not None else "-", f"{size['power_mw']:.3f}"]
            for size in result["sizes"]]
    print_table("Clock buffers by size and level (loads min/median/max; load from switching power)",
                ["clock", "level", "cell", "gated", "count", "loads", "load fF", "mW"], rows)

    shares = sorted(gate["enabled_share"] for gate in result["gates"])
    print_table("Clock gates", ["gates", "enabled share min/median/max", "internal mW", "switching mW", "leakage mW"],
                [[len(shares), f"{shares[0]:.3f}/{statistics.median(shares):.3f}/{shares[-1]:.3f}",
                  f"{sum(gate['internal_mw'] for gate in result['gates']):.4f}",
                  f"{sum(gate['switching_mw'] for gate in result['gates']):.4f}",
                  f"{sum(gate['leakage_mw'] for gate in result['gates']):.5f}"]])
    cost = result["gate_cost"]
    print(f"  a gate costs {cost['internal_fj_per_toggle']:.3f} fJ a clock toggle, {cost['leakage_uw']:.4f} uW leakage "
          f"and {cost['buffer_behind_fj_per_toggle']:.3f} fJ a gated toggle for the buffer behind it")

    savings = result["savings"]
    rows = [[item["instance"], item["clock_pin"], f"{item['enabled_share']:.3f}", f"{item['clock_pin_mw']:.3f}",
             f"{item['gate_mw']:.4f}", f"{item['saving_mw']:.3f}", f"{item['pin_charge_saving_mw']:.4f}",
             "yes" if item["gated_today"] else "no"] for item in savings["macro_gates"]]
    print_table("Saving (a): a clock gate per macro clock pin (mW)",
                ["instance", "pin", "enabled", "clock pin", "gate", "saving", "pin charge", "gated now"], rows)
    print(f"  total {savings['macro_gates_mw']:.3f} mW, and {savings['macro_pin_charge_mw']:.3f} mW more "
          f"if the gate sits at the pin, so that the pin's own charge is gated too")

    rows = [[group["group"], group["clock"], group["width"], group["enable"], f"{group['clock_pin_mw']:.4f}",
             f"{group['change_share_low']:.3f}-{group['change_share_high']:.3f}",
             f"{group['saving_low_mw']:.4f}", f"{group['saving_high_mw']:.4f}"] for group in savings["register_groups"]]
    print_table(f"Saving (b): the {len(rows)} ungated register groups with the most clock-pin power (mW)",
                ["group", "clock", "width", "load enable", "clock pins", "change share", "saving at least", "at most"], rows)
    print(f"  total of these groups {savings['register_groups_low_mw']:.3f} to {savings['register_groups_high_mw']:.3f} mW")

    moves = defaultdict(lambda: [0, 0.0])
    for item in savings["buffer_sizes"]:
        move = moves[(item["clock"], item["level"], item["from"], item["to"], item["behind_gate"])]
        move[0] += 1
        move[1] += item["saving_mw"]
    rows = [[clock, level, old, new, "yes" if gated else "no", count, f"{saving:.4f}"]
            for (clock, level, old, new, gated), (count, saving) in sorted(moves.items())]
    print_table(f"Saving (c): smaller clock buffers, at most {savings['buffer_load_limit_ff_per_drive']:.2f} fF per unit of drive (mW)",
                ["clock", "level", "from", "to", "gated", "buffers", "saving"], rows)
    print(f"  total {savings['buffer_sizes_mw']:.3f} mW")

    power = total["power_mw"]
    rows = [["(a) macro clock gates", f"{savings['macro_gates_mw']:.3f}", f"{power - savings['macro_gates_mw']:.2f}"],
            [f"(b) the {len(savings['register_groups'])} register groups, at most", f"{savings['register_groups_high_mw']:.3f}",
             f"{power - savings['register_groups_high_mw']:.2f}"],
            ["(c) clock buffer sizes", f"{savings['buffer_sizes_mw']:.3f}", f"{power - savings['buffer_sizes_mw']:.2f}"]]
    all_mw = savings["macro_gates_mw"] + savings["register_groups_high_mw"] + savings["buffer_sizes_mw"]
    rows.append(["all three", f"{all_mw:.3f}", f"{power - all_mw:.2f}"])
    print_table(f"Predicted power_mw (now {power:.2f}, of which {total['fixed_macro_mw']:.1f} fixed)",
                ["change", "saving mW", "power_mw"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (holds report.json, power/ and activity/)")
    parser.add_argument("netlist", help="routed netlist of that run")
    parser.add_argument("--json", help="write every figure to this file")
    parser.add_argument("--limits", help="limits file with power.macro_mw (default: the run's own)")
    parser.add_argument("--groups", type=int, default=20, help="register groups to rank")
    args = parser.parse_args()
    try:
        result = breakdown(args)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print_breakdown(result)
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    if "error" in result:
        print(f"power_breakdown: {result['error']}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
