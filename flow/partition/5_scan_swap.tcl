# Partition scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 4_power_grid
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable register
set registers {}
foreach inst [$block getInsts] {
  if {[string match $scan_enable_register [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "scan swap: expected one flop named $scan_enable_register, found [llength $registers]"
}
set register [lindex $registers 0]
set data_net [[$register findITerm D] getNet]
if {$data_net eq "NULL" || [lmap port [$data_net getBTerms] { $port getName }] ne "scan_en"} {
  error "scan swap: [$register getName] does not sample scan_en"
}

# Find the register's output net
# The kit's flop has only an inverted output, so the true value is the output of the one inverter that reads
# it. That net already drives the test enable of every clock gate.
set inverters {}
foreach iterm [[[$register findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  error "scan swap: [$register getName] feeds [llength $inverters] inverters, not one"
}
set enable_net [[[lindex $inverters 0] findITerm Y] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      error "scan swap: clock gate [$inst getName] takes its test enable from another net"
    }
    incr gates
  }
}
puts "scan swap: scan enable register [$register getName] drives [$enable_net getName] and $gates clock gates"

# Sort the flops
# Rising-edge flops without a reset pin have a scan twin of the same size and Vt. The scan enable register
# stays plain and off the chains, since it drives every SE pin. Every other register must belong to a reset
# synchronizer, whose flops keep their asynchronous reset.
set swaps {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  regexp {^([^_]+)(_.*)$} $master -> base suffix
  set name [$inst getName]
  set plain_ok [expr {$inst eq $register || [matches_any $name $scan_plain_patterns]}]
  if {[dict exists $scan_map $base] && !$plain_ok} {
    lappend swaps $inst [dict get $scan_map $base]$suffix
  } elseif {$plain_ok && ![string match SDF* $base]} {
    lappend plain $name
  } else {
    error "scan swap: $name ($master) has no scan twin and is neither a reset synchronizer flop nor the scan enable register"
  }
}

# Swap each flop for its scan twin
# The instance keeps its name and its D, CLK and QN nets. SE joins the scan enable register's output, and SI
# stays open until the chains are stitched after global placement.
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
