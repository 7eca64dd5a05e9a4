#!/usr/bin/env bash
# Runs each landing check, keeps going after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "lock, design and bench:make -s bench"
  "register clear unit test:make -s regs-test"
  "wrong versions fail their named runs:make -s wrong-versions"
  "wrong-version check on its bad inputs:make -s wrong-versions-bad"
  "flow through global placement:make -s place"
  "equivalence of the placed netlist:make -s equivalence"
  "early sign-off on the placed layout:make -s early"
  "floorplan and scan targets:make -s check-floorplan"
  "SLVT share:make -s check-slvt"
  "compact flow through global placement:make -s place OUTLINE=compact"
  "equivalence of the compact placed netlist:make -s equivalence OUTLINE=compact"
  "early sign-off on the compact placed layout:make -s early OUTLINE=compact"
  "compact floorplan and scan targets:make -s check-floorplan OUTLINE=compact"
  "compact SLVT share:make -s check-slvt OUTLINE=compact"
  "SRAM corner derates from the kit:python3 scripts/sram_derates.py constraints/clocks.sdc constraints/sram_checks.sdc"
  "design files of both grades:python3 scripts/check_design_files.py design.json design_900mhz.json"
  "constraint files of every stage and mode:make -s check-constraints"
  "constraint check on its bad inputs:make -s check-constraints-bad"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name="${step%%:*}"
  command="${step#*:}"
  start=$(date +%s)
  echo "=== $name: $command"
  if $command; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "=== $name: $result in $(( $(date +%s) - start )) s"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
