# Hold repair census of one level

# Read the inputs
# Every input comes from the environment, so that make can point the census at any build. Each session
# holds one corner and one mode, as sign-off times them.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "census: $name is not set"
  }
  return $::env($name)
}
proc input_file {name} {
  set paths [input $name]
  foreach path $paths {
    if {![file readable $path]} {
      error "census: $name names $path, which cannot be read"
    }
  }
  return $paths
}
set level [input CENSUS_LEVEL]
set mode [input CENSUS_MODE]
set corner [input CENSUS_CORNER]
set libs [input_file CENSUS_LIBS]
set odb [input_file CENSUS_ODB]
set spef [input_file CENSUS_SPEF]
set sdc_files [input_file CENSUS_SDC]
set sdc_root [input CENSUS_SDC_ROOT]
set out [input CENSUS_OUT]
set scratch [expr {[info exists ::env(CENSUS_SCRATCH)] ? $::env(CENSUS_SCRATCH) : 1}]
set rc_file [expr {$scratch ? [input_file CENSUS_RC] : ""}]
set partition_master [expr {[info exists ::env(CENSUS_PARTITION)] ? $::env(CENSUS_PARTITION) : "lfe_partition"}]
if {$mode ni {func shift}} {
  error "census: no mode $mode"
}
file mkdir $out
puts "census: $level, $mode mode, corner $corner, [llength $libs] libraries"

# Time the layout as sign-off does
# The SPEF is read before the constraints, whose port delays count from the extracted clock arrivals, and
# again after them, since the timer keeps the reduced net models that the constraints asked for.
suppress_message STA 1212

# Keep the path reports plain JSON
# In functional mode the two clocks share no period, and the timer would write that warning into each
# report.
suppress_message STA 1010
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE fast SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $sdc_root
foreach sdc $sdc_files {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "census: worst hold slack %.2f ps" $worst]

# Tell buffers from other cells
# Hold repair and the other repairs use the kit's plain buffers and delay cells.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}
proc is_link_cell {inst} {
  return [regexp {^(BUF|HB|INV)[^_]*_ASAP7} [[$inst getMaster] getName]]
}
proc is_hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the pins that a buffer tree ends on
# The walk goes down through every buffer. Output ports and the pins of any other cell end it.
proc tree_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend ends [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set ends [concat $ends [tree_ends $next]]
      }
    } else {
      lappend ends [pin_name $iterm]
    }
  }
  return $ends
}

# Find the source of a net behind its buffers
# Returns the source pin or port and the buffers passed, nearest first. With links set, the walk also
# passes inverters, since setup repair puts inverter pairs into scan links.
proc source_of {net {links 0}} {
  set passed {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $passed]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $passed]
    }
    set inst [$driver getInst]
    if {!($links ? [is_link_cell $inst] : [is_buffer $inst])} {
      return [list [pin_name $driver] $passed]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $passed]
    }
  }
}

# Name the kind of an end pin
proc end_kind {name} {
  global block partition_master
  if {[$block findBTerm $name] ne "NULL"} {
    return output_port
  }
  set inst [$block findInst [file dirname $name]]
  set master [[$inst getMaster] getName]
  set pin [file tail $name]
  if {$master eq $partition_master} {
    return partition_pin
  } elseif {[string match fakeram* $master]} {
    return sram_pin
  } elseif {[string match ICG* $master]} {
    return clock_gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    return register_$pin
  }
  return logic
}

# List the hold repair cells with their sources and ends
set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  error "census: no hold repair cells (hold<N>) in $odb"
}
set ends {}
set handle [open $out/cells.tsv w]
puts $handle "cell\tmaster\tsource\tends"
foreach inst $hold_cells {
  set cell_ends [lsort -unique [tree_ends [[$inst findITerm Y] getNet]]]
  lassign [source_of [[$inst findITerm A] getNet]] source passed
  foreach end $cell_ends {
    dict set ends $end 1
  }
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$source\t[join $cell_ends { }]"
}
close $handle
puts "census: [llength $hold_cells] hold repair cells end on [dict size $ends] pins"

