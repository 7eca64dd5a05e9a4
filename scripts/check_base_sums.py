#!/usr/bin/env python3
"""Compare a build's base netlist and final DEFs with release 3.0's checksums."""

import argparse
import hashlib
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="lines of 'sha256  path', the path under the build folder")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--only", action="append", help="a path of the table to compare, the others left out")
    args = parser.parse_args()

    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        print(f"check_base_sums: FAIL: cannot read {args.table}: {error.strerror}")
        return 1

    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            print(f"check_base_sums: FAIL: {args.table}:{number} is not 'sha256  path': {line}")
            return 1
        rows.append(match.groups())
    if args.only:
        unknown = sorted(set(args.only) - {name for _, name in rows})
        if unknown:
            print(f"check_base_sums: FAIL: {args.table} has no row for {', '.join(unknown)}")
            return 1
        left_out = [name for _, name in rows if name not in args.only]
        rows = [row for row in rows if row[1] in args.only]
        for name in left_out:
            print(f"check_base_sums: {name} left out (--only)")
    if not rows:
        print(f"check_base_sums: FAIL: {args.table} holds no checksum")
        return 1

    failures = 0
    for expected, name in rows:
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            print(f"check_base_sums: FAIL: {path} is missing")
            failures += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        actual = digest.hexdigest()
        if actual == expected:
            print(f"check_base_sums: {name} {actual[:8]}... as release 3.0")
        else:
            print(f"check_base_sums: FAIL: {name} is {actual[:8]}..., release 3.0 has {expected[:8]}...")
            failures += 1

    if failures:
        print(f"check_base_sums: FAIL, {failures} of {len(rows)} differ from release 3.0")
        return 1
    print(f"check_base_sums: PASS, {len(rows)} of {len(rows)} as release 3.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
