# ECO targets

.PHONY: eco-sources synth-eco cones-eco final-eco gds-eco flow-eco clean-eco

# Copy and patch the release's RTL and testbench
eco-sources: $(ECO_SOURCES)/done
$(ECO_SOURCES).stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES)
$(ECO_SOURCES)/done: $(ECO_SOURCES).stamp
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	@echo "eco: sources patched with $(ECO_PATCHES)"
	@touch $@
$(ECO_RTL) $(ECO_SOURCES)/tb/lfe_tb.sv $(ECO_SOURCES)/tb/lfe_model.sv: $(ECO_SOURCES)/done ;

# Synthesize the patched top with the release's script and settings
synth-eco: $(ECO)/synth/lfe_top.v
$(ECO)/synth/lfe_top.stamp: $(ECO_RTL) $(lfe_top_SDC) $(lfe_top_MACRO_LIBS) $(SYNTH_SCRIPTS_lfe_top)

# Compare the patched netlist with the base's routed top and list the edits
# Only the ECO's own unit may change, and the scan outputs, which layout rewires, are left out.
ECO_CONES := python3 scripts/eco_cones.py --patched $(ECO)/synth/lfe_top.v --layout $(ECO_BASE)/final/lfe_top.v \
  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --lef $(TOP_PARTITION_VIEWS)/lfe_partition.lef \
  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --scan-twins "DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2" \
  --expect '$(ECO_EXPECT)' --prefix $(ECO_PREFIX) --rectify $(ECO_MOVES) --ignore-port 'scan_out*' --jobs $(THREADS)
cones-eco: $(ECO)/cones/edits.tsv
$(ECO)/cones.stamp: $(ECO)/synth/lfe_top.v $(ECO_BASE)/final/lfe_top.v scripts/eco_cones.py flow/eco/config.mk
$(ECO)/cones/edits.tsv: $(ECO)/cones.stamp
	@mkdir -p $(@D)
	$(ECO_CONES) --edits $@.new --report $(@D)/report.txt > $(@D)/cones.log 2>&1 || { tail -n 20 $(@D)/cones.log; exit 1; }
	@grep "^eco cones: " $(@D)/cones.log
	mv $@.new $@

# Edit, route and repair the base's top
final-eco: $(ECO)/4_hold_eco.odb
$(ECO)/1_import.stamp: $(ECO_BASE)/final/lfe_top.odb $(ECO)/cones/edits.tsv
$(ECO)/2_route.stamp: $(ECO)/1_import.odb
$(ECO)/3_setup_eco.stamp: $(ECO)/2_route.odb flow/signoff_corner.tcl
$(ECO)/4_hold_eco.stamp: $(ECO)/3_setup_eco.odb flow/signoff_corner.tcl
$(foreach stage,$($(ECO_NAME)_STAGES),\
  $(eval $(ECO)/$(stage).stamp: $($(ECO_NAME)_FLOW)/$(stage).tcl $($(ECO_NAME)_SETTINGS)))
$(ECO)/final/lfe_top.odb $(ECO)/final/lfe_top.def $(ECO)/final/lfe_top.v: $(ECO)/4_hold_eco.odb ;

# Stream the ECO top to GDS as the release's top is streamed
gds-eco: $(ECO)/final/lfe_top.gds
$(ECO)/gds.stamp: $(ECO)/final/lfe_top.def flow/stream_gds.py flow/top/config.mk
$(ECO)/final/lfe_top.gds: $(ECO)/gds.stamp $(lfe_top_GDS_CELLS)
	@mkdir -p $(ECO)/logs
	python3 flow/stream_gds.py --def $(ECO)/final/lfe_top.def --lyt $(lfe_top_GDS_LYT) \
	  $(foreach lef,$(lfe_top_GDS_LEFS),--lef $(lef)) $(foreach gds,$(lfe_top_GDS_CELLS),--gds $(gds)) \
	  $(foreach box,$(lfe_top_BLACK_BOXES),--black-box $(box)) --pin-datatype $(lfe_top_GDS_PIN_DATATYPE) \
	  --metal-datatype 0 $(foreach via,$(lfe_top_GDS_VIA_LAYERS),--via-layer $(via)) $(lfe_top_GDS_OPTIONS) \
	  --out $@ > $(ECO)/logs/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO)/logs/gds.log; exit 1; }
	@grep "^stream: " $(ECO)/logs/gds.log

