# Top ECO on the filled database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage_corners 12_fill
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$max_routing_layer $layer_adjustment

# Report the slew limits as found
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_before_limits.rpt
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

# Find a cell's place in microns
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

# Insert one buffer and list it
proc insert_eco_buffer {cell name args} {
  global block eco_cells
  set made [insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net {*}$args]
  if {[catch {get_full_name $made} made_name]} {
    set made_name $made
  }
  set inst [$block findInst $made_name]
  if {$inst eq "NULL"} {
    error "eco: the buffer $name was not made ($made)"
  }
  lappend eco_cells $inst
  puts "eco: inserted $made_name ([[$inst getMaster] getName]) at [location_of $inst]"
  return $inst
}

# Record the cells and their masters before the edits
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_cells {}

# Open the edits
# The fillers go first, so that new and resized cells find room. The incremental route keeps the wires of
# every net that no edit touches.
remove_fillers
global_route -start_incremental -allow_congestion

# Buffer test_mode
# Case analysis holds test_mode in both modes, so the port buffers left it out, and its one net ran from the
# left edge to the four partitions (0.76 ns of slew at SS against a limit of 0.32). A buffer now stands at
# the port and one beside each partition pin.
set port_buffer_cell BUFx4_ASAP7_75t_R
set pin_buffer_cell BUFx4_ASAP7_75t_R
set buffer_inset 3.0
set test_port [$block findBTerm test_mode]
set pin_x [[$test_port getBBox] xMin]
set pin_y [[$test_port getBBox] yMin]
set die [$block getDieArea]
set x [expr {max([to_microns $pin_x], [to_microns [$die xMin]] + $buffer_inset)}]
set y [expr {max([to_microns $pin_y], [to_microns [$die yMin]] + $buffer_inset)}]
set port_buffer [insert_eco_buffer $port_buffer_cell test_mode_input -net test_mode -location [list $x $y]]
set trunk [[$port_buffer findITerm Y] getNet]
set pin_buffer_inputs {}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])} {
    set x [expr {[to_microns [$box xMin]] - $buffer_inset}]
  } else {
    set x [expr {[to_microns [$box xMax]] + $buffer_inset}]
  }
  set name [string map {/ _} [$inst getName]]_test_mode
  set pin_buffer [insert_eco_buffer $pin_buffer_cell $name \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -location [list $x $y]]
  lappend pin_buffer_inputs [get_pins [$pin_buffer getName]/A]
}

# Drive the partition buffers from the inside corner
# The four partition buffers lie up to 300 um from the port, and one trunk to them all from the port
# buffer left 390 ps of slew at the far ends. One buffer at the inside corner drives them over branches of
# at most about 150 um.
set hub_buffer_cell BUFx8_ASAP7_75t_R
set outline [find_outline]
insert_eco_buffer $hub_buffer_cell test_mode_partitions -load_pins $pin_buffer_inputs \
  -location [dict get $outline corner]
puts "eco: test_mode buffered at the port, at the inside corner and at [llength $pin_buffer_inputs] partition pins"

# Buffer the key inputs that lost their port buffers
# Setup repair took the port buffers of two key_valid pins out, so each met its logic directly. Each such key
# input gets a buffer again, next to the gate it drives.
set key_buffer_cell BUFx2_ASAP7_75t_R
set key_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match key_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  set buffered 0
  foreach iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || [llength $loads] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_input
  insert_eco_buffer $key_buffer_cell $name -net [$bterm getName] -location [location_of [[lindex $loads 0] getInst]]
  puts "eco: [$bterm getName] buffered at [location_of [[lindex $loads 0] getInst]]"
  incr key_buffers
}
puts "eco: $key_buffers key inputs buffered"

# Delay the reset pins into their synchronizers
# In shift, test_mode hands each reset pin to its synchronizer's first stage as data with a hold check, which
# the functional constraints that the flow repairs make false. core_rst_n missed it by 29.6 ps at FF and
# mgmt_rst_n by 6.7 ps. Two delay cells ahead of each register that samples a reset pin straight from its
# port buffer add about 50 ps at FF and 110 ps at SS, well inside the reset pins' functional bound.
set delay_cell HB3xp67_ASAP7_75t_R
set delay_stages 2
set delayed 0
foreach bterm [$block getBTerms] {
  if {![string match *_rst_n [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set pin [get_pins [$inst getName]/D]
      for {set stage 1} {$stage <= $delay_stages} {incr stage} {
        set name [$bterm getName]_hold_$delayed
        insert_eco_buffer $delay_cell $name -load_pins $pin -location [location_of $inst]
        incr delayed
      }
      puts "eco: [$bterm getName] into [$inst getName] delayed by $delay_stages $delay_cell"
    }
  }
}

# Legalize the new and resized cells
# Every other cell is locked, so only the edits move.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [dict size $moved] new or resized cells legalized"
foreach inst $eco_cells {
  puts "eco: [$inst getName] placed at [location_of $inst]"
}

# Reroute the touched nets
# Each net on a new or resized cell loses its wire and takes a new route from the incremental global route.
set touched {}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
set violations_report $build_dir/reports/13_route_drc.rpt
detailed_route -output_drc $violations_report
drt::check_drc -output_file $violations_report
set violations [count_markers $violations_report]
puts "route: $violations violations after the ECO route"
set antennas [check_antennas -report_file $build_dir/reports/13_antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
set fill_report $build_dir/reports/13_fill_drc.rpt
drt::check_drc -output_file $fill_report
set fill_violations [count_markers $fill_report]
puts "fill: $fill_violations rule violations"
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing and limits on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing 13
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/13_after_limits.rpt
set slew_violations [sta::max_slew_violation_count]
puts "eco: after, $slew_violations slew violations"
report_cells 13 [list setup_wns_ps [worst_slack -max] hold_wns_ps [worst_slack -min] violations $violations]
if {$violations > 0 || $antennas > 0 || $fill_violations > 0 || $slew_violations > 0} {
  error "eco: $violations route, $antennas antenna, $fill_violations fill and $slew_violations slew violations left"
}

save_stage 13_eco

# Write the final database, DEF and netlist
# They are written last, so that the final folder holds either the last good ECO or none.
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "stage: wrote $final_dir/$design.odb, .def and .v"
