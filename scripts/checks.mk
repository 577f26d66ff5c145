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
BUS_ROUTES_DEF ?= $(BUILD)/lfe_top/10_global_route.def
BUS_ROUTES_GUIDE ?= $(BUILD)/lfe_top/10_global_route.guide
BUS_ROUTES_CONGESTION ?= $(BUILD)/lfe_top/reports/10_congestion.rpt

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
CHECK_BUS_ROUTES := python3 scripts/check_bus_routes.py --settings flow/top/settings.tcl

.PHONY: check-slvt check-cell-count check-utilization check-flat-timing check-ir-maps check-bus-routes \
  check-slvt-cases check-cell-count-cases check-utilization-cases check-flat-timing-cases check-ir-maps-cases \
  check-bus-routes-cases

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

# Partition buses at the inside corner: overflow there and M2 runs in the channels
# The check reads the top's global route. Give BUS_ROUTES_GUIDE= empty to read the wires of a routed DEF in
# BUS_ROUTES_DEF instead, which holds no overflow to judge.
check-bus-routes:
	$(CHECK_BUS_ROUTES) --def $(BUS_ROUTES_DEF) --partition-lef $(TOP_PARTITION_VIEWS)/lfe_partition.lef \
	  $(if $(BUS_ROUTES_GUIDE),--guide $(BUS_ROUTES_GUIDE) --congestion $(BUS_ROUTES_CONGESTION))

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

# Hand-off views
# The checks read what make handoff writes to each level's views folder.
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_NOTCH := python3 scripts/check_notch.py --def $(CHECK_TOP_DEF) --lef $(BUILD)/lfe_top/views/lfe_top.lef \
  --gds $(BUILD)/lfe_top/views/lfe_top.gds --tech-lef $(HANDOFF_TECH_LEF)

.PHONY: check-notch check-notch-cases check-views check-views-cases

# The top's abstract describes the L, and nothing of its GDS lies in the notch
check-notch:
	$(CHECK_NOTCH) --work $(CHECKS_DIR)/notch

check-notch-cases:
	$(call check_cases,notch,$(CHECK_NOTCH))

# Read each view back and time on it once, one corner a session
# Each item is LEVEL:VIEW:CORNER:MODE. A netlist read times the level's netlist with its SPEF and the
# mode's constraints, and the top's partitions with their timing view of the corner. A liberty read wraps
# the top's abstract and timing view in a chip.
VIEW_READS := $(foreach corner,$(VIEW_CORNERS),lfe_partition:netlist:$(corner):func \
  lfe_top:netlist:$(corner):func lfe_top:liberty:$(corner):func) \
  $(foreach corner,slow fast,lfe_partition:netlist:$(corner):shift lfe_top:netlist:$(corner):shift)
READ_VIEWS := openroad -no_splash -exit scripts/read_back_views.tcl

# $(call read_views,LEVEL,VIEW,CORNER,MODE,FOLDER,REPORT)
read_views = READ_LEVEL=$(1) READ_VIEW=$(2) READ_CORNER=$(3) READ_MODE=$(4) READ_VIEWS=$(5) \
  READ_PARTITION_VIEWS=$(BUILD)/lfe_partition/views READ_REPORT=$(6) $(READ_VIEWS)

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@for item in $(VIEW_READS); do \
	  set -- $$(echo $$item | tr ':' ' '); \
	  name=$$1_$$2_$$3_$$4; \
	  log=$(CHECKS_DIR)/views/$$name.log; \
	  $(call read_views,$$1,$$2,$$3,$$4,$(BUILD)/$$1/views,$(CHECKS_DIR)/views/$$name.rpt) > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "MISS views: $$name did not read or time"; exit 1; }; \
	  grep "^read: " $$log; \
	done

# Read a timing view cut short and a folder without views, which each read must fail
VIEW_CASES := $(CHECKS_DIR)/views_cases
check-views-cases:
	@mkdir -p $(VIEW_CASES)/truncated $(VIEW_CASES)/empty
	@head -c 200000 $(BUILD)/lfe_top/views/lfe_top_fast.lib > $(VIEW_CASES)/truncated/lfe_top_fast.lib
	@ln -sf $(abspath $(BUILD)/lfe_top/views/lfe_top.lef $(BUILD)/lfe_top/views/lfe_top.v) $(VIEW_CASES)/truncated/
	@if $(call read_views,lfe_top,liberty,fast,func,$(VIEW_CASES)/truncated,$(VIEW_CASES)/truncated.rpt) \
	  > $(VIEW_CASES)/truncated.log 2>&1; then echo "case truncated timing view: the read passed a bad input"; exit 1; fi
	@echo "case truncated timing view: the read failed as it must"; grep -m 1 "ERROR\|Error" $(VIEW_CASES)/truncated.log
	@if $(call read_views,lfe_partition,netlist,slow,func,$(VIEW_CASES)/empty,$(VIEW_CASES)/empty.rpt) \
	  > $(VIEW_CASES)/empty.log 2>&1; then echo "case no views: the read passed a bad input"; exit 1; fi
	@echo "case no views: the read failed as it must"; grep -m 1 "ERROR\|Error" $(VIEW_CASES)/empty.log

check-bus-routes-cases:
	$(call check_cases,bus_routes,$(CHECK_BUS_ROUTES))

