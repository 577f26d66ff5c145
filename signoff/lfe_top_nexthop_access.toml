# Laburnum-LFE top with the high-water and next-hop access ECOs
include = ["signoff/lfe_top.limits.toml", "signoff/lfe_top.common.toml"]
design = "designs/lfe_top_nexthop_access.json"

[files]
synth = "build/lfe_top_nexthop_access/synth/lfe_top.v"
def = "build/lfe_top_nexthop_access/final/lfe_top.def"
gds = "build/lfe_top_nexthop_access/final/lfe_top.gds"

# The high-water top as make rebuilds it
# The ECO clocks its new register (u_nexthop.read_stale) from a leaf of the tree, which the clock tree item
# counts, and removes only gates that drive nothing once the changed register and macro inputs take their
# new cones and the moved nets' loads their new drivers, which the placement item counts. The gates are
# those of the ECO's report build/lfe_top_nexthop_access/reports/1_removed.txt, copied here by hand. The
# ECO's other new cells (eco_nh_*) move and remove nothing, so no item counts them.
[frozen]
start = "build/lfe_top_high_water/final/lfe_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_nexthop.read_stale*", "_43011_", "_43121_", "_43140_", "_43166_", "_47231_", "_47233_", "_47241_",
  "_47245_", "_47247_", "_47249_", "_47257_", "_47259_", "_47261_", "_47263_", "_47265_", "_47273_",
  "_47277_", "_47283_", "_47287_", "_47289_", "_47291_", "_47294_", "_59411_", "_70907_", "_71648_",
  "_71682_", "_59398_", "_59402_", "_59406_", "_59410_", "_72124_", "hold11202", "_43164_", "hold11696",
  "_72148_", "_72058_", "_70902_", "_70905_", "_70909_", "_47251_", "_47253_", "_47255_", "_47267_",
  "_47269_", "_47271_", "_47275_", "_47279_", "_47281_", "_47285_", "_47235_", "_47293_", "_47237_",
  "_47239_", "_47243_", "_47296_", "_47298_", "_47300_", "hold11179", "hold11178", "hold11167",
  "hold11177", "hold11169", "hold11174", "hold11163", "hold11161", "hold11694", "hold11196", "hold11237",
  "hold11232", "hold11242", "hold11243", "hold11194", "hold11195", "hold11197", "hold11578", "hold11586",
  "hold11707", "hold11580", "hold11188", "hold11708", "hold11186", "hold11187", "hold11394",
  "rebuffer3380", "hold11157", "hold11156", "hold11166", "hold11164", "hold11158", "hold11165",
  "hold11162", "hold11159", "_70522_", "_70524_", "_70529_", "_70534_", "_70536_", "_70540_", "_71647_",
  "_47222_", "hold11389", "_72147_", "_72057_", "_47295_", "_47297_", "_47299_", "_43019_", "_43021_",
  "_43023_", "_43025_", "_43027_", "_43029_", "_43031_", "_43033_", "_43015_", "_43104_", "_43106_",
  "_43108_", "_43110_", "_43112_", "_43114_", "_43116_", "_43118_", "_43100_", "hold11185", "hold11132",
  "hold11189", "hold11569", "hold11184", "hold11574", "hold11576", "hold11700", "_43012_", "hold11698",
  "_43147_", "_43149_", "_43151_", "_43153_", "_43155_", "_43157_", "_43159_", "_70523_", "_70528_",
  "_70533_", "_70535_", "_70539_", "_47221_", "_43162_", "_43018_", "_43020_", "_43022_", "_43024_",
  "_43026_", "_43028_", "_43030_", "_43032_", "_43103_", "_43105_", "_43107_", "_43109_", "_43111_",
  "_43113_", "_43115_", "_43117_", "_43125_", "hold11131", "_43129_", "_43131_", "hold11563", "_43135_",
  "_43137_", "hold11183", "_43145_", "_43146_", "_43148_", "_43150_", "_43152_", "_43154_", "_43156_",
  "_43158_", "_70525_", "_70532_", "_70521_", "_70531_", "_70537_", "_43017_", "_43102_", "_43124_",
  "_43127_", "_43128_", "_43130_", "_43133_", "_43134_", "_43136_", "_43139_", "_43144_", "_43143_",
  "_70520_", "_70530_", "_70519_", "_43126_", "_43132_", "_43138_", "_70527_", "_70518_", "_43123_",
  "rebuffer3142", "_70526_"
]
reason = "the next-hop access ECO's new register on the clock tree, and the dead gates of the replaced cones"

# The ECO's own targets
# Setup keeps 85 ps at the slow corner in the functional mode and hold 5 ps at the fast corner in both
# modes. The cells added stay within 1.5 times the cells that synthesis adds for the patch, against the
# high-water top's synthesized 41,965 cells.
[[goal]]
figure = "setup_slack_ns"
min = 0.085

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "eco_cells_over_budget"
value = "cells_added - 1.5 * (synth_cells - 41965)"
max = 0
