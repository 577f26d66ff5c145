# Partition constraints

# Pick the mode
# Sign-off names the mode. The flow leaves it unset and is timed in functional mode, with scan_en free, so
# that placement and repair see the shift paths too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lfe_partition.sdc: no mode $mode"
}

# Clock
if {$mode eq "func"} {
  create_clock -name core_clk -period 1176 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold test mode
# scan_en stays free in both modes and is timed as an input.
if {$mode eq "func"} {
  # The interface specification holds test_mode low in functional mode
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan shift runs with test_mode high
  set_case_analysis 1 [get_ports test_mode]
}

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the bank SRAMs
# fakeram_256x128 has a typical view only, so its arcs take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load every port
# The flow writes the partition's timing views with LFE_VIEW set, and leaves the driving cell out then,
# since the view would count it into every arc from an input and the top drives the pins itself.
if {![info exists ::env(LFE_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]

# Give the top 60% of the period on each port
# The top launches requests from its dispatch queues at the inside corner and captures results there. The
# far partition lies about 250 um away, which takes about 150 ps of buffered wire at the slow corner. The
# queue's clock to output and its read multiplexer take about 200 ps more, and 60% of 1176 ps (706 ps)
# covers both with room for detours around the other partitions. Every port of the partition meets a
# register at its edge, so the 470 ps left inside reach that register through an input buffer.
set budget [expr {0.60 * $period}]

# Request lanes
set requests [get_ports {req_valid[*] req_bank[*] req_row[*] req_key[*] req_rob[*]}]
set_input_delay {*}$outside -max $budget $requests
set_input_delay {*}$outside -min 0 $requests

# Result lanes and queue pops
set results [get_ports {rsp_valid[*] rsp_rob[*] rsp_hit[*] rsp_nexthop[*] rsp_pop[*]}]
set_output_delay {*}$outside -max $budget $results
set_output_delay {*}$outside -min 0 $results

# Table access
set table_in [get_ports {tbl_valid tbl_write tbl_bank[*] tbl_row[*] tbl_word[*] tbl_wdata[*]}]
set table_out [get_ports {tbl_done tbl_rdata[*]}]
set_input_delay {*}$outside -max $budget $table_in
set_input_delay {*}$outside -min 0 $table_in
set_output_delay {*}$outside -max $budget $table_out
set_output_delay {*}$outside -min 0 $table_out

# Core reset from the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Give the scan inputs 70% of the period
# scan_en and scan_in come from the test pins on the corner tile's left edge. The top may take 45% of the
# period (529 ps) outside its own pins, and the wire from there to the far partition (P0) takes about
# 260 ps more, so about 790 ps, or 67%, pass before the partition pin. Each input meets one register
# inside, the scan enable register or the first flop of its chain, in the 353 ps left at 70%.
set scan_budget [expr {0.70 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Scan outputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
