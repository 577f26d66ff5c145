# Partition global route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage_corners 9_clock_tree
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Route globally
# The crowded gcells go to the congestion report, and the placement is saved apart for a picture when
# any track overflows.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion_report $build_dir/reports/10_congestion.rpt
file delete -force $congestion_report
set overflow [route_globally -congestion_report_file $congestion_report]
puts "route: overflow $overflow tracks after global routing"
if {$overflow > 0} {
  write_def $build_dir/10_global_route_failed.def
  error "route: $overflow tracks of overflow (see $congestion_report and 10_global_route_failed.def)"
}

# Repair timing on the global routes
# The repair's new and resized cells are legalized and their nets routed again in the same session.
estimate_parasitics -global_routing
puts [format "route: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_setup] [total_negative_slack -max] [worst_hold]]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
set overflow [route_globally -end_incremental]
puts "route: overflow $overflow tracks after repair"
if {$overflow > 0} {
  error "route: $overflow tracks of overflow after repair (see $congestion_report)"
}
write_guides $build_dir/10_global_route.guide

# Check antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell, so there is nothing for
# repair_antennas to insert. The check runs to show that no net breaks a rule.
set antennas [check_antennas -report_file $build_dir/reports/10_antenna.rpt]
puts "route: $antennas antenna violations"

# Report timing on the global routes
estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage_timing 10
set setup [worst_setup]
set hold [worst_hold]
report_cells 10 [list setup_wns_ps [worst_setup] hold_wns_ps [worst_hold]]

# Refuse a route that detailed routing should not start from
if {$setup < $route_least_setup || $hold < $route_least_hold} {
  error [format "route: timing not met closely enough to route, setup %.1f ps, hold %.1f ps" $setup $hold]
}

save_stage 10_global_route
