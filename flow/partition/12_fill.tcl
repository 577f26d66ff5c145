# Partition fill

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage_corners 11_detail_route
set block [ord::get_db_block]

# Fill every gap in the rows
# The taps and end caps stay where they are, and the fillers join the supply nets.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check that no row keeps an empty site
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cells_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells_area [expr {$cells_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set empty [expr {$rows_area - $cells_area}]
puts [format "fill: rows %.1f um2, cells %.1f um2, %.3f um2 empty" $rows_area $cells_area $empty]
if {$empty > 0.01} {
  error [format "fill: %.3f um2 of the rows stay empty" $empty]
}

# Check the fill against the rules
set violations_report $build_dir/reports/12_fill_drc.rpt
drt::check_drc -output_file $violations_report
set violations [count_markers $violations_report]
puts "fill: $violations rule violations"
if {$violations > 0} {
  error "fill: $violations rule violations (see $violations_report)"
}

# Check the supply
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 12_fill
report_cells 12 {}
