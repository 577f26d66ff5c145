# Partition layout helpers

source [file join [file dirname [info script]] settings.tcl]

# Read the kit's cell views
proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Open an earlier stage with its constraints
proc open_stage {stage} {
  global build_dir slow_libs macro_libs sdc_files platform_dir signal_layers clock_layers
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  file mkdir $build_dir/reports
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "stage: wrote $build_dir/$stage.odb and .def"
}

# Tell whether a name fits one of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
