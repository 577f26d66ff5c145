# Layout procedures of both levels

# Read the kit's views and the level's macros
proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Open an earlier stage with its constraints
# The functional constraints are read unless others are named.
proc open_stage {stage {constraints {}}} {
  global build_dir slow_libs macro_libs sdc_files platform_dir signal_layers clock_layers
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  foreach sdc [expr {[llength $constraints] ? $constraints : $sdc_files}] {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  file mkdir $build_dir/reports
}

# Open a later stage at the slow and fast corners
# Hold is repaired at the fast corner and setup at the slow one, so both are loaded from the clock tree on.
# The corners must be named before any library is read.
proc open_stage_corners {stage} {
  global build_dir corner_libs macro_libs platform_dir signal_layers clock_layers repair_corners macro_corner_libs
  define_corners {*}$repair_corners
  foreach corner $repair_corners {
    foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_corner_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$stage.odb
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  file mkdir $build_dir/reports
}

# Read the constraints of every mode
# A level with a shift mode times it beside the functional one, so that hold repair sees the paths that
# only shift sensitizes, such as the reset pins into their synchronizers with test_mode high. Each corner
# then has a scene of each mode. The functional mode must be named from the first file, since a mode read
# later drops what the unnamed one held.
proc read_constraints {} {
  global sdc_files shift_sdc_files repair_corners corner_libs macro_corner_libs timing_scenes
  if {![info exists shift_sdc_files]} {
    foreach sdc $sdc_files {
      read_sdc $sdc
    }
    set timing_scenes $repair_corners
    return
  }
  foreach sdc $sdc_files {
    read_sdc -mode func $sdc
  }
  foreach sdc $shift_sdc_files {
    read_sdc -mode shift $sdc
  }
  if {![info exists timing_scenes] || $timing_scenes eq $repair_corners} {
    foreach corner $repair_corners {
      define_scene ${corner}_shift -mode shift \
        -liberty [concat [dict get $corner_libs $corner] [dict get $macro_corner_libs $corner]]
    }
  }
  set timing_scenes [concat $repair_corners [lmap corner $repair_corners { set _ ${corner}_shift }]]
}

# Worst setup and hold slack over every scene
proc worst_setup {} {
  global timing_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timing_scenes { worst_slack -max -scene $scene }]]
}
proc worst_hold {} {
  global timing_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timing_scenes { worst_slack -min -scene $scene }]]
}

# Repair hold with the kit's hold buffers
# The dont-use list bars every fractional drive, the hold buffers HB1xp67 to HB4xp67 with them. Hold repair
# alone may take the RVT ones, which give up to 35 ps at the fast corner in the area of a BUFx4, so that one
# cell does the work of a chain of BUFx2. They are barred again for every other step.
# Hold repair keeps setup slack at hold_setup_floor where it can, since a hold buffer takes about twice its
# fast-corner delay from setup at the slow corner.
proc repair_hold {margin} {
  global hold_buffer_cells hold_setup_floor
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_floor
  set_dont_use $hold_buffer_cells
}

