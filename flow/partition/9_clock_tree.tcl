# Partition clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 8_detail_place
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers
# that feed them. They join the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "clock tree: [$inst getName]/clk is not on [$clock_net getName]"
    }
    $pin disconnect
    lappend srams $inst
  }
}
puts "clock tree: [llength $srams] SRAM clock pins taken off [$clock_net getName]"

# Build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $build_dir/reports/9_cts.rpt

# Tell whether a clock net lies behind a clock gate
# The walk goes up through the tree buffers' inputs to the clock port.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Find the leaves of the free tree
# A leaf is a tree buffer that drives register clock pins and no clock gate lies above it.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  if {![behind_gate $input]} {
    lappend leaves $driver
  }
}
puts "clock tree: [llength $leaves] leaves of the free tree"

# Hang each SRAM on the register tree
# A new buffer shares the input of the nearest leaf, so the SRAM is clocked with the leaf's registers, and
# its 25 fF pin does not slow them. The buffer stands just outside the SRAM's halo, beside its clock pin.
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xCenter]]
  set pin_y [ord::dbu_to_microns [$pin_box yCenter]]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([ord::dbu_to_microns [$box xCenter]] - $pin_x) + abs([ord::dbu_to_microns [$box yCenter]] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set sram_box [$sram getBBox]
  set side [expr {$pin_x < [ord::dbu_to_microns [$sram_box xCenter]] ? -1 : 1}]
  set x [expr {$pin_x + $side * ($sram_halo + 1.0)}]
  set y [expr {min($pin_y, [ord::dbu_to_microns [$sram_box yMax]] - 1.0)}]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s hangs on %s (%s), %.1f um away" [$sram getName] [$best getName] \
    [[$best getMaster] getName] $best_distance]
}
global_connect
detailed_placement

# Time the tree
# The constraints are read again with the tree built, so that the port budgets count from the mean
# register clock arrival.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement
puts [format "clock tree: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
set late {}
set early {}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
set lines {}
foreach {corner arrivals} [list slow $late fast $early] {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "clock tree: %s corner, %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  lappend lines $line
}
foreach sram $srams {
  set pin [get_pins [$sram getName]/clk]
  set line [format "clock tree: %s, latency %.1f ps slow, %.1f ps fast" [$sram getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  lappend lines $line
}
set handle [open $tree_report a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
report_stage_timing 9
report_cells 9 [list setup_wns_ps [worst_slack -max] hold_wns_ps [worst_slack -min]]
