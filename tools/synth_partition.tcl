# Partition synthesis

# Name the design and its limits
# The partition has no synchronizer, so a flop with an asynchronous reset has no place in it. Barring that
# cell stops such RTL here, since no scan flop of the kit has an asynchronous reset.
set top lfe_partition
set slvt_limit_pct 28
set extra_dont_use {DFFASRHQNx1_*}
set black_boxes {}
set kept_cells {}

source [file join [file dirname [info script]] synth_block.tcl]