# Legalize, route and fill the edits of an ECO
# Every cell but the new and resized ones is locked, so only these move, and each net on them loses its
# wire and takes a new route from the incremental global route, which the caller has opened. The result
# lists the router's, the antenna and the fill rule violations.
proc finish_edits {moved stage} {
  global build_dir filler_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the touched nets again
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
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion
  set violations_report $build_dir/reports/${stage}_route_drc.rpt
  detailed_route -output_drc $violations_report
  drt::check_drc -output_file $violations_report
  set violations [count_markers $violations_report]
  puts "route: $violations violations after the ECO route"
  set antennas [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
  puts "route: $antennas antenna violations"

  # Fill the rows again
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set fill_report $build_dir/reports/${stage}_fill_drc.rpt
  drt::check_drc -output_file $fill_report
  set fill_violations [count_markers $fill_report]
  puts "fill: $fill_violations rule violations"
  check_power_grid -net VDD
  check_power_grid -net VSS
  return [list $violations $antennas $fill_violations]
}

# Keep a chain's end off a synchronizer flop
# A chain that ended there would feed the scan output from a synchronizer, which the crossing check
# refuses. Such a flop moves one place in until another flop ends the chain.
proc clear_chain_end {order chain} {
  global scan_first_stage_patterns
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [matches_any [[lindex $order $end] getName] $scan_first_stage_patterns]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  if {[matches_any [[lindex $order end] getName] $scan_first_stage_patterns]} {
    error "scan: chain $chain holds only synchronizer flops"
  }
  return $order
}

# Write the final database, DEF and netlist
# They are written last, so that the final folder holds either the last good stage or none.
proc write_final {} {
  global build_dir design
  set final_dir $build_dir/final
  file mkdir $final_dir
  write_db $final_dir/$design.odb
  write_def $final_dir/$design.def
  write_verilog $final_dir/$design.v
  puts "stage: wrote $final_dir/$design.odb, .def and .v"
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "stage: wrote $build_dir/$stage.odb and .def"
}

# Find the instances of a master, in the order of the number that ends their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tell whether a name fits one of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count a stage's cells
# Standard cells leave out SRAMs, taps, end caps and fillers. The report lists every master with its
# count after the given figures.
proc report_cells {stage figures} {
  global build_dir
  set counts {}
  set cells 0
  set slvt 0
  set taps 0
  set fillers 0
  set macros 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts $name
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
  set report [open $build_dir/reports/${stage}_cells.rpt w]
  puts $report [format "standard_cells %d" $cells]
  puts $report [format "standard_cell_area_um2 %.1f" $area]
  puts $report [format "slvt_cells %d" $slvt]
  puts $report [format "slvt_pct %.1f" $slvt_pct]
  puts $report [format "taps %d" $taps]
  puts $report [format "fillers %d" $fillers]
  puts $report [format "macros %d" $macros]
  foreach {figure value} $figures {
    puts $report [format "%s %.1f" $figure $value]
  }
  puts $report ""
  foreach name [lsort -dictionary [dict keys $counts]] {
    puts $report [format "%6d %s" [dict get $counts $name] $name]
  }
  close $report
  puts [format "cells: %d standard cells, %.1f um2, %d taps, %d fillers, %d SRAMs, SLVT %.1f%%" \
    $cells $area $taps $fillers $macros $slvt_pct]
}

# Report a stage's timing at both corners
# The report holds the worst paths of setup and hold, the electrical limits and the slack of each corner.
proc report_stage_timing {stage} {
  global build_dir report_paths timing_scenes
  set timing $build_dir/reports/${stage}_timing.rpt
  set handle [open $timing w]
  close $handle
  foreach scene $timing_scenes {
    report_checks -scene $scene -path_delay max -group_path_count $report_paths -format end >> $timing
    report_checks -scene $scene -path_delay max -fields {slew cap fanout} -digits 1 >> $timing
    report_checks -scene $scene -path_delay min -group_path_count $report_paths -format end >> $timing
    report_checks -scene $scene -path_delay min -fields {slew cap fanout} -digits 1 >> $timing
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  foreach scene $timing_scenes {
    puts [format "timing: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts [format "timing: setup WNS %.1f ps, hold WNS %.1f ps" [worst_setup] [worst_hold]]
}

# Route globally and return the overflow
# The router goes on past overflow and leaves it to the caller. The figure is the total of the router's
# final congestion report, which it prints only with -verbose. A log without that line is an error.
proc route_globally {args} {
  utl::teeStringBegin
  global_route -verbose -allow_congestion {*}$args
  set log [utl::teeStringEnd]
  if {![regexp {\nTotal +\d+ +\d+ +[\d.]+% +\d+ */ *\d+ */ *(\d+)} $log -> overflow]} {
    error "route: the router printed no congestion total"
  }
  return $overflow
}

# Count the markers of a rule check report
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# Record the clock insertion delay at one corner
# The session holds one corner with the tree's latency. Each corner keeps a line of its own in the file,
# with the register clock pins' early and late arrivals, the mean and spread of their midpoints, and the
# SRAM clock pins' mean. Clock gates are left out.
proc record_clock_insertion {file corner} {
  set early {}
  set late {}
  set srams {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    lappend srams [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set count [llength $early]
  set middles [lmap low $early high $late { expr {($low + $high) / 2} }]
  set line [format "%-8s %6d registers, early %.1f to %.1f ps, late %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, SRAM mean %.1f ps" \
    $corner $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$middles] / $count}] \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
    [expr {[tcl::mathop::+ {*}$srams] / max([llength $srams], 1)}]]
  set lines {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach old [split [string trim [read $handle]] "\n"] {
      if {$old ne "" && [lindex $old 0] ne $corner} {
        lappend lines $old
      }
    }
    close $handle
  }
  lappend lines $line
  set handle [open $file w]
  puts $handle [join [lsort $lines] "\n"]
  close $handle
  puts "views: clock insertion $line"
}

# Get or make the net on an instance pin
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a gate whose outputs drive nothing, and then the gates that fed only it
proc remove_dead_gate {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set rest [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $rest] > 1} {
      continue
    }
    set driver [expr {[llength $rest] && [[lindex $rest 0] isOutputSignal] ? [[lindex $rest 0] getInst] : ""}]
    foreach iterm $rest {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    if {$driver ne ""} {
      remove_dead_gate $driver
    }
  }
}

# Take SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers
# that feed them. They join the register tree once it is built.
proc detach_sram_clocks {clock_net srams} {
  foreach inst $srams {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "clock tree: [$inst getName]/clk is not on [$clock_net getName]"
    }
    $pin disconnect
  }
  puts "clock tree: [llength $srams] SRAM clock pins taken off [$clock_net getName]"
}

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

# Find the leaves of the free clock tree
# A leaf is a tree buffer that drives register clock pins and no clock gate lies above it.
proc free_tree_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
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
  return $leaves
}

