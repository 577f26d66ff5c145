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

pdngen -failed_via_report $build_dir/reports/failed_vias.rpt

save_stage 4_power_grid
