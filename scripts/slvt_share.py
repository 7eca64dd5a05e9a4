#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF, against the specification's limit of 28%.

Every standard cell counts, taps and fill aside; macros are not cells.
"""
import re
import sys

LIMIT = 0.28
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"slvt_share: {error}")
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"slvt_share: {path} has no COMPONENTS section")

counts = {"SL": 0, "L": 0, "R": 0}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match or SKIP.match(master):
        continue
    counts[match.group(1)] += 1

total = sum(counts.values())
if not total:
    sys.exit(f"slvt_share: no standard cells in {path}")
share = counts["SL"] / total
print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%, limit {100 * LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