flow-eco: gds-eco

# The next-hop access ECO, on the high-water top
.PHONY: gds-eco-nexthop
gds-eco-nexthop: gds-eco
	$(MAKE) gds-eco ECO_NAME=lfe_top_nexthop_access

clean-eco:
	rm -rf $(ECO)

# Views of the ECO top for chip integration, written as the release top's
$(ECO_NAME)_VIEWS := abstract slow typical fast
$(ECO_NAME)_MODE_VIEWS := $(VIEW_MODES)
ECO_HANDOFF_VIEWS := $(ECO)/views/lfe_top.lef $(ECO)/views/lfe_top.v $(ECO)/views/lfe_top_scan_chains.txt \
  $(foreach mode,$(VIEW_MODES),$(ECO)/views/lfe_top_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/lfe_top_$(corner).lib $(ECO)/views/lfe_top_$(corner).spef)
views-eco: $(ECO)/views/views.done $(ECO)/views/lfe_top.gds
$(ECO)/views.stamp: $(ECO)/final/lfe_top.odb flow/eco/views.tcl $(lfe_top_FLOW)/views.tcl $(lfe_top_SETTINGS) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_PARTITION_VIEWS)/lfe_partition_$(corner).lib)
$(ECO_HANDOFF_VIEWS): $(ECO)/views/views.done ;
$(ECO)/views/lfe_top.gds: $(ECO)/final/lfe_top.gds
	@mkdir -p $(@D)
	cp $< $@

# Read the ECO top's views back, hold its abstract to the notch, and compare it with the release's
# The chip places the ECO top in the release's place, so its LEF must equal the release's but for the
# generator's line.
ECO_VIEW_READS := $(foreach corner,$(VIEW_CORNERS),netlist:$(corner):func liberty:$(corner):func) \
  $(foreach corner,slow fast,netlist:$(corner):shift)
CHECK_NOTCH_ECO = python3 scripts/check_notch.py --def $(ECO)/final/lfe_top.def --lef $(ECO)/views/lfe_top.lef \
  --gds $(ECO)/views/lfe_top.gds --tech-lef $(HANDOFF_TECH_LEF)
.PHONY: views-eco check-views-eco check-notch-eco check-lef-eco check-lef-eco-cases handoff-eco
check-views-eco:
	@mkdir -p $(CHECKS_DIR)/views_eco
	@for item in $(ECO_VIEW_READS); do \
	  set -- $$(echo $$item | tr ':' ' '); \
	  name=$(ECO_NAME)_$$1_$$2_$$3; \
	  log=$(CHECKS_DIR)/views_eco/$$name.log; \
	  $(call read_views,lfe_top,$$1,$$2,$$3,$(ECO)/views,$(CHECKS_DIR)/views_eco/$$name.rpt) > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "MISS views: $$name did not read or time"; exit 1; }; \
	  grep "^read: " $$log; \
	done
check-notch-eco:
	$(CHECK_NOTCH_ECO) --work $(CHECKS_DIR)/notch_eco
