# ===========================================================================
# hymettus_cbf.common.toml : implementation settings of every revision
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hymettus_cbf_func_held.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hymettus_cbf_scan_shift.sdc"]

[[mode]]
name = "scan_enable"
sdc  = ["constraints/hymettus_cbf_scan_enable.sdc"]

# The scan enable tree is timed at the functional periods and margins
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["scan_enable"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds the scan enable and test mode low"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["scan_enable"]
reason = "test mode takes every flop reset straight from its pin, past the reset synchronizers; the pins keep the one clk period bound of the constraints"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
modes  = ["func"]
reason = "test mode is held low in functional operation and changes only with both clocks stopped on the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_level", "u_register_port.acknowledge_level", "u_register_port.engaged"]
reason = "register port request, acknowledge and engaged levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata", "u_register_port.held_rdata"]
reason = "held access words, still while the request or acknowledge level that qualifies them is high"

# ---------------------------------------------------------------------------
# Port budgets of the project's own
# ---------------------------------------------------------------------------

# Both test modes keep the functional budgets, so that no port is left
# unconstrained in scan_shift or scan_enable
[[timing.port]]
name = "ddc_*"
modes = ["scan_shift", "scan_enable"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "out_*"
modes = ["scan_shift", "scan_enable"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dl_in*"
modes = ["scan_shift", "scan_enable"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "dl_out*"
modes = ["scan_shift", "scan_enable"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "hop_strobe"
modes = ["scan_shift", "scan_enable"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "reg_*"
modes = ["scan_shift", "scan_enable"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan pins are driven and strobed at 40% of their clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port meets a register of the neighbour or of the chip over a short wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has these bits; they read zero except where the ID constant sets them"

[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has these bits, so writes ignore them"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload's sustained traffic, after the maps are programmed
[power]
workload = "test=workload,seed=1"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
