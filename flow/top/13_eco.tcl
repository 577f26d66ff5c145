# Top ECO at the slow corner on the filled database
# The session times the slow corner alone, in both modes, on wires extracted as sign-off extracts them
# (run r45). Hold is left to the hold ECO that follows at the fast corner.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. signoff_corner.tcl]
open_signoff_corner 12_fill slow
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Report the limits and slack as found
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_before_limits.rpt
set slew_violations [sta::max_slew_violation_count]
puts [format "eco: before, setup WNS %.1f ps, %d slew violations" [worst_setup] $slew_violations]

# Find a cell's place in microns
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# Record the cells and their masters
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# List the cells that a step added or resized, with its cause
proc record_edits {cause before} {
  global edits
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend edits [list $name added $master $cause]
      incr count
    } elseif {[dict get $before $name] ne $master} {
      lappend edits [list $name resized "[dict get $before $name] to $master" $cause]
      incr count
    }
  }
  puts "eco: $count cells for $cause"
}

# Find the inputs without a port buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  set buffered 0
  foreach iterm $loads {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered && [llength $loads]} {
    lappend unbuffered $bterm
  }
}
# Judge what needs an edit
set setup_short [expr {[worst_setup] < $eco_setup_margin}]
set needs [expr {[llength $unbuffered] + $slew_violations + $setup_short}]
puts [format "eco: %d unbuffered inputs, %d slew violations, setup %s" [llength $unbuffered] \
  $slew_violations [expr {$setup_short ? "short of the $eco_setup_margin ps margin" : "met with margin"}]]

# Keep the filled database when nothing needs an edit
if {!$needs} {
  puts "eco: nothing to edit, the filled database is final"
  report_stage_timing 13
  report_cells 13 [list setup_wns_ps [worst_setup] violations 0]
  save_stage 13_eco
  exit
}

# Open the edits
# The fillers go first, so that new and resized cells find room. The incremental route keeps the wires of
# every net that no edit touches.
set old_masters [cell_masters]
set edits {}
remove_fillers
global_route -start_incremental -allow_congestion

# Buffer the inputs that lost their port buffers
set before [cell_masters]
foreach bterm $unbuffered {
  set load [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set name [string map {[ _ ] {}} [$bterm getName]]_input
  insert_buffer -buffer_cell $eco_input_buffer -buffer_name $name -net_name ${name}_net -net [$bterm getName] \
    -location [location_of $load]
}
record_edits "input without a port buffer" $before

# Repair slew and load
set before [cell_masters]
if {$slew_violations} {
  repair_design
}
record_edits "slew or load over its limit" $before

# Repair setup short of the margin
# The repair keeps every buffer, since those on ports that need hold are hold repair's.
set before [cell_masters]
if {$setup_short} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
record_edits "setup short of the margin" $before

# Write the list of edits
set handle [open $build_dir/reports/13_edits.txt w]
foreach edit $edits {
  puts $handle [join $edit "  "]
}
close $handle

# Legalize, route and fill the edits
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
foreach edit $edits {
  puts "eco: [lindex $edit 0] [lindex $edit 1] ([lindex $edit 2]), [lindex $edit 3], at [location_of [$block findInst [lindex $edit 0]]]"
}
lassign [finish_edits $moved 13] violations antennas fill_violations

# Report timing and limits on the extracted wires
set folder $build_dir/signoff_corner
write_def $folder/13_eco_routed.def
extract_signoff_parasitics $folder/13_eco_routed.def $folder/13_eco_routed.spef
read_spef $folder/13_eco_routed.spef
report_stage_timing 13
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_after_limits.rpt
set slew_violations [sta::max_slew_violation_count]
puts "eco: after, $slew_violations slew violations"
report_cells 13 [list setup_wns_ps [worst_setup] violations $violations]
if {$violations > 0 || $antennas > 0 || $fill_violations > 0 || $slew_violations > 0} {
  error "eco: $violations route, $antennas antenna, $fill_violations fill and $slew_violations slew violations left"
}

save_stage 13_eco
