# Top placement

source [file join [file dirname [info script]] common.tcl]
open_stage 4_power_grid

# Bar cells that repair may not use
set_dont_use $dont_use_cells

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Place the cells
# The placer times the netlist with ideal clocks, so the paths to the far partitions pull their registers
# towards the inside corner.
global_placement -timing_driven -density $place_density

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement

# Repair setup with ideal clocks
# The partition buses and the scan and test nets cross up to 400 um, so repair buffers them once the
# cells stand where they will stay.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  > $build_dir/reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count $report_paths > $build_dir/reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/5_place_electrical.rpt

# Count the cells and their SLVT share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "place: %d standard cells without taps, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]

save_stage 5_place
