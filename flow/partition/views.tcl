# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
set view $::env(LFE_VIEW)
set source $::env(LFE_VIEW_SOURCE)
set views_dir [dict get $view_dirs $source]
file mkdir $views_dir

# Pick the database
# The placed views let the top start before the partition is routed. Their clocks are ideal, so their
# arcs hold no insertion delay. The final views come from the routed and filled database, with the tree's
# latency in every arc.
if {$source eq "placed"} {
  set database $build_dir/8_detail_place.odb
} elseif {$source eq "final"} {
  set database $build_dir/final/$design.odb
  set ::clock_tree_built 1
} else {
  error "views: no source $source"
}

if {$view eq "abstract"} {
  # Read the partition
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $database

  # Write the abstract
  # The top sees the signal pins on M4, the M6 straps as supply pins, and M1 to M6 blocked over the whole
  # partition. The placed partition has no signal wires yet, but the routed one uses every one of these
  # layers.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef from $database"

  # Open the margin on the pin edge
  # The abstract blocks every used layer over the whole outline, so the block on each layer that the
  # floorplan keeps out of the margin is cut back to the core's east edge.
  set core_right [format %.3f [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]]
  set handle [open $views_dir/$design.lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0} {
    error "views: the abstract has no obstructions"
  }
  set head [string range $text 0 $obstructions-1]
  set tail [string range $text $obstructions end]
  foreach layer $pin_edge_open_layers {
    if {[regsub "(\n    LAYER $layer ;\n +RECT +\[-0-9.\]+ \[-0-9.\]+ )\[-0-9.\]+( \[-0-9.\]+ ;)" $tail "\\1$core_right\\2" tail] != 1} {
      error "views: no single $layer obstruction to cut back in the abstract"
    }
    puts "views: $layer open from $core_right um to the pin edge"
  }
  set handle [open $views_dir/$design.lef w]
  puts -nonewline $handle $head$tail
  close $handle

  # Write the netlist with the final abstract
  if {$source eq "final"} {
    write_verilog $views_dir/$design.v
    puts "views: wrote $views_dir/$design.v"

    # Write the scan chains in their order
    lassign [scan_chain_entries] entries labels noun
    write_scan_chains $entries $labels $noun $views_dir/${design}_scan_chains.txt
    puts "views: wrote $views_dir/${design}_scan_chains.txt"
  }
} elseif {$view in $view_corners} {
  # Read one corner
  # With several corners loaded in one session, every view would get the slow corner's clock to output.
  foreach lib [concat [dict get $corner_libs $view] $macro_libs] {
    read_liberty $lib
  }
  read_db $database

  # Read the constraints
  # The constraints leave the ports' driving cell out while LFE_VIEW is set, since a timing model can count
  # it into every arc from an input, the clock's included.
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # Estimate or extract the wires
  if {$source eq "placed"} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_spef $views_dir/${design}_$view.spef
    puts "views: wrote $views_dir/${design}_$view.spef"
  }

  # Write the timing view
  set lib $views_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  puts "views: wrote $lib from $database at the $view corner"

  # Record the insertion delay that the top balances to
  # The arrivals count from the clock pin, with the constraints' derates and no driving cell.
  if {$source eq "final"} {
    record_clock_insertion $build_dir/reports/clock_insertion.txt $view
  }
} elseif {$view in {func shift}} {
  if {$source ne "final"} {
    error "views: the constraints of a mode come from the final database only"
  }

  # Read the slow corner with the extracted wires
  # The port delays count from the mean register clock arrival, so the wires are read before the
  # constraints.
  foreach lib [concat [dict get $corner_libs slow] $macro_libs] {
    read_liberty $lib
  }
  read_db $database
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

  # Read the mode's constraints as sign-off reads them
  # Sign-off times the ports with their driving cell, so LFE_VIEW is cleared for this session.
  set ::env(SIGNOFF_MODE) $view
  unset ::env(LFE_VIEW)
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # Write the constraints resolved
  # The file sources nothing. Each port delay names the register clock pin that it counts from.
  set constraints $views_dir/${design}_$view.sdc
  write_sdc -no_timestamp $constraints
  puts "views: wrote $constraints for the $view mode"
} else {
  error "views: no view $view"
}
