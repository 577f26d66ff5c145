# Top flow settings for make

# Partition views
# The partition's own flow writes them. TOP_PARTITION_VIEWS names another folder that holds them.
export TOP_PARTITION_VIEWS ?= $(BUILD)/lfe_partition/views

# Sources, constraints and macros
# Synthesis takes each partition as a black box timed by its slow view, and reads the next-hop SRAMs'
# view last.
lfe_top_RTL := $(call design_files,designs/lfe_top.json)
lfe_top_SDC := constraints/lfe_top_func.sdc constraints/lfe_top.sdc
lfe_top_MACRO_LIBS := $(TOP_PARTITION_VIEWS)/lfe_partition_slow.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
lfe_top_CLOCKS := core_clk mgmt_clk

# Layout stages in order
lfe_top_FLOW := flow/top
lfe_top_STAGES := 1_floorplan 2_pins 3_tapcell 4_power_grid 5_place 6_global_route
lfe_top_SETTINGS := flow/top/settings.tcl flow/top/common.tcl $(lfe_top_SDC)
