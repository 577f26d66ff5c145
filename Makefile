# Laburnum-LFE build

BUILD ?= build
DESIGNS := lfe_partition lfe_top

# Read a design's RTL list from its description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Designs and their flow settings
# Each level's config.mk gives its sources and settings, which the tool rules need when they are read.
include flow/partition/config.mk
include flow/top/config.mk
include tools/tools.mk

.PHONY: all synth-partition floorplan-partition place-partition views-partition check-partition \
  check-partition-cases equiv-partition early-partition flow-partition clean-partition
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

# Partition views for the top: the abstract and a timing view for each corner
PARTITION_VIEWS := $(PARTITION)/views/lfe_partition.lef \
  $(foreach corner,slow typical fast,$(PARTITION)/views/lfe_partition_$(corner).lib)
views-partition: $(PARTITION)/views/views.done
$(PARTITION)/views.stamp: $(PARTITION)/8_detail_place.odb $(lfe_partition_FLOW)/views.tcl $(lfe_partition_SETTINGS)
$(PARTITION_VIEWS): $(PARTITION)/views/views.done ;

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
  views-partition

clean-partition:
	rm -rf $(PARTITION)

# Top level
# flow/top/top.mk adds the top's targets (synth-top, floorplan-top, place-top, route-top and the checks).
include flow/top/top.mk
include scripts/checks.mk

# Models and tests
-include model/model.mk
include tools/bench.mk

# Everything that CI runs
# The sign-off command judges the bench on the RTL at each level, then the partition goes through
# placement with its checks and the top's constraints are held to the early rules on its netlist.
.PHONY: ci ci-function ci-early-top
ci: ci-function flow-partition ci-early-top

ci-function:
	signoff run signoff/lfe_partition.toml --only $(CI_CHECKS)
	signoff run signoff/lfe_top.toml --only $(CI_CHECKS)

CI_CHECKS ?= lock,design,bench

ci-early-top: synth-top
	signoff run signoff/lfe_top.toml --early $(BUILD)/lfe_top/synth/lfe_top.v
