# Laburnum-LFE top sign-off
include = ["signoff/lfe_top.limits.toml", "signoff/lfe_top.common.toml"]
design = "designs/lfe_top.json"

[files]
synth = "build/lfe_top/synth/lfe_top.v"
def = "build/lfe_top/final/lfe_top.def"
gds = "build/lfe_top/final/lfe_top.gds"
