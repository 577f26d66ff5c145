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
lfe_top_STAGES := 1_floorplan 2_pins 3_tapcell 4_power_grid 5_scan_swap 6_global_place 7_scan_stitch \
  8_detail_place 9_clock_tree 10_global_route 11_detail_route 12_fill 13_eco 14_hold_eco
lfe_top_SETTINGS := flow/top/settings.tcl flow/top/common.tcl flow/common.tcl $(lfe_top_SDC)

# GDS from the final DEF
# The partitions' layout comes from the partition's own build, and the next-hop SRAM has none in the kit,
# so it stays an empty cell that the checks take as its LEF pins. The outline is cut to the L at the
# notch's placement blockage, so that no layer of the GDS reaches into the notch.
lfe_top_PLATFORM := $(FLOW_HOME)/platforms/asap7
lfe_top_GDS_LYT := $(lfe_top_PLATFORM)/KLayout/asap7.lyt
lfe_top_GDS_LEFS := $(lfe_top_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(lfe_top_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(lfe_top_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PARTITION_VIEWS)/lfe_partition.lef
lfe_top_GDS_CELLS := $(foreach vt,R L SL,$(lfe_top_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(BUILD)/lfe_partition/final/lfe_partition.gds
lfe_top_BLACK_BOXES := fakeram_256x64
lfe_top_GDS_PIN_DATATYPE := 251
lfe_top_GDS_VIA_LAYERS := 21 25 35 45 55 65 75 85
lfe_top_GDS_OPTIONS := --cut-outline
