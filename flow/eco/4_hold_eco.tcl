# ECO: hold at the fast corner and the final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. signoff_corner.tcl]
open_signoff_corner 3_setup_eco fast
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Report hold as found
foreach scene $timing_scenes {
  puts [format "eco: before, %s hold WNS %.1f ps, TNS %.1f ps" $scene [worst_slack -min -scene $scene] \
    [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/4_hold_ends.rpt
set hold [worst_hold]

# Repair hold on the touched nets alone when it is short of the margin
set stage 4_hold_eco
if {$hold >= $eco_hold_margin} {
  puts [format "eco: hold WNS %.1f ps keeps the %.1f ps margin, nothing to edit" $hold $eco_hold_margin]
  close [open $build_dir/reports/${stage}_edits.txt w]
} else {
  repair_touched $stage {
    repair_hold $eco_hold_margin
  }
}
report_stage_timing $stage
report_cells $stage [list hold_wns_ps [worst_hold]]
save_stage $stage
write_final
