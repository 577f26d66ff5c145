# Top ECO at the slow corner on the filled database
# The session times the slow corner alone, in both modes, on wires extracted as sign-off extracts them
# (run r45). Hold is left to the hold ECO that follows at the fast corner.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. signoff_corner.tcl]
source [file join [file dirname [info script]] trunk.tcl]
open_signoff_corner 12_fill slow
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Read the nets that break a limit from a limits report
# Each violating pin names its net, a driver's or a load's alike. A line that names no pin, or a section
# that is not slew, capacitance or fanout, stops the stage, since a net left out would stay unrepaired.
proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set section {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> section]} {
      continue
    }
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    if {$section eq {} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $handle
      error "eco: no pin, net or limit for the line '$line' of $report"
    }
    dict lappend nets [[$iterm getNet] getName] "$section $name"
  }
  close $handle
  return $nets
}

# Report the limits and slack as found
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_before_limits.rpt
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
set limit_nets [violating_nets $build_dir/reports/13_before_limits.rpt]
if {$limit_violations && ![dict size $limit_nets]} {
  error "eco: $limit_violations limit violations, but none read from the report"
}
puts [format "eco: before, setup WNS %.1f ps, %d slew, capacitance and fanout violations on %d nets" \
  [worst_setup] $limit_violations [dict size $limit_nets]]
dict for {net pins} $limit_nets {
  puts "eco: over a limit, net $net: [join $pins {, }]"
}

# Time the clock trunk on the routed wires
# The clock tree stage chose the corner tile's leg on the placement estimate, whose error on one
# partition leg's routed wire moved by 12 ps from one layout to the next (run r51). Here each partition's
# register mean is taken from the sign-off extraction, the slow corner's in this session and the fast
# one's in a session of its own, since this one holds the slow corner alone. Each candidate leg of the
# clock tree stage is judged by these offsets, with the timing view's shortfall against flat timing
# added, less its difference in the top's mean from the leg as built, and one that brings the worst offset
# nearer by trunk_trim_least replaces that leg.
set figures [measure_clock_trunk slow]
set fast_file $build_dir/signoff_corner/12_fill_trunk_fast.txt
set fast_log $build_dir/logs/13_eco_trunk_fast.log
file delete -force $fast_file
if {[catch {exec env LFE_BUILD=$build_dir LFE_STAGE=12_fill LFE_CORNER=fast LFE_OUT=$fast_file \
      [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit \
      [file join [file dirname [info script]] trunk_offsets.tcl] > $fast_log 2>@1} message] ||
    ![file exists $fast_file]} {
  error "eco: no fast corner figures of the clock trunk ($message), see $fast_log"
}
set handle [open $fast_file]
set figures [dict merge $figures [read $handle]]
close $handle
set offsets {}
foreach offset [trunk_offsets $figures] corner {slow slow slow slow fast fast fast fast} {
  lappend offsets [expr {$offset + [dict get $trunk_view_shortfall $corner]}]
}
set leg [corner_leg_cells]
set leg_name [expr {[llength $leg] ? [join $leg ,] : "none"}]
set handle [open $build_dir/reports/9_corner_leg.txt]
set candidates {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] != 3} {
    close $handle
    error "eco: unreadable line '$line' in the clock tree stage's leg candidates"
  }
  lassign $line name slow fast
  dict set candidates $name [list $slow $fast]
}
close $handle
if {![dict exists $candidates $leg_name]} {
  error "eco: the corner tile's leg $leg_name is not among the clock tree stage's candidates"
}
lassign [dict get $candidates $leg_name] built_slow built_fast
set trim_best [list $leg_name [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]]
set built_worst [lindex $trim_best 1]
puts [format "eco: trunk as built, corner tile leg %s, partitions from the top's mean %s ps slow, %s ps fast,\
  the view's shortfall added" \
  $leg_name [join [lmap offset [lrange $offsets 0 3] { format %+.1f $offset }] /] \
  [join [lmap offset [lrange $offsets 4 7] { format %+.1f $offset }] /]]
