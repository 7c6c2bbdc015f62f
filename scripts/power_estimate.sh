#!/bin/bash
# ===========================================================================
# power_estimate.sh : workload power estimate of one flow checkpoint
# ===========================================================================

set -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
  echo "FAIL power-estimate: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/power_estimate.sh LEVEL_BUILD_DIR CHECKPOINT"
level_dir=$(realpath -e "$1" 2>/dev/null) || fail "level folder $1 does not exist"
checkpoint=$2
level=$(basename "$level_dir")

threads=4
corner=typ_1p20V_25C
bench_top=hymettus_cbf_tb
minimum_annotated=0.95
began=$(date +%s.%N)

# Results folder, bench test and SAIF scope, which a run may override
build=$(realpath -m "${ESTIMATE_DIR:-build/estimate}/$level/$checkpoint")
bench_test=${ESTIMATE_TEST:-workload}
scope=${ESTIMATE_SCOPE:-$bench_top/dut}
mkdir -p "$build"
steps=$build/steps.txt
: > "$steps"

# Each step's wall time goes to the log and to steps.txt
step_start() {
  step_name=$1
  step_began=$(date +%s.%N)
  echo "power-estimate: $step_name"
}

step_end() {
  awk -v name="$step_name" -v began="$step_began" -v ended="$(date +%s.%N)" \
    'BEGIN { printf "%-12s %8.1f s\n", name, ended - began }' | tee -a "$steps"
}

# ---------------------------------------------------------------------------
# Tools, settings and inputs
# ---------------------------------------------------------------------------

step_start settings
for tool in openroad yosys verilator make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# The level's flow settings, as the Makefile reads them, one a line
level_settings=""
[ -f "derivative/$level/settings.mk" ] && level_settings="-f derivative/$level/settings.mk"
names="PLATFORM_DIR SRAM_DIR SRAM SDC_FILE CLK_PERIOD FILL_CELLS
       MIN_ROUTING_LAYER MAX_ROUTING_LAYER ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER"
settings=$({ echo "print:"; for name in $names; do printf '\t@echo "%s=$(%s)"\n' $name $name; done; } |
  make --no-print-directory -s -f flow/settings.mk $level_settings -f - DESIGN="$level" BUILD_DIR="$level_dir" print) \
  || fail "cannot read the flow settings"
for name in $names; do
  value=$(sed -n "s/^$name=//p" <<< "$settings")
  [ -n "$value" ] || fail "the flow settings give no $name"
  export "$name=$value"
done

# Parasitics by stage: the tree checkpoint is routed globally here, and a
# routed one brings its typical extraction.
database=$level_dir/$checkpoint.odb
case $checkpoint in
  5_3_cts) spef="" ;;
  6_*)     spef=$level_dir/$checkpoint.spef ;;
  *)       fail "checkpoint $checkpoint is neither the clock tree (5_3_cts) nor routed (6_*)" ;;
esac

source_dir=$level_dir/source
bench=$source_dir/tb/$bench_top.sv
cases=$source_dir/tests/cases
stdcell_lib=$PLATFORM_DIR/lib/sg13g2_stdcell_$corner.lib
sram_lib=$SRAM_DIR/lib/${SRAM}_$corner.lib
sram_models="$SRAM_DIR/verilog/$SRAM.v $SRAM_DIR/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
clock_gate_model=tests/scan/sg13g2_slgcp_1.v
for file in "$database" "$level_dir/$checkpoint.sdc" $spef "$bench" "$cases/manifest.hex" "$SDC_FILE" \
            "$stdcell_lib" "$sram_lib" $sram_models "$clock_gate_model" "$PLATFORM_DIR/setRC.tcl" \
            scripts/power_estimate.tcl scripts/power_estimate_main.cpp; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
echo "power-estimate: $level at $checkpoint, parasitics ${spef:-from global routing}, results in $build"
step_end

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

step_start netlist
netlist=$build/netlist.v
cat > "$build/netlist.tcl" <<EOF
read_liberty $stdcell_lib
read_liberty $sram_lib
read_db $database
write_verilog -remove_cells {$FILL_CELLS} $netlist
EOF
openroad -exit -no_init -no_splash -threads $threads "$build/netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -n 20 "$build/netlist.log"; fail "cannot write the netlist of $database"; }
[ -s "$netlist" ] || fail "no netlist from $database"
step_end

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Models come from the typical Liberty file. It gives no function for the
# integrated clock gate, whose model is the scan bench's.
step_start models
cells=$build/cells.v
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; proc; opt_clean; write_verilog -noattr $cells" \
  > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; fail "no cell models from $stdcell_lib"; }
step_end

# ---------------------------------------------------------------------------
# Bench model
# ---------------------------------------------------------------------------

