# Top functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# Hold test mode low
# test_mode only selects the reset synchronizers' bypass, and the interface specification holds it low in
# functional mode. scan_en stays free, so that the shift paths are timed and repaired at speed.
set_case_analysis 0 [get_ports test_mode]
