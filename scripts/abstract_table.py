#!/usr/bin/env python3
"""Outline, pins, M7 bands and supply straps of a LEF abstract, as a table, and a check of a
built abstract against such a table.

    abstract_table.py write LEF [SOURCE] > TABLE
    abstract_table.py check LEF TABLE

The table holds the macro's size, every pin shape with its direction, use and layer, the
obstructions on M7 (which leave the reserved bands open) and on M8 (the straps). The check
fails on any row that is missing, added or changed."""

import re
import sys

OBSTRUCTION_LAYERS = ("M7", "M8")


class InputError(Exception):
    pass


def rows(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(str(error))
    macros = re.findall(r"^MACRO (\S+)\s*$", text, flags=re.M)
    if len(macros) != 1:
        raise InputError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if not size:
        raise InputError(f"{path} gives no SIZE")
    found = [("size", size.group(1), size.group(2))]

    pins = 0
    for match in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction or not use:
            raise InputError(f"pin {name} has no DIRECTION or USE")
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise InputError(f"pin {name}: unreadable shape '{line.strip()}'")
                found.append(("pin", name, direction.group(1), use.group(1), layer, *words[1:]))
                shapes += 1
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise InputError(f"pin {name}: {words[0]} shapes are not read")
        if not shapes:
            raise InputError(f"pin {name} has no shape")
        pins += 1
    if pins != len(re.findall(r"^  PIN ", text, flags=re.M)):
        raise InputError(f"{path}: some PIN blocks were not read")

    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, flags=re.M | re.S)
    if not obstruction:
        raise InputError(f"{path} has no OBS")
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in OBSTRUCTION_LAYERS:
            if len(words) != 5:
                raise InputError(f"unreadable obstruction '{line.strip()}'")
            found.append(("obs", layer, *words[1:]))
    for layer in OBSTRUCTION_LAYERS:
        if not any(row[0] == "obs" and row[1] == layer for row in found):
            raise InputError(f"{path} has no obstruction on {layer}")
    return found


def normal(row):
    # Coordinates compare as numbers, so that 1.07 and 1.070 are one figure.
    return tuple(f"{float(word):.4f}" if re.fullmatch(r"-?[\d.]+", word) else word for word in row)


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("write", "check") or len(sys.argv) not in ((3, 4) if sys.argv[1] == "write" else (4,)):
        print("usage: abstract_table.py write LEF [SOURCE] | check LEF TABLE")
        return 2
    try:
        built = rows(sys.argv[2])
        if sys.argv[1] == "write":
            source = sys.argv[3] if len(sys.argv) == 4 else sys.argv[2].split("/")[-1]
            print(f"# Outline, pins, M7 bands and supply straps of {source}, written by scripts/abstract_table.py")
            for row in sorted(built):
                print("\t".join(row))
            return 0
        table = []
        for number, line in enumerate(open(sys.argv[3]), 1):
            if line.startswith("#") or not line.strip():
                continue
            table.append(tuple(line.rstrip("\n").split("\t")))
        if not table:
            raise InputError(f"{sys.argv[3]} holds no rows")
    except (InputError, OSError) as error:
        print(f"abstract table: FAIL {error}")
        return 1

    built_set = {normal(row) for row in built}
    table_set = {normal(row) for row in table}
    missing = sorted(table_set - built_set)
    added = sorted(built_set - table_set)
    kinds = {}
    for row in table:
        kinds[row[0]] = kinds.get(row[0], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    if missing or added:
        for row in missing[:20]:
            print("abstract table: missing from the LEF: " + " ".join(row))
        for row in added[:20]:
            print("abstract table: not in the table: " + " ".join(row))
        print(f"abstract table: FAIL {len(missing)} rows missing and {len(added)} added against {sys.argv[3]} ({summary})")
        return 1
    print(f"abstract table: pass, {sys.argv[2]} equals {sys.argv[3]} ({summary})")
    return 0


sys.exit(main())
