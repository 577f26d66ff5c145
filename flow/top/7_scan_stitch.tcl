# Top scan stitching

source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port behind a register
# The walk goes up from the clock pin through clock gates and buffers to a port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the input port behind a net, through the buffers that placement added
proc input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order flops along a band
# The band is cut into columns, taken from east to west, and each column is walked north and south in turn,
# so the chain starts near the partitions and ends near the scan ports on the left edge.
proc band_order {flops} {
  global scan_column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {-int($x / $scan_column_width)}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $item 0 }]
}

# Collect the scan flops by clock, with their places
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [to_microns [$box xCenter]] [to_microns [$box yCenter]]]
  set clock [clock_port $inst]
  if {$clock eq "core_clk"} {
    lappend core_flops $flop
  } elseif {$clock eq "mgmt_clk"} {
    lappend mgmt_flops $flop
  } else {
    error "scan stitch: [$inst getName] is clocked by no clock port"
  }
}
puts "scan stitch: [llength $core_flops] core_clk flops, [llength $mgmt_flops] mgmt_clk flops"

# Share the core flops among the partition chains
# The flops split into core_chains bands of equal count, south to north, so chain k ends next to
# scan_out[k], whose pins climb the left edge in order.
set count [llength $core_flops]
set by_y [lsort -real -index 2 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [clear_chain_end [band_order [lrange $by_y $first $last]] $chain]
}
lappend chains [clear_chain_end [band_order $mgmt_flops] $core_chains]

# Find where each chain enters the top
# Chain k leaves partition k / 4 on its chain k mod 4, whose input the netlist already takes from scan_in[k].
# Chain 16 starts at scan_in[16].
set partitions [instances_of $partition_master]
set sources {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set partition [lindex $partitions [expr {$chain / $partition_chains}]]
  set pin [expr {$chain % $partition_chains}]
  set in_net [[$partition findITerm "scan_in\[$pin\]"] getNet]
  if {[input_port $in_net] ne "scan_in\[$chain\]"} {
    error "scan stitch: [$partition getName] scan_in\[$pin\] is not on scan_in\[$chain\]"
  }
  lappend sources [pin_net $partition "scan_out\[$pin\]" "partition_scan_out_$chain"]
}
set in_port [$block findBTerm "scan_in\[$core_chains\]"]
set source [$in_port getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block "scan_in\[$core_chains\]"]
  $in_port connect $source
}
lappend sources $source

# Stitch the chains
# Each QN feeds the next SI, and a buffer beside the last flop drives scan_out[k] in place of the RTL's
# constant.
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build_dir/reports/scan_chains.txt w]
set chain 0
foreach order $chains source $sources {
  set index 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source
    set source [pin_net $inst QN "scan_chain_${chain}_$index"]
    incr index
  }

  # Free the scan output from its constant driver
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_gate [$iterm getInst]
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net

  # Drive the scan output from beside the last flop
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED

  # Write the chain
  set length [llength $order]
  if {$chain < $core_chains} {
    set entry "[[lindex $partitions [expr {$chain / $partition_chains}]] getName] scan_out\[[expr {$chain % $partition_chains}]\]"
  } else {
    set entry "scan_in\[$chain\]"
  }
  puts $report "chain $chain: $entry to scan_out\[$chain\], $length top flops,\
    [expr {$length % 2 ? {inverting} : {not inverting}}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $chain from $entry, $length top flops, last [$last getName]"
  incr chain
}
close $report
global_connect

save_stage 7_scan_stitch
