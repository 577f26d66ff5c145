# Partition flow settings for make

# Sources, constraints and macros
lfe_partition_RTL := $(call design_files,designs/lfe_partition.json)
lfe_partition_SDC := constraints/lfe_partition.sdc
lfe_partition_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
lfe_partition_CLOCKS := core_clk

# Layout stages in order
lfe_partition_FLOW := flow/partition
lfe_partition_STAGES := 1_floorplan 2_pins 3_tapcell 4_power_grid 5_scan_swap 6_global_place 7_scan_stitch \
  8_detail_place 9_clock_tree 10_global_route 11_detail_route 12_fill 13_hold_eco
lfe_partition_SETTINGS := flow/partition/settings.tcl flow/partition/common.tcl flow/common.tcl $(lfe_partition_SDC)

# Views for the top: the abstract, then a timing view for each corner
lfe_partition_VIEWS := abstract slow typical fast

# GDS from the final DEF
# The platform's technology file gives the layer map. The DEF reader puts ports on datatype 251, which
# the stream copies to the drawn metal, and V1 to V5 must hold the signal vias. The bank SRAM has no
# layout in the kit, so it stays an empty cell that the checks take as its LEF pins.
lfe_partition_PLATFORM := $(FLOW_HOME)/platforms/asap7
lfe_partition_GDS_LYT := $(lfe_partition_PLATFORM)/KLayout/asap7.lyt
lfe_partition_GDS_LEFS := $(lfe_partition_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(lfe_partition_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(lfe_partition_PLATFORM)/lef/fakeram_256x128.lef
lfe_partition_GDS_CELLS := $(foreach vt,R L SL,$(lfe_partition_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lfe_partition_BLACK_BOXES := fakeram_256x128
lfe_partition_GDS_PIN_DATATYPE := 251
lfe_partition_GDS_VIA_LAYERS := 21 25 35 45 55

# Equivalence of the last stage's netlist
# Layout rewires scan_out, so the proof leaves it out. It holds scan_en at 0, and the SE pin of every scan
# flop too, since those take the scan enable register, whose value at power-up is free. The register itself,
# and the clock gates' test enable behind it, are compared as in the RTL.
lfe_partition_EQUIV_NETLIST := $(BUILD)/lfe_partition/8_detail_place.v
lfe_partition_EQUIV_REMOVE := scan_out
lfe_partition_EQUIV_CONSTANTS := scan_en=0
lfe_partition_EQUIV_HOLD_PINS := SDFH*/SE=0
