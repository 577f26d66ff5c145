# Laburnum-LFE partition sign-off
include = "signoff/lfe_partition.limits.toml"
design = "designs/lfe_partition.json"

[files]
synth = "build/lfe_partition/synth/lfe_partition.v"
def = "build/lfe_partition/final/lfe_partition.def"
gds = "build/lfe_partition/final/lfe_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfe_partition.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[power]
workload = "test=virus"
# each bank SRAM counts its 3.2 mW accessed-every-cycle figure: the Liberty view gives about 2.42 mW
macro_mw.fakeram_256x128 = 0.78

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
