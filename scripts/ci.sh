#!/usr/bin/env bash
# Runs each landing check, keeps going after a failure, and prints one summary line
#
# The checks run in four lanes side by side, each lane's steps in order. The two bench lanes
# take four processes each, and the two layout lanes the flow's pinned eight threads, of which
# most steps use one or two.
set -uo pipefail
cd "$(dirname "$0")/.."

bench_lane=(
  "lock, design and bench:make -s bench SIGNOFF_JOBS=4"
  "register clear unit test:make -s regs-test"
  "wrong versions fail their named runs:make -s wrong-versions"
  "wrong-version check on its bad inputs:make -s wrong-versions-bad"
  "SRAM corner derates from the kit:python3 scripts/sram_derates.py constraints/clocks.sdc constraints/sram_checks.sdc"
  "design files of both grades:python3 scripts/check_design_files.py design.json design_900mhz.json"
  "wide derivative's design file:make -s check-wide-design"
  "wide design file check on its bad input:make -s check-wide-design-bad"
  "constraint files of every stage and mode:make -s check-constraints"
  "constraint check on its bad inputs:make -s check-constraints-bad"
)

wide_bench_lane=(
  "wide derivative's lock, design and bench:make -s bench OUTLINE=wide SIGNOFF_JOBS=4"
  "wide BIST collar against the base collar:make -s collar-test"
  "collar test on its bad input:make -s collar-test-bad"
  "scan wait bound against its rule:make -s scan-wait-test"
  "scan wait test on its bad input:make -s scan-wait-test-bad"
  "RTL outputs in four states:make -s rtl-ports-test"
  "RTL output test on its bad input:make -s rtl-ports-test-bad"
  "RTL lint:make -s lint"
  "RTL lint on its bad input:make -s lint-bad"
)

layout_lane=(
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
)

wide_layout_lane=(
  "wide flow through global placement:make -s place OUTLINE=wide"
  "equivalence of the wide placed netlist:make -s equivalence OUTLINE=wide"
  "early sign-off on the wide placed layout:make -s early OUTLINE=wide"
  "wide floorplan and scan targets:make -s check-floorplan OUTLINE=wide"
  "wide SLVT share:make -s check-slvt OUTLINE=wide"
)

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# One lane: its steps in order into its own log, and one result line a step
run_lane() {
  local lane=$1
  shift
  local step name command start result
  for step in "$@"; do
    name="${step%%:*}"
    command="${step#*:}"
    start=$(date +%s)
    echo "=== $name: $command" >> "$logs/$lane.log"
    if $command >> "$logs/$lane.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    echo "=== $name: $result in $(( $(date +%s) - start )) s" >> "$logs/$lane.log"
    echo "$result	$lane	$name	$(( $(date +%s) - start ))" >> "$logs/$lane.results"
  done
}

start=$(date +%s)
run_lane bench "${bench_lane[@]}" &
run_lane wide_bench "${wide_bench_lane[@]}" &
run_lane layout "${layout_lane[@]}" &
run_lane wide_layout "${wide_layout_lane[@]}" &
wait

passed=0
failed=0
expected=$(( ${#bench_lane[@]} + ${#wide_bench_lane[@]} + ${#layout_lane[@]} + ${#wide_layout_lane[@]} ))
for lane in bench wide_bench layout wide_layout; do
  echo "##### lane $lane"
  cat "$logs/$lane.log"
done
for lane in bench wide_bench layout wide_layout; do
  while IFS=$'\t' read -r result _ name seconds; do
    echo "ci: $result $lane: $name in $seconds s"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < <(cat "$logs/$lane.results" 2>/dev/null)
done

# A step that left no result line counts as failed
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((expected - passed - failed)) steps left no result"
  failed=$((expected - passed))
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
