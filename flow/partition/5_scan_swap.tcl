# Partition scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 4_power_grid
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: scan_en has no net"
}
set enable_net [$enable_port getNet]

# Sort the flops
# Rising-edge flops without a reset pin have a scan twin of the same size and Vt. Every other register must
# belong to the reset synchronizer, whose flops keep their asynchronous reset.
set swaps {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  regexp {^([^_]+)(_.*)$} $master -> base suffix
  set name [$inst getName]
  set plain_ok [matches_any $name $scan_plain_patterns]
  if {[dict exists $scan_map $base] && !$plain_ok} {
    lappend swaps $inst [dict get $scan_map $base]$suffix
  } elseif {$plain_ok && ![string match SDF* $base]} {
    lappend plain $name
  } else {
    error "scan swap: $name ($master) has no scan twin and is no reset synchronizer flop"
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