# Find every scan link
# A link runs from one scan flop's QN to the next one's SI through buffers and inverters only. Each flop's leaf is the
# cell that drives its clock pin.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
}
set links 0
set handle [open $out/links.tsv w]
puts $handle "capture\tlaunch\tsi\tlaunch_leaf\tcapture_leaf\thold_cells\tother_buffers"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$si getNet] 1] source passed
  set launch [$block findInst [file dirname $source]]
  if {$launch eq "NULL" || [file tail $source] ne "QN" || ![string match SDFH* [[$launch getMaster] getName]]} {
    continue
  }
  set hold [lmap cell $passed { expr {[is_hold_cell $cell] ? [$cell getName] : [continue]} }]
  set other [lmap cell $passed { expr {[is_hold_cell $cell] ? [continue] : [$cell getName]} }]
  puts $handle [join [list [$inst getName] [$launch getName] [pin_name $si] [leaf_of $launch] [leaf_of $inst] \
    [join $hold { }] [join $other { }]] "\t"]
  dict set ends [pin_name $si] 1
  incr links
}
close $handle
puts "census: $links scan links"

# Write the kinds of the end pins
set handle [open $out/ends.tsv w]
puts $handle "pin\tkind"
dict for {end _} $ends {
  dict set ends $end [end_kind $end]
  puts $handle "$end\t[dict get $ends $end]"
}
close $handle

# Map the end pins to the timer's objects
# Names are compared without escapes, since flat names hold brackets. Pins on logic end no path, so they
# are reported through.
set objects {}
foreach pin [get_pins -hierarchical *] {
  dict set objects [string map {\\ {}} [get_full_name $pin]] $pin
}
foreach port [get_ports *] {
  dict set objects [string map {\\ {}} [get_full_name $port]] $port
}
set endpoints {}
set through {}
dict for {end kind} $ends {
  set key [string map {\\ {}} $end]
  if {![dict exists $objects $key]} {
    error "census: the timer has no pin $end"
  }
  if {$kind eq "logic"} {
    lappend through [dict get $objects $key]
  } else {
    lappend endpoints [dict get $objects $key]
  }
}
unset objects

# Report the worst hold path to each end pin
proc write_paths {file endpoints through} {
  set count [expr {10 * [llength $endpoints]}]
  set handle [open $file w]
  puts $handle "\{\"paths\": \["
  close $handle
  if {![llength $endpoints]} {
    error "census: no end pin of a repair cell or scan link ends a path"
  }
  report_checks -to $endpoints -path_delay min -group_path_count $count -endpoint_path_count 1 \
    -format json -digits 4 >> $file
  foreach pin $through {
    set handle [open $file a]
    puts $handle ","
    close $handle
    report_checks -through $pin -path_delay min -group_path_count 1 -format json -digits 4 >> $file
  }
  set handle [open $file a]
  puts $handle "\],\n\"through\": \[[join [lmap pin $through { format {"%s"} [get_full_name $pin] }] ,]\]\}"
  close $handle
  puts "census: wrote $file, [llength $endpoints] endpoints and [llength $through] pins on logic"
}
set worst_file [open $out/worst.txt w]
puts $worst_file [format "worst_hold_ps %.4f" $worst]
puts $worst_file "hold_cells [llength $hold_cells]"
puts $worst_file "scan_links $links"
close $worst_file
write_paths $out/paths.json $endpoints $through

# Time the same ends without the repair cells
# In a scratch copy of the design in memory the wires of every net are estimated from placement, first with
# the repair cells and then with them removed. The difference of the two, taken at each end, is what the
# census adds to the extracted slack, so the clock tree's estimate cancels out.
if {$scratch} {
  # Time the ends with the repair cells on estimated wires
  source $rc_file
  estimate_parasitics -placement
  write_paths $out/paths_estimated.json $endpoints $through

  # Count the buffers and hold buffers
  proc count_buffers {} {
    return [expr {[llength [get_cells -quiet -filter "ref_name =~ BUF*" *]] +
      [llength [get_cells -quiet -filter "ref_name =~ HB*" *]]}]
  }

  # Remove the repair cells by name
  # An empty or unmatched list would strip every buffer, the clock tree's too, so the buffers are counted
  # before and after.
  set names [lmap inst $hold_cells { $inst getName }]
  set buffers [count_buffers]
  remove_buffers {*}$names
  set removed [expr {$buffers - [count_buffers]}]
  if {$removed != [llength $names]} {
    error "census: removing [llength $names] repair cells took $removed buffers"
  }
  puts "census: removed $removed hold repair cells in the scratch copy"
  set handle [open $out/worst.txt a]
  puts $handle "removed_cells $removed"
  close $handle

  # Time the ends without them
  estimate_parasitics -placement
  write_paths $out/paths_removed.json $endpoints $through
}
puts "census: done"
