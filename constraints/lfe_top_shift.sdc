# Top scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# Hold test mode high
# Scan shift runs with test_mode high, which bypasses the reset synchronizers, so the reset pins drive the
# flops' resets directly. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]
