# Constraints of the skewed hierarchy, in either mode
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay 100 -clock core_clk [get_ports key_data]
set_output_delay 100 -clock core_clk [get_ports res_hit]
