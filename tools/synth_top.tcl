# Top synthesis

# Name the design and its limits
# The partitions are black boxes, timed by their slow view, which the make rule passes among the macro
# views ahead of the next-hop SRAMs' view.
set top lfe_top
set slvt_limit_pct 28
set extra_dont_use {}
set black_boxes {lfe_partition}

# Keep the reset bypass cells
# Each reset synchronizer's test-mode bypass is an instantiated AND-OR cell, and a second one gates the
# handshake outputs. They stay cells of their own, so that the reset pin reaches the registers and the
# outputs only through them and never folds into their reset logic.
set kept_cells {*reset_sync*u_bypass*}

source [file join [file dirname [info script]] synth_block.tcl]

# Write what the layout estimate rests on
report_estimate -path_count 4 > $out/reports/estimate.rpt
