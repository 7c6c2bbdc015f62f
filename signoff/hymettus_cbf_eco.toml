# ===========================================================================
# hymettus_cbf_eco.toml : sign-off of the revision with both ECOs
# ===========================================================================

include = ["signoff/hymettus_cbf.limits.toml", "signoff/hymettus_cbf.common.toml"]
design  = "$layout/design.json"
patience = 6

# The ECO's build folder, which holds the patched sources, and the database
# that the ECO started from
[vars]
layout = "build/eco_hop_guard"
start  = "build/eco_rounding"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen parts
# ---------------------------------------------------------------------------

# The hop guard's three registers are new sinks on existing clock leaves.
[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_control_registers.hop_guard*", "u_slot_switch.hop_taken*", "u_slot_switch.mute_frame*"]
reason = "the hop-guard registers join existing clock leaves of at most six sinks; ports, pins, outline and the tree's own cells stay as routed"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

# At most 1% of the 45,064 cells placed in the base revision (run 13) may move.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 450
