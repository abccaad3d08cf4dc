#!/usr/bin/env bash
# The checks that run at every landing: model, bench, coverage and mutants at
# both levels, the bench of the functional ECO's patched copy, the GDS
# antenna check on its planted fault, and the flow
# through the slice's placement and the top's floorplan, each with its
# floorplan check, and the early sign-off of both levels. Prints one line per
# check and a closing count, and exits 1 if any check failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
rm -rf "$logs"
mkdir -p "$logs"
slice_results=build/aclr_slice/results/ihp-sg13g2/aclr_slice/base
top_results=build/aclr_engine/results/ihp-sg13g2/aclr_engine/base

# one check
# Runs a command with its output in a log and records its verdict.
run() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass" > "$logs/$name.verdict"
  else
    echo "FAIL" > "$logs/$name.verdict"
  fi
  echo "$(cat "$logs/$name.verdict")  $name"
}

# a check that must fail
# Passes only when the command exits non-zero and prints the expected text.
run_fault() {
  local name=$1 expected=$2
  shift 2
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "FAIL" > "$logs/$name.verdict"
  elif grep -q "$expected" "$logs/$name.log"; then
    echo "pass" > "$logs/$name.verdict"
  else
    echo "FAIL" > "$logs/$name.verdict"
  fi
  echo "$(cat "$logs/$name.verdict")  $name"
}

floorplan() {
  LEVEL=$1 ODB=$2 CONFIG=flow/$1/config.mk LIMITS=signoff/$1.limits.toml PENDING=signoff/pending \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
}

cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# model
run model_tests python3 -m pytest -q model/test_model.py
run model_cases cases_current

# function at both levels, ahead of the flow
function_checks="lock,design,bench,coverage,mutants"
run slice_function signoff run signoff/aclr_slice.toml --only "$function_checks" -j 7 \
  --out build/signoff/check_slice &
run engine_function signoff run signoff/aclr_engine.toml --only "$function_checks" -j 7 \
  --out build/signoff/check_engine &
wait

# the patched RTL and bench of release 1.5's functional ECO
if run eco_sources make eco-sources-abort_read_busy && [ "$(cat $logs/eco_sources.verdict)" = pass ]; then
  run eco_function signoff run signoff/aclr_engine_abort_read_busy.toml --only lock,design,bench -j 7 \
    --out build/signoff/check_engine_eco
fi

# GDS antenna check on its planted fault
# The fault GDS holds one bare long wire on a gate and one with a diode, so
# the check must flag exactly one net.
run antenna_fault_write klayout -b -r scripts/antenna_fault.py -rd out="$logs/antenna_fault.gds"
run_fault antenna_fault "MISS antenna_fault.antenna_gds: 1 net at" env PENDING=/dev/null \
  python3 scripts/antenna_gds.py antenna_fault "$logs/antenna_fault.gds" antenna_fault "$logs/antenna_fault" 2

# flow through the slice's placement
if run slice_place make slice-place NUM_CORES=12 && [ "$(cat $logs/slice_place.verdict)" = pass ]; then
  run slice_floorplan floorplan aclr_slice "$slice_results/3_place.odb"
  run slice_early signoff run signoff/aclr_slice.toml --early "$slice_results/3_place.odb" -j 4 \
    -D variant=base --out build/signoff/check_slice_early
  run floorplan_fault_write env LEVEL=aclr_slice ODB="$slice_results/3_place.odb" ODB_OUT="$logs/floorplan_fault.odb" \
    openroad -exit -no_init -no_splash scripts/floorplan_fault.tcl
  run_fault floorplan_fault "MISS  aclr_slice coefficient_macro" floorplan aclr_slice "$logs/floorplan_fault.odb"
  run top_floorplan_build make slice-abstract top-synth top-floorplan NUM_CORES=12 \
    SLICE_VIEWS="$PWD/$slice_results"

  # top floorplan
  # The top's chains are stitched after global placement, so the check
  # leaves them out here and says so.
  CHAINS_STITCHED=0 run top_floorplan floorplan aclr_engine "$top_results/2_floorplan.odb"
  run top_floorplan_fault_write env LEVEL=aclr_engine ODB="$top_results/2_floorplan.odb" \
    ODB_OUT="$logs/top_floorplan_fault.odb" openroad -exit -no_init -no_splash scripts/floorplan_fault.tcl
  CHAINS_STITCHED=0 run_fault top_floorplan_fault "MISS  aclr_engine channel 2" \
    floorplan aclr_engine "$logs/top_floorplan_fault.odb"
  run top_floorplan_fault_pin grep -q "^MISS  aclr_engine pin_side west" "$logs/top_floorplan_fault.log"
  run top_early signoff run signoff/aclr_engine.toml --early "$top_results/2_floorplan.odb" -j 4 \
    -D slice_views="$slice_results" -D variant=base \
    --out build/signoff/check_engine_early
fi
wait

# tally
passed=$(grep -l '^pass' "$logs"/*.verdict | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.verdict | wc -l)
for verdict in "$logs"/*.verdict; do
  if grep -q '^FAIL' "$verdict"; then
    name=$(basename "$verdict" .verdict)
    echo "--- $name"
    tail -20 "$logs/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
