# ============================================================================
# dpf_top_eco.toml  Sign-off configuration of the patched top, release 1.2
# ============================================================================

include = ["signoff/dpf_top.limits.toml", "signoff/dpf_top.common.toml"]
name    = "dpf_top_eco"
design  = "build/eco/dpf_top.json"

# The patched RTL synthesized, and release 1.1's final top with the counter
# restart patch (make eco)
[files]
synth = "build/eco/synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# Only the patch's cells and nets may differ from release 1.1's final top
[frozen]
start = "build/top/final.odb"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
