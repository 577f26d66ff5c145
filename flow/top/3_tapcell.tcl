# Top tapcells

source [file join [file dirname [info script]] common.tcl]
open_stage 2_pins

# Place taps and end caps
# The same halo and row width as the floorplan's keep the cut rows as they are.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_row_width

save_stage 3_tapcell
