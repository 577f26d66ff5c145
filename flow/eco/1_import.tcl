# ECO: patched cones, scan and clock

source [file join [file dirname [info script]] .. top common.tcl]
source [file join [file dirname [info script]] settings.tcl]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $eco_base
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]

# Record the release's cells
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_nets [llength [$block getNets]]
puts "eco: release top with [dict size $base_cells] cells and $base_nets nets"

# Find a cell or net of the edit list
# The list names them as the netlist writer does, without escapes.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "eco: no $kind $name in the database"
  }
  return $object
}

# Take the fillers out
remove_fillers

# Apply the edit list
# Each changed register input leaves its old net, whose driver may then be dead.
set touched {}
set new_cells {}
set clock_pins {}
set loosened {}
set handle [open $eco_edits]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
      odb::dbInst_create $block $master $name
      lappend new_cells $name
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_object inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set loosened [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [find_object net $net_name]
      dict set touched $net_name 1
    }
    clock {
      lappend clock_pins [lrange $fields 1 2]
    }
    default {
      error "eco: unread edit line '$line'"
    }
  }
}
close $handle
puts "eco: [llength $new_cells] cells added from the edit list"

# Sweep the gates that drive nothing now
# Only gates go: registers, macros and ports stay whatever they feed.
set removed {}
set queue [dict keys $loosened]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] || [[$driver getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [$iterm getNet]
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} {
        set dead 0
      }
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed "[$driver getName] $master"
  foreach iterm [$driver getITerms] {
    set out [$iterm getNet]
    if {$out ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      dict unset touched [$out getName]
      odb::dbNet_destroy $out
    }
  }
  odb::dbInst_destroy $driver
}
set handle [open $build_dir/reports/1_removed.txt w]
puts $handle [join $removed "\n"]
close $handle
puts "eco: [llength $removed] dead gates of the old cones removed"

# Place the new cells in passes from the release's pins inward
# A cell goes to the centre of its placed neighbours: the drivers of its inputs and the loads of its
# outputs. Clock and scan pins are not connected yet and count for nothing.
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      if {[$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
        continue
      }
      lappend points [$other getAvgXY]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list 1 [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}
set unplaced [lmap name $new_cells { find_object inst $name }]
for {set pass 1} {$pass <= $eco_place_passes && [llength $unplaced]} {incr pass} {
  set places {}
  foreach inst $unplaced {
    set points [lsearch -all -inline -index 0 [neighbour_points $inst] 1]
    if {[llength $points]} {
      set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
      set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]]
      lappend places $inst [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
    }
  }
  if {![llength $places]} {
    break
  }
  foreach {inst x y} $places {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced [lmap inst $unplaced {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set inst
  }]
  puts "eco: placement pass $pass placed [expr {[llength $places] / 3}] cells, [llength $unplaced] left"
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour, first [[lindex $unplaced 0] getName]"
}

# Find the free leaves of core_clk
# A leaf's driver must reach the core_clk port through tree buffers alone.
proc clock_port_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach leaf [free_tree_leaves] {
  if {[clock_port_of [[$leaf findITerm Y] getNet]] eq "core_clk"} {
    lappend leaves $leaf
  }
}
puts "eco: [llength $leaves] free leaves of core_clk"

# Clock each new register from the nearest leaf with room
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}
set leaf_sinks {}
set clock_lines {}
foreach entry $clock_pins {
  lassign $entry name pin
  set inst [find_object inst $name]
  set best ""
  foreach leaf $leaves {
    set leaf_net [[$leaf findITerm Y] getNet]
    if {[dict exists $leaf_sinks [$leaf_net getName]] && [dict get $leaf_sinks [$leaf_net getName]] >= $eco_leaf_sinks} {
      continue
    }
    set gap [distance $inst $leaf]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free leaf with room for $name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  [$inst findITerm $pin] connect $leaf_net
  dict incr leaf_sinks [$leaf_net getName]
  dict set touched [$leaf_net getName] 1
  if {[clock_port_of $leaf_net] ne "core_clk"} {
    error "eco: $name/$pin does not reach core_clk through buffers alone"
  }
}
dict for {net count} $leaf_sinks {
  puts "eco: clock leaf $net takes $count new registers"
}

# Put each new register into a core_clk chain
# It goes just ahead of the nearest release scan flop whose chain has room: it takes that flop's scan
# input net and feeds the flop's scan input, and its scan enable comes from the same net as the flop's.
lassign [scan_chain_entries] entries labels
set chain_flops {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach flop [lindex [trace_scan_chain [lindex $entries $chain]] 0] {
    lappend chain_flops [list $flop $chain {*}[$flop getLocation]]
  }
}
set chain_added {}
set scan_lines {}
foreach name [lsort [lmap entry $clock_pins { lindex $entry 0 }]] {
  set inst [find_object inst $name]
  set best ""
  lassign [$inst getLocation] x y
  foreach entry $chain_flops {
    lassign $entry flop chain flop_x flop_y
    if {[dict exists $chain_added $chain] && [dict get $chain_added $chain] >= $eco_chain_flops} {
      continue
    }
    set gap [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
      set best_chain $chain
    }
  }
  if {$best eq ""} {
    error "eco: no chain with room for $name"
  }
  set scan_input [$best findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $link
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  foreach net [list $link [[$inst findITerm QN] getNet] [[$best findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  dict incr chain_added $best_chain
  lappend scan_lines [format "eco: scan %s goes ahead of %s in chain %d, %.1f um away" $name [$best getName] \
    $best_chain [to_microns $best_gap]]
}
puts [join $scan_lines "\n"]
dict for {chain count} $chain_added {
  puts "eco: chain $chain takes $count new registers"
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no release cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [lrange [dict get $base_cells $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved release cells moved in legalization"
}

# Write the touched nets and the stage's figures
set handle [open $build_dir/reports/1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $moved release cells moved,\
 [dict size $touched] nets touched"
save_stage 1_import
