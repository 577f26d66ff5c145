# High-water ECO settings for make

# Patched sources
# The release's RTL and testbench are copied under the ECO's build folder and patched there.
ECO := $(BUILD)/lfe_top_high_water
ECO_PATCHES := eco/high_water_rtl.patch eco/high_water_tb.patch
ECO_SOURCES := $(ECO)/src
lfe_top_high_water_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(lfe_top_RTL))

# Layout stages in order, from the release's final top
lfe_top_high_water_FLOW := flow/eco
lfe_top_high_water_STAGES := 1_import 2_route 3_setup_eco 4_hold_eco
lfe_top_high_water_SETTINGS := flow/eco/settings.tcl flow/eco/common.tcl $(lfe_top_SETTINGS)
export LFE_ECO_BASE := $(BUILD)/lfe_top/final/lfe_top.odb
