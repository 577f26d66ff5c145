# Top scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 4_power_grid
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
# The top has no scan enable register. The port's net already drives the test enable of every clock gate.
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan swap: scan_en drives nothing"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      error "scan swap: clock gate [$inst getName] takes its test enable from another net"
    }
    incr gates
  }
}
puts "scan swap: scan_en drives the test enable of $gates clock gates"

# Sort the flops
# Rising-edge flops without a reset pin have a scan twin of the same size and Vt. The reset synchronizers'
# flops stay plain and off the chains, since test mode bypasses them.
set swaps {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  regexp {^([^_]+)(_.*)$} $master -> base suffix
  set name [$inst getName]
  if {[matches_any $name $scan_plain_patterns] && ![string match SDF* $base]} {
    lappend plain $name
  } elseif {[dict exists $scan_map $base]} {
    lappend swaps $inst [dict get $scan_map $base]$suffix
  } else {
    error "scan swap: $name ($master) has no scan twin and belongs to no reset synchronizer"
  }
}

# Swap each flop for its scan twin
# The instance keeps its name and its D, CLK and QN nets. SE joins scan_en, and SI stays open until the
# chains are stitched after global placement.
foreach {inst twin} $swaps {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan swap: no cell $twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
}
global_connect
puts "scan swap: [expr {[llength $swaps] / 2}] flops swapped, [llength $plain] kept plain"

# Record the plain flops
set record [open $build_dir/reports/scan_plain.txt w]
puts $record [join [lsort -dictionary $plain] \n]
close $record

save_stage 5_scan_swap
