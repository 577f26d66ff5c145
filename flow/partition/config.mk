# Partition flow settings for make

# Sources, constraints and macros
lfe_partition_RTL := $(call design_files,designs/lfe_partition.json)
lfe_partition_SDC := constraints/lfe_partition.sdc
lfe_partition_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
lfe_partition_CLOCKS := core_clk

# Layout stages in order
lfe_partition_FLOW := flow/partition
lfe_partition_STAGES := 1_floorplan 2_pins 3_tapcell 4_power_grid 5_scan_swap 6_global_place 7_scan_stitch \
  8_detail_place
lfe_partition_SETTINGS := flow/partition/settings.tcl flow/partition/common.tcl $(lfe_partition_SDC)

# Views for the top, from the last stage: the abstract, then a timing view for each corner
lfe_partition_VIEWS := abstract slow typical fast

# Equivalence of the last stage's netlist
# Layout rewires scan_out, so the proof leaves it out. It holds scan_en at 0, and the SE pin of every scan
# flop too, since those take the scan enable register, whose value at power-up is free. The register itself,
# and the clock gates' test enable behind it, are compared as in the RTL.
lfe_partition_EQUIV_NETLIST := $(BUILD)/lfe_partition/8_detail_place.v
lfe_partition_EQUIV_REMOVE := scan_out
lfe_partition_EQUIV_CONSTANTS := scan_en=0
lfe_partition_EQUIV_HOLD_PINS := SDFH*/SE=0
