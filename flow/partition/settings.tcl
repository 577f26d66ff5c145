# Partition layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { set _ $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib]

# Cell views of each corner
# The kit has two fast views of the simple RVT cells. The first by date matches the other groups.
set corner_libs {}
foreach {corner code} {slow SS typical TT fast FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]] 0]
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]

# SRAM views of each corner
# The SRAM has only a typical view, which every corner reads.
set macro_corner_libs {}
foreach corner {slow typical fast} {
  dict set macro_corner_libs $corner $macro_libs
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Run
set design lfe_partition
set build_dir $::env(LFE_BUILD)
set netlist $build_dir/synth/$design.v
set sdc_files {constraints/lfe_partition.sdc}

# Floorplan
# The core holds the synthesized cells and the SRAMs at 54%, and its height is 0.93 of its width, as in the
# plan's tile. The margin to the die is a whole number of rows, sites and M4 tracks, so the SRAMs' pins at
# the core's bottom edge lie on tracks.
set core_utilization 0.54
set core_aspect 0.93
set core_margin 2.16
set sram_master fakeram_256x128
set sram_halo 2.0
set arbiter_channel 18.0

# Drop row pieces under 4 um
# Every remaining piece gets a tap at each end, since the end caps are tap cells.
set min_row_width 4.0

# Routing layers
# The partition routes up to M6, and the top's own wires run on M7 over it.
set min_routing_layer M2
set max_routing_layer M6
set signal_layers $min_routing_layer-$max_routing_layer
set clock_layers M4-$max_routing_layer

# Pins
# Every port is on the east edge, on M4, in interface groups from the bottom up. A group with a lane number
# takes that lane's field of each bus, lane 0 from bit 0, and a group marked "-" takes whole buses.
set pin_side right
set pin_layers M4
set pin_corner_keepout 2.0
set request_lanes 2
set pin_groups {
  results {rsp_*} -
  request_lane_0 {req_*} 0
  request_lane_1 {req_*} 1
  clock_reset {core_clk core_rst_n} -
  table {tbl_*} -
  scan {scan_* test_mode} -
}

# Margin on the pin edge open to the top
# The partition keeps M5 out of the margin between its core and its pin edge, and its abstract leaves M5
# open there. The top's buses run down along the pin edge, and with the whole outline blocked the gcell
# column that holds the pins kept only 21 of its 27 vertical tracks, which overflowed under P1's bottom right
# corner (run r22). The margin holds no cell and no M5 strap. M3 stays blocked, since the routes to the pins
# drop to M3 at the edge.
set pin_edge_open_layers {M5}

# Tapcells
# Taps every 25 um keep each cell within the kit's 30 um of one.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}

# Space the V5 cuts
# pdngen's default V5 arrays stand 34 nm apart, 1 nm over the deck's least spacing of 33 nm. An 80 nm
# pitch leaves 56 nm.
set m5_m6_cut_pitch {0.08 0.08}

# Scan
# Each plain rising-edge flop becomes the scan flop of its size. A reset synchronizer's flops stay plain,
# since they keep their asynchronous reset, and so does the scan enable register, which drives every SE pin
# and stays off the chains. No chain ends on any flop inside a synchronizer.
set scan_chains 4
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_plain_patterns {*reset_sync*}
set scan_enable_register {scan_enable*}
set scan_first_stage_patterns {*sync*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Global placement and repair
# Repair takes no scan flops, clock gates, cells without a scan twin or fractional sizes.
set place_density 0.62
set place_padding 1
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Scan order after the clock tree
# Each ps by which the next flop of a chain is clocked later than the last one counts as this much wire.
set scan_order_um_per_ps 3.0

# Hold buffers
# Hold repair alone takes the kit's RVT hold buffers, which the dont-use list bars from every other step.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_floor 125

# Hold each net of the scan enable tree to 40 loads
set max_scan_enable_fanout 40

# Corners of repair
# Setup is repaired at the slow corner and hold at the fast one, in one session from the clock tree on.
set repair_corners {slow fast}

# Clock tree
# The tree is estimated on M5, whose resistance is 19 ohm/um against the 51 ohm/um of the platform's
# general clock wire, and is built from LVT buffers. The skew bound leaves the port registers within 30 ps
# of their mean arrival.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50

# Drive each SRAM clock pin (25 fF) from a buffer of its own
set sram_clock_buffer BUFx12_ASAP7_75t_L

# Margins of timing repair
# Hold inside the partition reads 4 to 6 ps worse in flat timing across the hierarchy, so hold is
# repaired to 10 ps. Setup keeps 10 ps for the routed wires.
set setup_margin 10
set hold_margin 10

# Hold ECO
# The hold ECO times the fast corner on wires extracted as sign-off extracts them, which read the worst
# hold ends of release 1.0 within 0.4 ps of sign-off. It repairs to the 5 ps that sign-off must show,
# and 2 ps more for that difference and for the ECO's own new wires.
set eco_hold_margin 7

# Global route
# A quarter of each layer's tracks is kept back for the detailed router. Detailed routing starts only from
# a global route without overflow whose slack is near enough to close on the routed wires.
set layer_adjustment 0.25
set route_least_setup -15
set route_least_hold 0

# Fill
# Each Vt has its own fillers, which the filler placement puts beside cells of the same implant.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Timing report
set report_paths 20

# Views for the top
# The placed views come from detailed placement and the final views from the filled database.
set view_dirs [dict create placed $build_dir/views_placed final $build_dir/views]
set view_corners {slow typical fast}
