# ECO: setup and limits at the slow corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. signoff_corner.tcl]
open_signoff_corner 2_route slow
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Report setup and limits as found
set setup [worst_slack -max -scene slow]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts [format "eco: before, setup WNS %.1f ps in func, %.1f ps in shift, %d limit violations" $setup \
  [worst_slack -max -scene slow_shift] $limits]
report_checks -path_delay max -group_path_count 5 -format end -scene slow > $build_dir/reports/3_setup_ends.rpt

# Keep the routed database when setup keeps its margin
set stage 3_setup_eco
if {$setup >= $eco_setup_margin && $limits == 0} {
  puts [format "eco: setup WNS %.1f ps keeps the %.1f ps margin, nothing to edit" $setup $eco_setup_margin]
  close [open $build_dir/reports/${stage}_edits.txt w]
  close [open $build_dir/reports/${stage}_touched_nets.txt w]
  report_stage_timing $stage
  save_stage $stage
  exit
}

# Repair setup and limits on the touched nets alone
repair_touched $stage {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
}
report_stage_timing $stage
save_stage $stage
