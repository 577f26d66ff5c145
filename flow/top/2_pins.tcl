# Top pins

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan
set block [ord::get_db_block]
set outline [find_outline]
lassign [dict get $outline corner] corner_x corner_y
lassign [dict get $outline tile] tile_width tile_height

# Place a row of pins on tracks
# Each pin is a short stub that ends on its edge and points into the area that routes to it: east of the
# left edge, north of the bottom edge, west and south of the notch. Pins follow one another at pitch from
# start along the edge. A stub of 0.48 um puts the middle of a west notch pin into the channel's last
# gcell. With 0.24 um it fell in the gcell that the notch cuts to a fifth, and core_clk and key_valid[0]
# overflowed it (run r22).
set pin_length 0.48
proc place_row {names layer side edge start pitch} {
  global pin_length
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$side in {left west}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [to_microns $step]
  set first [to_microns $origin]
  set along [expr {$first + $track * ceil(($start - $first) / $track)}]
  set step [expr {$track * max(1, floor($pitch / $track + 1e-6))}]
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  foreach name $names {
    switch $side {
      left { set location [list [expr {$edge + $pin_length / 2}] $along] }
      bottom { set location [list $along [expr {$edge + $pin_length / 2}]] }
      west { set location [list [expr {$edge - $pin_length / 2}] $along] }
      south { set location [list $along [expr {$edge - $pin_length / 2}]] }
    }
    if {$side in {left west}} {
      set size [list $pin_length [to_microns $width]]
    } else {
      set size [list [to_microns $width] $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set along [expr {$along + $step}]
  }
  return [list $step [expr {$along - $step}]]
}

# Name the bits of a bus
proc bits {bus low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Share the key lanes between the notch edges
set west [list core_clk]
set south [list key_ready]
foreach lane {0 1 2 3} {
  set names [concat [list "key_valid\[$lane\]"] [bits key_tag [expr {8 * $lane}] 8] [bits key_data [expr {32 * $lane}] 32]]
  if {$lane in $key_west_lanes} {
    lappend west {*}$names
  } else {
    lappend south {*}$names
  }
}

# Place the key pins near the inside corner
# core_clk comes first on the west edge, so the clock enters at the corner itself. Each pin here ends on the
# notch's blockage, which place_pin reports as a warning (PPL-0217).
set pitch [expr {($key_reach - 2 * $key_corner_offset) / ([llength $west] - 1)}]
lassign [place_row $west $key_west_layer west $corner_x [expr {$corner_y + $key_corner_offset}] $pitch] step last
puts [format "pins: %d on the notch's west edge, %.3f um apart, up to %.3f um above the corner" \
  [llength $west] $step [expr {$last - $corner_y}]]
set pitch [expr {($key_reach - 2 * $key_corner_offset) / ([llength $south] - 1)}]
lassign [place_row $south $key_south_layer south $corner_y [expr {$corner_x + $key_corner_offset}] $pitch] step last
puts [format "pins: %d on the notch's south edge, %.3f um apart, up to %.3f um right of the corner" \
  [llength $south] $step [expr {$last - $corner_x}]]

# Place the results on the corner tile's bottom edge
# Lane i takes the i-th quarter of the edge, which lies under next-hop copy i's pin channel.
set results [list res_ready]
foreach lane {0 1 2 3} {
  lappend results "res_valid\[$lane\]" "res_hit\[$lane\]" {*}[bits res_tag [expr {8 * $lane}] 8] \
    {*}[bits res_data [expr {64 * $lane}] 64]
}
set pitch [expr {($tile_width - 2 * $result_edge_margin) / ([llength $results] - 1)}]
lassign [place_row $results $result_layer bottom 0 $result_edge_margin $pitch] step last
puts [format "pins: %d on the corner tile's bottom edge, %.3f um apart, up to x %.3f um" \
  [llength $results] $step $last]

# Place the control and test ports on the corner tile's left edge
set left {}
foreach {group patterns} $control_groups {
  set names [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
  lappend left {*}$names
  puts "pins: [llength $names] $group ports on the left edge"
}
set pitch [expr {($tile_height - 2 * $control_edge_margin) / ([llength $left] - 1)}]
lassign [place_row $left $control_layer left 0 $control_edge_margin $pitch] step last
puts [format "pins: %d on the corner tile's left edge, %.3f um apart, up to y %.3f um" [llength $left] $step $last]

# Stop on a port left without a place
set missed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missed [$bterm getName]
  }
}
if {[llength $missed]} {
  error "pins: ports without a place: $missed"
}

save_stage 2_pins
