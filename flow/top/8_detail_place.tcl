# Top repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 7_scan_stitch
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Take the router's own placement settings
source tools/top_placement.tcl

# Buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Move the key pin buffers into the corner tile
# The rows nearest the notch's west edge lie east of the corner crossing, and buffers there made each of
# those keys cross the corner twice (run r21). Every key buffer stands instead in a column just inside the
# corner tile's east edge, in the order of its pin from the corner, beside the ingress registers. The keys
# then enter the tile from the east below the crossing, and leave the channel under P1 to the buses of P0
# and P1, which a bunch of buffers at the tile's corner drew into it.
set outline [find_outline]
lassign [dict get $outline tile] tile_width tile_height
lassign [dict get $outline corner] corner_x corner_y
lassign [dict get $outline arm] arm_bottom arm_top
set keyed {}
foreach bterm [$block getBTerms] {
  if {![string match key_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set reach [expr {[to_microns [$pin_box xMin]] - $corner_x + [to_microns [$pin_box yMin]] - $corner_y}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend keyed [list $inst $reach]
    }
  }
}
set index 0
foreach entry [lsort -real -index 1 $keyed] {
  set column [expr {$index % $key_buffer_columns}]
  set row [expr {$index / $key_buffer_columns}]
  set x [expr {$tile_width - $key_buffer_inset - $column * $key_buffer_pitch}]
  set y [expr {$arm_top - $key_buffer_inset - $row * $row_height}]
  [lindex $entry 0] setLocation [to_dbu $x] [to_dbu $y]
  incr index
}
puts "place: $index key pin buffers moved into the corner tile"

# Buffer test_mode at its port
# Case analysis holds test_mode in both modes, so buffer_ports and repair_design pass its net by. Left so,
# one net ran from the left edge to the four partitions at 0.76 ns of slew (run r23).
set test_port [$block findBTerm test_mode]
set die [$block getDieArea]
set x [expr {max([to_microns [[$test_port getBBox] xMin]], [to_microns [$die xMin]] + $test_buffer_inset)}]
set y [expr {max([to_microns [[$test_port getBBox] yMin]], [to_microns [$die yMin]] + $test_buffer_inset)}]
insert_buffer -buffer_cell $test_buffer_cell -buffer_name test_mode_input -net_name test_mode_input_net \
  -net test_mode -location [list $x $y]

# Keep the port buffers
# Setup repair took out the buffers of key_valid[0] and [1] (run r23), so that each port met its logic
# directly. Every port buffer is kept through the later repairs.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
    }
  }
}
set_dont_touch [lmap inst $port_buffers { get_cells [$inst getName] }]
puts "place: [llength $port_buffers] port buffers kept"

# Distribute test_mode and scan_en to the partitions
# Each partition pin gets a buffer beside it, and one buffer at the inside corner drives those four over
# branches of at most about 150 um, from the port buffer's net. The top's own loads stay on that net, which
# repair_design buffers for scan_en. A first trunk straight from the port left 390 ps of slew at the far
# partitions (run r23). The test_mode buffers are kept as placed. scan_en is timed at speed in func, so
# repair may size and buffer its branches further.
set outline [find_outline]
set db [ord::get_db]
foreach port {test_mode scan_en} {
  set port_buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "place: $port has no port buffer"
  }
  set hub [odb::dbInst_create $block [$db findMaster $test_hub_cell] ${port}_partitions]
  set hub_net [odb::dbNet_create $block ${port}_partitions_net]
  [$hub findITerm A] connect [[$port_buffer findITerm Y] getNet]
  [$hub findITerm Y] connect $hub_net
  $hub setLocation {*}[lmap value [dict get $outline corner] { to_dbu $value }]
  $hub setPlacementStatus PLACED
  set kept [list $hub]
  foreach inst [instances_of $partition_master] {
    set iterm [$inst findITerm $port]
    set old_net [$iterm getNet]
    $iterm disconnect
    set name [string map {/ _} [$inst getName]]_$port
    set buffer [odb::dbInst_create $block [$db findMaster $test_buffer_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $hub_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])} {
      set x [expr {[to_microns [$box xMin]] - $test_buffer_inset}]
    } else {
      set x [expr {[to_microns [$box xMax]] + $test_buffer_inset}]
    }
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend kept $buffer
    foreach load [$old_net getITerms] {
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && [$load isOutputSignal]} {
        remove_dead_gate [$load getInst]
      }
    }
  }
  if {$port eq "test_mode"} {
    set_dont_touch [lmap inst $kept { get_cells [$inst getName] }]
  }
  puts "place: $port buffered at the inside corner and at [expr {[llength $kept] - 1}] partition pins"
}

# Repair slew, load and fanout
# scan_en reaches every scan flop and clock gate, so its net gets a buffer tree here.
repair_design

# Legalize
detailed_placement

# Repair setup with ideal clocks
# The partition buses and the scan and test nets cross up to 400 um, so repair buffers them once the
# cells stand where they will stay.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
write_verilog $build_dir/8_detail_place.v

# Check the supply and the constraints
check_power_grid -net VDD
check_power_grid -net VSS
set setup_report $build_dir/reports/8_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report]} {
  set handle [open $setup_report]
  puts "constraints: [gets $handle] (see $setup_report)"
  close $handle
} else {
  puts "constraints: every endpoint, port and register clock is constrained"
}

# Report timing at the slow corner
# Only the slow Liberty is loaded, and the constraints carry 5% derates, early and late, and 10% on the
# SRAMs. Clocks are still ideal.
estimate_parasitics -placement
set timing $build_dir/reports/8_timing.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $timing
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 1 >> $timing
report_checks -path_delay max -from [all_inputs] -fields {fanout} -digits 1 >> $timing
report_checks -path_delay max -to [all_outputs] -fields {fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]

# Count the cells
report_cells 8 [list setup_wns_ps $wns setup_tns_ps $tns hold_wns_ps $hold]