dict for {name tops} $candidates {
  lassign $tops slow fast
  set moved_offsets [concat [lmap offset [lrange $offsets 0 3] { expr {$offset - ($slow - $built_slow)} }] \
    [lmap offset [lrange $offsets 4 7] { expr {$offset - ($fast - $built_fast)} }]]
  set worst [tcl::mathfunc::max {*}[lmap offset $moved_offsets { expr {abs($offset)} }]]
  if {$worst < [lindex $trim_best 1]} {
    set trim_best [list $name $worst]
  }
}
lassign $trim_best trim_name trim_worst
set trim [expr {$trim_worst <= $built_worst - $trunk_trim_least}]
puts [format "eco: trunk, worst offset %.1f ps as built, %.1f ps foreseen with the leg %s, %s" $built_worst \
  $trim_worst $trim_name [expr {$trim ? "which replaces it" : "so the leg stays"}]]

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

# List the cells that a step added, resized or removed, with its cause
proc record_edits {cause before} {
  global edits
  set count 0
  set block [ord::get_db_block]
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      lappend edits [list $name removed [dict get $before $name] $cause]
      incr count
    }
  }
  foreach inst [$block getInsts] {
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
set needs [expr {[llength $unbuffered] + $limit_violations + $setup_short + $trim}]
puts [format "eco: %d unbuffered inputs, %d nets over a limit, setup %s" [llength $unbuffered] \
  [dict size $limit_nets] [expr {$setup_short ? "short of the $eco_setup_margin ps margin" : "met with margin"}]]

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

# Trim the corner tile's leg
# The top's registers move by the difference, so setup is judged again after it.
set before [cell_masters]
set trim_cells {}
if {$trim} {
  set trim_cells [set_corner_leg [expr {$trim_name eq "none" ? {} : [split $trim_name ,]}]]
  set setup_short [expr {[worst_setup] < $eco_setup_margin}]
}
record_edits "corner tile leg trimmed" $before

# Buffer the inputs that lost their port buffers
set before [cell_masters]
foreach bterm $unbuffered {
  set load [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set name [string map {[ _ ] {}} [$bterm getName]]_input
  insert_buffer -buffer_cell $eco_input_buffer -buffer_name $name -net_name ${name}_net -net [$bterm getName] \
    -location [location_of $load]
}
record_edits "input without a port buffer" $before

# Repair slew and load on the violating nets alone
# repair_design works on every net, and besides the limits it sharpens the edges of nets into and over the
# partitions: on the layout of run r49 it answered 9 slew violations with 4,173 cell changes. While it
# runs here, every other net and every cell but the violating nets' drivers are held with dont_touch;
# what the layout held before, such as the clock trunk, stays held, and its flags are put back after.
set before [cell_masters]
if {[dict size $limit_nets]} {
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      lappend held $object
    }
    $object setDoNotTouch 1
  }
  dict for {name pins} $limit_nets {
    set net [$block findNet $name]
    if {[lsearch -exact $held $net] < 0} {
      $net setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $held [$iterm getInst]] < 0} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  repair_design
  foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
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
foreach name $trim_cells {
  dict set moved $name 1
}
foreach edit $edits {
  set inst [$block findInst [lindex $edit 0]]
  puts "eco: [lindex $edit 0] [lindex $edit 1] ([lindex $edit 2]), [lindex $edit 3][expr {$inst eq "NULL" ? "" : ", at [location_of $inst]"}]"
}
lassign [finish_edits $moved 13] violations antennas fill_violations

# Report timing and limits on the extracted wires
set folder $build_dir/signoff_corner
write_def $folder/13_eco_routed.def
extract_signoff_parasitics $folder/13_eco_routed.def $folder/13_eco_routed.spef
read_spef $folder/13_eco_routed.spef
report_stage_timing 13
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_after_limits.rpt
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "eco: after, $limit_violations slew, capacitance and fanout violations"
report_cells 13 [list setup_wns_ps [worst_setup] violations $violations]
if {$violations > 0 || $antennas > 0 || $fill_violations > 0 || $limit_violations > 0} {
  error "eco: $violations route, $antennas antenna, $fill_violations fill and $limit_violations limit violations left"
}

save_stage 13_eco
