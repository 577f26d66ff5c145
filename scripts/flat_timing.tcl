# Flat timing across the hierarchy

# Report a miss and leave
proc give_up {text} {
  puts "MISS $text"
  exit 1
}

# Read the run's inputs
# flat_timing.py sets these for one mode and one corner a session, since a session with several corners
# loaded mixes their clock latencies. They stay in one array, because the settings and constraints read
# below set global variables of their own.
foreach {key name} {top_netlist FLAT_TOP_NETLIST partition_netlist FLAT_PARTITION_NETLIST mode FLAT_MODE
                    corner FLAT_CORNER sdc FLAT_SDC partitions FLAT_PARTITIONS report_dir FLAT_REPORT_DIR
                    skew_limit FLAT_SKEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "cannot run: $name is not set"
  }
  set run($key) $::env($name)
}
foreach {key name} {top_spef FLAT_TOP_SPEF partition_spef FLAT_PARTITION_SPEF} {
  set run($key) [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
file mkdir $run(report_dir)
set ::env(SIGNOFF_MODE) $run(mode)

# Read the cell views of the corner
# The partition flow's settings list the kit's views of each corner. They name a build folder, which this
# script does not use.
if {![info exists ::env(LFE_BUILD)]} {
  set ::env(LFE_BUILD) $run(report_dir)
}
source flow/partition/settings.tcl
if {![dict exists $corner_libs $run(corner)]} {
  give_up "cannot run: no corner $run(corner) in flow/partition/settings.tcl"
}
set libs [concat [dict get $corner_libs $run(corner)] $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib]
foreach lib $libs {
  if {![file exists $lib]} {
    give_up "cannot run: no Liberty $lib"
  }
  read_liberty $lib
}
puts "flat: $run(mode) $run(corner), [llength $libs] Liberty files"

# Read both netlists and link the top
foreach netlist [list $run(partition_netlist) $run(top_netlist)] {
  if {![file exists $netlist]} {
    give_up "cannot run: no netlist $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design lfe_top} message]} {
  give_up "cannot link lfe_top: $message"
}
set copies [get_cells -quiet -filter "ref_name == lfe_partition" *]
set copy_names [lsort [lmap cell $copies {get_full_name $cell}]]
if {$copy_names ne [lsort $run(partitions)]} {
  give_up "partition copies [join $copy_names] are not [join $run(partitions)]"
}
puts "flat: linked lfe_top with [llength $copies] copies of lfe_partition from $run(partition_netlist)"

# Read the parasitics of each copy and of the top
# A level without them is timed without wires, so every figure is then marked as an estimate.
set run(estimate) ""
foreach spef [list $run(partition_spef) $run(top_spef)] {
  if {$spef ne "" && ![file exists $spef]} {
    give_up "cannot run: no parasitics $spef"
  }
}
if {$run(partition_spef) ne ""} {
  foreach copy $run(partitions) {
    read_spef -path $copy $run(partition_spef)
  }
  puts "flat: parasitics $run(partition_spef) in each copy"
} else {
  set run(estimate) " (estimate)"
  puts "flat: no parasitics in the partitions, so every figure below is an estimate"
}
if {$run(top_spef) ne ""} {
  read_spef $run(top_spef)
  puts "flat: parasitics $run(top_spef) at the top"
} else {
  set run(estimate) " (estimate)"
  puts "flat: no parasitics at the top, so every figure below is an estimate"
}

# Read the mode's constraints
# The port delays count from the mean register clock arrival, which the constraints measure only once the
# clock tree is marked as built. Without it they count from the ideal edge.
set ::clock_tree_built 1
foreach sdc $run(sdc) {
  if {![file exists $sdc]} {
    give_up "cannot run: no constraints $sdc"
  }
  read_sdc $sdc
}

# Derate the bank SRAMs
# The top's constraints derate its own SRAMs only. The bank SRAMs take the partition's 10% as well, since
# their Liberty view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]
puts "flat: constraints [join $run(sdc)], clocks propagated"

# Report setup and hold
set misses 0
set paths $run(report_dir)/$run(mode)_$run(corner)_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay max -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay min -fields {slew cap fanout} >> $paths
foreach {check limit} {setup max hold min} {
  set wns [worst_slack -$limit]
  set tns [total_negative_slack -$limit]
  set passed [expr {$wns >= 0}]
  incr misses [expr {!$passed}]
  puts [format "%s %s %s %s WNS %.1f ps, TNS %.1f ps%s" [expr {$passed ? "ok  " : "MISS"}] $run(mode) $run(corner) $check \
    $wns $tns $run(estimate)]
}
puts "flat: worst paths in $paths"

# Measure register clock arrivals at both levels
# The spread is that of the late rising arrival at the clock pin of every edge-triggered register of the
# clock, SRAMs aside, across the top and the four copies.
set arrivals [open $run(report_dir)/$run(mode)_$run(corner)_arrivals.tsv w]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set levels {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked $name
      continue
    }
    set level top
    foreach copy $run(partitions) {
      if {[string first "$copy/" $name] == 0} {
        set level $copy
      }
    }
    dict lappend levels $level $arrival
    puts $arrivals "$clock_name\t$level\t$name\t[format %.1f $arrival]"
  }
  if {[llength $unclocked]} {
    incr misses
    puts "MISS $run(mode) $run(corner) $clock_name: [llength $unclocked] registers without an arrival,\
      such as [lindex $unclocked 0]"
  }
  if {![dict size $levels]} {
    incr misses
    puts "MISS $run(mode) $run(corner) $clock_name: no registers"
    continue
  }
  set all {}
  foreach level [lsort [dict keys $levels]] {
    set values [lsort -real [dict get $levels $level]]
    set all [concat $all $values]
    puts [format "flat: %s %s %s at %s, %d registers, %.1f to %.1f ps" $run(mode) $run(corner) $clock_name $level \
      [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set all [lsort -real $all]
  set spread [expr {[lindex $all end] - [lindex $all 0]}]
  set passed [expr {$spread <= $run(skew_limit)}]
  incr misses [expr {!$passed}]
  puts [format "%s %s %s %s clock arrival spread %.1f ps over %d registers (%.1f to %.1f), at most %s ps%s" \
    [expr {$passed ? "ok  " : "MISS"}] $run(mode) $run(corner) $clock_name $spread [llength $all] [lindex $all 0] \
    [lindex $all end] $run(skew_limit) $run(estimate)]
}
close $arrivals

puts "flat: $run(mode) $run(corner), $misses misses"
exit [expr {$misses ? 1 : 0}]
