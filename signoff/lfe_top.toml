# Laburnum-LFE top sign-off
include = "signoff/lfe_top.limits.toml"
design = "designs/lfe_top.json"

[files]
synth = "build/lfe_top/synth/lfe_top.v"
def = "build/lfe_top/final/lfe_top.def"
gds = "build/lfe_top/final/lfe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_top_func.sdc", "constraints/lfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfe_top_shift.sdc", "constraints/lfe_top.sdc"]

[[macro]]
name = "lfe_partition"
lef = "build/lfe_partition/views/lfe_partition.lef"
gds = "build/lfe_partition/final/lfe_partition.gds"
lib = { slow = "build/lfe_partition/views/lfe_partition_slow.lib", typical = "build/lfe_partition/views/lfe_partition_typical.lib", fast = "build/lfe_partition/views/lfe_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[power]
workload = "test=virus"
# each next-hop SRAM already counts more than its 1.9 mW accessed-every-cycle figure in Liberty
macro_mw.fakeram_256x64 = 0.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Control crossing
# A four-phase handshake: each level comes straight from a register and passes a two-stage synchronizer
# on the other side before it is used.
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_port.cross_request", "u_config.cross_ack", "u_core_reset_sync.sync_stage_2"]
reason = "request and acknowledge levels of the control crossing, and the core's synchronized reset seen by the management side, each through lfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.cross_write", "u_mgmt_port.cross_address", "u_mgmt_port.cross_wdata"]
reason = "held stable from one mgmt_clk cycle before cross_request rises until it falls; the core captures them only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.cross_error", "u_config.cross_rdata"]
reason = "loaded only while cross_ack is low and held until it falls; the port captures them only once its synchronized acknowledge is high"

# Resets
# In shift, test_mode bypasses the synchronizers, so the core reset pin reaches the management side's
# copy of the core's reset state directly, still through its two stages.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_mgmt_port.u_core_state_sync.sync_stage_1"]
modes = ["shift"]
reason = "the core reset pin through the test-mode bypass into the management side's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized to its own clock on assertion and release by lfe_reset_sync"
