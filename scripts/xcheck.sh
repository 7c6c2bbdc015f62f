#!/bin/bash
# ===========================================================================
# xcheck.sh : four-state reset check of RTL and netlist
# ===========================================================================

set -o pipefail
cd "$(dirname "$0")/.."

build=${CHECK_DIR:-build/checks}/xcheck
rtl=${XCHECK_RTL:-rtl}
bench=${XCHECK_BENCH:-tests/xcheck/xcheck_tb.sv}
netlist=${XCHECK_NETLIST:-build/hymettus_cbf/1_synth.v}
cycles=${XCHECK_CYCLES:-4000}
mkdir -p "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Icarus reports every unsupported specify construct of the cell models and
# every part select in an always_comb. Those lines are left out of the tail
# shown when compilation fails.
run() {
  local name=$1
  shift
  echo "xcheck $name"
  if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/$name.vvp" "$bench" "$@" \
       $models > "$build/$name.compile.log" 2>&1; then
    grep -v -e "sorry: ifnone" -e "sorry: constant selects" "$build/$name.compile.log" | tail -n 20
    echo "FAIL xcheck $name: compilation failed"
    return 1
  fi
  vvp -n "$build/$name.vvp" +cycles="$cycles" > "$build/$name.log" 2>&1
  local status=$?
  grep -E "^(xcheck|XCHECK)" "$build/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/$name.log"; then
    echo "FAIL xcheck $name: see $build/$name.log"
    return 1
  fi
  echo "PASS xcheck $name"
}

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

failed=0
rm -f "$build"/*.vvp
run rtl -I"$rtl" "$rtl"/*.sv || failed=1

# ---------------------------------------------------------------------------
# Synthesized netlist
# ---------------------------------------------------------------------------

# The synthesized netlist has no clock tree. Behind a tree, the kit's models
# lose bits in Icarus, since their Q has no delay.
if [ -f "$netlist" ]; then
  run netlist "$netlist" || failed=1
else
  echo "FAIL xcheck netlist: $netlist is not built"
  failed=1
fi

exit $failed
