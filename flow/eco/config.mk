# ECO settings for make

# The ECO
# ECO_NAME picks one: lfe_top_high_water, release 1.2's high-water marks on release 1.1.1's routed top, or
# lfe_top_nexthop_access, the next-hop access change on the high-water top. Each has its own build folder,
# sign-off configuration and design description of the same name. ECO_MOVES is the most layout nets whose
# loads the cone comparison may move to a patched net. The next-hop change alters the load enables of the
# next-hop stages and the retirement enable, which reach some 500 register inputs, so moving those nets'
# loads costs far fewer cells than copying every cone (run r66). ECO_HOLD_CELLS is the hold repair cells
# that the census must find: neither ECO adds one, the high-water top keeps release 1.1.1's 639 (run r57),
# and the next-hop access ECO removes 49 of them with the dead gates of its cones (run r66).
ECO_NAME ?= lfe_top_high_water
ECO_NAMES := lfe_top_high_water lfe_top_nexthop_access
ifeq ($(ECO_NAME),lfe_top_high_water)
ECO_BASE := $(BUILD)/lfe_top
ECO_PATCHES := eco/high_water_rtl.patch eco/high_water_tb.patch
ECO_EXPECT := u_config.*
ECO_NEW_REGISTERS := u_config.high_water* u_config.region_high_water*
ECO_PREFIX := eco_hw_
ECO_MOVES := 0
ECO_HOLD_CELLS := 639
else ifeq ($(ECO_NAME),lfe_top_nexthop_access)
ECO_BASE := $(BUILD)/lfe_top_high_water
ECO_PATCHES := eco/high_water_rtl.patch eco/high_water_tb.patch eco/nexthop_access_rtl.patch \
  eco/nexthop_access_tb.patch
ECO_EXPECT := u_nexthop.*
ECO_NEW_REGISTERS := u_nexthop.read_stale*
ECO_PREFIX := eco_nh_
ECO_MOVES := 24
ECO_HOLD_CELLS := 590
else
$(error ECO_NAME $(ECO_NAME) is none of $(ECO_NAMES))
endif

# Patched sources
# The release's RTL and testbench are copied under the ECO's build folder and patched there, in order.
ECO := $(BUILD)/$(ECO_NAME)
ECO_SOURCES := $(ECO)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(lfe_top_RTL))

# Layout stages in order, from the base's final top
$(ECO_NAME)_FLOW := flow/eco
$(ECO_NAME)_STAGES := 1_import 2_route 3_setup_eco 4_hold_eco
$(ECO_NAME)_SETTINGS := flow/eco/settings.tcl flow/eco/common.tcl flow/eco/config.mk $(lfe_top_SETTINGS)
export LFE_ECO_BASE := $(ECO_BASE)/final/lfe_top.odb
export LFE_ECO_PREFIX := $(ECO_PREFIX)
export LFE_ECO_NEW_REGISTERS := $(ECO_NEW_REGISTERS)

# Take the high-water top as built
# Its own make run builds it, so here it is only a file to read.
ifeq ($(ECO_NAME),lfe_top_nexthop_access)
$(ECO_BASE)/final/lfe_top.odb $(ECO_BASE)/final/lfe_top.v $(ECO_BASE)/final/lfe_top.def \
  $(ECO_BASE)/synth/reports/summary.txt:
	@echo "eco: $@ is missing, make gds-eco builds it"; exit 1
endif
