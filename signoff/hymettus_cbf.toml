# ===========================================================================
# hymettus_cbf.toml : sign-off configuration of the flat block
# ===========================================================================

include = "signoff/hymettus_cbf.limits.toml"
design  = "design.json"
patience = 6

[files]
synth = "build/hymettus_cbf/1_synth.v"
odb   = "build/hymettus_cbf/6_final.odb"
gds   = "build/hymettus_cbf/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hymettus_cbf_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hymettus_cbf_scan_shift.sdc"]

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
scheme = "synchroniser"
from   = ["u_register_port.request_level", "u_register_port.acknowledge_level"]
reason = "register port request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_wdata", "u_register_port.held_rdata"]
reason = "held access words, still while the request or acknowledge level that qualifies them is high"
