# Partition scan stitching

source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: only $count scan flops"
}

# Order each chain by place
# The flops split into one column of equal count per chain, west to east. A chain runs down its column from
# the top in bands of ten rows, east and west in turn, so that each hop is a few um.
set band [expr {10 * $row_height}]
set chains {}
set by_x [lsort -real -index 1 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set keyed {}
  foreach flop [lrange $by_x $first $last] {
    lassign $flop inst x y
    set row [expr {-int($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $item 0 }]
  lappend chains [clear_chain_end $order $chain]
}

# Stitch the chains
# scan_in[k] feeds the first flop's SI, each QN feeds the next SI, and a buffer beside the last flop drives
# scan_out[k] in place of the RTL's constant.
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build_dir/reports/scan_chains.txt w]
set chain 0
foreach order $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $source
  }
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
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_gate $driver
    }
  }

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
  puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops,\
    [expr {$length % 2 ? {inverting} : {not inverting}}]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $chain has $length flops, last [$last getName]"
  incr chain
}
close $report
global_connect

save_stage 7_scan_stitch