ECO_LEF ?= $(ECO)/views/lfe_top.lef
check-lef-eco:
	@mkdir -p $(CHECKS_DIR)
	@grep -v "generated-by" $(TOP)/views/lfe_top.lef > $(CHECKS_DIR)/lef_release.lef
	@grep -v "generated-by" $(ECO_LEF) > $(CHECKS_DIR)/lef_eco.lef
	@if ! cmp -s $(CHECKS_DIR)/lef_release.lef $(CHECKS_DIR)/lef_eco.lef; then \
	  diff $(CHECKS_DIR)/lef_release.lef $(CHECKS_DIR)/lef_eco.lef | head -n 20; \
	  echo "MISS lef: the ECO top's abstract differs from the release top's"; exit 1; fi
	@echo "lef: the ECO top's abstract equals the release top's, $$(wc -l < $(CHECKS_DIR)/lef_eco.lef) lines"
handoff-eco: views-eco views-top
	$(MAKE) check-views-eco check-notch-eco check-lef-eco check-lef-eco-cases

# Compare an abstract with one pin moved by one track, which the comparison must fail
check-lef-eco-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.054; done = 1 } { print }' \
	  $(ECO)/views/lfe_top.lef > $(CHECKS_DIR)/cases/lef_moved_pin.lef
	@if $(MAKE) --no-print-directory check-lef-eco ECO_LEF=$(CHECKS_DIR)/cases/lef_moved_pin.lef \
	  CHECKS_DIR=$(CHECKS_DIR)/cases > $(CHECKS_DIR)/cases/lef_moved_pin.log 2>&1; then \
	  echo "case moved pin: the comparison passed a bad input"; exit 1; fi
	@grep -q "^MISS lef: the ECO top's abstract differs" $(CHECKS_DIR)/cases/lef_moved_pin.log \
	  || { cat $(CHECKS_DIR)/cases/lef_moved_pin.log; echo "case moved pin: no MISS line"; exit 1; }
	@echo "case moved pin: the comparison failed as it must"

# Own checks of the ECO top, on its final layout and its sign-off run
# Each runs even when an earlier one fails, and the target names those that failed.
ECO_SIGNOFF := $(BUILD)/signoff/$(ECO_NAME)
ECO_CHECKS := $(BUILD)/checks_$(ECO_NAME)
ECO_FLAT_SPEF := top:slow=$(ECO_SIGNOFF)/parasitics/SS.spef top:fast=$(ECO_SIGNOFF)/parasitics/FF.spef \
  partition:slow=$(BUILD)/signoff/lfe_partition/parasitics/SS.spef partition:fast=$(BUILD)/signoff/lfe_partition/parasitics/FF.spef
