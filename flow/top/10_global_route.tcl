# Top global route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage_corners 9_clock_tree
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Reserve routing resources
# Over a partition only M7 is free, with M5 in the margin on its pin edge, and M8 and M9 carry supply only.
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Take M2 out of the channels
# The plan's channel budget carries the buses that cross a channel on M4 and M6 and leaves M2 to the stubs
# of the cells there, which stay inside their gcells. Without M2 in the channels the route shows whether M4
# and M6 alone carry the buses, and no bus runs on M2.
set partitions [instances_of $partition_master]
lassign [lmap inst $partitions { $inst getBBox }] p0 p1 p2 p3
set die [$block getDieArea]
set channels [list \
  [list [$p1 xMax] [$die yMin] [$p2 xMin] [$die yMax]] \
  [list [$die xMin] [$p2 yMax] [$die xMax] [$p1 yMin]] \
  [list [$p2 xMax] [$p2 yMin] [$p3 xMin] [$p2 yMax]] \
  [list [$die xMin] [$p1 yMax] [$p1 xMax] [$p0 yMin]]]
if {[$p2 yMin] > [$die yMin]} {
  lappend channels [list [$p1 xMax] [$die yMin] [$die xMax] [$p2 yMin]]
}
foreach channel $channels {
  set_global_routing_region_adjustment [lmap value $channel { to_microns $value }] -layer M2 \
    -adjustment $channel_m2_adjustment
}

# Take M2 out along the partitions' edges too
# A row of gcells that straddles a partition's edge keeps its M2 tracks otherwise, so buses could run along
# the edge on M2. The partitions block M2 inside, so the band takes nothing else away.
foreach inst $partitions {
  set box [$inst getBBox]
  set band [list [expr {max([to_microns [$box xMin]] - $partition_edge_band, [to_microns [$die xMin]])}] \
    [expr {max([to_microns [$box yMin]] - $partition_edge_band, [to_microns [$die yMin]])}] \
    [expr {min([to_microns [$box xMax]] + $partition_edge_band, [to_microns [$die xMax]])}] \
    [expr {min([to_microns [$box yMax]] + $partition_edge_band, [to_microns [$die yMax]])}]]
  set_global_routing_region_adjustment $band -layer M2 -adjustment $channel_m2_adjustment
}

# Block M2 along the bottom edge under the horizontal arm
# The router leaves out a gcell row that starts on a region's edge, so the row on the die's bottom edge kept
# its M2 tracks, and P3's buses ran on M2 there for up to 39.9 um (run r22). No row stands below
# bottom_row_keepout, so the obstruction takes nothing from a cell. It stops a rail width short of the first
# row's VSS rail, whose lower half reaches below that row, so that the two keep the M2 spacing.
if {[$p2 yMin] > [$die yMin]} {
  set strip_top [expr {[$die yMin] + [to_dbu [expr {$bottom_row_keepout - 2 * $rail_width}]]}]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M2] [$p1 xMax] [$die yMin] [$die xMax] $strip_top
  puts [format "route: M2 blocked along the bottom edge from %.3f um to the right edge, %.3f um high" \
    [to_microns [$p1 xMax]] [to_microns $strip_top]]
}

# Keep the partition buses off M2
# The global route's M2 adjustments bind only the global router, and the detailed router put 375 runs of
# bus nets on M2 over 10 um in the channels of run r22, up to 72.6 um. Each net on a partition pin, and
# each net behind a buffer chain to one, is held to M3 and above, as far as pin access allows.
# The walk stops at the clock and test pins and at any net with more than bus_fanout pins, which is a
# distribution tree rather than a bus.
set bus_nets {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {core_clk scan_en test_mode}} {
      continue
    }
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $bus_nets [$net getName]]} {
        continue
      }
      if {[llength [$net getITerms]] > $bus_fanout} {
        continue
      }
      dict set bus_nets [$net getName] 1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
          continue
        }
        foreach pin {A Y} {
          set next [[$cell findITerm $pin] getNet]
          if {$next ne "NULL" && ![dict exists $bus_nets [$next getName]]} {
            lappend queue $next
          }
        }
      }
    }
  }
}
set_net_routing -layers $bus_layers [get_nets [dict keys $bus_nets]]
puts "route: [dict size $bus_nets] partition bus nets held to $bus_layers"

