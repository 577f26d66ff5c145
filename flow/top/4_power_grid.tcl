# Top power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 3_tapcell

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails and M5 and M6 straps reach only the corner tile and the channels, since the partitions obstruct M1
# to M6. The M9 straps are the top's supply pins, under the bumps. The V6 and V8 cuts stand further apart
# than pdngen places them, which breaks the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the partitions' M6 pins to the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Build an M5 grid over each next-hop SRAM
# The SRAM's supply pins run across it on M4. Denser M5 straps cross each of them and reach the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
  -pitch [dict get $sram_m5_strap pitch] -offset [dict get $sram_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Keep the straps out of the notch channel beside P1 and the corner crossing
# They hold no rows, so no cell there needs supply, and their M5 and M6 tracks carry the buses that meet at
# the inside corner (run r21). The grid is built around obstructions that stand only while it is built, and
# they stop a row halo short of the rows above and below, whose rails still need their straps.
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
lassign [lmap inst $partitions { $inst getBBox }] p0 p1 p2 p3
set strapless [list [$p1 xMax] [expr {[$p2 yMax] + [to_dbu $row_halo]}] [$p2 xMin] [expr {[$p1 yMax] - [to_dbu $row_halo]}]]
set held {}
foreach layer {M5 M6} {
  lappend held [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$strapless]
}

pdngen -failed_via_report $build_dir/reports/failed_vias.rpt

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}
puts [format "grid: no M5 or M6 straps from %.3f %.3f to %.3f %.3f" {*}[lmap value $strapless { to_microns $value }]]

save_stage 4_power_grid
