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
