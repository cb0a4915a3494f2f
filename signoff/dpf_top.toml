# ============================================================================
# dpf_top.toml  Sign-off configuration of the engine top level
# ============================================================================

include = ["signoff/dpf_top.limits.toml", "signoff/dpf_top.common.toml"]
design  = "designs/dpf_top.json"

[files]
synth = "build/top/synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"
