# Top clock trunk

source [file join [file dirname [info script]] trunk.tcl]

# Find the trunk's places
# The root and the delay cells stand in the corner tile's top right corner, beside the core_clk pin. The
# vertical arm's legs end in the rows where the channel between P0 and P1 meets the notch channel, P0's
# at the top and P1's at the bottom. P2's leg ends at the foot of the corner tile's east column, and P3's
# at the head of the channel between P2 and P3.
set outline [find_outline]
lassign [dict get $outline corner] corner_x corner_y
lassign [dict get $outline arm] arm_bottom arm_top
set trunk_partitions [instances_of $partition_master]
lassign [lmap inst $trunk_partitions { $inst getBBox }] p0 p1 p2 p3
set column_x [expr {$corner_x - $row_halo - 2.0}]
set trunk_places [dict create \
  root [list $column_x [expr {$arm_top - 1.0}]] \
  notch_channel_top [list $column_x [expr {[to_microns [$p0 yMin]] - 1.0}]] \
  notch_channel_bottom [list $column_x [expr {[to_microns [$p1 yMax]] + 0.3}]] \
  corner_column_bottom [list $column_x 1.0] \
  arm_channel_top [list [expr {[to_microns [$p3 xMin]] - $row_halo - 2.0}] [expr {$arm_top - 1.0}]]]
set root_place [dict get $trunk_places root]
set trunk_nets {}

# Put the root buffer between core_clk and the tree's root
set tree_inputs [$clock_net getITerms]
foreach iterm $tree_inputs {
  $iterm disconnect
}
set root_net [add_trunk_buffer $trunk_root_buffer clock_trunk_root $clock_net $root_place]
foreach iterm $tree_inputs {
  $iterm connect $root_net
}

# Build each partition's leg
# The driver's and the end buffer's nets are the long wires of the leg, and keep to the trunk's layers.
foreach inst $trunk_partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set leg [dict get $trunk_legs $index]
  set net $root_net
  set stage 0
  foreach cell [dict get $leg delay] {
    set net [add_trunk_buffer $cell clock_trunk_p${index}_delay_[incr stage] $net $root_place]
  }
  set long_net [add_trunk_buffer [dict get $leg driver] clock_trunk_p${index}_driver $net $root_place]
  set end_place [dict get $trunk_places [dict get $leg place]]
  set pin_net [add_trunk_buffer [dict get $leg end] clock_trunk_p${index}_end $long_net $end_place]
  [$inst findITerm core_clk] connect $pin_net
  set_net_routing -layers $trunk_leg_layers [list [$long_net getName] [$pin_net getName]]
  set pin_box [[$inst findITerm core_clk] getBBox]
  puts [format "clock trunk: P%s leg of %d delay cells, driver at (%.1f, %.1f), end at (%.1f, %.1f) %.1f um from the pin" \
    $index $stage {*}$root_place {*}$end_place \
    [expr {abs([to_microns [$pin_box xCenter]] - [lindex $end_place 0]) + \
      abs([to_microns [$pin_box yCenter]] - [lindex $end_place 1])}]]
}

# Choose the corner tile's leg
# The top's registers hang on the tree that the tree builder made for the corner tile, and the leg delays
# that tree against the partition legs, whose delay is mostly wire. The tree's depth follows the
# placement, so the leg is chosen here from the tree as built: each candidate is built and timed at both
# corners, and the one that keeps the partitions' register means nearest the top's at both, worst case,
# wins. A candidate is up to trunk_corner_leg_most of trunk_corner_leg_cell, the last of them any of
# trunk_corner_leg_last_cells, which sets the step between counts, and within 0.5 ps the shorter leg
# stands. The excess of each partition leg's estimate over its routed delay is taken off first. The
# candidates' top means go to 9_corner_leg.txt, from which the ECO stage may trim the leg.
set ::clock_tree_built 1
read_constraints
set candidates [list {}]
for {set count 1} {$count <= $trunk_corner_leg_most} {incr count} {
  foreach last $trunk_corner_leg_last_cells {
    lappend candidates [concat [lrepeat [expr {$count - 1}] $trunk_corner_leg_cell] [list $last]]
  }
}
set best {}
set leg_report [open $build_dir/reports/9_corner_leg.txt w]
foreach cells $candidates {
  set_corner_leg $cells
  estimate_parasitics -placement
  set figures [measure_clock_trunk]
  set offsets {}
  foreach offset [trunk_offsets $figures] inst [concat $trunk_partitions $trunk_partitions] {
    regexp {(\d+)$} [$inst getName] -> index
    lappend offsets [expr {$offset - [dict get $trunk_leg_estimate_excess $index]}]
  }
  puts $leg_report [format "%s %.2f %.2f" [expr {[llength $cells] ? [join $cells ,] : "none"}] \
    [lindex [dict get $figures slow top] 2] [lindex [dict get $figures fast top] 2]]
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
  puts [format "clock trunk: corner tile leg of %d cells (%s), top mean %.1f ps slow, %.1f ps fast,\
    partitions from it %s ps slow, %s ps fast after the estimate's excess, worst %.1f ps" [llength $cells] \
    [expr {[llength $cells] ? [join [lmap cell $cells { lindex [split $cell _] 0 }] " "] : "none"}] \
    [lindex [dict get $figures slow top] 2] [lindex [dict get $figures fast top] 2] \
    [join [lmap offset [lrange $offsets 0 3] { format %+.1f $offset }] /] \
    [join [lmap offset [lrange $offsets 4 7] { format %+.1f $offset }] /] $worst]
  if {![llength $best] || $worst < [lindex $best 1] - 0.5} {
    set best [list $cells $worst]
  }
}
close $leg_report
lassign $best cells worst
set_corner_leg $cells
puts [format "clock trunk: corner tile leg chosen, %d cells (%s), worst partition offset %.1f ps" \
  [llength $cells] [join $cells " "] $worst]

# Space the trunk's wires apart
create_ndr -name clock_trunk_spacing -spacing $trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk_spacing -net [$net getName]
}

# Keep the trunk as built
# Repair and legalizing may move a trunk buffer a few sites but never size, remove or bypass it.
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
