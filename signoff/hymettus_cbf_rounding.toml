# ===========================================================================
# hymettus_cbf_rounding.toml : sign-off of the rounding ECO revision
# ===========================================================================

include = ["signoff/hymettus_cbf.limits.toml", "signoff/hymettus_cbf.common.toml"]
design  = "$layout/design.json"
patience = 6

# The ECO's build folder, which holds the patched sources, and the database
# that the ECO started from
[vars]
layout = "build/eco_rounding"
start  = "build/hymettus_cbf"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen parts
# ---------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the rounding change adds gates at the format stage only; ports, pins, outline and clock tree stay as routed"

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
