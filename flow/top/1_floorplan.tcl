# Top floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $netlist
link_design $design
foreach sdc $sdc_files {
  read_sdc $sdc
}
set block [ord::get_db_block]

# Find the partitions and the next-hop SRAMs
set partitions [instances_of $partition_master]
set srams [instances_of $sram_master]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
  error "floorplan: expected four $partition_master and four $sram_master instances, found [llength $partitions] and [llength $srams]"
}

# Size the tiles from the partition
# Tile pitches are W and H plus the channel, cut down to whole sites across and, up the vertical arm, to
# whole M4 tracks, so every channel is at most channel_width wide. The partition's pins are M4 stubs on
# its own M4 tracks, and they reach the top's tracks only where the partition stands a whole number of
# M4 pitches up, which a pitch of whole rows missed (run r22).
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site_dbu [to_dbu $site_width]
set track_dbu [to_dbu $pin_track_pitch]
set channel [to_dbu $channel_width]
set pitch_x [expr {$site_dbu * (($width + $channel) / $site_dbu)}]
set arm_offset [expr {$lower_channel ? $track_dbu * ($channel / $track_dbu) : 0}]
set vertical_y [dict create 0 $arm_offset]
for {set tile 1} {$tile <= 2} {incr tile} {
  set below [dict get $vertical_y [expr {$tile - 1}]]
  dict set vertical_y $tile [expr {$track_dbu * (($below + $height + $channel) / $track_dbu)}]
}
set die_width [to_microns [expr {2 * $pitch_x + $width}]]
set die_height [to_microns [expr {[dict get $vertical_y 2] + $height}]]
puts [format "floorplan: partition W %.3f H %.3f um, channels %.3f across and %.3f and %.3f up" \
  [to_microns $width] [to_microns $height] [to_microns [expr {$pitch_x - $width}]] \
  [to_microns [expr {[dict get $vertical_y 1] - $arm_offset - $height}]] \
  [to_microns [expr {[dict get $vertical_y 2] - [dict get $vertical_y 1] - $height}]]]
puts [format "floorplan: die %.3f x %.3f um, corner tile %.3f x %.3f um" $die_width $die_height \
  [to_microns $width] [to_microns $height]]

# Draw the die as the L's bounding box
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions
# With the lower channel open, the horizontal arm stands one channel up from the bottom edge and the
# vertical arm and the notch move up with it. The partitions are placed directly in the database, because
# the rows, and so the core, end a fraction of a row below the top of P0.
foreach {index arm tile orient} $partition_tiles {
  set inst [lindex $partitions $index]
  if {$arm eq "vertical"} {
    set location [list 0 [to_microns [dict get $vertical_y $tile]]]
  } else {
    set location [list [to_microns [expr {$tile * $pitch_x}]] [to_microns $arm_offset]]
  }
  $inst setOrient $orient
  $inst setLocation {*}[lmap value $location { to_dbu $value }]
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
}

# Block the notch for placement
# The parser fills the notch, so no cell, wire or strap of the top may enter it. The obstructions below
# cover every routing layer, M8 and M9 too.
set notch_x [to_microns $pitch_x]
set notch_y [to_microns [dict get $vertical_y 1]]
set notch [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch

# Block the notch on every routing layer
# The key pins end on the notch's edges, so on their layers the obstruction stands notch_pin_clearance
# back from that edge. Touching, it broke the pins' end-of-line spacing (run r22).
set clearance [to_dbu $notch_pin_clearance]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lassign $notch left bottom right top
    if {[$layer getName] eq $key_west_layer} {
      set left [expr {$left + $clearance}]
    }
    if {[$layer getName] eq $key_south_layer} {
      set bottom [expr {$bottom + $clearance}]
    }
    odb::dbObstruction_create $block $layer $left $bottom $right $top
    lappend layers [$layer getName]
  }
}
puts [format "floorplan: notch %.3f %.3f to %.3f %.3f blocked for placement and on %s" \
  $notch_x $notch_y $die_width $die_height [join $layers " "]]

