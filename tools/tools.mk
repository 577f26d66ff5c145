# Tool commands and rules

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 8
EQUIV_BUDGET_S ?= 1800

# Versions, which every stamp holds
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)
STAMP_WORDS = $(SYNTH_VERSION) | $(PNR_VERSION) | $(EQUIV_VERSION) | threads $(THREADS)

# Kit views for the reference of the equivalence check
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Rewrite a stamp only when its inputs' content changes
# A step depends on its stamp, not on its inputs' dates, so a touched file redoes nothing. The stamp holds
# the tool versions and a hash of every input listed beside FORCE.
%.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_WORDS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

# Synthesize a design
# DESIGN_RTL, DESIGN_SDC and DESIGN_MACRO_LIBS come from the level's flow/LEVEL/config.mk, and
# tools/synth_LEVEL.tcl holds the level's own choices (lfe_partition takes synth_partition.tcl).
SYNTH_NETLISTS = $(foreach design,$(DESIGNS),$(BUILD)/$(design)/synth/$(design).v)
$(foreach design,$(DESIGNS),$(eval SYNTH_SCRIPTS_$(design) := tools/synth_block.tcl tools/synth_$(patsubst lfe_%,%,$(design)).tcl))
$(SYNTH_NETLISTS): $(BUILD)/%.v: $(BUILD)/%.stamp
	@mkdir -p $(@D)
	SYNTH_FILES="$($(notdir $*)_RTL)" SYNTH_SDC="$($(notdir $*)_SDC)" SYNTH_MACRO_LIBS="$($(notdir $*)_MACRO_LIBS)" \
	  SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth_$(patsubst lfe_%,%,$(notdir $*)).tcl \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040" $(@D)/synth.log

# Synthesize the patched top of an ECO
# The patched copy of the RTL goes through the top's own script and settings.
$(ECO)/synth/lfe_top.v: $(ECO)/synth/lfe_top.stamp
	@mkdir -p $(@D)
	SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC="$(lfe_top_SDC)" SYNTH_MACRO_LIBS="$(lfe_top_MACRO_LIBS)" \
	  SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth_top.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040" $(@D)/synth.log

# Run one layout stage
# The stem is DESIGN/STAGE, and the stage's script is STAGE.tcl in the design's flow folder (DESIGN_FLOW).
$(BUILD)/%.odb: $(BUILD)/%.stamp
	@mkdir -p $(@D)/logs
	LFE_BUILD=$(@D) $(PNR) -threads $(THREADS) -no_splash -exit $($(notdir $(@D))_FLOW)/$(notdir $*).tcl \
	  > $(@D)/logs/$(notdir $*).log 2>&1 || { tail -n 30 $(@D)/logs/$(notdir $*).log; exit 1; }
	@grep -E "^[a-z ]+: " $(@D)/logs/$(notdir $*).log | grep -v "generated-by" || true

# Take a stage's netlist with its database
$(BUILD)/%.v: $(BUILD)/%.odb ;

# Write a level's views for the level above
# The level's views.tcl writes one view a session, named by LFE_VIEW: the abstract, then each corner's
# timing view, since a session with several corners loaded gives every view the slow corner's clock to
# output. DESIGN_VIEWS lists the views in order, and the final database adds DESIGN_MODE_VIEWS, the
# constraints of each mode. LFE_VIEW_SOURCE names the database: final for the views folder, placed for
# views_placed, which the level above can use before this level is routed.
# $(call write_views,DESIGN,SOURCE,VIEWS)
define write_views
	@mkdir -p $(@D) $(BUILD)/$(1)/logs
	@rm -f $@
	@for view in $(3); do \
	  log=$(BUILD)/$(1)/logs/$(notdir $(@D))_$$view.log; \
	  echo "LFE_BUILD=$(BUILD)/$(1) LFE_VIEW=$$view LFE_VIEW_SOURCE=$(2) $(PNR) -threads $(THREADS) -no_splash -exit $($(1)_FLOW)/views.tcl"; \
	  LFE_BUILD=$(BUILD)/$(1) LFE_VIEW=$$view LFE_VIEW_SOURCE=$(2) $(PNR) -threads $(THREADS) -no_splash -exit $($(1)_FLOW)/views.tcl \
	    > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep "^views: " $$log; \
	done
	@touch $@
endef
$(BUILD)/%/views/views.done: $(BUILD)/%/views.stamp
	$(call write_views,$*,final,$($*_VIEWS) $($*_MODE_VIEWS))
$(BUILD)/%/views_placed/views.done: $(BUILD)/%/views_placed.stamp
	$(call write_views,$*,placed,$($*_VIEWS))

# Prove a layout netlist equal to the RTL
# The reference is the RTL without the ports that layout rewires, the job holds the listed inputs and cell
# pins constant and names every clock, and only exit 0 passes. The checker runs in the real folder, since it refuses a
# path through a link.
EQUIV_SCRIPTS := tools/eqcheck_job.py
$(BUILD)/%/equiv/pass: $(BUILD)/%/equiv.stamp
	@mkdir -p $(@D)
	@rm -f $@
	$(SYNTH) ref --top $* $(foreach lib,$(KIT_SLOW_LIBS) $($*_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$($*_EQUIV_REMOVE),--remove-port $(port)) -o $(@D)/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -n 20 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --top $* --reference $(@D)/ref.v --netlist $($*_EQUIV_NETLIST) \
	  --stages $(BUILD)/$*/synth/stages --folder $(@D) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
	  $(foreach lib,$(KIT_SLOW_LIBS) $($*_MACRO_LIBS),--lib $(lib)) $(foreach clock,$($*_CLOCKS),--clock $(clock)) \
	  $(foreach port,$($*_EQUIV_REMOVE),--remove-port $(port)) $(foreach pair,$($*_EQUIV_CONSTANTS),--constant $(pair)) \
	  $(foreach pin,$($*_EQUIV_HOLD_PINS),--hold-pin '$(pin)')
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|error" equiv.log | tail -n 5; \
	  if [ $$status -ne 0 ]; then echo "equiv: exit $$status, not proved"; exit 1; fi
	@echo "equiv: $* layout netlist proved equal to the RTL" | tee $@

# Simulate a bench in four states
# $(call simulate,FILE_LIST,TOP,SEED) compiles and runs at once, and exits 1 on an error or a failed
# assertion.
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

.PHONY: FORCE
FORCE:
