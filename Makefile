# Laburnum-LFE build

BUILD ?= build
DESIGNS := lfe_partition lfe_top

# OpenROAD-flow-scripts, whose ASAP7 platform holds the kit's views
export FLOW_HOME ?= /opt/orfs/flow

# Read a design's RTL list from its description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Designs and their flow settings
# Each level's config.mk gives its sources and settings, which the tool rules need when they are read.
include flow/partition/config.mk
include flow/top/config.mk
include flow/eco/config.mk
include tools/tools.mk

.PHONY: all synth-partition floorplan-partition place-partition clock-tree-partition global-route-partition \
  route-partition final-partition gds-partition views-placed-partition views-partition check-partition \
  check-partition-cases equiv-partition early-partition flow-partition signoff-partition-timing \
  signoff-partition-layout signoff-partition ir-sources-partition check-ir-sources-cases clean-partition
all: flow-partition

# Partition synthesis
PARTITION := $(BUILD)/lfe_partition
synth-partition: $(PARTITION)/synth/lfe_partition.v
$(PARTITION)/synth/lfe_partition.stamp: $(lfe_partition_RTL) $(lfe_partition_SDC) $(SYNTH_SCRIPTS_lfe_partition)

# Partition floorplan: outline, SRAMs, pins, taps, power grid and scan flops
floorplan-partition: $(PARTITION)/5_scan_swap.odb
$(PARTITION)/1_floorplan.stamp: $(PARTITION)/synth/lfe_partition.v
$(PARTITION)/2_pins.stamp: $(PARTITION)/1_floorplan.odb
$(PARTITION)/3_tapcell.stamp: $(PARTITION)/2_pins.odb
$(PARTITION)/4_power_grid.stamp: $(PARTITION)/3_tapcell.odb
$(PARTITION)/5_scan_swap.stamp: $(PARTITION)/4_power_grid.odb

# Partition placement: global placement, scan chains, repair and legal places
place-partition: $(PARTITION)/8_detail_place.odb
$(PARTITION)/6_global_place.stamp: $(PARTITION)/5_scan_swap.odb
$(PARTITION)/7_scan_stitch.stamp: $(PARTITION)/6_global_place.odb
$(PARTITION)/8_detail_place.stamp: $(PARTITION)/7_scan_stitch.odb

# Partition clock tree, timing repair and routing
clock-tree-partition: $(PARTITION)/9_clock_tree.odb
global-route-partition: $(PARTITION)/10_global_route.odb
route-partition: $(PARTITION)/11_detail_route.odb
$(PARTITION)/9_clock_tree.stamp: $(PARTITION)/8_detail_place.odb
$(PARTITION)/10_global_route.stamp: $(PARTITION)/9_clock_tree.odb
$(PARTITION)/11_detail_route.stamp: $(PARTITION)/10_global_route.odb

# Partition fill and final database, DEF and netlist
PARTITION_FINAL := $(PARTITION)/final/lfe_partition
final-partition: $(PARTITION)/13_hold_eco.odb
$(PARTITION)/12_fill.stamp: $(PARTITION)/11_detail_route.odb
$(PARTITION)/13_hold_eco.stamp: $(PARTITION)/12_fill.odb flow/hold_eco.tcl flow/signoff_corner.tcl
$(PARTITION_FINAL).odb $(PARTITION_FINAL).def $(PARTITION_FINAL).v: $(PARTITION)/13_hold_eco.odb ;

# Partition GDS, with the kit's cells
gds-partition: $(PARTITION_FINAL).gds
$(PARTITION)/gds.stamp: $(PARTITION_FINAL).def flow/stream_gds.py flow/partition/config.mk

