# Block synthesis

# Read the run's settings
# The level's script sets top, slvt_limit_pct, extra_dont_use, black_boxes and kept_cells. The make rule
# gives the sources, constraints, macro views, output folder and thread count.
set sources $::env(SYNTH_FILES)
set constraints $::env(SYNTH_SDC)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/reports

# Read the slow corner, low and regular Vt first
# The first library sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Bar cells that layout can't take
# DFFHQx4 and DFFLQx4 have no scan twin, and layout puts in the scan flops itself. The fractional sizes are
# barred to ease routing, as the kit's platform does.
set_dont_use [concat {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*} $extra_dont_use]

# Keep every register under its RTL name
# The RTL check pairs registers by name, so none may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# A black box keeps its RTL ports, and its Liberty view among the macro views times it.
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
foreach sdc $constraints {
  read_sdc -read_dir /opt/signoff $sdc
}

# Keep the RTL's clock gates
# An always-enabled gate would otherwise become a wire.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the level's own instantiated cells
foreach pattern $kept_cells {
  set cells [get_cells -hierarchical -quiet $pattern]
  if {![llength $cells]} {
    error "synth: no cell matches $pattern"
  }
  set_dont_touch $cells
  puts "synth: [llength $cells] cells kept as $pattern"
}

# Build, with the inner stages that guide the equivalence check
synthesize -stages $out/stages

# Write the netlist and its reports
write_netlist -flat $out/$top.v
write_register_record -flat $out/reports/registers.tsv
report_results > $out/reports/results.rpt
report_cell_usage -flat > $out/reports/cell_usage.rpt
report_checks -path_count 20 > $out/reports/timing.rpt
write_cell_counts -netlist $out/$top.v -top $top {*}[concat {*}[lmap lib $macro_libs { list -macro_lib $lib }]] \
  $out/reports/cell_counts.txt

# Name the macros by their Liberty cells
set macro_names {}
foreach lib $macro_libs {
  set handle [open $lib]
  foreach {match name} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend macro_names $name
  }
  close $handle
}
puts "synth: macros [lsort -unique $macro_names]"

# Count the standard cells and their Vt
set cells 0
set slvt 0
set cell_area 0.0
set counts [open $out/reports/cell_counts.txt]
while {[gets $counts line] >= 0} {
  if {[scan $line "%d %f %s" count area name] != 3 || $name eq "cells" || $name in $macro_names} {
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt $count
  }
}
close $counts
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]

# Write the summary
set summary [open $out/reports/summary.txt w]
puts $summary "standard_cells $cells"
puts $summary "standard_cell_area_um2 [format %.1f $cell_area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_pct [format %.1f $slvt_pct]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $summary
puts "synth: $cells standard cells, [format %.1f $cell_area] um2, SLVT [format %.1f $slvt_pct]%"

# Stop a netlist over the SLVT limit
# Synthesis prices the leakiest twin higher, so it takes SLVT only where time is short.
if {$slvt_pct > $slvt_limit_pct} {
  error "synth: SLVT share [format %.1f $slvt_pct]% is over $slvt_limit_pct%"
}
