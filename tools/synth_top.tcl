# Top synthesis

# Name the design and its limits
# The partitions are black boxes, timed by their slow view, which the make rule passes among the macro
# views ahead of the next-hop SRAMs' view.
set top lfe_top
set slvt_limit_pct 28
set extra_dont_use {}
set black_boxes {lfe_partition}

# Keep the reset bypass cells
# Each reset synchronizer's test-mode bypass is one instantiated AND-OR cell. It stays a cell of its own, so
# that the reset pin reaches the registers only through it and never folds into their reset logic.
set kept_cells {*reset_sync*u_bypass}

source [file join [file dirname [info script]] synth_block.tcl]