# Stream a level's final DEF to GDS
# DESIGN_GDS_LEFS lists the technology LEF first, DESIGN_GDS_CELLS the cells' layouts,
# DESIGN_BLACK_BOXES the macros that have none and DESIGN_GDS_OPTIONS any other option of the stream.
$(BUILD)/%/final/gds.done: $(BUILD)/%/gds.stamp
	@mkdir -p $(@D)
	@rm -f $@
	python3 flow/stream_gds.py --def $(@D)/$*.def --lyt $($*_GDS_LYT) \
	  $(foreach lef,$($*_GDS_LEFS),--lef $(lef)) $(foreach gds,$($*_GDS_CELLS),--gds $(gds)) \
	  $(foreach box,$($*_BLACK_BOXES),--black-box $(box)) --pin-datatype $($*_GDS_PIN_DATATYPE) \
	  --metal-datatype 0 $(foreach via,$($*_GDS_VIA_LAYERS),--via-layer $(via)) $($*_GDS_OPTIONS) --out $(@D)/$*.gds \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@grep "^stream: " $(BUILD)/$*/logs/gds.log
	@touch $@
$(PARTITION_FINAL).gds: $(PARTITION)/final/gds.done ;

# Partition views for the top: the abstract and a timing view for each corner
# The placed views come from detailed placement with ideal clocks, so that the top can start while the
# partition is routed. The final views come from the filled database with the tree's latency, and the
# hand-off adds the GDS, the netlist, a SPEF for each corner, the constraints of each mode and the scan chains
# in their order.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
lfe_partition_MODE_VIEWS := $(VIEW_MODES)
PARTITION_PLACED_VIEWS := $(PARTITION)/views_placed/lfe_partition.lef \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION)/views_placed/lfe_partition_$(corner).lib)
views-placed-partition: $(PARTITION)/views_placed/views.done
$(PARTITION)/views_placed.stamp: $(PARTITION)/8_detail_place.odb $(lfe_partition_FLOW)/views.tcl $(lfe_partition_SETTINGS)
$(PARTITION_PLACED_VIEWS): $(PARTITION)/views_placed/views.done ;

PARTITION_VIEWS := $(PARTITION)/views/lfe_partition.lef $(PARTITION)/views/lfe_partition.v \
  $(PARTITION)/views/lfe_partition_scan_chains.txt \
  $(foreach mode,$(VIEW_MODES),$(PARTITION)/views/lfe_partition_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION)/views/lfe_partition_$(corner).lib \
    $(PARTITION)/views/lfe_partition_$(corner).spef)