# Sum the overflow by region
# Each entry of the congestion report is one gcell whose usage passes its capacity after the layer
# adjustment. The regions are the crossing at the inside corner, the four channels that meet there near the
# corner, and the channels and die whole. The tag names the route that the report comes from.
proc sum_overflow {tag congestion_report} {
  global build_dir corner_window
  set outline [find_outline]
  lassign [dict get $outline tile] tile_width tile_height
  lassign [dict get $outline corner] corner_x corner_y
  lassign [dict get $outline die] die_width die_height
  lassign [dict get $outline arm] arm_bottom arm_top
  set regions [list \
    "corner crossing" [list $tile_width $arm_top $corner_x $corner_y] \
    "notch channel near corner" [list $tile_width $corner_y $corner_x [expr {$corner_y + $corner_window}]] \
    "channel above P2 near corner" [list $corner_x $arm_top [expr {$corner_x + $corner_window}] $corner_y] \
    "corner tile channel near corner" [list $tile_width [expr {$arm_top - $corner_window}] $corner_x $arm_top] \
    "channel under P1 near corner" [list [expr {$tile_width - $corner_window}] $arm_top $tile_width $corner_y] \
    "notch channel whole" [list $tile_width $corner_y $corner_x $die_height] \
    "channel above P2 and P3 whole" [list $corner_x $arm_top $die_width $corner_y] \
    "whole die" [list 0 0 $die_width $die_height]]
  if {$arm_bottom > 0} {
    lappend regions "channel under P2 and P3 whole" [list $tile_width 0 $die_width $arm_bottom]
  }
  # Write the report that the router leaves out
  # The router writes none without overflow, and a missing report must not read as a clean route.
  if {![file exists $congestion_report]} {
    set report [open $congestion_report w]
    puts $report "no gcell over capacity"
    close $report
    puts "overflow: no gcell over capacity"
  }
  set report [open $congestion_report]
  set lines [split [read $report] "\n"]
  close $report
  set entries {}
  foreach line $lines {
    if {[regexp {violation type: (\w+)} $line -> direction]} {
      continue
    }
    if {[regexp {congestion:(\d+)} $line -> overflow]} {
      continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend entries [list $direction $overflow [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  set summary [open $build_dir/reports/10_corner_overflow_$tag.rpt w]
  foreach {name box} $regions {
    lassign $box left bottom right top
    set counts {Horizontal 0 Vertical 0}
    set sums {Horizontal 0 Vertical 0}
    set worst 0
    foreach entry $entries {
      lassign $entry direction overflow x y
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        dict incr counts $direction
        dict incr sums $direction $overflow
        set worst [expr {max($worst, $overflow)}]
      }
    }
    set line [format "overflow %s: %-32s %8.3f %8.3f %8.3f %8.3f  gcells H %4d V %4d  tracks H %5d V %5d  worst %d" \
      $tag $name $left $bottom $right $top [dict get $counts Horizontal] [dict get $counts Vertical] \
      [dict get $sums Horizontal] [dict get $sums Vertical] $worst]
    puts $line
    puts $summary $line
  }
  close $summary
}

# Route globally
# The route goes on past overflow, so that the report shows where the channels run out of tracks. The
# router writes the report only when some gcell is over capacity. The first route's report is kept apart,
# and the route after the repair below writes its own.
set congestion_report $build_dir/reports/10_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
sum_overflow routed $congestion_report

# Repair timing on the global routes
# The repair's new and resized cells are legalized and their nets routed again in the same session.
# Setup is repaired only where it misses, because a margin of 10 ps took 7,600 buffers for 108 ps of TNS,
# and their wires overflowed where the buses of P0 turn over P1 (run r22). Even at a margin of 0 the repair
# aims a little beyond zero, and on the grid of run r32 it kept 7,755 buffers at +24.7 ps of slack, with
# 434 tracks of overflow. Detailed routing tends to gain.
estimate_parasitics -global_routing
puts [format "route: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_setup] [total_negative_slack -max] [worst_hold]]
global_route -start_incremental
if {[worst_setup] < 0} {
  repair_timing -setup -setup_margin 0
}
repair_hold $hold_margin
detailed_placement
if {[file exists $congestion_report]} {
  file rename -force $congestion_report $build_dir/reports/10_congestion_routed.rpt
}
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
sum_overflow repaired $congestion_report
write_guides $build_dir/10_global_route.guide

# Measure the P3 nets' runs on M2
# Every P3 net crosses the channel above P2, and M2 there is meant for short stubs only. The clock pin is
# left out, because until the tree is built core_clk is one net to every register of the corner tile.
set longest 0.0
set long_runs 0
foreach iterm [[lindex $partitions 3] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "core_clk"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M2"} {
      continue
    }
    set box [$guide getBox]
    set run [to_microns [expr {max([$box dx], [$box dy])}]]
    set longest [expr {max($longest, $run)}]
    if {$run > $m2_stub_length} {
      incr long_runs
    }
  }
}
puts [format "route: longest M2 run of a P3 net %.2f um, %d runs over %.1f um" $longest $long_runs $m2_stub_length]

# Check antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell, so the check only shows
# that no net breaks a rule.
set antennas [check_antennas -report_file $build_dir/reports/10_antenna.rpt]
puts "route: $antennas antenna violations"

# Report timing on the global routes
estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage_timing 10
set setup [worst_setup]
set hold [worst_hold]
report_cells 10 [list setup_wns_ps $setup hold_wns_ps $hold]

save_stage 10_global_route
