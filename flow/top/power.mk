# Top supply feed points

# The M9 straps are fixed once the grid stage is written, so the points are read from it. No rule rebuilds
# that stage here: name another DEF with BUMP_SOURCES_DEF=... while the top flow is elsewhere.
BUMP_SOURCES_DEF ?= $(BUILD)/lfe_top/4_power_grid.def
BUMP_SOURCES := python3 flow/top/bump_sources.py

.PHONY: bump-sources-top check-bump-sources-cases

# Print the points on the M9 straps under each bump pad, for power.sources of the top's sign-off
bump-sources-top:
	@mkdir -p $(BUILD)/top_ir
	$(BUMP_SOURCES) --def $(BUMP_SOURCES_DEF) > $(BUILD)/top_ir/bump_sources.toml
	@cat $(BUILD)/top_ir/bump_sources.toml

# Run the point writer on each bad grid, which it must refuse
check-bump-sources-cases:
	$(call check_cases,bump_sources,$(BUMP_SOURCES))