views-partition: $(PARTITION)/views/views.done $(PARTITION)/views/lfe_partition.gds
$(PARTITION)/views.stamp: $(PARTITION_FINAL).odb $(lfe_partition_FLOW)/views.tcl $(lfe_partition_SETTINGS)
$(PARTITION_VIEWS): $(PARTITION)/views/views.done ;
$(PARTITION)/views/lfe_partition.gds: $(PARTITION_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# Hash each stage's script and the shared settings too
$(foreach stage,$(lfe_partition_STAGES),\
  $(eval $(PARTITION)/$(stage).stamp: $(lfe_partition_FLOW)/$(stage).tcl $(lfe_partition_SETTINGS)))

# Hold the placed partition to the floorplan and scan targets
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --def $(PARTITION)/8_detail_place.def \
  --settings flow/partition/settings.tcl --synth-summary $(PARTITION)/synth/reports/summary.txt \
  --scan-report $(PARTITION)/reports/scan_chains.txt
check-partition: $(PARTITION)/8_detail_place.odb
	$(CHECK_FLOORPLAN)

# Run the floorplan check on each bad input, which it must fail with the expected miss
check-partition-cases: $(PARTITION)/8_detail_place.odb
	@for case in tests/cases/partition_*.case; do \
	  log=$(PARTITION)/reports/$$(basename $$case .case).log; \
	  if $(CHECK_FLOORPLAN) --case $$case > $$log 2>&1; then echo "case $$case: the check passed a bad input"; exit 1; fi; \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  if ! grep -q "^$$expect" $$log; then echo "case $$case: no line '$$expect'"; cat $$log; exit 1; fi; \
	  echo "case $$case: the check failed as it must"; grep "^MISS" $$log; \
	done

# Prove the placed netlist equal to the RTL
equiv-partition: $(PARTITION)/equiv/pass
$(PARTITION)/equiv.stamp: $(lfe_partition_EQUIV_NETLIST) $(lfe_partition_RTL) $(EQUIV_SCRIPTS) flow/partition/config.mk

# Hold the constraints and taps to sign-off's early rules
early-partition: $(PARTITION)/8_detail_place.odb
	signoff run signoff/lfe_partition.toml --early $(PARTITION)/8_detail_place.def

# Run all that CI runs on the partition
flow-partition: place-partition check-partition check-partition-cases equiv-partition early-partition \
  views-placed-partition

# Judge the routed partition
# The timing checks take minutes and the layout and deck checks longer, so each runs alone while you work,
# with its own report folder. The whole run takes tens of minutes.
SIGNOFF_PARTITION := signoff run signoff/lfe_partition.toml -j $(THREADS)
signoff-partition-timing: $(PARTITION_FINAL).def
	$(SIGNOFF_PARTITION) --only slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions \
	  --out $(BUILD)/signoff/lfe_partition.timing
signoff-partition-layout: $(PARTITION_FINAL).def $(PARTITION_FINAL).gds
	$(SIGNOFF_PARTITION) --only placement,macros,grid,routing,antenna,drc,lvs --out $(BUILD)/signoff/lfe_partition.layout
signoff-partition: $(PARTITION_FINAL).def $(PARTITION_FINAL).gds
	$(SIGNOFF_PARTITION)

# Print the feed points of the partition's IR drop run, where the top's M7 straps cross its M6 pins
IR_SOURCES := python3 flow/partition/ir_sources.py
ir-sources-partition: $(PARTITION_FINAL).def
	$(IR_SOURCES) --partition-def $(PARTITION_FINAL).def --top-def $(BUILD)/lfe_top/4_power_grid.def

# Run the point writer on each bad pair of layouts, which it must refuse
check-ir-sources-cases:
	$(call check_cases,ir_sources,$(IR_SOURCES))

clean-partition:
	rm -rf $(PARTITION)

# Top level
# flow/top/top.mk adds the top's targets (synth-top, floorplan-top, place-top, route-top and the checks).
include flow/top/top.mk
include flow/eco/eco.mk
include scripts/checks.mk
include flow/top/power.mk

# Models and tests
-include model/model.mk
include tools/bench.mk

# Everything that CI runs
# The sign-off command judges the bench, its coverage and its mutants on the RTL at each level, and the
# patched bench on the ECO's patched RTL (its coverage and mutants run in make signoff), then the
# partition goes through placement with its checks and the top's constraints are held to the early rules
# on its netlist. The own checks' bad inputs run too.
.PHONY: ci ci-function ci-early-top ci-cases
ci: ci-function flow-partition ci-early-top ci-cases check-top-cases check-bump-sources-cases check-ir-sources-cases

ci-function: eco-sources
	$(MAKE) eco-sources ECO_NAME=lfe_top_nexthop_access
	signoff run signoff/lfe_partition.toml --only $(CI_CHECKS) -j $(THREADS)
	signoff run signoff/lfe_top.toml --only $(CI_CHECKS) -j $(THREADS)
	signoff run signoff/lfe_top_high_water.toml --only $(CI_ECO_CHECKS) -j $(THREADS)
	signoff run signoff/lfe_top_nexthop_access.toml --only $(CI_ECO_CHECKS) -j $(THREADS)

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO_CHECKS ?= lock,design,bench

ci-cases: check-slvt-cases check-cell-count-cases check-utilization-cases check-flat-timing-cases \
  check-ir-maps-cases check-bus-routes-cases
	$(MAKE) -f tools/bench.mk reset-x reset-x-cases scan-shift-partition scan-shift-partition-cases

# Synthesize the top against the placed partition views, so that CI needs no routed partition
ci-early-top: views-placed-partition
	$(MAKE) synth-top TOP_PARTITION_VIEWS=$(BUILD)/lfe_partition/views_placed
	signoff run signoff/lfe_top.toml --early $(BUILD)/lfe_top/synth/lfe_top.v

# Hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC for each mode
# The views are then read back: the top's LEF and GDS against the notch, and each timing view, netlist,
# SPEF and SDC in a timing run of its corner. The checks' bad inputs run too.
.PHONY: handoff signoff
handoff: views-partition views-top views-eco
	$(MAKE) views-eco ECO_NAME=lfe_top_nexthop_access
	$(MAKE) check-notch check-notch-cases check-views check-views-cases check-views-eco check-notch-eco check-lef-eco check-lef-eco-cases
	$(MAKE) check-views-eco check-notch-eco check-lef-eco ECO_NAME=lfe_top_nexthop_access

# Picture of the top from its merged GDS, for the README
# The picture draws the outline, the partitions, the SRAMs and the area of the standard cells, and no
# metal, because the supply mesh would cover every pixel at this scale. PICTURE_LAYOUT can name another
# build's final top.
PICTURE_LAYOUT ?= $(TOP)/final/lfe_top
.PHONY: picture-top
picture-top: $(PICTURE_LAYOUT).gds
	@mkdir -p $(BUILD)/pictures
	python3 scripts/gds_picture.py --gds $(PICTURE_LAYOUT).gds --def $(PICTURE_LAYOUT).def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --out $(BUILD)/pictures/lfe_top.png --width 800

# Rebuild both levels to GDS, judge each with the sign-off command, then write and read back the hand-off
# views and run the own checks
# Each sign-off run takes its own report folder, and its console goes to NAME.console beside it and is
# printed when the run ends. The runs go one at a time, since three runs beside another large job ran out
# of memory (run r65). SIGNOFF_SIDE_BY_SIDE=1 starts them side by side, each with $(THREADS) jobs, but not
# with --record, since each record rewrites runs/signoff.csv. Every part runs even when an earlier one
# fails; the target then names the parts that failed and fails. The runs compare their figures with
# runs/signoff.csv. Give SIGNOFF_FLAGS=--record to write them there instead, after a change that moves
# them, or SIGNOFF_FLAGS=--release for the release bars, which compare too.
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_CONFIGS := lfe_partition lfe_top lfe_top_high_water lfe_top_nexthop_access
SIGNOFF_SPEF := $(foreach level,top partition,$(foreach corner,slow:SS fast:FF,\
  $(level):$(word 1,$(subst :, ,$(corner)))=$(BUILD)/signoff/lfe_$(level)/parasitics/$(word 2,$(subst :, ,$(corner))).spef))
signoff: gds-partition gds-top gds-eco gds-eco-nexthop
	@failed=""; mkdir -p $(BUILD)/signoff; \
	for name in $(SIGNOFF_CONFIGS); do \
	  rm -f $(BUILD)/signoff/$$name.rc; \
	  ( signoff run signoff/$$name.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name \
	      > $(BUILD)/signoff/$$name.console 2>&1; echo $$? > $(BUILD)/signoff/$$name.rc ) & \
	  case "$(SIGNOFF_SIDE_BY_SIDE) $(SIGNOFF_FLAGS) " in 0*|*" --record "*) wait;; esac; \
	done; wait; \
	for name in $(SIGNOFF_CONFIGS); do \
	  cat $(BUILD)/signoff/$$name.console; \
	  [ "$$(cat $(BUILD)/signoff/$$name.rc 2>/dev/null)" = 0 ] || failed="$$failed sign-off:$$name"; \
	done; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	for check in check-slvt check-cell-count check-utilization check-ir-maps check-top check-bus-routes; do \
	  $(MAKE) $$check || failed="$$failed $$check"; done; \
	$(MAKE) check-flat-timing FLAT_SPEF="$(SIGNOFF_SPEF)" || failed="$$failed check-flat-timing"; \
	$(MAKE) check-bus-routes BUS_ROUTES_DEF=$(BUILD)/lfe_top/final/lfe_top.def BUS_ROUTES_GUIDE= \
	  || failed="$$failed check-bus-routes(routed)"; \
	for check in reset-x bench-starts scan-shift-partition scan-shift-top; do \
	  $(MAKE) -f tools/bench.mk $$check SCAN_PARTITION_NETLIST=$(PARTITION_FINAL).v || failed="$$failed $$check"; \
	done; \
	$(MAKE) checks-eco || failed="$$failed checks-eco"; \
	$(MAKE) checks-eco ECO_NAME=lfe_top_nexthop_access || failed="$$failed checks-eco(nexthop)"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
