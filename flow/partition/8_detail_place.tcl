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

# Trace the scan enable tree
# The walk goes from the scan enable register through buffers and inverters to the SE pins of the scan
# flops and clock gates, and stops if any SE pin lies outside the tree or a net drives more than
# max_scan_enable_fanout pins.
foreach inst [$block getInsts] {
  if {[string match $scan_enable_register [$inst getName]]} {
    set register $inst
  }
}
set nets [list [[$register findITerm QN] getNet]]
set levels 0
set repeaters 0
set widest 0
set reached 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr repeaters
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr levels
}
set se_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr se_pins
  }
}
puts "scan enable: $reached of $se_pins SE pins through $repeaters buffers and inverters in $levels levels, fanout at most $widest"
if {$reached != $se_pins || $widest > $max_scan_enable_fanout} {
  error "scan enable: the tree misses SE pins or a net drives more than $max_scan_enable_fanout pins"
}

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
report_cells 8 [list setup_wns_ps $wns setup_tns_ps $tns hold_wns_ps $hold]
