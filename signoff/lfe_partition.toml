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

# Partition pins, every one registered at the edge: the top floorplan leaves each bus a whole cycle
# of wire between a register at the inside corner and the partition's pin register
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[power]
workload = "test=virus"
# each bank SRAM counts its 3.2 mW accessed-every-cycle figure: the Liberty view gives about 2.42 mW
macro_mw.fakeram_256x128 = 0.78

[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
