# Top layout helpers

source [file join [file dirname [info script]] settings.tcl]

# Read the kit's views and the partition's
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
  global build_dir slow_libs macro_libs sdc_files platform_dir
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  file mkdir $build_dir/reports
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "stage: wrote $build_dir/$stage.odb and .def"
}

# Find the instances of a master, in the order of the number that ends their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the L from the placed partitions
# The outline is not stored as a shape, so each stage finds it again: W and H from the partition master,
# the corner tile below P1 and left of P2, the notch from the inside corner to the die's far corner, and
# the horizontal arm's bottom and top.
proc find_outline {} {
  global partition_master
  set block [ord::get_db_block]
  set partitions [instances_of $partition_master]
  set master [[lindex $partitions 0] getMaster]
  set die [$block getDieArea]
  set p1 [[lindex $partitions 1] getBBox]
  set p2 [[lindex $partitions 2] getBBox]
  dict set outline tile [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
  dict set outline die [list [to_microns [$die xMax]] [to_microns [$die yMax]]]
  dict set outline corner [list [to_microns [$p2 xMin]] [to_microns [$p1 yMin]]]
  dict set outline arm [list [to_microns [$p2 yMin]] [to_microns [$p2 yMax]]]
  dict set outline notch [list [to_microns [$p2 xMin]] [to_microns [$p1 yMin]] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
  return $outline
}
