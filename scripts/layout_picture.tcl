# Layout picture

# Read the kit, the extra views and the layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the grid and wiring so that cells and macros show
# PICTURE_HIDE names other layers to hide, such as M1 alone to show a routed layout's wires.
set hidden_layers {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
  set hidden_layers [split $::env(PICTURE_HIDE)]
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
