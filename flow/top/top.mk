# Top layout targets

TOP := $(BUILD)/lfe_top
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/lfe_partition.lef $(TOP_PARTITION_VIEWS)/lfe_partition_slow.lib

.PHONY: synth-top floorplan-top place-top route-top check-top early-top flow-top clean-top

# Top synthesis
synth-top: $(TOP)/synth/lfe_top.v
$(TOP)/synth/lfe_top.stamp: $(lfe_top_RTL) $(lfe_top_SDC) $(lfe_top_MACRO_LIBS) $(SYNTH_SCRIPTS_lfe_top)

# Top floorplan: outline, partitions, next-hop SRAMs, notch, pins, taps and power grid
floorplan-top: $(TOP)/4_power_grid.odb
$(TOP)/1_floorplan.stamp: $(TOP)/synth/lfe_top.v $(TOP_VIEWS)
$(TOP)/2_pins.stamp: $(TOP)/1_floorplan.odb
$(TOP)/3_tapcell.stamp: $(TOP)/2_pins.odb
$(TOP)/4_power_grid.stamp: $(TOP)/3_tapcell.odb

# Top placement and global route, with the overflow at the inside corner
place-top: $(TOP)/5_place.odb
route-top: $(TOP)/6_global_route.odb
$(TOP)/5_place.stamp: $(TOP)/4_power_grid.odb
$(TOP)/6_global_route.stamp: $(TOP)/5_place.odb

# Hash each stage's script and the shared settings
$(foreach stage,$(lfe_top_STAGES),$(eval $(TOP)/$(stage).stamp: $(lfe_top_FLOW)/$(stage).tcl $(lfe_top_SETTINGS)))

# Top checks
check-top: $(TOP)/6_global_route.odb
	python3 scripts/check_top_floorplan.py --def $(TOP)/6_global_route.def --settings flow/top/settings.tcl \
	  --partition-lef $(TOP_PARTITION_VIEWS)/lfe_partition.lef --guide $(TOP)/6_global_route.guide

early-top: $(TOP)/5_place.odb
	signoff run signoff/lfe_top.toml --early $(TOP)/5_place.def

flow-top: route-top check-top early-top

clean-top:
	rm -rf $(TOP)
