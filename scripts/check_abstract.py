#!/usr/bin/env python3
"""LEF abstract of the block against the final DEF, the pin plan and the reserved M7 bands."""

import os
import re
import sys
from pathlib import Path

# The cover sums run on at most two threads, as every tool run here does.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
import numpy  # noqa: E402

# Obstruction layers that must cover the whole block, but for the reserved bands
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
# A pin may be left clear of obstruction this far around it on its own layer, in nm.
PIN_CLEARANCE = 100
# No obstruction on a pin's layer may come this close to the pin, in nm, so that a top router
# can land on it from outside the edge. The router spaces a wire 72 nm from a wide shape on
# M4 to M7, and the covers are wide.
PIN_KEEPOUT = 72


class InputError(Exception):
    pass


def settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def tech_pitch(path, layer):
    text = path.read_text()
    match = re.search(rf"LAYER {layer}\b(.*?)END {layer}\b", text, re.S)
    pitch = match and re.search(r"\bPITCH\s+([\d.]+)", match.group(1))
    if not pitch:
        raise InputError(f"{path} gives no pitch for {layer}")
    return round(float(pitch.group(1)) * 1000)


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if words[1] == "MASK":
                words = words[2:]
            box = tuple(nm(value) for value in words[1:5])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise InputError(f"{path}:{number}: a rectangle outside a pin or obstruction")
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise InputError(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    if macro["size"] is None or not macro["pins"]:
        raise InputError(f"{path} holds no macro with a size and pins")
    return macro


def read_def(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    design = {"units": None, "die": None, "pins": {}, "blockages": {}, "m7_tracks": None}
    section = None
    pin = None
    with path.open() as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
                elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "M7":
                    design["m7_tracks"] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "local": [], "origin": None}
                    design["pins"][words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    pin["local"].append((words[at + 1], tuple(int(words[at + index]) for index in (3, 4, 7, 8))))
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        if words[at + 5] != "N":
                            raise InputError(f"{path}: pin {pin['name']} is placed {words[at + 5]}, which this check does not turn")
                        pin["origin"] = (int(words[at + 2]), int(words[at + 3]))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                box = tuple(int(words[index]) for index in (5, 6, 9, 10))
                design["blockages"].setdefault(words[2], []).append(box)
    if design["units"] != 1000 or design["die"] is None or not design["pins"]:
        raise InputError(f"{path} holds no die, pins or 1000 units a micron")
    for pin in design["pins"].values():
        if pin["origin"] is None:
            raise InputError(f"{path}: pin {pin['name']} is not placed")
        x, y = pin["origin"]
        pin["shapes"] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin["local"]]
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(width, height, covers, exempt):
    """Area in nm2 of the die that no cover or exempt box reaches, and the largest open box."""
    boxes = covers + exempt
    xs = numpy.unique([0, width] + [value for box in boxes for value in (box[0], box[2])])
    ys = numpy.unique([0, height] + [value for box in boxes for value in (box[1], box[3])])
    xs = xs[(xs >= 0) & (xs <= width)]
    ys = ys[(ys >= 0) & (ys <= height)]
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for box in boxes:
        x1, x2 = numpy.searchsorted(xs, [max(box[0], 0), min(box[2], width)])
        y1, y2 = numpy.searchsorted(ys, [max(box[1], 0), min(box[3], height)])
        grid[x1:x2, y1:y2] = True
    widths = numpy.diff(xs).astype(numpy.float64)
    heights = numpy.diff(ys).astype(numpy.float64)
    area = 0.0
    largest = (0.0, None)
    for start in range(0, grid.shape[0], 512):
        cells = (~grid[start:start + 512]) * heights * widths[start:start + 512, None]
        area += float(cells.sum())
        if cells.max() > largest[0]:
            column, row = numpy.unravel_index(numpy.argmax(cells), cells.shape)
            column += start
            largest = (float(cells.max()), (xs[column], ys[row], xs[column + 1], ys[row + 1]))
    return area, largest[1]


def um(value):
    return f"{value / 1000:.3f}"


def main():
    flow_dir = Path(os.environ.get("FLOW_DIR", "build/flow"))
    lef_path = Path(os.environ.get("CHECK_LEF", flow_dir / "views" / "scf.lef"))
    def_path = Path(os.environ.get("CHECK_DEF", flow_dir / "final.def"))
    platform_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    failures = []

    def result(name, passed, detail):
        print(f"{name:22} {'pass' if passed else 'FAIL'} {detail}")
        if not passed:
            failures.append(name)

    try:
        plan = settings(Path("flow/settings.tcl"))
        horizontal = plan["pin_hor_layer"]
        vertical = plan["pin_ver_layer"]
        reserved = plan["reserved_layer"]
        period_tracks = int(plan["reserved_period_tracks"])
        band_tracks = int(plan["reserved_band_tracks"])
        pitch = tech_pitch(platform_dir / "lef" / "asap7_tech_1x_201209.lef", reserved)
        macro = read_lef(lef_path)
        design = read_def(def_path)
    except (InputError, KeyError, OSError) as error:
        print(f"check_abstract: {error}")
        return 1

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    result("outline", (x0, y0) == (0, 0) and macro["size"] == (width, height),
           f"macro {um(macro['size'][0])} x {um(macro['size'][1])} um, die {um(width)} x {um(height)} um")

    # Pins against the layout, one by one
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    moved = sorted(name for name in set(def_pins) & set(lef_pins)
                   if sorted(def_pins[name]["shapes"]) != sorted(lef_pins[name]["shapes"])
                   or def_pins[name]["use"] != lef_pins[name]["use"])
    problems = [f"{len(missing)} missing, such as {missing[0]}"] if missing else []
    problems += [f"{len(extra)} not in the layout, such as {extra[0]}"] if extra else []
    if moved:
        layer, box = sorted(lef_pins[moved[0]]["shapes"] or [("none", (0, 0, 0, 0))])[0]
        laid_layer, laid_box = sorted(def_pins[moved[0]]["shapes"] or [("none", (0, 0, 0, 0))])[0]
        problems.append(f"{len(moved)} differ in layer or place, such as {moved[0]} on {layer} at "
                        f"({um(box[0])}, {um(box[1])}) against {laid_layer} at ({um(laid_box[0])}, {um(laid_box[1])})")
    result("pins as laid out", not problems,
           "; ".join(problems) if problems else f"{len(lef_pins)} pins with the name, layer and place of the DEF")

    # Sides and layers of the signal pins
    misplaced = []
    signal_count = 0
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_count += 1
        if re.match(r"(host|inv|map)_", name):
            side, layer = "west", horizontal
        elif re.match(r"ch\d_", name):
            side, layer = "east", horizontal
        else:
            side, layer = "north", vertical
        for shape_layer, box in pin["shapes"] or [(None, (0, 0, 0, 0))]:
            edge = {"west": box[0] == 0, "east": box[2] == width, "north": box[3] == height}[side]
            if shape_layer != layer or not edge:
                misplaced.append(f"{name} on {shape_layer} at ({um(box[0])}, {um(box[1])}), not on the {side} edge on {layer}")
                break
    result("pin sides", not misplaced,
           f"{len(misplaced)} misplaced: {'; '.join(misplaced[:3])}" if misplaced
           else f"{signal_count} signal pins, host/inv/map west and ch0-ch3 east on {horizontal}, the rest north on {vertical}")

    # Supply pins
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items()
             if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, box in pin["shapes"])]
    found = sorted((name, pin["use"]) for name, pin in supplies.items())
    straps = ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
    off = f"; off {SUPPLY_LAYER}: {', '.join(wrong)}" if wrong else ""
    result("supply pins", found == [("VDD", "POWER"), ("VSS", "GROUND")] and not wrong,
           f"{straps} on {SUPPLY_LAYER}{off}")

    # Pins clear of obstructions on their own layer
    touched = []
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            keepout = (box[0] - PIN_KEEPOUT, box[1] - PIN_KEEPOUT, box[2] + PIN_KEEPOUT, box[3] + PIN_KEEPOUT)
            hits = [cover for cover in macro["obstructions"].get(layer, []) if overlaps(cover, keepout)]
            if hits:
                touched.append((name, layer, hits[0]))
                break
    if touched:
        name, layer, cover = touched[0]
        detail = (f"{len(touched)} of {len(lef_pins)} pins have an obstruction within {PIN_KEEPOUT} nm on their layer, "
                  f"such as {name} and {layer} ({um(cover[0])}, {um(cover[1])}) ({um(cover[2])}, {um(cover[3])})")
    else:
        detail = f"no obstruction within {PIN_KEEPOUT} nm of any of the {len(lef_pins)} pins on its layer"
    result("pin clearance", not touched, detail)

    # Reserved bands, as the floorplan makes them and as the layout holds them
    bands = [(x, 0, min(x + band_tracks * pitch, width), height) for x in range(0, width, period_tracks * pitch)]
    laid = sorted(design["blockages"].get(reserved, []))
    tracks = design["m7_tracks"]
    if tracks is None:
        result("reserved bands", False, f"the DEF has no {reserved} track grid")
    else:
        origin, count, step = tracks
        positions = [origin + index * step for index in range(count)]
        inside = [sum(1 for x in positions if band[0] < x < band[2]) for band in bands]
        blocked = [box for box in macro["obstructions"].get(reserved, []) if any(overlaps(box, band) for band in bands)]
        problems = []
        if laid != bands:
            problems.append(f"the DEF holds {len(laid)} {reserved} blockages that are not the {len(bands)} planned bands")
        if blocked:
            box = blocked[0]
            problems.append(f"{len(blocked)} obstructions in a band, such as ({um(box[0])}, {um(box[1])}) ({um(box[2])}, {um(box[3])})")
        share = sum(inside) / len(positions)
        result("reserved bands", not problems,
               "; ".join(problems) if problems else
               f"{len(bands)} bands of {reserved}, {sum(inside)} of {len(positions)} tracks ({100 * share:.1f}%), no obstruction in them")

    # Every other area of the signal layers obstructed
    for layer in COVERED_LAYERS:
        exempt = [(box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE, box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE)
                  for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        if layer == reserved:
            exempt += bands
        covers = macro["obstructions"].get(layer, [])
        area, example = uncovered(width, height, covers, exempt)
        result(f"{layer} obstruction", area == 0,
               f"{area / 1e6:.1f} um2 open ({100 * area / (width * height):.1f}% of the die), such as "
               f"({um(example[0])}, {um(example[1])}) ({um(example[2])}, {um(example[3])})" if area
               else f"{len(covers)} rectangles cover the die{' outside the bands' if layer == reserved else ''}")

    print(f"check_abstract: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
