# ============================================================================
# dpf_top.common.toml  Modes, ports, macros and crossings of the top
# ============================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dpf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpf_top.shift.sdc"]

# Port budgets in shift mode, where the constraints keep the functional delays
[[timing.port]]
name     = "clu*"
modes    = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name     = "vtx_*"
modes    = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = "cand_*"
modes     = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# hresetn is released on hclk by the fabric, with the AHB inputs' budget
[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Lane partition, hardened
[[macro]]
name = "dpf_lane"
lef  = "build/lane/views/dpf_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/views/dpf_lane_slow.lib", typical = "build/lane/views/dpf_lane_typical.lib", fast = "build/lane/views/dpf_lane_fast.lib" }

# Memories. Their LEFs are the flow's run-time copies (make sram-views),
# whose input pins carry the gate area that the kit's leave out, so that the
# antenna check sees the gates that the top's wires end on.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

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

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in scan shift test_mode bypasses the core reset synchronizer so that the pin controls every core register; the reset is held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "the core reset is asserted asynchronously and released through dpf_reset_sync in clk_core; hresetn is no crossing, since the fabric releases it on hclk, it reaches only the bridge's hclk registers and its release is timed at the port"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request"]
reason = "four-phase request from hclk, two flops in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.core_ack", "u_config.core_ready"]
reason = "acknowledge and core-ready flag from clk_core, two flops each in hclk reset only by hresetn"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.request_addr", "u_ahb_bridge.request_write", "u_ahb_bridge.request_wdata"]
reason = "held in the bridge while the request is high, read in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.core_rdata"]
reason = "held in the core while the acknowledge is high, taken by the bridge only after the synchronized acknowledge"

# AHB transfer type
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, so only htrans[1] (a transfer, not IDLE or BUSY) is read"
