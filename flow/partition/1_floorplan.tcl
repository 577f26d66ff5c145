# Partition floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Sum the cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four $sram_master instances, found [llength $srams]"
}

# Size the core from the starting utilization
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs along the bottom edge
# R0 puts an SRAM's pins on its west edge and MY on its east edge. Banks 0 and 1 face each other across the
# first arbiter channel, and banks 2 and 3 across the second. Banks 1 and 2 stand back to back. The row
# starts at the west edge, away from the partition's pins on the east edge, and each SRAM starts on a site.
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
set sram_y $core_margin
set x $core_margin
foreach name $srams orient {MY R0 MY R0} gap [list $arbiter_channel [expr {2 * $sram_halo}] $arbiter_channel 0] {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orient $x $sram_y]
  set x [expr {$core_margin + $site_width * ceil(($x + $sram_width + $gap - $core_margin) / $site_width)}]
}

# Cut the rows around the SRAMs
# The halo keeps cells off the SRAM edges and the pins on them.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $min_row_width

save_stage 1_floorplan
