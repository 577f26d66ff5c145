# Top layout targets

TOP := $(BUILD)/lfe_top
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/lfe_partition.lef $(TOP_PARTITION_VIEWS)/lfe_partition_slow.lib

.PHONY: synth-top floorplan-top place-top shift-top clock-tree-top route-top detail-route-top fill-top final-top \
  gds-top views-top check-top check-top-cases early-top flow-top clean-top

# Top synthesis
synth-top: $(TOP)/synth/lfe_top.v
$(TOP)/synth/lfe_top.stamp: $(lfe_top_RTL) $(lfe_top_SDC) $(lfe_top_MACRO_LIBS) $(SYNTH_SCRIPTS_lfe_top)

# Top floorplan: outline, partitions, next-hop SRAMs, notch, pins, taps, power grid and scan flops
floorplan-top: $(TOP)/5_scan_swap.odb
$(TOP)/1_floorplan.stamp: $(TOP)/synth/lfe_top.v $(TOP_VIEWS)
$(TOP)/2_pins.stamp: $(TOP)/1_floorplan.odb
$(TOP)/3_tapcell.stamp: $(TOP)/2_pins.odb
$(TOP)/4_power_grid.stamp: $(TOP)/3_tapcell.odb
$(TOP)/5_scan_swap.stamp: $(TOP)/4_power_grid.odb

# Top placement: global placement, scan chains, repair and legal places
place-top: $(TOP)/8_detail_place.odb
$(TOP)/6_global_place.stamp: $(TOP)/5_scan_swap.odb
$(TOP)/7_scan_stitch.stamp: $(TOP)/6_global_place.odb
$(TOP)/8_detail_place.stamp: $(TOP)/7_scan_stitch.odb tools/top_placement.tcl

# Time the placed top in scan shift
shift-top: $(TOP)/8_detail_place.odb
	LFE_BUILD=$(TOP) LFE_STAGE=8_detail_place $(PNR) -threads $(THREADS) -no_splash -exit $(lfe_top_FLOW)/shift_timing.tcl \
	  > $(TOP)/logs/8_shift_timing.log 2>&1 || { tail -n 30 $(TOP)/logs/8_shift_timing.log; exit 1; }
	@grep "^shift: " $(TOP)/logs/8_shift_timing.log

# Top clock tree, global route with the overflow at the inside corner, detailed route and fill
clock-tree-top: $(TOP)/9_clock_tree.odb
route-top: $(TOP)/10_global_route.odb
detail-route-top: $(TOP)/11_detail_route.odb
fill-top: $(TOP)/12_fill.odb
$(TOP)/9_clock_tree.stamp: $(TOP)/8_detail_place.odb $(lfe_top_FLOW)/clock_trunk.tcl $(lfe_top_FLOW)/trunk.tcl
$(TOP)/10_global_route.stamp: $(TOP)/9_clock_tree.odb
$(TOP)/11_detail_route.stamp: $(TOP)/10_global_route.odb
$(TOP)/12_fill.stamp: $(TOP)/11_detail_route.odb

# Top ECO on the filled database, then the hold ECO, which writes the final database, DEF and netlist
final-top: $(TOP)/14_hold_eco.odb
$(TOP)/13_eco.stamp: $(TOP)/12_fill.odb $(lfe_top_FLOW)/trunk.tcl $(lfe_top_FLOW)/trunk_offsets.tcl flow/signoff_corner.tcl
$(TOP)/14_hold_eco.stamp: $(TOP)/13_eco.odb flow/hold_eco.tcl flow/signoff_corner.tcl
$(TOP)/final/lfe_top.odb $(TOP)/final/lfe_top.def $(TOP)/final/lfe_top.v: $(TOP)/14_hold_eco.odb ;

# Top GDS, with the kit's cells and the partition's layout
gds-top: $(TOP)/final/lfe_top.gds
$(TOP)/gds.stamp: $(TOP)/final/lfe_top.def flow/stream_gds.py flow/top/config.mk
$(TOP)/final/lfe_top.gds: $(TOP)/final/gds.done ;

# Top views for chip integration: the abstract and netlist, a timing view and SPEF for each corner, and
# the constraints of each mode
# The views are written from the final database with the partitions' views of the same corner. The list
# stands here, not in config.mk, because config.mk is an input of the GDS stamp.
lfe_top_VIEWS := abstract slow typical fast
lfe_top_MODE_VIEWS := $(VIEW_MODES)
TOP_HANDOFF_VIEWS := $(TOP)/views/lfe_top.lef $(TOP)/views/lfe_top.v $(TOP)/views/lfe_top_scan_chains.txt \
  $(foreach mode,$(VIEW_MODES),$(TOP)/views/lfe_top_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/lfe_top_$(corner).lib $(TOP)/views/lfe_top_$(corner).spef)
views-top: $(TOP)/views/views.done $(TOP)/views/lfe_top.gds
$(TOP)/views.stamp: $(TOP)/final/lfe_top.odb $(lfe_top_FLOW)/views.tcl $(lfe_top_SETTINGS) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_PARTITION_VIEWS)/lfe_partition_$(corner).lib)
$(TOP_HANDOFF_VIEWS): $(TOP)/views/views.done ;
$(TOP)/views/lfe_top.gds: $(TOP)/final/lfe_top.gds
	@mkdir -p $(@D)
	cp $< $@

# Hash each stage's script and the shared settings
$(foreach stage,$(lfe_top_STAGES),$(eval $(TOP)/$(stage).stamp: $(lfe_top_FLOW)/$(stage).tcl $(lfe_top_SETTINGS)))

# Top checks
check-top: $(TOP)/10_global_route.odb
	python3 scripts/check_top_floorplan.py --def $(TOP)/10_global_route.def --settings flow/top/settings.tcl \
	  --partition-lef $(TOP_PARTITION_VIEWS)/lfe_partition.lef --guide $(TOP)/10_global_route.guide \
	  --scan-report $(TOP)/reports/9_scan_chains.txt

# Run the top check on its bad inputs, which it must fail with the expected misses
TOP_CHECK_CASE := python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def \
  --settings flow/top/settings.tcl --partition-lef tests/cases/top_floorplan_partition.lef \
  --scan-report tests/cases/top_scan_chains_bad.txt
TOP_CHECK_MISSES := "P3 orientation" "channel P2 to P3" "notch blocked" "key pins on the notch edges" \
  "results on the corner" "partition pins on its east edge" "scan chains enter" "no chain ends"
check-top-cases:
	@mkdir -p $(TOP)/reports
	@if $(TOP_CHECK_CASE) > $(TOP)/reports/top_check_cases.log 2>&1; then \
	  echo "case top_floorplan_bad: the check passed a bad input"; exit 1; fi
	@for miss in $(TOP_CHECK_MISSES); do \
	  grep -q "^check: $$miss.*MISS" $(TOP)/reports/top_check_cases.log || \
	    { echo "case top_floorplan_bad: no miss for $$miss"; exit 1; }; \
	done
	@echo "case top_floorplan_bad: the check failed as it must"; grep "MISS" $(TOP)/reports/top_check_cases.log

early-top: $(TOP)/8_detail_place.odb
	signoff run signoff/lfe_top.toml --early $(TOP)/8_detail_place.def

flow-top: route-top shift-top check-top check-top-cases early-top

clean-top:
	rm -rf $(TOP)
