#!/usr/bin/env bash
# ===========================================================================
# run_ci.sh : runs the landing checks and counts the results
# ===========================================================================

set -uo pipefail
threads="${NUM_THREADS:-8}"
config=signoff/hymettus_cbf.toml
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# Reference model
step model python3 model/test_model.py

# Documents parse as reStructuredText
step docs /usr/bin/python3 scripts/check_docs.py

# Test inputs regenerated from the model equal the committed ones
step cases bash -c 'python3 tests/make_cases.py && git diff --exit-code --stat -- tests/cases'

# Function group of the sign-off: lock, design, bench and mutants on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function

# Bench and coverage of each ECO revision's patched RTL
step eco-rounding make eco-bench ECO=rounding ECO_BENCH_JOBS="$threads"
step eco-hop_guard make eco-bench ECO=hop_guard ECO_BENCH_JOBS="$threads"

# Flow through placement, with its own checks on constraints, macros and supplies
step flow make ci-flow NUM_THREADS="$threads"

# Constraints and taps on the placed database
step early signoff run "$config" --early build/hymettus_cbf/placed.odb -j "$threads" --out build/signoff/ci-early

# Floorplan and scan targets
step floorplan make check-floorplan NUM_THREADS="$threads"

# Derivative at 8 taps: patched sources, function group, flow through
# placement, constraints and taps, floorplan and scan targets
t8_config=signoff/hymettus_cbf_t8.toml
step t8-source make t8-source
step t8-function signoff run "$t8_config" --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-t8-function
step t8-flow make t8-ci-flow NUM_THREADS="$threads"
step t8-early signoff run "$t8_config" --early build/hymettus_cbf_t8/placed.odb -j "$threads" --out build/signoff/ci-t8-early
step t8-floorplan make t8-check-floorplan NUM_THREADS="$threads"

# Guard and sticky bits kept, and no unknown control output after reset
step keep make check-keep
step xcheck make xcheck

# The two checks above fail on a netlist with one fault put in
step selftest env SELFTEST_CASES="keep xcheck" make check-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