# Keep the logic out of the channels
# The channels carry the partition buses. Soft blockages over them keep global placement to the corner tile,
# and still let repair put the buses' buffers in the channels' rows.
lassign [lmap inst $partitions { $inst getBBox }] p0 p1 p2 p3
set die_box [$block getDieArea]
set channels [list \
  [list [$p1 xMax] 0 [$p2 xMin] [$die_box yMax]] \
  [list 0 [$p2 yMax] [$p1 xMax] [$p1 yMin]] \
  [list [$p2 xMin] [$p2 yMax] [$die_box xMax] [$p1 yMin]] \
  [list 0 [$p1 yMax] [$p1 xMax] [$p0 yMin]] \
  [list [$p2 xMax] [$p2 yMin] [$p3 xMin] [$p2 yMax]]]
if {[$p2 yMin] > 0} {
  lappend channels [list [$p2 xMin] 0 [$die_box xMax] [$p2 yMin]]
}
foreach channel $channels {
  [odb::dbBlockage_create $block {*}$channel] setSoft
}
puts "floorplan: [llength $channels] channels kept free of logic by soft blockages"

# Cut the rows at the notch
# Rows end row_halo short of the notch, as they do at a macro, so no rail runs along its edge.
set halo [to_dbu $row_halo]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $notch 1] - $halo || [$box xMax] <= [lindex $notch 0] - $halo} {
    continue
  }
  set sites [expr {([lindex $notch 0] - $halo - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  set site_object [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  if {$sites * $site_dbu >= [to_dbu $min_row_width]} {
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites $site_dbu
  }
}

# Drop the rows under the result pins
# The pins on the bottom edge run up M3, where they would block the vias from the lowest rail to the M5
# straps.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [to_dbu $bottom_row_keepout]} {
    odb::dbRow_destroy $row
  }
}

# Place the next-hop SRAMs
# They stand on a strip of rows above the bottom edge, where the result registers sit beside their pins.
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set span [expr {4 * $sram_width + 2 * [to_dbu $sram_channel] + [to_dbu $sram_back_gap]}]
set x [expr {$site_dbu * (($width - $span) / 2 / $site_dbu)}]
foreach inst $srams orient $sram_orients gap [list $sram_channel $sram_back_gap $sram_channel 0] {
  set location [list [to_microns $x] $sram_base]
  $inst setOrient $orient
  $inst setLocation {*}[lmap value $location { to_dbu $value }]
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
  set x [expr {$site_dbu * (($x + $sram_width + [to_dbu $gap] + $site_dbu - 1) / $site_dbu)}]
}

# Cut the rows around the partitions and SRAMs
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_row_width

# Drop the rows of the notch channel beside the vertical arm and of the corner crossing
# Buffers placed there anchored the buses of P0 in the channel, which filled its vertical tracks beside
# P1 (run r20), and those in the crossing anchored every bus where they meet (run r21). Without rows, the
# buses of P0 are buffered in the channel between P0 and P1 and part of them run over P1 on M7, and the
# channel keeps its tracks for the pins of P1 and the key lanes of that edge. The rows where that channel
# meets the notch channel stay, for the buffers at the upper pins of P1.
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$p1 xMax] && [$box xMax] <= [lindex $notch 0]
      && (([$box yMin] >= [$p2 yMax] && [$box yMax] <= [$p1 yMax]) || [$box yMin] >= [$p0 yMin])} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "floorplan: $dropped rows dropped from the notch channel and the corner crossing"

# End the rows of the channel under P1 one channel short of the corner crossing
# Buffers at the channel's east end drew the buses of P0 and P1 and the keys into it, next to the crossing
# (run r21). The channel above P1 keeps its rows to the notch channel, since the buses of P0 take their
# buffers there before they turn over P1.
set limit [expr {[$p1 xMax] - [to_dbu $channel_width]}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$p2 yMax] || [$box yMax] > [$p1 yMin] || [$box xMax] <= $limit} {
    continue
  }
  set sites [expr {($limit - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  set site_object [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  if {$sites * $site_dbu >= [to_dbu $min_row_width]} {
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites $site_dbu
  }
  incr shortened
}
puts "floorplan: $shortened rows of the channel under P1 end [format %.3f [to_microns $limit]] um from the left edge"

save_stage 1_floorplan
