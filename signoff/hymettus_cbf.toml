# ===========================================================================
# hymettus_cbf.toml : sign-off configuration of the flat block
# ===========================================================================

include = ["signoff/hymettus_cbf.limits.toml", "signoff/hymettus_cbf.common.toml"]
design  = "design.json"
patience = 6

# The flow's build folder; another run's folder by -D layout=build/NAME
[vars]
layout = "build/hymettus_cbf"

[files]
synth = "$layout/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"
