#!/bin/bash
# ===========================================================================
# run.sh : compile and run the back-end unit benches with Icarus
# ===========================================================================

set -e
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/backend}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl="rtl/slot_switch.sv rtl/map_store.sv rtl/hop_control.sv rtl/register_port.sv
     rtl/control_registers.sv rtl/downlink_pipe.sv rtl/sram_256x32.sv rtl/sync_cell.sv rtl/reset_sync.sv
     $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# ---------------------------------------------------------------------------
# Switch, maps, hops and registers
# ---------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s tb_switch -o "$build/tb_switch.vvp" tests/unit/backend/tb_switch.sv $rtl
vvp -n "$build/tb_switch.vvp" | tee "$build/tb_switch.log"

# ---------------------------------------------------------------------------
# Register port at the real clock ratio, and with clk slower than reg_clk
# ---------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s tb_register_port -o "$build/tb_register_port.vvp" tests/unit/backend/tb_register_port.sv $rtl
vvp -n "$build/tb_register_port.vvp" | tee "$build/tb_register_port.log"
vvp -n "$build/tb_register_port.vvp" +clk_half=31.0 | tee "$build/tb_register_port_slow.log"
vvp -n "$build/tb_register_port.vvp" +clk_half=200.0 | tee "$build/tb_register_port_very_slow.log"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

failed=0
for log in tb_switch tb_register_port tb_register_port_slow tb_register_port_very_slow; do
  if ! grep -q "^RESULT PASS" "$build/$log.log"; then
    echo "FAIL $log"
    failed=1
  fi
done
exit $failed
