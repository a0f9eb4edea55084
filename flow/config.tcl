# Layout settings of narthex_seq, by stage

set design narthex_seq
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Libraries
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
# Flavours, LVT first since the first sets the units. Synthesis maps to all
# three with leakage priced (tools/synth.tcl), and the repairs of the stages
# up to the timing ECO may take any of them (with_rvt, set to 0 by those
# stages). From the timing ECO on, flavours change only in the leakage
# recovery (flow/recover.tcl): the stages after it read all three and bar
# RVT from their own repairs.
set layout_vt_flavors {LVT SLVT RVT}
set vt_flavors {LVT SLVT RVT}
set rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set recovery_only_cells {*_ASAP7_75t_R}
set with_rvt 1
set corner_tags {ss SS ff FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Synthesis maps much of the logic onto AOI and OAI gates of xp sizes, the
# only sizes that most of them have. At 950 MHz these were the only LVT cells
# left on the worst paths, so repairs may size them and swap their Vt too.
set dont_use_exceptions {AOI*xp*_ASAP7* OAI*xp*_ASAP7*}
set timing_corner ss

# The kit's Liberty of one flavour at one corner: one file for each cell group.
# The kit holds two equal copies of some groups under two dates; the first is read.
proc kit_liberty {flavor tag} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no Liberty of $group $flavor at $tag in $lib_dir"
    }
    lappend files [lindex $found 0]
  }
  return $files
}

# Floorplan
# The outline is frozen at the 2:1 size that gave 52 % at RTL freeze. The die
# stays put when the netlist changes, and the floorplan stops when the netlist
# fills it outside the utilization window.
set die_width 156.546
set die_height 313.2
set start_utilization_min 0.45
set start_utilization_max 0.60
set site_name asap7sc7p5t
# Cells of the edge rows and their rails reach up to 33 nm past the row's
# outer edge, so the core stands two rows inside the die at north and south.
set core_inset_y 0.54
# Eight rows and the M4 pitch meet every 2.16 um. Macros sit on this grid so
# that they stay on the row grid and their pins stay on the M4 tracks.
set macro_grid_y 2.16
set macro_halo 2.0
set macro_channel_min 10.0

# Gap between neighbouring macros: the M4 spacing rule (24 nm) must hold
# between their obstructions and to a wire that enters a pin at a macro's edge.
set macro_gap 0.1
set edge_row_min 14.0
set west_channel 18.0
set east_channel 18.0

# Macro roles, by instance name within each master
set cq_macro_pattern {*queue*}
set low_context_pattern {*context_low*}
set high_context_pattern {*context_high*}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M7
set pin_corner_margin 3.0
set pin_length 0.192

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 40

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set macro_strap_pitch 5.4

# Spare cells
# Clusters of spare gates for metal-only changes, each in a few adjacent rows,
# with inputs on tie cells of their own and outputs open. The 5 x 8 grid over
# the 156.5 x 312.1 um core has a pitch of 31.3 x 39.0 um, so every point lies
# within 25 um of a grid point. Clusters that fall on a macro or a station
# band move to the nearest free rows, and the floorplan stops if a row site is
# then farther than spare_reach from every cluster centre.
set spare_prefix spare_
set spare_cells {
  sdfh  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 2
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  invx2 INVx2_ASAP7_75t_L   2
  invx4 INVx4_ASAP7_75t_L   1
  bufx4 BUFx4_ASAP7_75t_L   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
# The kit gives the tie no load limit. Two ties a cluster keep each under
# 24 inputs, about 30 fF.
set spare_tie_fanout 24
set spare_columns 5
set spare_rows 8
set spare_cluster_rows 3
set spare_reach 27.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62
set llr_station_band 12.0
set scoreboard_density 0.6
set scoreboard_pattern {u_scoreboard.*}

# Scan
set scan_enable_port scan_en
set scan_enable_band_buffer BUFx6f_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx2_ASAP7_75t_L
set scan_enable_leaf_fanout 24
set scan_in_port scan_in
set scan_out_port scan_out
set core_chain_count 15
set scan_band_strips 4
set ring_chain 15
set core_clock_port core_clk
set ring_clock_port ring_clk
set reset_ports {core_rst_n ring_rst_n}
set first_stage_pattern {*stage1*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Modes, timed together from the clock tree on. The layout is closed at the
# 950 MHz grade, whose constraints are stricter than those of 850 MHz in every
# setup bound and equal in every hold bound.
set mode_sdc {func constraints/func_950.sdc shift constraints/shift.sdc}

# Flavours that the registers, the logic and the clock tree are built in.
# Synthesis maps the registers to RVT where its timing allows and to LVT or
# SLVT elsewhere, and the scan swap keeps the flavour. Before the repairs of
# the clock tree, routing and timing ECO stages, every RVT register whose
# worst setup slack lies under register_raise_margin takes its LVT twin
# (raise_rvt in flow/common.tcl). The leakage recovery after the timing
# ECO may move a register either way where its paths allow. The floorplan
# check holds these settings and the flavours in the placed layout.
set register_vts {L SL R}
set logic_vts {L SL R}

# Clock tree
# The tree is built of LVT buffers. Against SLVT buffers, the mean insertion
# at SS after global routing rose from 222 to 236 ps, with the same skew, for
# a sixth of the tree's leakage (run 33). It holds under 1 % of the cells.
set clock_tree_vt L
set clock_estimate_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20
set cts_max_skew 40
set insertion_max 350
set skew_max 80

# SRAM clock pins
set sram_clock_pin clk
# The 20 buffers that feed the SRAM clock pins stay SLVT, as in release 1.5:
# the SRAM reads are the class nearest their floor.
set sram_clock_vt SL
set sram_clock_buffer BUFx8_ASAP7_75t_$sram_clock_vt
# The buffer stands clear of the macro's 2 um halo. At 1.5 um it lay inside it,
# and the placer moved four of them 20 to 40 um, round the scoreboard.
set sram_buffer_offset 2.8
set sram_early_aim 10
set sram_feed_choices 6

# Repair
set setup_margin 10
# Registers in RVT whose worst setup slack lies under this margin take their
# LVT twin before each repair from the clock tree on.
set register_raise_margin 70
# Slew limit share that the timing ECO keeps in hand after its hold repair:
# the open timer read scan-enable slews up to 10 % above the router's at SS
# on a layout with RVT repairs (run 33).
set eco_slew_margin 15
# After its setup repair the timing ECO gives every RVT cell under this setup
# slack its LVT twin: the margin check's RVT margin of 64 ps
# (flow/recover_config.tcl), and 6 ps for the routing still to come.
set rvt_raise_margin 70
set hold_margin 10
# On sign-off's parasitics, with the constraints read after them, the router
# read hold at most 0.8 ps kinder than sign-off over the 19,709 endpoints under
# 40 ps of release 1.1 (run 17), so the ECO repairs hold to 11 ps to keep 10 ps
# at sign-off. Setup it read within 0.3 ps.
set eco_hold_margin 11
# A metal-only change keeps the ECO stage's setup floor (10 ps) when its taps
# cost at most what the release holds in hand. A net with under 100 ps of slack
# is tapped only if no copy of it has more, and such a tap cost up to 42.9 ps
# at 950 MHz on release 1.2 (run 23), so setup is repaired to 53 ps. Nets at
# 100 ps and more take the costlier taps (75.5 ps at most).
set eco_setup_margin 53
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_pattern {hold[0-9]*}
set hold_area_share_max 0.10
set slvt_share_max 0.25

# Routing
set routing_adjustment 0.25
set llr_layers M5-M7
set route_wns_floor -25

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
