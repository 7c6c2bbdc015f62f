#!/bin/bash
# ===========================================================================
# selftest_checks.sh : each own check must fail on a broken input
# ===========================================================================

# Every case below breaks one thing in a copy of a built file and runs the
# check on the copy. The case passes only if the check then exits non-zero
# and prints a FAIL line. SELFTEST_CASES names the cases to run (default:
# all); each needs the file that it breaks:
#   keep     1_synth.v           the guard flop of I removed
#   xcheck   1_synth.v           the reset of reg_ack tied off
#   scan     6_final.v           the scan input of one chain's flop tied low
#   targets  reports/clocks_6_final_{slow,fast}.txt, 6_final.odb
#                                one SRAM clock offset moved out of the window
#   format   6_final.odb         a bar of 7.2 ns, above any slack in a period
#   grid     6_final.odb         one macro moved by a site, against the original
#   abstract handoff/*.lef, *.lib, *.v, *.spef
#                                the slow corner's model timed at the fast corner

set -o pipefail
cd "$(dirname "$0")/.."

design=hymettus_cbf
flow_build=${BUILD_DIR:-build/$design}
work=${CHECK_DIR:-build/checks}/selftest
cases=${SELFTEST_CASES:-keep xcheck scan targets format grid abstract}
mkdir -p "$work"

passed=0
failed=0

# expect_failure NAME LOG PATTERN COMMAND...: the command must fail, with a
# FAIL line that matches PATTERN, the fault put in
expect_failure() {
  local name=$1 log=$2 pattern=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep "FAIL" "$log" | grep -q -- "$pattern"; then
    echo "PASS selftest $name: the check failed on the broken input ($(grep FAIL "$log" | grep -m1 -- "$pattern" | cut -c1-120))"
    passed=$((passed + 1))
  else
    echo "FAIL selftest $name: the check did not fail on the broken input (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# need FILE: a missing input fails the case
need() {
  if [ ! -f "$1" ]; then
    echo "FAIL selftest: $1 is not built"
    failed=$((failed + 1))
    return 1
  fi
}

for case in $cases; do
  case $case in
    keep)
      need "$flow_build/1_synth.v" || continue
      # The instance statement of the guard flop of I goes.
      python3 - "$flow_build/1_synth.v" "$work/keep.v" <<'PY' || { failed=$((failed + 1)); continue; }
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"\n\s*sg13g2_\w+\s+\\u_slot_switch\.guard_i\S*\s*\(.*?\);", re.S)
broken, count = pattern.subn("", text, count=1)
if count != 1:
    sys.exit("no guard_i instance in " + sys.argv[1])
open(sys.argv[2], "w").write(broken)
PY
      expect_failure keep "$work/keep.log" "guard_i" \
        env CHECK_DIR="$work/keep_dir" make -s check-keep-netlist KEEP_NETLIST="$work/keep.v"
      ;;
    xcheck)
      need "$flow_build/1_synth.v" || continue
      # reg_ack's flop loses its reset, so it starts unknown.
      python3 - "$flow_build/1_synth.v" "$work/xcheck.v" <<'PY' || { failed=$((failed + 1)); continue; }
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_register_port\.reg_ack\S*\s*\(.*?)\.RESET_B\([^()]*\)", re.S)
broken, count = pattern.subn(r"\1.RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit("no reg_ack flop with a reset in " + sys.argv[1])
open(sys.argv[2], "w").write(broken)
PY
      expect_failure xcheck "$work/xcheck.log" "reg_ack" \
        env CHECK_DIR="$work/xcheck_dir" XCHECK_NETLIST="$work/xcheck.v" bash scripts/xcheck.sh
      ;;
    scan)
      need "$flow_build/6_final.v" || continue
      # The first scan flop whose SCD comes from a net gets a constant 0.
      python3 - "$flow_build/6_final.v" "$work/scan.v" <<'PY' || { failed=$((failed + 1)); continue; }
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(sg13g2_sdfrbpq_\d\s+\S+\s*\((?:(?!\);).)*?)\.SCD\([^()]*\)", re.S)
broken, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit("no scan flop in " + sys.argv[1])
open(sys.argv[2], "w").write(broken)
PY
      expect_failure scan "$work/scan.log" "chain" \
        env CHECK_DIR="$work/scan_dir" SCAN_NETLIST="$work/scan.v" bash scripts/scan_shift.sh
      ;;
    targets)
      need "$flow_build/reports/clocks_6_final_slow.txt" || continue
      need "$flow_build/reports/clocks_6_final_fast.txt" || continue
      # The first SRAM line of the slow table is set to 0.2 ns early.
      sed '0,/^SRAM slow/s/^\(SRAM slow \+[^ ]\+ \+\)[-0-9.]\+ ns$/\1-0.200 ns/' \
        "$flow_build/reports/clocks_6_final_slow.txt" > "$work/clocks_slow.txt"
      if cmp -s "$flow_build/reports/clocks_6_final_slow.txt" "$work/clocks_slow.txt"; then
        echo "FAIL selftest targets: no SRAM line changed"
        failed=$((failed + 1))
        continue
      fi
      macro=$(sed -n 's/^SRAM slow \+\([^ ]\+\) .*/\1/p' "$flow_build/reports/clocks_6_final_slow.txt" | head -n 1)
      expect_failure targets "$work/targets.log" "SRAM clock offset.*outside: $macro" \
        env CHECK_DIR="$work/targets_dir" \
        TARGETS_CLOCK_REPORTS="$work/clocks_slow.txt $flow_build/reports/clocks_6_final_fast.txt" \
        make -s check-targets
      ;;
    format)
      need "$flow_build/6_final.odb" || continue
      expect_failure format "$work/format.log" "format stage" \
        env CHECK_DIR="$work/format_dir" FORMAT_MIN_SLACK=7.2 make -s check-format
      ;;
    grid)
      need "$flow_build/6_final.odb" || continue
      # The first macro moves one site east in a copy of the database.
      cat > "$work/grid_break.tcl" <<TCL
read_db $flow_build/6_final.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + 480}] \$y
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/grid_broken.odb
TCL
      openroad -exit -no_init -no_splash "$work/grid_break.tcl" > "$work/grid_break.log" 2>&1 \
        || { echo "FAIL selftest grid: no broken copy, see $work/grid_break.log"; failed=$((failed + 1)); continue; }
      expect_failure grid "$work/grid.log" "frozen-grid macros" \
        env FROZEN_START="$flow_build/6_final.odb" FROZEN_FINAL="$work/grid_broken.odb" \
        openroad -exit -no_init -no_splash scripts/check_frozen_grid.tcl
      ;;
    abstract)
      views=${HANDOFF_DIR:-$flow_build/handoff}
      need "$views/$design.lef" || continue
      need "$views/${design}_slow.lib" || continue
      need "$views/${design}_fast.spef" || continue
      # The fast corner's wrapper reads the slow corner's model.
      expect_failure abstract "$work/abstract.log" "abstract fast" \
        make -s check-abstract HANDOFF_DIR="$views" ABSTRACT_CORNERS=fast \
        ABSTRACT_LIB_fast="$views/${design}_slow.lib" ABSTRACT_CHECK_DIR="$work/abstract_dir"
      ;;
    *)
      echo "FAIL selftest: unknown case $case"
      failed=$((failed + 1))
      ;;
  esac
done

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
