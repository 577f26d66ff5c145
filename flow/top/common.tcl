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

# Open a later stage at the slow and fast corners
# Hold is repaired at the fast corner and setup at the slow one, so both are loaded from the clock tree on.
# The corners must be named before any library is read.
proc open_stage_corners {stage} {
  global build_dir corner_libs macro_libs sdc_files platform_dir signal_layers clock_layers repair_corners macro_corner_libs
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_corner_libs $corner]] {
      read_liberty -corner $corner $lib
    }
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

# Tell whether a name fits one of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count a stage's cells
# Standard cells leave out SRAMs, taps, end caps and fillers. The report lists every master with its
# count after the given figures.
proc report_cells {stage figures} {
  global build_dir
  set counts {}
  set cells 0
  set slvt 0
  set taps 0
  set fillers 0
  set macros 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts $name
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
  set report [open $build_dir/reports/${stage}_cells.rpt w]
  puts $report [format "standard_cells %d" $cells]
  puts $report [format "standard_cell_area_um2 %.1f" $area]
  puts $report [format "slvt_cells %d" $slvt]
  puts $report [format "slvt_pct %.1f" $slvt_pct]
  puts $report [format "taps %d" $taps]
  puts $report [format "fillers %d" $fillers]
  puts $report [format "macros %d" $macros]
  foreach {figure value} $figures {
    puts $report [format "%s %.1f" $figure $value]
  }
  puts $report ""
  foreach name [lsort -dictionary [dict keys $counts]] {
    puts $report [format "%6d %s" [dict get $counts $name] $name]
  }
  close $report
  puts [format "cells: %d standard cells, %.1f um2, %d taps, %d fillers, %d SRAMs, SLVT %.1f%%" \
    $cells $area $taps $fillers $macros $slvt_pct]
}

# Report a stage's timing at both corners
# The report holds the worst paths of setup and hold, the electrical limits and the slack of each corner.
proc report_stage_timing {stage} {
  global build_dir report_paths repair_corners
  set timing $build_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count $report_paths -format end > $timing
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay min -group_path_count $report_paths -format end >> $timing
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  foreach corner $repair_corners {
    puts [format "timing: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Count the markers of a rule check report
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}
