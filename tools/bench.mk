# Testbench runs

# Runs and their settings
# Every run gets the core period last, as the sign-off does.
BUILD ?= build
BENCH_DIR ?= $(BUILD)/bench
BENCH_DESIGN ?= designs/lfe_top.json
BENCH_TESTS ?= workload virus latency remap control ordering move nexthop reset random model_cases
BENCH_SEED ?= 1
BENCH_PERIOD ?= +period_ns=1.176
BENCH_THREADS ?= 4
BENCH_RTL_DIR ?= rtl
BENCH_SIM_DIR ?= sim
BENCH_POPPY ?= poppy
BENCH_VERILATOR ?= verilator

# RTL from the top's description, else every RTL file with the package first
BENCH_JSON_FILES = import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))
BENCH_RTL_FROM_JSON = $(shell python3 -c '$(BENCH_JSON_FILES)' designs/lfe_top.json)
BENCH_RTL ?= $(if $(wildcard designs/lfe_top.json),$(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(BENCH_RTL_FROM_JSON)),\
  $(wildcard $(BENCH_RTL_DIR)/lfe_pkg.sv) $(filter-out %/lfe_pkg.sv,$(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_MODELS ?= $(wildcard $(BENCH_SIM_DIR)/*.v)
BENCH_TB_DIR ?= tb
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB_DIR)/lfe_model.sv $(BENCH_TB_DIR)/lfe_tb.sv

# Kit cells that the RTL names (clock gates, reset gating), read as libraries
BENCH_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_LIBS ?= $(wildcard $(BENCH_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)

BENCH_VERILATOR_RESULTS = $(foreach test,$(BENCH_TESTS),$(BENCH_DIR)/verilator/$(test).result)
BENCH_POPPY_RESULTS = $(foreach test,$(BENCH_TESTS),$(BENCH_DIR)/poppy/$(test).result)

.PHONY: bench bench-verilator bench-poppy bench-always bench-clean

# Close with one count over every run
bench_summary = awk '{ print; if ($$3 == "PASS") passed++; else failed++ } \
  END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }' $(1)

bench: $(BENCH_VERILATOR_RESULTS) $(BENCH_POPPY_RESULTS)
	@echo "bench: results"
	@$(call bench_summary,$^)

bench-verilator: $(BENCH_VERILATOR_RESULTS)
	@$(call bench_summary,$^)

bench-poppy: $(BENCH_POPPY_RESULTS)
	@$(call bench_summary,$^)

# File list, rewritten only when it changes
$(BENCH_DIR)/files.f: bench-always
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@printf -- '-v %s\n' $(BENCH_CELL_LIBS) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Verilator build, as the sign-off builds the bench
$(BENCH_DIR)/verilator/lfe_tb: $(BENCH_DIR)/files.f $(BENCH_FILES)
	@mkdir -p $(@D)
	@echo "bench: building with $(BENCH_VERILATOR)"
	@$(BENCH_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lfe_tb -j $(BENCH_THREADS) -Mdir $(@D)/obj -o ../lfe_tb -f $(BENCH_DIR)/files.f \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

# One run: PASS needs BENCH PASS as the last line, no BENCH FAIL and a clean exit
# The simulators' own closing notes (lines that begin with "- " or "poppy: ") are not the bench's. Each
# result line holds the simulator, the run, the verdict, the seconds it took and the figures.
bench_judge = status=$$?; seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v -E '^(- |poppy: )' $(1) | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then verdict=PASS; \
  else verdict=FAIL; fi; \
  figures=$$(grep -E "^FIGURE " $(1) | cut -d' ' -f2- | tr '\n' ' '); \
  printf '%s test=%s %s %d.%03d s %s\n' $(2) $(3) $$verdict $$((seconds / 1000)) $$((seconds % 1000)) \
    "$$figures" > $(4); \
  cat $(4); \
  if [ $$verdict = FAIL ]; then grep -E "ERROR|BENCH FAIL" $(1) | head -n 5 | sed 's/^/  /'; fi

$(BENCH_DIR)/verilator/%.result: $(BENCH_DIR)/verilator/lfe_tb bench-always
	@start=$$(date +%s%N); \
	$(BENCH_DIR)/verilator/lfe_tb +test=$* +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(@D)/$*.log 2>&1; \
	$(call bench_judge,$(@D)/$*.log,verilator,$*,$@)

# The simulator compiles and runs at once
$(BENCH_DIR)/poppy/%.result: $(BENCH_DIR)/files.f $(BENCH_FILES) bench-always
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	$(BENCH_POPPY) sim -f $(BENCH_DIR)/files.f --top lfe_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
	  --threads 1 --build-threads 1 --cache $(BENCH_DIR)/poppy/cache +test=$* +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(@D)/$*.log 2>&1; \
	$(call bench_judge,$(@D)/$*.log,poppy,$*,$@)

bench-always:

# Every bench run from four start states
# Each run must pass and print the same lines from zeros, ones and two seeded random starts of its
# simulator. Only Verilator's closing lines of wall and CPU time are left out of the comparison.
# A Poppy run keeps about two cores busy even with --threads 1, so it counts as two of BENCH_THREADS.
BENCH_STARTS_DIR ?= $(BENCH_DIR)/starts
BENCH_START_SEEDS ?= 11 12
BENCH_STARTS_POPPY = $(BENCH_POPPY) sim -f $(BENCH_DIR)/files.f --top lfe_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --cache $(BENCH_STARTS_DIR)/poppy/{label}/cache --two-state-fast \
  --two-state-module lfe_tb {start} {plusargs}
BENCH_STARTS = python3 scripts/bench_starts.py --design $(BENCH_DESIGN) --last $(BENCH_PERIOD) \
  --jobs $(BENCH_THREADS) --out $(BENCH_STARTS_DIR) \
  --simulator 'verilator=$(BENCH_DIR)/verilator/lfe_tb {start} {plusargs}' \
  --start verilator:zeros=+verilator+rand+reset+0 --start verilator:ones=+verilator+rand+reset+1 \
  $(foreach seed,$(BENCH_START_SEEDS),--start 'verilator:random-$(seed)=+verilator+rand+reset+2 +verilator+seed+$(seed)') \
  --drop 'verilator=^- Verilator: ' --own 'verilator=^- ' \
  --simulator 'poppy=$(BENCH_STARTS_POPPY)' --own 'poppy=^poppy: ' --cores poppy=2 \
  --start poppy:zeros=--two-state=0 --start poppy:ones=--two-state=1 \
  $(foreach seed,$(BENCH_START_SEEDS),--start poppy:random-$(seed)=--two-state=random:$(seed))

.PHONY: bench-starts
bench-starts: $(BENCH_DIR)/verilator/lfe_tb $(BENCH_DIR)/files.f
	$(BENCH_STARTS)

bench-clean:
	rm -rf $(BENCH_DIR)

# Four-state reset check of the top
# The simulator runs the RTL from X with every input known, and each case in tests/cases/reset_x_*.patch is
# a bad RTL variant that the check must fail.
RESET_X_DIR ?= $(BUILD)/verif_reset_x
RESET_X_SIM = $(BENCH_POPPY) sim -f {files} --top {top} --seed $(BENCH_SEED) --timescale 1ns/1ps \
  --threads 1 --build-threads $(BENCH_THREADS) --cache $(RESET_X_DIR)/cache
RESET_X_DESIGN ?= designs/lfe_top.json
RESET_X_BENCH ?= tb/lfe_reset_x_tb.sv
RESET_X = python3 scripts/reset_x_sim.py --design $(RESET_X_DESIGN) --bench $(RESET_X_BENCH) \
  $(foreach model,$(BENCH_MODELS),--model $(model)) $(foreach library,$(BENCH_CELL_LIBS),--library $(library)) \
  --simulator '$(RESET_X_SIM)'

.PHONY: reset-x reset-x-cases
reset-x:
	$(RESET_X) --out $(RESET_X_DIR)/rtl

reset-x-cases:
	@for case in tests/cases/reset_x_*.patch; do \
	  $(RESET_X) --out $(RESET_X_DIR)/$$(basename $$case .patch) --case $$case || exit 1; \
	done

# Scan shift simulation of a placed netlist
# The script traces every chain from scan_in to scan_out and then shifts a random pattern through all chains
# at once in the simulator, with the kit's cell models and no timing. Each case in tests/cases/scan_shift_*.case
# breaks one chain in a copy of the netlist, which the check must fail.
SCAN_DIR ?= $(BUILD)/verif_scan
SCAN_CELL_LIBS ?= $(BENCH_CELL_LIBS) $(wildcard $(BENCH_CELL_DIR)/empty.v)
SCAN_SIM = $(BENCH_POPPY) sim -f {files} --top {top} --seed $(BENCH_SEED) --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads $(BENCH_THREADS) --cache $(SCAN_DIR)/cache
scan_shift = python3 scripts/scan_shift_sim.py $(foreach netlist,$(1),--netlist $(netlist)) --top $(2) \
  $(foreach model,$(3),--model $(model)) $(foreach library,$(SCAN_CELL_LIBS),--library $(library)) \
  $(foreach clock,$(4),--clock $(clock)) --hold scan_en=1 --hold test_mode=1 $(foreach reset,$(5),--hold $(reset)=1) \
  --simulator '$(SCAN_SIM)'

# Partition: the placed netlist, or another stage's with SCAN_PARTITION_NETLIST
SCAN_PARTITION_NETLIST ?= $(BUILD)/lfe_partition/8_detail_place.v
SCAN_PARTITION = $(call scan_shift,$(SCAN_PARTITION_NETLIST),lfe_partition,sim/fakeram_256x128.v,core_clk,core_rst_n)

# Top: its netlist first, then the partition's, for all 17 chains
SCAN_TOP_NETLIST ?= $(BUILD)/lfe_top/final/lfe_top.v
SCAN_TOP = $(call scan_shift,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),lfe_top,$(BENCH_MODELS),\
  core_clk mgmt_clk,core_rst_n mgmt_rst_n)

.PHONY: scan-shift-partition scan-shift-partition-cases scan-shift-top scan-shift-top-cases
scan-shift-partition:
	$(SCAN_PARTITION) --out $(SCAN_DIR)/partition

scan-shift-partition-cases:
	@for case in tests/cases/scan_shift_*.case; do \
	  $(SCAN_PARTITION) --out $(SCAN_DIR)/partition_$$(basename $$case .case) --case $$case || exit 1; \
	done

scan-shift-top:
	$(SCAN_TOP) --out $(SCAN_DIR)/top

scan-shift-top-cases:
	@for case in tests/cases/scan_shift_*.case; do \
	  $(SCAN_TOP) --out $(SCAN_DIR)/top_$$(basename $$case .case) --case $$case || exit 1; \
	done