# Hang each SRAM on the register tree
# A new buffer shares the input of the nearest leaf, so the SRAM is clocked with the leaf's registers, and
# its 25 fF pin does not slow them. The buffer stands just outside the SRAM's halo, beside its clock pin.
proc hang_srams {srams leaves} {
  global sram_clock_buffer sram_halo
  set block [ord::get_db_block]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock_buffer]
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
}

# List each SRAM's clock latency at both corners
proc sram_latency_lines {srams} {
  set lines {}
  foreach sram $srams {
    set pin [get_pins [$sram getName]/clk]
    set_scene slow
    set slow [get_property $pin arrival_max_rise]
    set_scene fast
    set fast [get_property $pin arrival_min_rise]
    lappend lines [format "clock tree: %s, latency %.1f ps slow, %.1f ps fast" [$sram getName] $slow $fast]
  }
  return $lines
}

# Scan chains in clock tree order
# Chains are stitched by place after global placement, before the clock tree exists, so a link often joins
# two flops on distant branches of the tree. Hold at the capture flop then pays for the late branch and for
# the derates on every buffer that the two branches do not share, and hold repair strings buffers into the
# link. Once the tree is built the chains are stitched again in the tree's own order: a walk down the tree
# that takes each buffer's later branches first and the flops on its own net last, so that consecutive
# flops share a leaf or the deepest possible branch, and a link goes from a later clock to an earlier one.
# The walk of each clock is cut into the same chain lengths as before, and the chains keep their ports.

# Find the scan flop or chain end that a net feeds, through buffers and inverters
# A scan link may pass cells that repair put into it, clock inverters (CKINVDC) among them, which setup
# repair put into a top link in release 1.1.1. The result is the SI pin's flop, or the chain's end:
# its output buffer, or its scan_out port where repair took that buffer out. It is an error if the net
# reaches none of these or more than one.
proc scan_link_target {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: [llength $found] scan inputs behind one link"
  }
  return [lindex $found 0]
}

# Follow a chain from its entry net to its output buffer
proc trace_scan_chain {net} {
  set flops {}
  while 1 {
    set inst [scan_link_target $net]
    if {[string match scan_out* [$inst getName]]} {
      return [list $flops $inst]
    }
    if {[llength $flops] > 100000} {
      error "scan order: a chain from [$net getName] does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] drives no chain"
    }
  }
}

# Walk a clock tree from a net
# The result is the scan flops below the net in walk order, with the sum and count of their early clock
# arrivals at the fast corner and the walk's first and last places. The walk takes the branches below each
# buffer first and its own flops last, since these are clocked earliest. Among branches, and then among
# flops, it starts at the latest and goes on to the nearest, where each ps that the next is clocked later
# counts as scan_order_um_per_ps um of wire.
proc clock_tree_walk {net arrivals} {
  global scan_order_um_per_ps
  set branches {}
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      set box [$inst getBBox]
      set place [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]]
      set arrival [dict get $arrivals [$inst getName]]
      lappend own [list [list $inst] $arrival $place $place $arrival 1]
      continue
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL"} {
      lassign [clock_tree_walk $out $arrivals] flops sum count first last
      if {$count} {
        lappend branches [list $flops [expr {$sum / $count}] $first $last $sum $count]
      }
    }
  }
  set order {}
  set sum 0.0
  set count 0
  set first {}
  set here {}
  set arrival 0.0
  foreach items [list $branches $own] {
    while {[llength $items]} {
      set best 0
      set best_cost 1e18
      set index 0
      foreach item $items {
        if {$here eq {}} {
          set cost [expr {-[lindex $item 1]}]
        } else {
          lassign [lindex $item 2] x y
          set cost [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) +
            $scan_order_um_per_ps * max(0.0, [lindex $item 1] - $arrival)}]
        }
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
        incr index
      }
      lassign [lindex $items $best] flops item_arrival item_first item_last item_sum item_count
      set items [lreplace $items $best $best]
      lappend order {*}$flops
      set sum [expr {$sum + $item_sum}]
      incr count $item_count
      if {$first eq {}} {
        set first $item_first
      }
      set here $item_last
      set arrival $item_arrival
    }
  }
  return [list $order $sum $count $first $here]
}

