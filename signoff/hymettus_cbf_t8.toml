# ===========================================================================
# hymettus_cbf_t8.toml : sign-off configuration of the derivative at 8 taps
# ===========================================================================

include = ["signoff/hymettus_cbf_t8.limits.toml", "signoff/hymettus_cbf.common.toml"]
design  = "$layout/design.json"
patience = 8

# The derivative's build folder, which holds its patched sources
[vars]
layout = "build/hymettus_cbf_t8"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"
