# Partition layout helpers

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# Find each scan chain's entry net, with the label of its entry, in chain order
proc scan_chain_entries {} {
  global scan_chains
  set block [ord::get_db_block]
  set entries {}
  set labels {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend entries [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lappend labels "scan_in\[$chain\]"
  }
  return [list $entries $labels flops]
}
