# ECO helpers

source [file join [file dirname [info script]] .. top common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the nets that earlier ECO stages touched
proc touched_nets {} {
  global build_dir
  set nets {}
  foreach file [lsort [glob -nocomplain $build_dir/reports/*_touched_nets.txt]] {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
      if {$name ne ""} {
        dict set nets $name 1
      }
    }
    close $handle
  }
  if {![dict size $nets]} {
    error "eco: no touched nets recorded in $build_dir/reports"
  }
  return $nets
}

# Hold the base's cells and untouched nets
# Repair can then size or buffer only the new cells and the nets that the edit made or changed.
proc hold_release {touched} {
  global eco_prefix eco_new_registers
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [string match ${eco_prefix}* $name]
    foreach pattern $eco_new_registers {
      if {[string match $pattern $name]} {
        set new 1
      }
    }
    if {!$new && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set cells [llength $held]
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: $cells release cells and [expr {[llength $held] - $cells}] untouched nets held"
  return $held
}

# Let go of the holds before the database is saved
proc release_holds {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Record the cells and their masters
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Repair the touched nets alone, then route and fill the repair's cells
# The repair command runs with every release cell and untouched net held. Cells that it adds take the
# ECO's prefix, so that the frozen check tells them from the release's, and their nets count as touched
# for the stages after this one.
proc repair_touched {stage repair} {
  global build_dir eco_prefix
  set block [ord::get_db_block]
  remove_fillers
  set held [hold_release [touched_nets]]
  set before [cell_masters]

  # Lock the held cells in place
  # Repair moved a release cell by two sites in run r66, although it was held, so each held cell is locked
  # until the repair's cells are legalized, and the stage stops if one moved.
  set locked {}
  set places {}
  foreach object $held {
    if {![catch {$object getPlacementStatus} status] && $status eq "PLACED"} {
      $object setPlacementStatus LOCKED
      lappend locked $object
      dict set places [$object getName] [$object getLocation]
    }
  }
  global_route -start_incremental -allow_congestion
  uplevel #0 $repair
  release_holds $held
  set changed {}
  set lines {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]]} {
      if {![string match ${eco_prefix}* [$inst getName]]} {
        $inst rename ${eco_prefix}[$inst getName]
      }
      lappend lines "[$inst getName]  added  $master"
    } elseif {[dict get $before [$inst getName]] ne $master} {
      lappend lines "[$inst getName]  resized  [dict get $before [$inst getName]] to $master"
    } else {
      continue
    }
    dict set changed [$inst getName] 1
  }
  set nets {}
  dict for {name -} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  foreach {file content} [list ${stage}_edits.txt $lines ${stage}_touched_nets.txt [lsort -unique $nets]] {
    set handle [open $build_dir/reports/$file w]
    puts -nonewline $handle [join [concat $content {{}}] "\n"]
    close $handle
  }
  puts "eco: [dict size $changed] cells added or resized by repair"
  lassign [finish_edits $changed $stage] violations antennas fill_violations
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved release cells moved in repair"
  }
  if {$violations > 0 || $antennas > 0 || $fill_violations > 0} {
    error "eco: $violations route, $antennas antenna and $fill_violations fill violations left"
  }
}
