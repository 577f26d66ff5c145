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
# Tile pitches are W and H plus the channel, cut down to whole sites across and whole rows up, so every
# channel is at most channel_width wide.
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site_dbu [to_dbu $site_width]
set row_dbu [to_dbu $row_height]
set pitch_x [expr {$site_dbu * (($width + [to_dbu $channel_width]) / $site_dbu)}]
set pitch_y [expr {$row_dbu * (($height + [to_dbu $channel_width]) / $row_dbu)}]
set arm_offset [expr {$lower_channel ? $pitch_y - $height : 0}]
set die_width [to_microns [expr {2 * $pitch_x + $width}]]
set die_height [to_microns [expr {2 * $pitch_y + $height + $arm_offset}]]
puts [format "floorplan: partition W %.3f H %.3f um, channels %.3f across and %.3f up" \
  [to_microns $width] [to_microns $height] [to_microns [expr {$pitch_x - $width}]] \
  [to_microns [expr {$pitch_y - $height}]]]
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
# vertical arm and the notch move up with it.
foreach {index arm tile orient} $partition_tiles {
  set inst [lindex $partitions $index]
  if {$arm eq "vertical"} {
    set location [list 0 [to_microns [expr {$tile * $pitch_y + $arm_offset}]]]
  } else {
    set location [list [to_microns [expr {$tile * $pitch_x}]] [to_microns $arm_offset]]
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
}

# Block the notch
# The parser fills the notch, so no cell, wire or strap of the top may enter it. The blockage covers every
# routing layer, M8 and M9 too.
set notch_x [to_microns $pitch_x]
set notch_y [to_microns [expr {$pitch_y + $arm_offset}]]
set notch [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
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
set span [expr {4 * $sram_width + 2 * [to_dbu $sram_channel]}]
set x [expr {$site_dbu * (($width - $span) / 2 / $site_dbu)}]
foreach inst $srams orient $sram_orients gap [list $sram_channel 0 $sram_channel 0] {
  set location [list [to_microns $x] $sram_base]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
  set x [expr {$site_dbu * (($x + $sram_width + [to_dbu $gap] + $site_dbu - 1) / $site_dbu)}]
}

# Cut the rows around the partitions and SRAMs
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $min_row_width

save_stage 1_floorplan
