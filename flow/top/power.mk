# Top supply feed points

# The M9 straps are fixed once the grid stage is written, so the points are read from it. No rule rebuilds
# that stage here: name another DEF with BUMP_SOURCES_DEF=... while the top flow is elsewhere.
BUMP_SOURCES_DEF ?= $(BUILD)/lfe_top/4_power_grid.def
BUMP_SOURCES := python3 flow/top/bump_sources.py
BUMP_SWEEP := python3 flow/top/bump_sweep.py

# The array is centred on the die unless BUMP_ORIGIN="X Y" names its first bump, whose net is the first of
# BUMP_NETS. The sweep's table gives both for each origin that it lists.
BUMP_ORIGIN ?=
BUMP_NETS ?= VDD VSS

.PHONY: bump-sources-top bump-sweep-top check-bump-sources-cases

# Print the points on the M9 straps under each bump pad, for power.sources of the top's sign-off
bump-sources-top:
	@mkdir -p $(BUILD)/top_ir
	$(BUMP_SOURCES) --def $(BUMP_SOURCES_DEF) $(if $(BUMP_ORIGIN),--origin $(BUMP_ORIGIN)) --nets $(BUMP_NETS) \
	  > $(BUILD)/top_ir/bump_sources.toml
	@cat $(BUILD)/top_ir/bump_sources.toml

# Judge every origin of the bump array on a 1 um grid over one period of the checkerboard, worst first
bump-sweep-top:
	@mkdir -p $(BUILD)/top_ir
	$(BUMP_SWEEP) --def $(BUMP_SOURCES_DEF) --out $(BUILD)/top_ir/bump_sweep.csv > $(BUILD)/top_ir/bump_sweep.txt
	@cat $(BUILD)/top_ir/bump_sweep.txt

# Run the point writer and the sweep on each bad grid, which they must refuse
check-bump-sources-cases:
	$(call check_cases,bump_sources,$(BUMP_SOURCES))
	$(call check_cases,bump_sweep,$(BUMP_SWEEP))

# Run the top's virus IR at several bump origins, each as x:y:NET of its first bump
# Each origin gets its own copy of the sign-off configuration and report folder under build/top_ir, and the
# runs go side by side at IR_THREADS cores each. The sweep's table names the worst origins.
IR_ORIGINS ?= 17:7:VDD 17:7:VSS 7:2:VDD 38:2:VDD 7:7:VSS
IR_THREADS ?= 2
IR_DEF ?= $(BUILD)/lfe_top/final/lfe_top.def

.PHONY: ir-origins-top
ir-origins-top:
	@mkdir -p $(BUILD)/top_ir
	@for origin in $(IR_ORIGINS); do \
	  set -- $$(echo $$origin | tr : ' '); dir=$(BUILD)/top_ir/origin_$$1_$$2_$$3; mkdir -p $$dir; \
	  other=$$([ $$3 = VDD ] && echo VSS || echo VDD); \
	  $(BUMP_SOURCES) --def $(BUMP_SOURCES_DEF) --origin $$1 $$2 --nets $$3 $$other > $$dir/sources.toml \
	    2> $$dir/sources.log || { cat $$dir/sources.toml; exit 1; }; \
	  python3 flow/top/ir_config.py --config signoff/lfe_top.common.toml --sources $$dir/sources.toml \
	    --out $$dir/lfe_top.common.toml || exit 1; \
	  sed -e 's|^def = .*|def = "$(IR_DEF)"|' -e "s|signoff/lfe_top.common.toml|$$dir/lfe_top.common.toml|" \
	    signoff/lfe_top.toml > $$dir/lfe_top.toml; \
	  ( signoff run $$dir/lfe_top.toml --only power,ir -j $(IR_THREADS) -v --out $$dir/signoff \
	    > $$dir/signoff.log 2>&1; echo "exit $$?" >> $$dir/signoff.log ) & \
	done; wait
	@status=0; for origin in $(IR_ORIGINS); do \
	  set -- $$(echo $$origin | tr : ' '); dir=$(BUILD)/top_ir/origin_$$1_$$2_$$3; \
	  echo "ir origin ($$1, $$2) $$3: $$(grep -h 'bumps: V.. [0-9]* bumps' $$dir/sources.log | sed 's/ points a bump.*//' | tr '\n' ' ')"; \
	  python3 flow/top/ir_report.py $$dir/signoff/report.json || status=1; \
	done; exit $$status
