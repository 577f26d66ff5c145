# Partition repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 7_scan_stitch
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Buffer the ports and repair slew, load and fanout
# The scan enable register reaches every scan flop and clock gate, so its output gets a buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
write_verilog $build_dir/8_detail_place.v

# Check the supply and the constraints
# The stage fails on an unconnected supply pin, an unclocked register, an untimed port or an unconstrained
# endpoint, such as a scan input left open.
check_power_grid -net VDD
check_power_grid -net VSS
set setup_report $build_dir/reports/8_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report]} {
  set handle [open $setup_report]
  set first [gets $handle]
  close $handle
  error "constraints: $first (see $setup_report)"
}
puts "constraints: every endpoint, port and register clock is constrained"

# Report timing at the slow corner
# Only the slow Liberty is loaded, and the constraints carry 5% derates, early and late, and 10% on the
# SRAMs. Clocks are still ideal.
estimate_parasitics -placement
set timing $build_dir/reports/8_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing

# Report the worst paths between registers and SRAMs, from inputs and to outputs
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 1 >> $timing
report_checks -path_delay max -from [all_inputs] -fields {fanout} -digits 1 >> $timing
report_checks -path_delay max -to [all_outputs] -fields {fanout} -digits 1 >> $timing

# Report hold and electrical limits
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]

# Count the cells
set counts {}
set cells 0
set slvt 0
set taps 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
  } else {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]

# Write the counts
set report [open $build_dir/reports/8_cells.rpt w]
puts $report [format "standard_cells %d" $cells]
puts $report [format "standard_cell_area_um2 %.1f" $area]
puts $report [format "slvt_cells %d" $slvt]
puts $report [format "slvt_pct %.1f" $slvt_pct]
puts $report [format "taps %d" $taps]
puts $report [format "macros %d" $macros]
puts $report [format "setup_wns_ps %.1f" $wns]
puts $report [format "setup_tns_ps %.1f" $tns]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report ""
foreach name [lsort -dictionary [dict keys $counts]] {
  puts $report [format "%6d %s" [dict get $counts $name] $name]
}
close $report
puts [format "cells: %d standard cells, %d taps, %d SRAMs, SLVT %.1f%%" $cells $taps $macros $slvt_pct]