.PHONY: checks-eco eco-figures
checks-eco:
	@failed=""; \
	$(MAKE) eco-figures || failed="$$failed eco-figures"; \
	$(MAKE) eco-figures-cases || failed="$$failed eco-figures-cases"; \
	$(MAKE) check-slvt CHECK_TOP_DEF=$(ECO)/final/lfe_top.def || failed="$$failed check-slvt"; \
	mkdir -p $(ECO_CHECKS); \
	$(MAKE) check-flat-timing FLAT_TOP_NETLIST=$(ECO)/final/lfe_top.v FLAT_SPEF="$(ECO_FLAT_SPEF)" \
	  CHECKS_DIR=$(ECO_CHECKS) > $(ECO_CHECKS)/flat_timing.log 2>&1 || failed="$$failed check-flat-timing"; \
	grep -E "^(ok|MISS)" $(ECO_CHECKS)/flat_timing.log; \
	$(CLOCK_BARS) --log $(ECO_CHECKS)/flat_timing.log || failed="$$failed clock-bars"; \
	$(MAKE) clock-bars-cases || failed="$$failed clock-bars-cases"; \
	$(MAKE) check-bus-routes BUS_ROUTES_DEF=$(ECO)/final/lfe_top.def BUS_ROUTES_GUIDE= \
	  || failed="$$failed check-bus-routes(routed)"; \
	$(MAKE) check-ir-maps IR_TOP_RUN=$(ECO_SIGNOFF) CHECKS_DIR=$(ECO_CHECKS) || failed="$$failed check-ir-maps"; \
	$(MAKE) hold-census-top HOLD_CENSUS_ODB=$(ECO_SIGNOFF)/layout/final.odb \
	  HOLD_CENSUS_SPEF=$(ECO_SIGNOFF)/parasitics/FF.spef HOLD_CENSUS_DIR=$(ECO_CHECKS)/hold_census \
	  HOLD_CENSUS_CELLS_lfe_top=$(ECO_HOLD_CELLS) \
	  || failed="$$failed hold-census"; \
	$(MAKE) -f tools/bench.mk scan-shift-top SCAN_TOP_NETLIST=$(ECO)/final/lfe_top.v \
	  SCAN_PARTITION_NETLIST=$(PARTITION_FINAL).v SCAN_DIR=$(BUILD)/verif_scan_$(ECO_NAME) || failed="$$failed scan-shift-top"; \
	$(MAKE) -f tools/bench.mk reset-x RESET_X_DESIGN=designs/$(ECO_NAME).json \
	  RESET_X_BENCH=$(ECO_SOURCES)/tb/lfe_reset_x_tb.sv RESET_X_DIR=$(BUILD)/verif_reset_x_$(ECO_NAME) || failed="$$failed reset-x"; \
	$(MAKE) -f tools/bench.mk bench-starts BENCH_RTL_DIR=$(ECO_SOURCES)/rtl BENCH_TB_DIR=$(ECO_SOURCES)/tb \
	  BENCH_DESIGN=designs/$(ECO_NAME).json BENCH_DIR=$(BUILD)/bench_$(ECO_NAME) || failed="$$failed bench-starts"; \
	if [ -n "$$failed" ]; then echo "checks-eco: FAILED:$$failed"; exit 1; fi; \
	echo "checks-eco: every check passed"

# Figures of the edit against the base top, from the ECO stages' reports
comma := ,
space := $(subst ,, )
eco-figures: $(ECO)/final/lfe_top.def
	mkdir -p $(ECO_CHECKS)
	$(ECO_FIGURES) --eco $(ECO) --release-def $(ECO_BASE)/final/lfe_top.def \
	  --release-synth $(ECO_BASE)/synth/reports/summary.txt --eco-synth $(ECO)/synth/reports/summary.txt \
	  --prefix $(ECO_PREFIX) --new-registers '$(subst $(space),$(comma),$(ECO_NEW_REGISTERS))' \
	  --pending signoff/pending --pending-key $(ECO_NAME):goals:eco_cells_over_budget --out $(ECO_CHECKS)/eco_figures.txt

# Run the figures on bad inputs, which they must fail
.PHONY: eco-figures-cases
ECO_FIGURES := python3 scripts/eco_figures.py
eco-figures-cases:
	$(call check_cases,eco_figures,$(ECO_FIGURES))

# Pictures of the ECO top, with its new cells marked, whole and around the new cells
.PHONY: picture-eco
picture-eco: $(ECO)/final/lfe_top.gds
	@mkdir -p $(BUILD)/pictures
	python3 scripts/gds_picture.py --gds $(ECO)/final/lfe_top.gds --def $(ECO)/final/lfe_top.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  --mark '$(ECO_PREFIX)*' $(foreach pattern,$(ECO_NEW_REGISTERS),--mark '$(pattern)') \
	  --out $(BUILD)/pictures/$(ECO_NAME).png --mark-out $(BUILD)/pictures/$(ECO_NAME)_cells.png --width 800

# Hold the partitions' register means and the arrival spread of the flat timing to the release's bars
# Release 1.1.1 kept every partition's mean within 20 ps of the top's and the spread within 45 ps, at SS
# and FF in the functional mode.
CLOCK_BARS := python3 scripts/clock_bars.py --offset-limit-ps 20 --spread-limit-ps 45
.PHONY: clock-bars-cases
clock-bars-cases:
	$(call check_cases,clock_bars,python3 scripts/clock_bars.py)

