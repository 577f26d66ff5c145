# Top layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { set _ $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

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
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Run
set design lfe_top
set build_dir $::env(LFE_BUILD)
set netlist $build_dir/synth/$design.v
set sdc_files {constraints/lfe_top_func.sdc constraints/lfe_top.sdc}
set shift_sdc_files {constraints/lfe_top_shift.sdc constraints/lfe_top.sdc}

# Partition views
# The partition's abstract and slow timing view come from its own layout. TOP_PARTITION_VIEWS names another
# folder that holds lfe_partition.lef and lfe_partition_slow.lib.
set partition_master lfe_partition
set partition_views [expr {[info exists ::env(TOP_PARTITION_VIEWS)] ? $::env(TOP_PARTITION_VIEWS) : "build/lfe_partition/views"}]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $partition_views/lfe_partition.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $partition_views/lfe_partition_slow.lib]
set macro_corner_libs {}
foreach corner {slow typical fast} {
  dict set macro_corner_libs $corner [list $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $partition_views/lfe_partition_$corner.lib]
}

# Floorplan
# The L is a grid of partition-sized tiles with the corner tile at the origin. P0 and P1 stand up the
# vertical arm in R0, so their east pin edges face the channel along the notch. P2 and P3 lie along the
# horizontal arm in MY, so their pins face west, P2's towards the corner tile and P3's into the channel
# between P2 and P3. Each entry is the partition's index, its arm, its tile along the arm, its orientation.
# The second channel under the horizontal arm is open, because the first floorplan overflowed by 577
# tracks in the channel above P2 (run r03). TOP_LOWER_CHANNEL=0 draws the first floorplan again.
set channel_width 12.0
set pin_track_pitch 0.048
set lower_channel [expr {[info exists ::env(TOP_LOWER_CHANNEL)] ? $::env(TOP_LOWER_CHANNEL) : 1}]
set partition_tiles {
  0 vertical 2 R0
  1 vertical 1 R0
  2 horizontal 1 MY
  3 horizontal 2 MY
}

# Rows
# Rows stop row_halo short of every macro and of the notch, and pieces narrower than min_row_width are
# dropped, since no tap fits them.
set row_halo 2.0
set min_row_width 4.0
set bottom_row_keepout 0.54

# Next-hop SRAMs
# The four copies stand along the corner tile's bottom edge in two mirrored pairs. The pins of each pair
# face a shared channel for their address registers, and the two pairs stand back to back. The channel is
# wide enough that its rows keep 14 um inside the row halos. A strip of 40 rows below the SRAMs holds the
# result registers next to the result pins. The pairs stand a small gap apart, because their M4 supply pins
# broke the spacing rule where the SRAMs abutted (run r22).
set sram_master fakeram_256x64
set sram_orients {MY R0 MY R0}
set sram_channel 20.0
set sram_back_gap 1.08
set sram_base 10.8

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7

# Pins
# Key pins sit on both notch edges within key_reach of the inside corner, lanes 0 and 1 on the west edge
# and lanes 2 and 3 with key_ready on the south edge. core_clk is the first pin on the west edge, at the
# corner. Results leave on the corner tile's bottom edge, and the control, clock, reset and test ports on
# its left edge. Pins across a horizontal edge use M3, which carries no supply straps.
set key_reach 60.0
set key_corner_offset 1.0
set key_west_layer M4
set key_south_layer M3
set notch_pin_clearance 0.096
set key_west_lanes {0 1}
set result_layer M3
set result_edge_margin 2.0
set control_layer M4
set control_edge_margin 2.0
set control_groups {
  control {ctl_*}
  management {mgmt_clk mgmt_rst_n}
  core_reset {core_rst_n}
  test {scan_en test_mode scan_in* scan_out*}
}

