# Laburnum-LFE top with the high-water ECO
include = ["signoff/lfe_top.limits.toml", "signoff/lfe_top.common.toml"]
design = "designs/lfe_top_high_water.json"

[files]
synth = "build/lfe_top_high_water/synth/lfe_top.v"
def = "build/lfe_top_high_water/final/lfe_top.def"
gds = "build/lfe_top_high_water/final/lfe_top.gds"

# Release 1.1.1's top as make rebuilds it
# The ECO clocks its new registers (u_config.high_water*, u_config.region_high_water) from the tree's
# leaves, which the clock tree item counts, and removes only the gates of the six replaced cones that drive
# nothing once those registers take their new cones, which the placement item counts. The gates are those
# of the ECO's report build/lfe_top_high_water/reports/1_removed.txt, copied here by hand. The ECO's other
# new cells (eco_hw_*) move and remove nothing, so no item counts them.
[frozen]
start = "build/lfe_top/final/lfe_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.high_water*", "u_config.region_high_water*",
  "_48583_", "_48584_", "_48593_", "_48594_", "_48597_", "_48598_", "_48599_", "_48600_", "_48609_",
  "_48610_", "_48611_", "_48629_", "_48630_", "_48640_", "_48641_", "_48664_", "_48705_", "_48706_",
  "_48721_", "_48722_", "_48737_", "_48738_", "_71695_"
]
reason = "the high-water ECO's new registers on the clock tree, and the dead gates of the six replaced cones"

# The ECO's own targets
# Setup keeps 85 ps at the slow corner in the functional mode and hold 5 ps at the fast corner in both
# modes. The cells added stay within 1.5 times the cells that synthesis adds for the patch, against the
# release's synthesized top of 41,754 cells.
[[goal]]
figure = "setup_slack_ns"
min = 0.085

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "eco_cells_over_budget"
value = "cells_added - 1.5 * (synth_cells - 41754)"
max = 0