# Hold repair census
# Each level is timed at one corner in each mode on the sign-off run's own database and extraction, with
# the constraints of that mode and the kit's libraries of that corner. Name another build with BUILD, or
# each input on its own.
HOLD_CENSUS_RUN ?= $(BUILD)/signoff
HOLD_CENSUS_CORNER ?= FF
HOLD_CENSUS_MODES ?= shift func
HOLD_CENSUS_PARTITION_VIEWS ?= $(BUILD)/lfe_partition/views
HOLD_CENSUS_DIR ?= $(CHECKS_DIR)/hold_census
HOLD_CENSUS_SCRATCH ?= 1
HOLD_CENSUS_ODB ?= $(HOLD_CENSUS_RUN)/$(1)/layout/final.odb
HOLD_CENSUS_SPEF ?= $(HOLD_CENSUS_RUN)/$(1)/parasitics/$(HOLD_CENSUS_CORNER).spef
# The census must find the level's hold repair cells as the cell count gives them, on the layouts of run r46.
HOLD_CENSUS_CELLS_lfe_top ?= 490
HOLD_CENSUS_CELLS_lfe_partition ?= 531
CENSUS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call census_libs,LEVEL) lists the kit's libraries of the corner, as sign-off orders them
census_libs = $(foreach vt,RVT LVT SLVT,$(CENSUS_NLDM)/asap7sc7p5t_AO_$(vt)_$(HOLD_CENSUS_CORNER)_nldm_211120.lib.gz \
  $(CENSUS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(HOLD_CENSUS_CORNER)_nldm_220122.lib.gz \
  $(CENSUS_NLDM)/asap7sc7p5t_OA_$(vt)_$(HOLD_CENSUS_CORNER)_nldm_211120.lib.gz \
  $(CENSUS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(HOLD_CENSUS_CORNER)_nldm_220123.lib \
  $(CENSUS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(HOLD_CENSUS_CORNER)_nldm_211120.lib.gz)
CENSUS_VIEW_lfe_top := $(if $(filter SS,$(HOLD_CENSUS_CORNER)),slow,$(if $(filter TT,$(HOLD_CENSUS_CORNER)),typical,fast))
CENSUS_LIBS_lfe_top = $(call census_libs,lfe_top) $(HOLD_CENSUS_PARTITION_VIEWS)/lfe_partition_$(CENSUS_VIEW_lfe_top).lib \
  $(CENSUS_NLDM)/fakeram_256x128.lib $(CENSUS_NLDM)/fakeram_256x64.lib
CENSUS_LIBS_lfe_partition = $(call census_libs,lfe_partition) $(CENSUS_NLDM)/fakeram_256x128.lib
CENSUS_SDC_lfe_top = constraints/lfe_top_$(1).sdc constraints/lfe_top.sdc
CENSUS_SDC_lfe_partition = constraints/lfe_partition.sdc

# $(call hold_census,LEVEL,MODE,OUT) runs the census of one level and mode
hold_census = CENSUS_LEVEL=$(1) CENSUS_MODE=$(2) CENSUS_CORNER=$(HOLD_CENSUS_CORNER) \
  CENSUS_LIBS="$(CENSUS_LIBS_$(1))" CENSUS_ODB=$(call HOLD_CENSUS_ODB,$(1)) CENSUS_SPEF=$(call HOLD_CENSUS_SPEF,$(1)) \
  CENSUS_SDC="$(call CENSUS_SDC_$(1),$(2))" CENSUS_SDC_ROOT=$(CURDIR) CENSUS_OUT=$(3) \
  CENSUS_SCRATCH=$(HOLD_CENSUS_SCRATCH) CENSUS_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/hold_census.tcl

.PHONY: hold-census-top hold-census-partition hold-census-cases
hold-census-top hold-census-partition: hold-census-%:
	@mkdir -p $(HOLD_CENSUS_DIR)
	@for mode in $(HOLD_CENSUS_MODES); do \
	  out=$(HOLD_CENSUS_DIR)/lfe_$*_$$mode; \
	  echo "hold census: lfe_$* in $$mode mode at $(HOLD_CENSUS_CORNER), to $$out"; \
	  $(call hold_census,lfe_$*,$$mode,$$out) > $$out.log 2>&1 \
	    || { grep -v "STA-1212" $$out.log | tail -n 20; echo "MISS hold census: lfe_$* $$mode did not run"; exit 1; }; \
	  grep "^census: " $$out.log; \
	  python3 scripts/hold_census.py --census $$out --level lfe_$* --mode $$mode \
	    --expect-cells $(HOLD_CENSUS_CELLS_lfe_$*) || exit 1; \
	done

# Run the census on a missing SPEF, which it must refuse
hold-census-cases:
	@mkdir -p $(HOLD_CENSUS_DIR)/cases
	@if $(MAKE) --no-print-directory hold-census-partition HOLD_CENSUS_MODES=shift \
	  HOLD_CENSUS_SPEF=$(HOLD_CENSUS_DIR)/cases/missing.spef HOLD_CENSUS_DIR=$(HOLD_CENSUS_DIR)/cases \
	  > $(HOLD_CENSUS_DIR)/cases/missing_spef.log 2>&1; then \
	  echo "case missing SPEF: the census passed a bad input"; exit 1; fi
	@grep -q "CENSUS_SPEF names .*missing.spef, which cannot be read" $(HOLD_CENSUS_DIR)/cases/missing_spef.log \
	  || { cat $(HOLD_CENSUS_DIR)/cases/missing_spef.log; echo "case missing SPEF: no such line"; exit 1; }
	@echo "case missing SPEF: the census failed as it must"; grep "census: CENSUS_SPEF\|^MISS" $(HOLD_CENSUS_DIR)/cases/missing_spef.log
