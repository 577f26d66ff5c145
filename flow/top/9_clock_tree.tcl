# Top clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 8_detail_place
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Take the next-hop SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers
# that feed them. They join the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set srams {}
foreach inst [instances_of $sram_master] {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "clock tree: [$inst getName]/clk is not on [$clock_net getName]"
  }
  $pin disconnect
  lappend srams $inst
}
puts "clock tree: [llength $srams] SRAM clock pins taken off [$clock_net getName]"

# Build the tree from core_clk at the inside corner
# The partitions' clock pins are sinks whose views give the insertion delay behind them, so the tree
# delays the top's registers by as much as the partitions' own trees.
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
  if {![behind_gate [[$driver findITerm A] getNet]]} {
    lappend leaves $driver
  }
}
puts "clock tree: [llength $leaves] leaves of the free tree"

# Hang each SRAM on the register tree
# A new buffer shares the input of the nearest leaf, so the SRAM is clocked with the leaf's registers, and
# its 25 fF pin does not slow them. The buffer stands just outside the SRAM's halo, beside its clock pin.
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [to_microns [$pin_box xCenter]]
  set pin_y [to_microns [$pin_box yCenter]]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([to_microns [$box xCenter]] - $pin_x) + abs([to_microns [$box yCenter]] - $pin_y)}]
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
  set side [expr {$pin_x < [to_microns [$sram_box xCenter]] ? -1 : 1}]
  set x [expr {$pin_x + $side * ($sram_halo + 1.0)}]
  set y [expr {min($pin_y, [to_microns [$sram_box yMax]] - 1.0)}]
  $buffer setLocation [to_dbu $x] [to_dbu $y]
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
# The top's registers are held to the partitions' registers, whose arrival is that at the partition's
# clock pin and the insertion delay that the partition measured behind it.
estimate_parasitics -placement
set tree_report $build_dir/reports/9_clock_tree.rpt
report_clock_latency -digits 1 > $tree_report
set insertion {}
if {[file exists $partition_insertion_file]} {
  set handle [open $partition_insertion_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+)\s.*?, mean ([\d.]+) ps} $line -> corner mean]} {
      dict set insertion $corner $mean
    }
  }
  close $handle
}
set late {}
set early {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
set lines {}
foreach {corner arrivals} [list slow $late fast $early] {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "clock tree: %s corner, %d top core_clk registers, latency %.1f to %.1f ps, mean %.1f ps" \
    $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean]
  foreach inst [instances_of $partition_master] {
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {[dict exists $insertion $corner]} {
      set inside [dict get $insertion $corner]
      lappend lines [format "clock tree: %s corner, %s clock pin %.1f ps, registers %.1f ps with %.1f ps inside,\
        %.1f ps from the top's mean" $corner [$inst getName] $arrival [expr {$arrival + $inside}] $inside \
        [expr {$arrival + $inside - $mean}]]
    } else {
      lappend lines [format "clock tree: %s corner, %s clock pin %.1f ps, no insertion delay recorded" \
        $corner [$inst getName] $arrival]
    }
  }
}
foreach sram $srams {
  set pin [get_pins [$sram getName]/clk]
  lappend lines [format "clock tree: %s, latency %.1f ps slow, %.1f ps fast" [$sram getName] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set handle [open $tree_report a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
report_stage_timing 9
report_cells 9 [list setup_wns_ps [worst_slack -max] hold_wns_ps [worst_slack -min]]
