# Top layout helpers

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# Read the L from the placed partitions
# The outline is not stored as a shape, so each stage finds it again: W and H from the partition master,
# the corner tile below P1 and left of P2, the notch from the inside corner to the die's far corner, and
# the horizontal arm's bottom and top.
proc find_outline {} {
  global partition_master
  set block [ord::get_db_block]
  set partitions [instances_of $partition_master]
  set master [[lindex $partitions 0] getMaster]
  set die [$block getDieArea]
  set p1 [[lindex $partitions 1] getBBox]
  set p2 [[lindex $partitions 2] getBBox]
  dict set outline tile [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
  dict set outline die [list [to_microns [$die xMax]] [to_microns [$die yMax]]]
  dict set outline corner [list [to_microns [$p2 xMin]] [to_microns [$p1 yMin]]]
  dict set outline arm [list [to_microns [$p2 yMin]] [to_microns [$p2 yMax]]]
  dict set outline notch [list [to_microns [$p2 xMin]] [to_microns [$p1 yMin]] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
  return $outline
}

# Find each scan chain's entry net, with the label of its entry, in chain order
# Chains 0 to 15 enter from the partitions' chains, and chain 16 from its port.
proc scan_chain_entries {} {
  global partition_master partition_chains core_chains
  set block [ord::get_db_block]
  set entries {}
  set labels {}
  set partitions [instances_of $partition_master]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set partition [lindex $partitions [expr {$chain / $partition_chains}]]
    set pin "scan_out\[[expr {$chain % $partition_chains}]\]"
    lappend entries [[$partition findITerm $pin] getNet]
    lappend labels "[$partition getName] $pin"
  }
  lappend entries [[$block findBTerm "scan_in\[$core_chains\]"] getNet]
  lappend labels "scan_in\[$core_chains\]"
  return [list $entries $labels "top flops"]
}
