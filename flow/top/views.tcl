# Top views for chip integration

source [file join [file dirname [info script]] common.tcl]
set view $::env(LFE_VIEW)
set source $::env(LFE_VIEW_SOURCE)
if {$source ne "final"} {
  error "views: the top writes views from its final database only, not from $source"
}
set views_dir $build_dir/views
file mkdir $views_dir
set database $build_dir/final/$design.odb
set view_corners {slow typical fast}

if {$view eq "abstract"} {
  # Read the top
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $database

  # Write the abstract
  # The signal pins lie on M3 and M4, and each supply net is a pin on every layer that carries it, from the
  # rails to the M9 mesh. Every layer that the top uses is blocked.
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Free the notch in the abstract
  # The tool blocks the whole die, but the parser fills the notch and reaches the key pins on its edges.
  # Each obstruction is cut to the L, which keeps the part left of the notch and the part below it.
  set outline [find_outline]
  lassign [dict get $outline notch] notch_left notch_bottom
  lassign [dict get $outline die] die_width die_height
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstructions 0
  set cut 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1

      # Draw the L on the OVERLAP layer
      # A placer takes a rectilinear block's shape from its OVERLAP obstruction and the rectangle of SIZE
      # otherwise, so this polygon lets the chip place the parser in the notch. The technology LEF must
      # define the OVERLAP layer, or a reader drops the polygon and keeps the rest.
      lappend kept $line "    LAYER OVERLAP ;" [format "      POLYGON  0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
        $die_width $die_width $notch_bottom $notch_left $notch_bottom $notch_left $die_height $die_height]
      continue
    } elseif {$in_obstructions && [string trim $line] eq "END"} {
      set in_obstructions 0
    }
    if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
      lappend kept $line
      continue
    }
    if {$right <= $notch_left || $top <= $notch_bottom} {
      lappend kept $line
      continue
    }
    if {$left < $notch_left} {
      lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left $bottom $notch_left $top]
    }
    if {$bottom < $notch_bottom} {
      lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($left, $notch_left)}] $bottom \
        $right $notch_bottom]
    }
    incr cut
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts [format "views: wrote %s from %s, %d obstructions cut at the notch from %.3f %.3f, OVERLAP drawn as the L" \
    $lef $database $cut $notch_left $notch_bottom]

  # Write the netlist
  write_verilog $views_dir/$design.v
  puts "views: wrote $views_dir/$design.v"

  # Write the scan chains in their order
  lassign [scan_chain_entries] entries labels noun
  write_scan_chains $entries $labels $noun $views_dir/${design}_scan_chains.txt
  puts "views: wrote $views_dir/${design}_scan_chains.txt"
} elseif {$view in $view_corners} {
  # Read one corner
  # With several corners loaded in one session, every view would get the slow corner's clock to output.
  # The partitions' timing views of the same corner stand in for their logic.
  foreach lib [concat [dict get $corner_libs $view] [dict get $macro_corner_libs $view]] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1

  # Read the constraints without the ports' driving cell
  # The timing model would count the driving cell into every arc from an input, and the chip drives the
  # pins itself. The top's constraints set it unconditionally, so each file is read from a copy that
  # leaves those lines out.
  set sdc_dir $build_dir/views_sdc
  file mkdir $sdc_dir
  foreach sdc $sdc_files {
    set handle [open $sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set copy $sdc_dir/[file tail $sdc]
    set handle [open $copy w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "views: read $sdc without its [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"
    read_sdc $copy
  }

  # Extract the wires
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  write_spef $views_dir/${design}_$view.spef
  puts "views: wrote $views_dir/${design}_$view.spef"

  # Write the timing view
  set lib $views_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  puts "views: wrote $lib from $database at the $view corner"
} elseif {$view in {func shift}} {
  # Read the slow corner with the extracted wires
  # The port delays and the bounds from the ports count from the mean register clock arrival, so the
  # wires are read before the constraints.
  foreach lib [concat [dict get $corner_libs slow] [dict get $macro_corner_libs slow]] {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

  # Read the mode's constraints as sign-off reads them, driving cell included
  foreach sdc [expr {$view eq "func" ? $sdc_files : $shift_sdc_files}] {
    read_sdc $sdc
  }

  # Write the constraints resolved
  # The file sources nothing. Each port delay names the register clock pin that it counts from, and each
  # bound from a port holds the slow corner's mean clock arrival as a number.
  set constraints $views_dir/${design}_$view.sdc
  write_sdc -no_timestamp $constraints
  puts "views: wrote $constraints for the $view mode"
} else {
  error "views: no view $view"
}