# Instance names such as _24829_ begin with an underscore, which Verilator
# leaves out of a trace unless told. The SRAM's inner array is left out.
# The model's code is compiled without optimization: at -O1 the compiler
# takes about ten minutes on each trace file and on the bench's coroutine,
# and the runs are short.
step_start verilate
cat > "$build/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "*/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
EOF
sources="$build/trace.vlt scripts/power_estimate_main.cpp $bench $netlist $cells $clock_gate_model $sram_models"
options="--cc --exe --build --timing --trace-saif --trace-underscore
         -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
         -DFUNCTIONAL --timescale 1ns/1ps --top-module $bench_top -j $threads
         -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1"
stamp=$({ cat $sources; echo $options; verilator --version; } | sha256sum | cut -d ' ' -f 1)
model=$build/obj/bench
if [ ! -x "$model" ] || [ "$(cat "$build/obj/sources.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$build/obj"
  echo "power-estimate: building the model, log in $build/verilate.log"
  verilator $options --Mdir "$build/obj" -o bench $sources > "$build/verilate.log" 2>&1 \
    || { grep -E "%Error" "$build/verilate.log" | head -n 20; tail -n 5 "$build/verilate.log"; fail "the model did not build"; }
  echo "$stamp" > "$build/obj/sources.sha"
fi
step_end

# ---------------------------------------------------------------------------
# Workload runs
# ---------------------------------------------------------------------------

# The bench reads its cases from build/LEVEL/source, relative to where it
# runs.
run_dir=$build/run
mkdir -p "$run_dir/build"
ln -sfn "$level_dir" "$run_dir/build/$level"
plusargs="+test=$bench_test +seed=1 +period_ns=$CLK_PERIOD"

# One figure of a run's log, present exactly once, into the variable figure
figure() {
  figure=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2")
  [ "$(wc -w <<< "$figure")" -eq 1 ] || fail "$2 gives the figure $1 $(wc -w <<< "$figure") times"
}

check_run() {
  local status=$1 log=$2
  grep -E "^(BENCH|FAIL|%Error)" "$log"
  [ "$status" -eq 0 ] || fail "the bench exited with $status, see $log"
  grep -q "^BENCH PASS$" "$log" || fail "the bench did not pass on the netlist, see $log"
}

# The first run finds the window, the second records activity over it.
step_start window
(cd "$run_dir" && "$model" $plusargs) > "$build/window.log" 2>&1
check_run $? "$build/window.log"
figure workload_from_ns "$build/window.log"
from=$figure
figure workload_to_ns "$build/window.log"
to=$figure
[ "$to" -gt "$from" ] || fail "the window $from to $to ns is empty"
echo "power-estimate: window $from to $to ns"
step_end

step_start activity
saif=$build/activity.saif
rm -f "$saif"
(cd "$run_dir" && "$model" $plusargs +saif_file="$saif" +saif_from_ns=$from +saif_to_ns=$to) \
  > "$build/activity.log" 2>&1
check_run $? "$build/activity.log"
figure workload_from_ns "$build/activity.log"
[ "$figure" = "$from" ] || fail "the traced run moved the window's start"
figure workload_to_ns "$build/activity.log"
[ "$figure" = "$to" ] || fail "the traced run moved the window's end"
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$saif")
timescale=$(sed -n 's/^(TIMESCALE \(.*\))$/\1/p' "$saif")
[ "$timescale" = "1ps" ] && [ "$duration" = "$(( (to - from) * 1000 ))" ] \
  || fail "$saif covers $duration of $timescale, not the window's $((to - from)) ns"
step_end

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

step_start power
rm -f "$build/instances.tsv" "$build/clock_cells.txt" "$build/summary.txt"
ESTIMATE_THREADS=$threads ESTIMATE_OUT=$build ESTIMATE_DB=$database ESTIMATE_SPEF=$spef \
ESTIMATE_CHECKPOINT_SDC=$level_dir/$checkpoint.sdc ESTIMATE_SDC=$root/$SDC_FILE \
ESTIMATE_LIB=$stdcell_lib ESTIMATE_SRAM_LIB=$sram_lib ESTIMATE_SAIF=$saif ESTIMATE_SCOPE=$scope \
ESTIMATE_MINIMUM_ANNOTATED=$minimum_annotated ESTIMATE_WINDOW="$from $to" ESTIMATE_CHECKPOINT=$checkpoint \
  openroad -exit -no_init -no_splash -threads $threads scripts/power_estimate.tcl > "$build/power.log" 2>&1
status=$?
grep -E "^(FAIL|Error|\[ERROR)" "$build/power.log"
[ $status -eq 0 ] || fail "the power step exited with $status, see $build/power.log"
if grep -E "^\[WARNING STA-[0-9]+\].*not found" "$build/power.log"; then
  fail "the constraints name objects that the netlist lacks"
fi
for file in instances.tsv summary.txt; do
  [ -s "$build/$file" ] || fail "the power step wrote no $file"
done
step_end

step_name=total
step_began=$began
step_end

cat "$build/summary.txt"
echo "PASS power-estimate: $level at $checkpoint, $(awk '$1 == "total_mw" { print $2 }' "$build/summary.txt") mW"
