# Timing at one sign-off corner

# Extract a layout's wires as sign-off does
# The router's own extraction ignores cut resistances set on the technology, reads 13% more capacitance on
# the median net, and gave partition pins at the top up to 21 ps more hold slack than sign-off. The wires
# therefore come from OpenROAD's extractor on the layout's DEF, with the rules file and the via
# resistances of the platform's setRC.tcl. That file gives them in kohm a cut (V1 to V3
# 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3). It gives V9 none, and V9 carries only supply.
proc extract_signoff_parasitics {def spef} {
  global platform_dir tech_lef cell_lefs macro_lefs
  set cuts {}
  set handle [open $platform_dir/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      lappend cuts $layer [format %.4g [expr {$kilohms * 1000.0}]]
    }
  }
  close $handle
  if {![llength $cuts]} {
    error "signoff corner: no via resistance in $platform_dir/setRC.tcl"
  }

  # Write the extraction script
  set script [file rootname $spef]_extract.tcl
  set handle [open $script w]
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $handle [list read_lef $lef]
  }
  puts $handle [list read_def $def]
  foreach {layer ohms} $cuts {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $handle [list write_spef $spef.new]
  close $handle

  # Run the extractor
  set extractor [expr {[info exists ::env(SIGNOFF_EXTRACTOR)] ? $::env(SIGNOFF_EXTRACTOR) : "openroad"}]
  set log [file rootname $spef]_extract.log
  file delete -force $spef.new
  if {[catch {exec $extractor -no_splash -no_init -threads 1 -exit $script > $log 2>@1} message]} {
    error "signoff corner: extraction failed ($message), see $log"
  }
  if {![file exists $spef.new] || [file size $spef.new] == 0} {
    error "signoff corner: extraction wrote no SPEF, see $log"
  }
  file rename -force $spef.new $spef
  puts "signoff corner: extracted $def to $spef with cut resistances $cuts"
}

# Open a stage at one corner as sign-off times it
# Only the named corner is loaded, since with two corners the port delays count from a reference register
# chosen over both, which gave the key inputs 6 ps more hold slack than sign-off. The wires are read before
# the constraints, whose port delays count from the mean register clock arrival, and again once the shift
# scene exists, which has no wires until then. A level without shift constraints of its own reads its one
# file in each mode with SIGNOFF_MODE set, as sign-off does. The wires are extracted once for each saved
# database, and both corners share them. The database must hold a clock tree.
proc open_signoff_corner {stage corner {modes {func shift}}} {
  global build_dir corner_libs macro_corner_libs sdc_files platform_dir signal_layers clock_layers timing_scenes
  set ::clock_tree_built 1
  define_corners $corner
  foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_corner_libs $corner]] {
    read_liberty -corner $corner $lib
  }
  set database $build_dir/$stage.odb
  read_db $database

  # Extract the wires unless this database has them
  set folder $build_dir/signoff_corner
  file mkdir $folder
  set name [string map {/ _} $stage]
  set spef $folder/$name.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    write_def $folder/$name.def
    extract_signoff_parasitics $folder/$name.def $spef
  }
  read_spef $spef

  # Read each mode's constraints
  set held [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
  foreach mode $modes {
    set files [expr {$mode eq "shift" && [info exists ::shift_sdc_files] ? $::shift_sdc_files : $sdc_files}]
    set ::env(SIGNOFF_MODE) $mode
    foreach sdc $files {
      read_sdc -mode $mode $sdc
    }
  }
  if {$held eq ""} {
    unset ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $held
  }
  set timing_scenes $corner
  if {"shift" in $modes} {
    define_scene ${corner}_shift -mode shift \
      -liberty [concat [dict get $corner_libs $corner] [dict get $macro_corner_libs $corner]]
    lappend timing_scenes ${corner}_shift
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef $spef

  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  file mkdir $build_dir/reports
  puts "signoff corner: $stage at $corner, scenes $timing_scenes"
}
