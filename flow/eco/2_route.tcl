# ECO: route the touched nets

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage_corners 1_import
set block [ord::get_db_block]
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Open the incremental route
# The router routes again only the nets that change after this point, so each touched net loses its
# wire and has one pin taken off and put back, which marks it.
global_route -start_incremental -allow_congestion
set touched [touched_nets]
set marked 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr marked
}
puts "eco: $marked touched nets to route again"
global_route -end_incremental -allow_congestion

# Route in detail
set violations_report $build_dir/reports/2_route_drc.rpt
detailed_route -output_drc $violations_report
drt::check_drc -output_file $violations_report
set violations [count_markers $violations_report]
puts "route: $violations violations after the ECO route"
set antennas [check_antennas -report_file $build_dir/reports/2_antenna.rpt]
puts "route: $antennas antenna violations"

# Check that every touched net has a wire
set open_nets 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: $name has no wire"
    incr open_nets
  }
}

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
set fill_report $build_dir/reports/2_fill_drc.rpt
drt::check_drc -output_file $fill_report
set fill_violations [count_markers $fill_report]
puts "fill: $fill_violations rule violations"
check_power_grid -net VDD
check_power_grid -net VSS
if {$violations > 0 || $antennas > 0 || $fill_violations > 0 || $open_nets > 0} {
  error "eco: $violations route, $antennas antenna, $fill_violations fill violations and $open_nets unrouted nets"
}
save_stage 2_route
