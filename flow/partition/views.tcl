# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
set view $::env(LFE_VIEW)
set stage 8_detail_place
file mkdir $views_dir

if {$view eq "abstract"} {
  # Read the placed partition
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $build_dir/$stage.odb

  # Write the abstract
  # The top sees the signal pins on M4, the M6 straps as supply pins, and M1 to M6 blocked over the whole
  # partition. The placement alone has no signal wires yet, but the routed partition will use every one of
  # these layers.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef from $stage"
} elseif {$view in $view_corners} {
  # Read one corner
  # With several corners loaded in one session, every view would get the slow corner's clock to output.
  foreach lib [concat [dict get $corner_libs $view] $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb

  # Read the constraints
  # The constraints leave the ports' driving cell out while LFE_VIEW is set, since the timing model would
  # count it into every arc from an input.
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Write the timing view
  estimate_parasitics -placement
  set lib $views_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  puts "views: wrote $lib from $stage at the $view corner"
} else {
  error "views: no view $view"
}
