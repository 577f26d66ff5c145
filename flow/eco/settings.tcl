# High-water ECO settings

# Start
# The release's routed top, as make rebuilds it, and the edit list that the cone comparison writes.
set hw_base $::env(LFE_ECO_BASE)
set hw_edits $::env(LFE_BUILD)/cones/edits.tsv
set hw_prefix eco_hw_

# Clock and scan
# A leaf net takes at most hw_leaf_sinks new registers, and a chain at most hw_chain_flops, so that the
# new load and length spread (Design review, HW-7 and HW-8).
set hw_leaf_sinks 8
set hw_chain_flops 6

# Placement
# New cells are placed in passes from the release's pins inward, at most this many.
set hw_place_passes 50

# Repair
# The ECO's own bars are setup of +85 ps at SS in the functional mode and hold of +5 ps at FF in both modes.
# Repair aims a little above them, and takes only the new cells and the nets that the edit touched.
set hw_setup_target 85.0
set hw_hold_target 5.0
set hw_setup_margin 90.0
set hw_hold_margin 7.0
