# Hold ECO at the fast corner on the filled database
# The level's stage file names the stage to start from (eco_source) and the stage to save (eco_stage).
# The session times the fast corner alone, in both modes, on wires extracted as sign-off extracts them, so
# that the repair sees the slack that sign-off will read (to 0.4 ps on the worst ends of release 1.0).
# Hold repair then takes the ends short of eco_hold_margin, with the hold buffers, and only their nets are
# routed again.

source [file join [file dirname [info script]] signoff_corner.tcl]
open_signoff_corner $eco_source fast
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Report hold as found
foreach scene $timing_scenes {
  puts [format "hold eco: before, %s hold WNS %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set hold [worst_hold]

# Record the cells and their masters
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Keep the filled database when hold keeps its margin
if {$hold >= $eco_hold_margin} {
  puts [format "hold eco: hold WNS %.1f ps keeps the %.1f ps margin, nothing to edit" $hold $eco_hold_margin]
  set handle [open $build_dir/reports/${eco_stage}_edits.txt w]
  close $handle
  report_stage_timing $eco_stage
  report_cells $eco_stage [list hold_wns_ps $hold violations 0]
  save_stage $eco_stage
  write_final
  exit
}

# Repair hold short of the margin
# The fillers go first, so that the new cells find room, and the incremental route keeps the wires of
# every net that the repair does not touch.
set old_masters [cell_masters]
remove_fillers
global_route -start_incremental -allow_congestion
repair_hold $eco_hold_margin

# List the edits
set handle [open $build_dir/reports/${eco_stage}_edits.txt w]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $old_masters $name]} {
    puts $handle "$name  added  $master"
    dict set moved $name 1
  } elseif {[dict get $old_masters $name] ne $master} {
    puts $handle "$name  resized  [dict get $old_masters $name] to $master"
    dict set moved $name 1
  }
}
close $handle
puts "hold eco: [dict size $moved] cells added or resized"

# Legalize, route and fill the edits
lassign [finish_edits $moved $eco_stage] violations antennas fill_violations

# Time the result on its own extracted wires
set folder $build_dir/signoff_corner
write_def $folder/${eco_stage}_routed.def
extract_signoff_parasitics $folder/${eco_stage}_routed.def $folder/${eco_stage}_routed.spef
read_spef $folder/${eco_stage}_routed.spef
report_stage_timing $eco_stage
set hold [worst_hold]
report_cells $eco_stage [list hold_wns_ps $hold violations $violations]
if {$violations > 0 || $antennas > 0 || $fill_violations > 0} {
  error "hold eco: $violations route, $antennas antenna and $fill_violations fill violations left"
}
if {$hold < 0} {
  error [format "hold eco: hold WNS %.1f ps after the ECO" $hold]
}

save_stage $eco_stage
write_final
