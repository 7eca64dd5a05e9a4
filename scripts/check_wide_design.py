#!/usr/bin/env python3
"""The wide derivative's design file must be the base's with its bitmap files, bank macro and
one stuck-bit run swapped, so that the locked bench runs the same tests on both widths."""

import json
import re
import sys

# Base file and the wide file that takes its place; the wide collar joins after the base one
SWAPS = {
    "rtl/scf_sram_256x128.v": "rtl/scf_sram_256x256.v",
    "rtl/scf_vbm_bank.v": "rtl/scf_vbm_bank_wide.v",
    "rtl/scf_vbm.v": "rtl/scf_vbm_wide.v",
}
ADDED_AFTER = {"rtl/scf_bist_collar.v": "rtl/scf_bist_collar_wide.v"}
BANK_MACROS = ("fakeram_256x128", "fakeram7_256x256")
WIDE_BANKS = 4
NARROW_BITS = 128


def fail(message):
    print("wide design file: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_wide_design.py DESIGN DESIGN_WIDE")
try:
    base, wide = (json.load(open(path)) for path in sys.argv[1:])
except (OSError, ValueError) as error:
    fail(str(error))

expected_files = []
for name in base.get("files", []):
    expected_files.append(SWAPS.get(name, name))
    if name in ADDED_AFTER:
        expected_files.append(ADDED_AFTER[name])
if wide.get("files") != expected_files:
    fail("the RTL files are not the base's with the wide bitmap, bank, wrapper and collar in place")

expected_macros = [BANK_MACROS[1] if name == BANK_MACROS[0] else name for name in base.get("macros", [])]
if wide.get("macros") != expected_macros:
    fail(f"the macros {wide.get('macros')} are not the base's with {BANK_MACROS[1]} for {BANK_MACROS[0]}")

base_runs = base.get("bench", {}).get("plusargs", [])
wide_runs = wide.get("bench", {}).get("plusargs", [])
if len(base_runs) != len(wide_runs):
    fail(f"{len(wide_runs)} bench runs against the base's {len(base_runs)}")
changed = [(old, new) for old, new in zip(base_runs, wide_runs) if old != new]
if len(changed) != 1:
    fail(f"{len(changed)} bench runs differ from the base's, where only the bank stuck-bit run may")
old, new = changed[0]
pattern = r"\+test=bist \+stuck_macro=u_vbm\.g_bank\[(\d+)\] \+stuck_word=(\d+) \+stuck_bit=(\d+)"
base_match, wide_match = re.fullmatch(pattern, old), re.fullmatch(pattern, new)
if not base_match or not wide_match:
    fail(f"the changed run '{new}' is not a bank stuck-bit run in place of one")
bank, word, bit = (int(value) for value in wide_match.groups())
if bank >= WIDE_BANKS or word > 255 or not NARROW_BITS <= bit <= 255:
    fail(f"the stuck bit names bank {bank}, word {word}, bit {bit}, not a wide bank's bit above {NARROW_BITS - 1}")

rest_base = {key: value for key, value in base.items() if key not in ("files", "macros", "bench")}
rest_wide = {key: value for key, value in wide.items() if key not in ("files", "macros", "bench")}
bench_base = {key: value for key, value in base.get("bench", {}).items() if key != "plusargs"}
bench_wide = {key: value for key, value in wide.get("bench", {}).items() if key != "plusargs"}
if rest_base != rest_wide or bench_base != bench_wide:
    keys = sorted(key for key in set(rest_base) | set(rest_wide) if rest_base.get(key) != rest_wide.get(key))
    keys += sorted("bench." + key for key in set(bench_base) | set(bench_wide) if bench_base.get(key) != bench_wide.get(key))
    fail("the files differ beyond the bitmap, in " + ", ".join(keys))
print(f"wide design file: the base's with the wide bitmap files and {BANK_MACROS[1]}, and its stuck-bit run on "
      f"bank {bank}, word {word}, bit {bit}")
