# Partition clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 8_detail_place
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the clock
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
detach_sram_clocks $clock_net $srams

# Build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $build_dir/reports/9_cts.rpt

# Find the leaves of the free tree
set leaves [free_tree_leaves]
puts "clock tree: [llength $leaves] leaves of the free tree"

# Hang each SRAM on the register tree
hang_srams $srams $leaves
global_connect
detailed_placement

# Time the tree
# The constraints are read again with the tree built, so that the port budgets count from the mean
# register clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Stitch the chains again in the tree's order
lassign [scan_chain_entries] entries labels noun
order_scan_chains $entries [list [list $clock_net 0 $scan_chains]] $labels $noun $build_dir/reports/9_scan_chains.txt
detailed_placement
estimate_parasitics -placement
puts [format "clock tree: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_setup] [total_negative_slack -max] [worst_hold]]

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Legalize
detailed_placement
check_placement -verbose

save_stage 9_clock_tree

# Report the tree
# The late arrivals at the slow corner and the early ones at the fast corner are taken at every register
# clock pin, without the clock gates and the SRAMs, whose arrivals are listed on their own.
estimate_parasitics -placement
set tree_report $build_dir/reports/9_clock_tree.rpt
report_clock_latency -digits 1 > $tree_report
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 1 >> $tree_report
}
set lines {}
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set_scene $corner
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "clock tree: %s corner, %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  lappend lines $line
}
set lines [concat $lines [sram_latency_lines $srams]]
set handle [open $tree_report a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
report_stage_timing 9
report_cells 9 [list setup_wns_ps [worst_setup] hold_wns_ps [worst_hold]]
