# Partition tapcells

source [file join [file dirname [info script]] common.tcl]
open_stage 2_pins

# Place taps and end caps
# The same halo as the floorplan's keeps the cut rows as they are.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $min_row_width

save_stage 3_tapcell
