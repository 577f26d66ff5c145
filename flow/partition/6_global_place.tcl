# Partition global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_swap

# Place timing-driven
set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

save_stage 6_global_place
