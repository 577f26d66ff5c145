# Clock trunk procedures of the clock tree and ECO stages

# Add one trunk buffer behind a net
proc add_trunk_buffer {cell name input place} {
  global db block trunk_nets
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $place x y
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend trunk_nets $net
  return $net
}

# Read a partition clock latency from its timing view
# The view's clock tree path arcs give the mean register latency behind core_clk against the slew at the
# pin, max_clock_tree_path for late arrivals and min_clock_tree_path for early ones.
proc view_clock_latency {corner type slew} {
  global partition_views
  set handle [open $partition_views/lfe_partition_$corner.lib]
  set text [read $handle]
  close $handle
  set pin [string first {pin("core_clk")} $text]
  set arc [string first "timing_type : $type;" $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values] ||
      ![regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index]} {
    error "clock trunk: no $type arc at core_clk in the $corner view"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 1}]
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews $last])}]
  for {set i 1} {$i < $last && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews $i-1]
  set high [lindex $slews $i]
  set share [expr {double($slew - $low) / ($high - $low)}]
  return [expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}]
}

# Measure the trunk at some corners
# The slow corner compares late arrivals and the fast corner early ones, so that each level's figure
# carries the same derate. A partition's register mean is its clock pin's arrival and the view's latency at
# the pin's slew. Note that the placement estimate takes the nets into the partition pins as signal wires,
# so the legs read longer there than after routing (trunk_leg_estimate_excess).
proc measure_clock_trunk {{corners {slow fast}}} {
  global partition_master
  set figures {}
  foreach corner $corners {
    lassign [dict get {slow {max max_clock_tree_path} fast {min min_clock_tree_path}} $corner] edge type
    set_scene $corner
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      if {[regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} {
        lappend arrivals [get_property $pin arrival_${edge}_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set root [get_property [get_pins clock_trunk_root/Y] arrival_${edge}_rise]
    dict set figures $corner top [list $root [llength $arrivals] $mean]
    foreach inst [instances_of $partition_master] {
      set pin [get_pins [$inst getName]/core_clk]
      set arrival [get_property $pin arrival_${edge}_rise]
      set slew [get_property $pin slew_${edge}_rise]
      set inside [view_clock_latency $corner $type $slew]
      dict set figures $corner [$inst getName] [list [expr {$arrival - $root}] $arrival $slew $inside \
        [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
  }
  return $figures
}

# List each partition's offset from the top's mean, slow corner first
proc trunk_offsets {figures} {
  global partition_master
  set offsets {}
  foreach corner {slow fast} {
    foreach inst [instances_of $partition_master] {
      lappend offsets [lindex [dict get $figures $corner [$inst getName]] end]
    }
  }
  return $offsets
}

# Report the trunk at both corners
proc report_clock_trunk {report} {
  global partition_master
  set figures [measure_clock_trunk]
  set lines {}
  foreach corner {slow fast} {
    lassign [dict get $figures $corner top] root count mean
    lappend lines [format "clock trunk: %s corner (%s), root %.1f ps, %d top registers at a mean %.1f ps" \
      $corner [expr {$corner eq "slow" ? "late" : "early"}] $root $count $mean]
    foreach inst [instances_of $partition_master] {
      lappend lines [format "clock trunk: %s corner, %s leg %.1f ps, pin %.1f ps at %.1f ps slew, %.1f ps inside,\
        registers %.1f ps, %+.1f ps from the top's mean" $corner [$inst getName] \
        {*}[dict get $figures $corner [$inst getName]]]
    }
  }
  set handle [open $report a]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Find the corner tile's leg
# The leg runs from the root buffer's net through the delay cells clock_trunk_corner_delay_1, _2 and on,
# and its last net feeds the input of the corner tile's tree. The result is the leg's cells, its last net
# and the tree's inputs on that net.
proc find_corner_leg {} {
  set block [ord::get_db_block]
  set net [[[$block findInst clock_trunk_root] findITerm Y] getNet]
  set cells {}
  while 1 {
    set next [$block findInst clock_trunk_corner_delay_[expr {[llength $cells] + 1}]]
    if {$next eq "NULL" || [[$next findITerm A] getNet] ne $net} {
      break
    }
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend inputs $iterm
    }
  }
  if {![llength $inputs]} {
    error "clock trunk: no tree input behind the corner tile's leg"
  }
  return [list $cells $net $inputs]
}

# Name the masters of the corner tile's leg
proc corner_leg_cells {} {
  lassign [find_corner_leg] cells
  return [lmap inst $cells { [$inst getMaster] getName }]
}

# Build the corner tile's leg anew
# The old leg's cells and nets go, and each new cell stands where the old leg's cell of its place stood,
# past the old leg's end where its last cell stood, or at the root, each held with dont_touch and its net
# spaced as the trunk's are. Every cell is new, and the result names them.
proc set_corner_leg {cells} {
  global trunk_nets
  set block [ord::get_db_block]
  lassign [find_corner_leg] old_cells last_net inputs
  set root [$block findInst clock_trunk_root]
  set root_net [[$root findITerm Y] getNet]
  set places {}
  foreach inst [expr {[llength $old_cells] ? $old_cells : [list $root]}] {
    set box [$inst getBBox]
    lappend places [list [to_microns [$box xMin]] [to_microns [$box yMin]]]
  }

  # Free what the edit touches
  set root_held [$root_net isDoNotTouch]
  $root_net setDoNotTouch 0
  $last_net setDoNotTouch 0
  set held_inputs {}
  foreach iterm $inputs {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held_inputs [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
    $iterm disconnect
  }
  foreach inst $old_cells {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }

  # Replace the cells
  foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    if {[info exists trunk_nets]} {
      set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net $root_net
  set names {}
  set nets {}
  set rule [$block findNonDefaultRule clock_trunk_spacing]
  foreach cell $cells {
    set name clock_trunk_corner_delay_[expr {[llength $names] + 1}]
    set place [lindex $places [expr {min([llength $names], [llength $places] - 1)}]]
    set net [add_trunk_buffer $cell $name $net $place]
    lappend names $name
    lappend nets $net
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
  }
  foreach iterm $inputs {
    $iterm connect $net
  }

  # Hold the trunk again
  foreach held [concat $nets $held_inputs] {
    $held setDoNotTouch 1
  }
  $root_net setDoNotTouch $root_held
  return $names
}
