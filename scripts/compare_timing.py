#!/usr/bin/env python3
"""Port slack through the timing model against flat timing, per corner and port group."""

import sys
from pathlib import Path

# Largest difference in ps between model and flat slack that passes. With a buffer at each
# clock pin the model reads every port group within 0.8 ps of flat timing (runs/clock_entry.rst).
# A model of another corner is off by tens of ps.
TOLERANCE = 5.0

# The resets have bounded paths only and are shown with the bounds.
GROUPS = ("west", "east", "ring", "test")
CHECKS = ("setup", "hold")


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    rows = []
    references = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "#":
                header = words[1:3]
            elif words[0] == "path":
                group, check, kind, clock, bound, slack = words[1:7]
                rows.append({"group": group, "check": check, "kind": kind, "clock": clock,
                             "bound": bound, "slack": float(slack), "ends": " ".join(words[7:])})
            elif words[0] == "reference":
                references[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError(words[0])
        except ValueError as error:
            raise TableError(f"{path}:{number}: cannot read '{line}' ({error})")
    if header is None:
        raise TableError(f"{path} has no header line")
    return header, rows, references


# The SDC counts every port delay from the clock's arrival at one register of the block, chosen
# near the mean. The model has no registers, so its port delays count from the clock pin. Its
# rows are moved by that register's arrival, late for setup and early for hold, which puts both
# sides on the same reference and leaves only the model's own error.
def moved(row, references):
    if row["clock"] not in references:
        raise TableError(f"no reference arrival of {row['clock']} in the flat table")
    early, late = references[row["clock"]]
    shift = late if row["check"] == "setup" else early
    toward = 1 if (row["kind"] == "output") == (row["check"] == "setup") else -1
    return row["slack"] + toward * shift


def worst(rows, group, check, bound, value):
    chosen = [row for row in rows if row["group"] == group and row["check"] == check and row["bound"] == bound]
    if not chosen:
        return None
    row = min(chosen, key=value)
    return value(row), row["ends"]


def main():
    if len(sys.argv) != 3:
        print("usage: compare_timing.py MODEL_TABLE FLAT_TABLE")
        return 2
    model_path, flat_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        model_header, model_rows, _ = read_table(model_path)
        flat_header, flat_rows, references = read_table(flat_path)
        if model_header[0] != "model" or flat_header[0] != "flat" or model_header[1] != flat_header[1]:
            raise TableError(f"tables of {' '.join(model_header)} and {' '.join(flat_header)} do not pair")
        corner = flat_header[1]
        failures = []
        for group in GROUPS:
            for check in CHECKS:
                model = worst(model_rows, group, check, "clocked", lambda row: moved(row, references))
                flat = worst(flat_rows, group, check, "clocked", lambda row: row["slack"])
                if model is None or flat is None:
                    side = "model" if model is None else "flat"
                    failures.append(f"{group} {check}: no port path on the {side} side")
                    print(f"{corner:8} {group:5} {check:5} {'none' if model is None else f'{model[0]:9.2f}':>9} "
                          f"{'none' if flat is None else f'{flat[0]:9.2f}':>9}  FAIL")
                    continue
                difference = model[0] - flat[0]
                passed = abs(difference) <= TOLERANCE
                if not passed:
                    failures.append(f"{group} {check}: model {model[0]:.2f} ps, flat {flat[0]:.2f} ps")
                print(f"{corner:8} {group:5} {check:5} {model[0]:9.2f} {flat[0]:9.2f} {difference:+7.2f}  "
                      f"{'pass' if passed else 'FAIL'}  {flat[1]}")

        # Paths under the crossing and reset bounds (set_max_delay -ignore_clock_latency)
        # The model's check arcs hold the capture clock latency, which these bounds leave out,
        # so the model reads them that much better. They are shown and not judged.
        for group in GROUPS + ("reset",):
            model = worst(model_rows, group, "setup", "bounded", lambda row: moved(row, references))
            flat = worst(flat_rows, group, "setup", "bounded", lambda row: row["slack"])
            if model is None and flat is None:
                continue
            if model is None or flat is None:
                failures.append(f"{group} bounded: a path on one side only")
                continue
            print(f"{corner:8} {group:5} bound {model[0]:9.2f} {flat[0]:9.2f} {model[0] - flat[0]:+7.2f}  "
                  f"shown  {flat[1]}")
    except TableError as error:
        print(f"compare_timing: {error}")
        return 1

    for failure in failures:
        print(f"compare_timing: {failure}")
    print(f"compare_timing: {corner} {len(failures)} failed (tolerance {TOLERANCE} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
