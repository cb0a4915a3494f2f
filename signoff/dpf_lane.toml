# ============================================================================
# dpf_lane.toml  Sign-off configuration of the pointing lane partition
# ============================================================================

include = "signoff/dpf_lane.limits.toml"
design  = "designs/dpf_lane.json"

[files]
synth = "build/lane/synth.v"
odb   = "build/lane/final.odb"
gds   = "build/lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpf_lane.shift.sdc"]

# Port budgets from flat timing of the routed top (constraints/dpf_lane.common.sdc).
# The first entry holds the smallest budgets (cal_ in, scan_out out), which
# the named entries raise.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 8.5]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name     = "in_*"
input_ns = [0.0, 6.5]

[[timing.port]]
name     = "vtx_*"
input_ns = [0.0, 3.5]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 10.5]

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 9.0]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 9.0]

# Memories of the top level, for the bench that tests the lane in place
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# Bench of the lane at its own ports, where the flags between results show
[[extra_bench]]
top      = "dpf_lane_tb"
files    = ["tb/dpf_model.sv", "tb/dpf_stim.sv", "tb/dpf_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Activity of the sustained workload, while every stream carries a cluster in every cycle
[power]
workload = "test=workload,seed=1"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement, and functional mode holds scan_en and test_mode low"

# Test mode
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane takes the top's synchronized core reset and has no reset synchronizer to bypass, so the port stands only in the partition's port list"