# Tapcells
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# The corner tile and the channels carry the partition's rails and M5 and M6 straps. M7 straps run over
# the whole L at a wide pitch, so that top buses over the partitions keep most M7 tracks, and join the
# partitions' M6 pins by V6. M8 and M9 form a dense mesh under the bumps. The first M5 straps stand clear
# of the left edge's M4 pins, which would block their vias down to the rails.
# Seven M7 pitches (145.6 um) match the partition stride of 145.476 um, so every copy gets the same seven
# columns of each net, and the offset puts a VSS and a VDD strap within 0.6 um of each partition's centre
# line, where the sign-off run joins the partition's current to its M6 pins (run r30).
# M8 and M9 carry the current sideways from the bumps to the corner tile, whose bottom left quarter lies up
# to 60 um from a bump at the worst origins of the bump array. At 1.6 um the straps left 13.5 to 17.2 mV
# there (1.92% to 2.46%, run r37), so each net has twice as many straps, 5 um apart, with 1.75 times the
# metal. The layers allow no strap over 2 um wide, and straps of 1 um and more must stand 1 um apart.
# Neither layer carries signals.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.096 pitch 20.8 offset 4.024}
set m8_strap {width 1.4 spacing 1.1 pitch 5.0 offset 2.0}
set m9_strap {width 1.4 spacing 1.1 pitch 5.0 offset 2.0}
set sram_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set sram_grid_halo 1.0
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
# Each plain rising-edge flop becomes the scan flop of its size. The reset synchronizers' flops stay plain
# and off the chains, since test mode bypasses them. Chains 0 to 15 run on from the partitions' chains
# through equal shares of the top's core_clk flops, in bands from south to north, and chain 16 holds the
# mgmt_clk flops. A band is walked in columns from east to west. No chain ends on a synchronizer's flop.
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_plain_patterns {*reset_sync*}
set scan_first_stage_patterns {*sync*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set core_chains 16
set partition_chains 4
set scan_column_width 10.8

# Global placement and repair
# The top's cells fill about half of the corner tile's rows, since the channels take none.
set place_density 0.62
set dont_use_cells {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Scan order after the clock tree
# Each ps by which the next flop of a chain is clocked later than the last one counts as this much wire.
set scan_order_um_per_ps 3.0

# Hold buffers
# Hold repair alone takes the kit's RVT hold buffers, which the dont-use list bars from every other step.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_floor 90

# Key pin buffers stand in columns this far inside the corner tile's top right corner, one a row
set key_buffer_inset 3.0
set key_buffer_columns 4
set key_buffer_pitch 1.5

# Test pin buffers: one at the test_mode port, one beside each partition's test_mode and scan_en pins, and
# one hub for each at the inside corner
set test_buffer_cell BUFx4_ASAP7_75t_R
set test_hub_cell BUFx8_ASAP7_75t_R
set test_buffer_inset 3.0

# Corners of repair
# Setup is repaired at the slow corner and hold at the fast one, in one session from the clock tree on.
set repair_corners {slow fast}

# Clock tree
# The tree is estimated on M5 and built from LVT buffers, as in the partition. The partitions' timing views
# carry the insertion delay behind their clock pins, and the tree builder balances the top's registers
# against it. The partition records its measured insertion delay for the report.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_halo $row_halo

# Clock trunk
# The tree builder clocks the corner tile's registers alone, and the trunk then feeds that tree and the
# four partitions from a root buffer beside the core_clk pin. Each partition leg runs from the root to a
# driver in the rows nearest its partition and on to the clock pin, on M6 and M7. The places make the
# wires of the legs alike: P0 and P2 end about 80 um from their pins, P1 and P3 about 55 um. The corner
# tile's leg is chosen in the clock tree stage from the tree that it feeds, among chains of SLVT buffers,
# which scale least from the fast corner to the slow one, because the partition legs' delay is mostly
# wire, which does not scale at all. The trunk's wires keep twice the spacing on M6 and M7, because
# neighbours on the same routes had moved a leg's delay by 8 ps from one run to the next. P0's leg read
# 9 to 13 ps later than P1's and P2's, and 13 to 26 ps later than P3's, as the mean of both corners on
# the routed layouts of runs r48, r49 and r51, so the other three legs start with one SLVT delay cell,
# 14 ps at SS and 8 ps at FF.
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_leg_layers M6-M7
set trunk_spacing {M6:M7 *2}
set trunk_legs {
  0 {delay {} driver BUFx16f_ASAP7_75t_L end BUFx16f_ASAP7_75t_L place notch_channel_top}
  1 {delay {BUFx6f_ASAP7_75t_SL} driver BUFx16f_ASAP7_75t_L end BUFx16f_ASAP7_75t_L place notch_channel_bottom}
  2 {delay {BUFx6f_ASAP7_75t_SL} driver BUFx16f_ASAP7_75t_L end BUFx16f_ASAP7_75t_L place corner_column_bottom}
  3 {delay {BUFx6f_ASAP7_75t_SL} driver BUFx16f_ASAP7_75t_L end BUFx16f_ASAP7_75t_L place arm_channel_top}
}
set trunk_corner_leg_cell BUFx6f_ASAP7_75t_SL
set trunk_corner_leg_last_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_corner_leg_most 6

# Placement estimate's excess on each partition leg
# The estimate takes the legs' nets as signal wires on the placement. Against the flat check on the
# sign-off extraction of the routed layout, each partition's offset from the top's mean read this much
# later at the clock tree stage, in ps: the mean of both corners in runs r48 and r49, whose four figures
# for a leg lie within 3.2 ps of each other. Both had this trunk on two different trees, so the excess
# belongs to the legs' routes, which the floorplan fixes.
set trunk_leg_estimate_excess {0 9.8 1 -0.1 2 18.6 3 5.5}

# Trim of the corner tile's leg in the ECO stage
# A partition's timing view puts its register mean earlier than flat timing of its netlist on its own
# extraction does, by 4.6 to 5.6 ps at SS and 2.1 to 4.0 ps at FF on the four copies (run r52), so the
# trim adds these means to the view's offsets. A new leg must gain at least trunk_trim_least.
set trunk_view_shortfall {slow 5.1 fast 3.2}
set trunk_trim_least 2.0

# Margins of timing repair
# Setup keeps 10 ps for the routed wires after the tree, and hold 10 ps for flat timing across the
# hierarchy.
set setup_margin 10
set hold_margin 10

# ECO on the filled database
# The ECO times the slow corner on wires extracted as sign-off extracts them (run r45), and repairs setup
# to 85 ps: the 80 ps that sign-off must show, 20 ps under release 1.0's +100.0 ps, and 5 ps for the
# ECO's own new wires and the hold buffers still to come.
set eco_input_buffer BUFx2_ASAP7_75t_R
set eco_setup_margin 85

# Hold ECO
# The hold ECO times the fast corner on wires extracted as sign-off extracts them, which read the worst
# hold ends of release 1.0 within 0.4 ps of sign-off. It repairs to the 5 ps that sign-off must show,
# and 2 ps more for that difference and for the ECO's own new wires.
set eco_hold_margin 7

# Global route
# The inside corner is the crossing of the channel along the notch with the channel above P2, from the
# corner tile's top right corner out to corner_window along each channel.
set layer_adjustment 0.25
set channel_m2_adjustment 1.0
set partition_edge_band 1.2
set corner_window 72.0

# Longest M2 run of a partition bus in a channel
# A channel is 12 um across, so a longer run lies along the channel, where the buses belong on M4 and M6.
# The stub from a bus to a cell in a channel's rows stays within a gcell or two (0.57 um each).
set m2_stub_length 10.0
set bus_layers M3-M7
set bus_fanout 16

# Fill
# Each Vt has its own fillers, which the filler placement puts beside cells of the same implant.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Timing report
set report_paths 20
