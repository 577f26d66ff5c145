# Top constraints for both modes

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the next-hop SRAMs
# fakeram_256x64 has a typical view only, so its arcs take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Pick the mode's budgets
# Functional mode runs core_clk faster than mgmt_clk and gives the parser, forwarding and control
# interfaces their own budgets. Scan shift runs both clocks at 10 ns and gives every port 45% of its
# clock's period, as it does the other ports in both modes.
set core_period [get_property [get_clocks core_clk] period]
set mgmt_period [get_property [get_clocks mgmt_clk] period]
set functional [expr {$core_period < $mgmt_period}]
set core_share [expr {0.45 * $core_period}]
set mgmt_share [expr {0.45 * $mgmt_period}]
set key_budget [expr {$functional ? 470 : $core_share}]
set result_budget [expr {$functional ? 650 : $core_share}]
set control_budget [expr {$functional ? 4500 : $mgmt_share}]

# Count bounds from a port as its delay counts
# A port's delay counts from the mean register clock arrival, so a bound that starts at a port adds that
# arrival. With ideal clocks it is zero. Where the slow and fast corners are loaded together, as in the
# layout flow, the slow corner's arrival is taken, which is the later one.
if {[catch {mean_clock_arrival core_clk} core_arrival]} {
  set core_arrival [mean_clock_arrival core_clk slow]
}
if {[catch {mean_clock_arrival mgmt_clk} mgmt_arrival]} {
  set mgmt_arrival [mean_clock_arrival mgmt_clk slow]
}
set core_port_bound [expr {$core_period + $core_arrival}]
set mgmt_port_bound [expr {$mgmt_period + $mgmt_arrival}]

# core_clk: parser interface
set key_inputs [get_ports {key_valid[*] key_data[*] key_tag[*]}]
set_input_delay {*}$core_outside -max $key_budget $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max $key_budget [get_ports key_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key_ready]

# core_clk: forwarding interface
set result_outputs [get_ports {res_valid[*] res_data[*] res_tag[*] res_hit[*]}]
set_input_delay {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# core_clk: scan chains 0 to 15
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $core_share $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_share $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# mgmt_clk: control port
set control_inputs [get_ports {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}]
set control_outputs [get_ports {ctl_ack ctl_err ctl_rdata[*]}]
set_input_delay {*}$mgmt_outside -max $control_budget $control_inputs
set_input_delay {*}$mgmt_outside -min 0 $control_inputs
set_output_delay {*}$mgmt_outside -max $control_budget $control_outputs
set_output_delay {*}$mgmt_outside -min 0 $control_outputs

# mgmt_clk: scan chain 16
set_input_delay {*}$mgmt_outside -max $mgmt_share [get_ports {scan_in[16]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$mgmt_outside -max $mgmt_share [get_ports {scan_out[16]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[16]}]

# Both clocks: scan enable and test mode
# scan_en reaches the scan flops and clock gates of both clocks, so it has a delay on each. test_mode, held
# by case analysis in each mode, takes the same delays.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_share $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$mgmt_outside -max $mgmt_share -add_delay $test_inputs
set_input_delay {*}$mgmt_outside -min 0 -add_delay $test_inputs

# Both clocks: resets
# Each reset pin keeps the budget of its own clock. With test_mode high in shift the bypass hands the pins
# straight to the flops, and the tester drives them on their clocks.
set_input_delay {*}$core_outside -max $core_share [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside -max $mgmt_share [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_outside -min 0 [get_ports mgmt_rst_n]
if {$functional} {
  # Bound the reset pins
  # With test_mode low both pins are asynchronous and reach only the first stages of the synchronizers. One
  # period of the pin's own clock, counted from its delay, keeps each pin's path to its synchronizer short,
  # so that a new level is sampled within a cycle of reaching the block. Hold means nothing on an
  # asynchronous pin. The outputs that a reset gates keep their own budgets.
  set_max_delay $core_port_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -data_pins]
  set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -data_pins]
  set_max_delay $mgmt_port_bound -ignore_clock_latency -from [get_ports mgmt_rst_n] -to [all_registers -data_pins]
  set_false_path -hold -from [get_ports mgmt_rst_n] -to [all_registers -data_pins]
}

# Find the data pins of a clock's registers that some objects reach
proc reached_pins {objects clock} {
  set reached {}
  foreach pin [get_fanout -from $objects -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[dict exists $reached [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the inputs that reach the other clock's registers
# scan_en reaches the flops of both clocks. In shift the reset bypass takes core_rst_n to the management
# side's copy of the core reset.
set core_inputs [concat $key_inputs [get_ports {res_ready scan_en core_rst_n}] $core_scan_in]
set mgmt_inputs [concat $control_inputs [get_ports {scan_en mgmt_rst_n scan_in[16]}]]
set core_inputs_into_mgmt [reached_pins $core_inputs mgmt_clk]

# Bound the management inputs into core_clk
# The two clocks have no fixed phase, so an input timed on mgmt_clk meets the core flops and clock gates at
# no known edge. Each such path is bounded by one mgmt_clk period from its delay, as if its end were on
# mgmt_clk. The bound names the capturing clock, not the register pins, so that it covers the clock gates'
# enables too, which are no register pins. Hold has no meaning across the clocks.
set_max_delay $mgmt_port_bound -ignore_clock_latency -from [get_clocks mgmt_clk] -through $mgmt_inputs \
  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -through $mgmt_inputs -to [get_clocks core_clk]

# Bound the core inputs into mgmt_clk
# As above, the other way, by one core_clk period from the input's delay. Such paths appear once scan flops
# on mgmt_clk take scan_en, and in shift through the reset bypass, which takes core_rst_n to the management
# side's synchronizer of the core reset. The bound names the launching clock, because scan_en also has a
# delay on mgmt_clk, whose paths to the management flops are timed as usual.
if {[llength $core_inputs_into_mgmt]} {
  # Bound the core inputs that reach management flops
  set_max_delay $core_port_bound -ignore_clock_latency -from [get_clocks core_clk] -through $core_inputs \
    -to $core_inputs_into_mgmt
  set_false_path -hold -from [get_clocks core_clk] -through $core_inputs -to $core_inputs_into_mgmt
}

# Find the data pins that the other clock's registers reach
# Every path between the two clocks ends at the first stage of a synchronizer or at a register of handshake
# data that a synchronized request or acknowledge enables.
proc crossing_ends {from_clock to_clock} {
  set starts {}
  foreach pin [all_registers -clock $from_clock -clock_pins] {
    dict set starts [get_full_name $pin] 1
  }
  set ends {}
  foreach pin [all_registers -clock $to_clock -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[dict exists $starts [get_full_name $start]]} {
        lappend ends $pin
        break
      }
    }
  }
  return $ends
}
set into_core [crossing_ends mgmt_clk core_clk]
set into_mgmt [crossing_ends core_clk mgmt_clk]

# Bound the crossings into core_clk
# The two clocks are asynchronous. A request and its held data must reach core_clk within one core_clk
# period of each other, so the data are stable by the time the synchronized request enables their capture.
# Hold has no meaning between the clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mgmt_clk] -to $into_core
set_false_path -hold -from [get_clocks mgmt_clk] -to $into_core

# Bound the crossings into mgmt_clk
# The acknowledge, its read data and the core reset status must reach mgmt_clk within one core_clk period of
# each other, well inside the two mgmt_clk cycles that the acknowledge takes through its synchronizer. Hold
# has no meaning between the clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $into_mgmt
set_false_path -hold -from [get_clocks core_clk] -to $into_mgmt
