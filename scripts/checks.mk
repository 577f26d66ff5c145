# Own checks beside the sign-off command

# Inputs
# The checks read the last layout of each level and build nothing, so a missing input fails the check.
# Name an earlier stage on make's command line while the flow is short of it, for example
# CHECK_TOP_DEF=build/lfe_top/6_global_route.def.
CHECKS_DIR := $(BUILD)/checks
CHECK_PARTITION_DEF ?= $(BUILD)/lfe_partition/final/lfe_partition.def
CHECK_TOP_DEF ?= $(BUILD)/lfe_top/final/lfe_top.def
CHECK_PARTITION_LEF ?= $(BUILD)/lfe_partition/views/lfe_partition.lef
CHECK_SYNTH_SUMMARY ?= $(BUILD)/lfe_partition/synth/reports/summary.txt
FLAT_TOP_NETLIST ?= $(BUILD)/lfe_top/final/lfe_top.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/lfe_partition/final/lfe_partition.v
IR_PARTITION_RUN ?= $(BUILD)/signoff/lfe_partition
IR_TOP_RUN ?= $(BUILD)/signoff/lfe_top

# Parasitics for flat timing
# Each item is LEVEL:CORNER=PATH, with LEVEL top or partition, such as
# FLAT_SPEF="top:slow=T.spef partition:slow=P.spef top:fast=... partition:fast=...". Without them the
# figures are estimates without wires.
FLAT_SPEF ?=

CHECK_SLVT := python3 scripts/check_slvt.py
CHECK_CELL_COUNT := python3 scripts/count_cells.py
CHECK_UTILIZATION := python3 scripts/check_utilization.py
CHECK_FLAT_TIMING := python3 scripts/flat_timing.py --threads $(THREADS)
CHECK_IR_MAPS := python3 scripts/ir_maps.py

.PHONY: check-slvt check-cell-count check-utilization check-flat-timing check-ir-maps \
  check-slvt-cases check-cell-count-cases check-utilization-cases check-flat-timing-cases check-ir-maps-cases

# SLVT share of each level
check-slvt:
	$(CHECK_SLVT) --def $(CHECK_PARTITION_DEF) --level lfe_partition
	$(CHECK_SLVT) --def $(CHECK_TOP_DEF) --level lfe_top --lef $(CHECK_PARTITION_LEF)

# Placed cells of four partitions and the top against the sizing target
check-cell-count:
	$(CHECK_CELL_COUNT) --partition-def $(CHECK_PARTITION_DEF) --top-def $(CHECK_TOP_DEF) \
	  --lef $(CHECK_PARTITION_LEF) --package rtl/lfe_pkg.sv

# Partition utilization
# The channels between partitions are held by the top floorplan check (check-top).
check-utilization:
	$(CHECK_UTILIZATION) --def $(CHECK_PARTITION_DEF) --settings flow/partition/settings.tcl \
	  --synth-summary $(CHECK_SYNTH_SUMMARY)

# Flat timing and clock arrival spread across the hierarchy, both modes at the slow and fast corners
check-flat-timing:
	$(CHECK_FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	  $(foreach item,$(FLAT_SPEF),--spef $(item)) --out $(CHECKS_DIR)/flat_timing

# IR drop maps of the sign-off runs' virus load, one for each supply net and level
check-ir-maps:
	$(CHECK_IR_MAPS) --run $(IR_PARTITION_RUN) --level lfe_partition --out $(CHECKS_DIR)/ir_maps
	$(CHECK_IR_MAPS) --run $(IR_TOP_RUN) --level lfe_top --out $(CHECKS_DIR)/ir_maps

# Run a check on each of its bad inputs, which it must fail with the expected line
# $(call check_cases,PREFIX,COMMAND) runs every tests/cases/PREFIX_*.case. A case gives the check's
# arguments on its args line, with @out@ for a report folder of its own, and the line that the check
# must print on its expect line.
define check_cases
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/$(1)_*.case; do \
	  name=$$(basename $$case .case); \
	  log=$(CHECKS_DIR)/cases/$$name.log; \
	  arguments=$$(sed -n 's/^args //p' $$case | sed "s|@out@|$(CHECKS_DIR)/cases/$$name|g"); \
	  if $(2) $$arguments > $$log 2>&1; then echo "case $$case: the check passed a bad input"; exit 1; fi; \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  if [ -z "$$expect" ] || ! grep -q "^$$expect" $$log; then echo "case $$case: no line '$$expect'"; cat $$log; exit 1; fi; \
	  echo "case $$case: the check failed as it must"; grep "^MISS" $$log; \
	done
endef

check-slvt-cases:
	$(call check_cases,slvt,$(CHECK_SLVT))

check-cell-count-cases:
	$(call check_cases,count_cells,$(CHECK_CELL_COUNT))

check-utilization-cases:
	$(call check_cases,utilization,$(CHECK_UTILIZATION))

check-flat-timing-cases:
	$(call check_cases,flat_timing,$(CHECK_FLAT_TIMING))

check-ir-maps-cases:
	$(call check_cases,ir_maps,$(CHECK_IR_MAPS))
