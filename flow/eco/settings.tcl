# ECO settings

# Start
# The base's routed top, as make rebuilds it, and the edit list that the cone comparison writes. The
# ECO's added cells take its prefix, and its new registers keep their names from synthesis.
set eco_base $::env(LFE_ECO_BASE)
set eco_edits $::env(LFE_BUILD)/cones/edits.tsv
set eco_prefix $::env(LFE_ECO_PREFIX)
set eco_new_registers $::env(LFE_ECO_NEW_REGISTERS)

# Clock and scan
# A leaf net takes at most eco_leaf_sinks new registers, and a chain at most eco_chain_flops, so that the
# new load and length spread (Design review, HW-7 and HW-8).
set eco_leaf_sinks 8
set eco_chain_flops 6

# Placement
# New cells are placed in passes from the release's pins inward, at most this many.
set eco_place_passes 50

# Repair
# The ECO's own bars are setup of +85 ps at SS in the functional mode and hold of +5 ps at FF in both modes.
# Repair aims a little above them, and takes only the new cells and the nets that the edit touched.
set eco_setup_target 85.0
set eco_hold_target 5.0
set eco_setup_margin 90.0
set eco_hold_margin 7.0