# Restitch the chains in clock tree order
# entries gives each chain's entry net in chain order, and groups each clock's root net with the chains
# that its flops fill, as {net first count}. The session must hold the built tree with its parasitics
# estimated and a scene named fast. The report lists each chain as the scan stitch stage does, with the
# label of its entry and the word for its flops.
proc order_scan_chains {entries groups labels noun report_file} {
  set block [ord::get_db_block]

  # Read the chains as stitched
  set old {}
  set ends {}
  set lengths {}
  set firsts {}
  foreach net $entries {
    lassign [trace_scan_chain $net] flops end
    lappend old {*}$flops
    lappend ends $end
    lappend lengths [llength $flops]
    lappend firsts [lindex $flops 0]
  }
  set all 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr all
    }
  }
  if {$all != [llength $old]} {
    error "scan order: [llength $old] flops on the chains of $all scan flops"
  }

  # Take the early clock arrivals at the fast corner
  set_scene fast
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set arrivals [$inst getName] [get_property $pin arrival_min_rise]
    }
  }

  # Cut each clock's walk into its chains
  set chains [lrepeat [llength $entries] {}]
  set placed 0
  foreach group $groups {
    lassign $group root first count
    set walk [lindex [clock_tree_walk $root $arrivals] 0]
    set start 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set length [lindex $lengths $chain]
      set order [lrange $walk $start [expr {$start + $length - 1}]]
      incr start $length
      lset chains $chain [clear_chain_end $order $chain]
    }
    if {$start != [llength $walk]} {
      error "scan order: the walk from [$root getName] holds [llength $walk] flops, its chains $start"
    }
    incr placed $start
  }
  if {$placed != $all} {
    error "scan order: the clock walks hold $placed flops of $all"
  }

  # Take the old links apart
  # The first flop's SI net stays as the chain's entry. Cells that repair put into the old links drive
  # nothing once these are cut, and go with their nets.
  set sources {}
  foreach first $firsts {
    lappend sources [[$first findITerm SI] getNet]
  }
  set cut {}
  foreach inst $old {
    set si [$inst findITerm SI]
    dict set cut [[$si getNet] getName] 1
    $si disconnect
  }
  foreach end $ends {
    set a [expr {[string match scan_out_buffer_* [$end getName]] ? [$end findITerm A] : $end}]
    dict set cut [[$a getNet] getName] 1
    $a disconnect
  }

  # Stitch the new links
  set report [open $report_file w]
  foreach order $chains source $sources end $ends label $labels chain [lsearch -all $entries *] {
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [pin_net $inst QN "scan_chain_${chain}_[$inst getId]"]
    }
    if {[string match scan_out_buffer_* [$end getName]]} {
      [$end findITerm A] connect $source
      set box [[lindex $order end] getBBox]
      $end setLocation [$box xMax] [$box yMin]
    } else {
      $end connect $source
    }
    set length [llength $order]
    puts $report "chain $chain: $label to scan_out\[$chain\], $length $noun,\
      [expr {$length % 2 ? {inverting} : {not inverting}}]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report

  # Remove what the old links left
  set removed 0
  foreach name [dict keys $cut] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      remove_dead_gate $driver
      incr removed
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan order: [llength $chains] chains stitched again in clock tree order, $removed link cells removed"
}

# Write the chains as the netlist holds them
proc write_scan_chains {entries labels noun report_file} {
  set report [open $report_file w]
  set chain 0
  foreach net $entries label $labels {
    set flops [lindex [trace_scan_chain $net] 0]
    set length [llength $flops]
    puts $report "chain $chain: $label to scan_out\[$chain\], $length $noun,\
      [expr {$length % 2 ? {inverting} : {not inverting}}]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
  close $report
}
