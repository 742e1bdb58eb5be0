# ============================================================================
# settings.tcl  Layout settings of irx, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design_name            irx
set root_dir               [file normalize [file join [file dirname [info script]] ..]]
set flow_dir               [file join $root_dir flow]

# Environment overrides let a scratch run use its own netlist and folder
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir            [setting_from_env IRX_RESULTS [file join $root_dir build irx]]
set views_dir              [setting_from_env IRX_VIEWS   [file join $root_dir build views]]
set netlist_file           [setting_from_env IRX_NETLIST [file join $results_dir 1_synth.v]]
set sdc_file               [setting_from_env IRX_SDC     [file join $root_dir constraints irx_func.sdc]]
# The first route, whose layout the skew round reads, keeps its stages and
# reports in a folder of its own
set route_pass             [setting_from_env IRX_ROUTE_PASS final]
set pass_dir               [expr {$route_pass eq "first" ? "first" : ""}]
set reports_dir            [file join $results_dir $pass_dir reports]
set logs_dir               [file join $results_dir logs]
set thread_count           4

# Scan shift paths are timed at the functional clocks, so they get hold repair
set sdc_test_inputs        timed

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set pdk_dir                [file join $::env(PDK_ROOT) sky130A]
set cell_dir               [file join $pdk_dir libs.ref sky130_fd_sc_hd]
set sram_dir               [file join $pdk_dir libs.ref sky130_sram_macros]
set tech_lef               [file join $cell_dir techlef sky130_fd_sc_hd__nom.tlef]
set kit_cell_lef           [file join $cell_dir lef sky130_fd_sc_hd.lef]
# Run-time copy made by views.tcl
set cell_lef               [file join $views_dir sky130_fd_sc_hd.lef]
set slow_lib               [file join $cell_dir lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set corner_libs            [list \
  ss $slow_lib \
  tt [file join $cell_dir lib sky130_fd_sc_hd__tt_025C_1v80.lib] \
  ff [file join $cell_dir lib sky130_fd_sc_hd__ff_n40C_1v95.lib]]
set rc_rules               [list \
  ss [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.max.calibre] \
  tt [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.nom.calibre] \
  ff [file join $pdk_dir libs.tech openlane rules.openrcx.sky130A.min.calibre]]
set unsuitable_cells       [file join $pdk_dir libs.tech openlane sky130_fd_sc_hd drc_exclude.cells]
set rc_script              [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
set site_name              unithd
set row_height             2.72
set site_width             0.46

set sram_masters           {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}
set sram_liberty_corner    TT_1p8V_25C

# Run-time copies made by views.tcl
set sram_antenna_gate_area 0.06
set sram_lefs              {}
set sram_libs              {}
foreach master $sram_masters {
  lappend sram_lefs [file join $views_dir $master.lef]
  lappend sram_libs [file join $views_dir ${master}_$sram_liberty_corner.lib]
}

# Track pitches and offsets of the kit's routing layers
set routing_tracks         {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}
set signal_layers          met1-met5
set clock_layers           met3-met4
set supply_layers          {met4 met5}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Freeze outline: core 5,630.86 x 1,253.92 um, die 5,651.10 x 1,275.68 um
set core_sites             12241
set core_rows              461
set core_margin            10.0
set die_area_limit         7209200.0
# Utilization that the freeze outline was sized for
set core_utilization       0.46
set utilization_tolerance  0.015
set core_aspect            4.5

# Macro row along the north edge, every macro turned long side north-south
set corridor_min           20.0
set macro_top_grid         6.9
set macro_top_offset       0.8
set macro_halo             2.72
set payload_channel        100.0
set payload_middle_channel 120.0
# Each bank channel mouth carries about 250 vertical wires, more than 100 um
# holds beside the 3.2 um met4 straps and their via stacks
set bank_channel           140.0
set bank_gap               60.0
set flush_limit            14.0
set payload_pattern        {^payload\.}
set bank_pattern           {^bank_unit\[%d\]\.}
set bank_count             4

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layer          met3
set pin_ver_layer          met2
set pin_groups             {
  s_axis_req_  left
  m_axis_rsp_  left
  fab_         right
  apb_         bottom
  scan_        bottom
  test_        bottom
}
# Clock and reset pairs: port, edge, layer, position along the edge
set clock_pins             {
  link_clk    left   met3 0.30
  link_rst_n  left   met3 0.32
  core_clk    bottom met4 0.50
  core_rst_n  bottom met4 0.51
  pclk        bottom met4 0.10
  presetn     bottom met4 0.11
}
# APB pins sit under the APB logic, scan and test pins beside them
set apb_pin_span           {0.03 0.17}
set test_pin_span          {0.20 0.26}
# Buffer between every signal port and the logic, beside its pin
set port_buffer_cell       sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_master             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance           14
set power_net              VPWR
set ground_net             VGND
set rail_width             0.48
set rail_via_columns       4
# Straps twice the minimum width halve the drop along the 5.6 mm strip, fed
# from its west and east ends, and give every met4 to met5 crossing at least
# two cuts
set met4_width             3.2
set met4_pitch             54.28
set met4_offset            13.57
set met5_width             3.2
set met5_narrow_width      1.6
set met5_pitch             27.2
set met5_offset            13.6
set met5_spacing           1.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_chain_count       8
set scan_domains           {core_clk link_clk pclk}
set scan_column_width      40.0
set scan_out_buffer        sky130_fd_sc_hd__buf_2
set scan_out_gate          sky130_fd_sc_hd__and2_2
# First stage of each synchronizer, never the end of a chain
set sync_first_stage       {*stage_0*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.20 global routing overflowed on 122 gcell edges instead of about
# 1,350, but the band spread so far that the clock sections overran their
# loads: the core tree then read 3.80 ns of insertion, 1.12 ns of skew and
# 0.85 ns of slew at ss. The clock targets come first.
set place_density          0.40
# Return buffer slots, their select logic and read multiplexer get extra
# sites on each side
set crossbar_pattern       {^respond\.buffer_slot}
set crossbar_depth         4
set crossbar_padding       1
# Global placement density limit, in percent, at the band's east entrance
# below the last macro, and the reach of that area from the corner
set entrance_density       10
set entrance_reach         200.0
set entrance_depth         250.0
# Pin driver chain, first stage to last: the buffer's edge does not depend
# on its input, and each 16x inverter sharpens it for the next
set pin_driver_chain       {
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkinv_16
}
set pin_driver_reach       30.0
set driven_pins            {addr0* addr1* wmask0*}
set repair_slew_margin     10
set repair_cap_margin      10
set setup_margin           0.0
set tie_cell               sky130_fd_sc_hd__conb_1
set extra_dont_use         {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set core_clock_port        core_clk
set local_clock_ports      {link_clk pclk}

# Core tree: root, feed, section, tap, branch and leaf between the pin and
# every register. The feed buffers, so four cells invert.
set clock_root_cell        sky130_fd_sc_hd__clkinv_16
set clock_feed_cell        sky130_fd_sc_hd__clkbuf_16
set clock_section_cell     sky130_fd_sc_hd__clkinv_16
set clock_tap_cell         sky130_fd_sc_hd__clkinv_16
set clock_branch_cell      sky130_fd_sc_hd__clkinv_16
set clock_leaf_cell        sky130_fd_sc_hd__clkbuf_8
set clock_macro_cell       sky130_fd_sc_hd__clkbuf_8
set clock_gate_cell        sky130_fd_sc_hd__sdlclkp_4
set clock_tree_depth       6
set clock_inverting_cells  4
set clock_macro_gap        [expr {$macro_halo + 1.0}]
# Free sites on each side of every cell of the clock trees
set clock_cell_padding     2
set clock_cell_name_pattern {^(clock_(root|feed|section|tap|branch|macro_branch|leaf|macro|delay)_[0-9a-z_]+|clkbuf_[0-9]+_.*)$}

# Load limits in pF on estimates. Trunk wire is 0.21 fF a micron as
# extracted on the double rule, on routes about a quarter longer than the
# spanning estimate (roots of r09).
set clock_trunk_wire_cap   0.26e-3
set clock_leaf_wire_cap    0.17e-3
set clock_sink_cap         0.0018
set clock_root_load        0.33
set clock_feed_load        0.22
set clock_section_load     0.32
set clock_tap_load         0.36
set clock_tap_fanout       10
set clock_branch_load      0.32
set clock_branch_fanout    16
set clock_macro_branch_load 0.30
set clock_macro_branch_fanout 4
set clock_gate_load        0.036
set clock_gate_fanout      10
set clock_leaf_load        0.065
set clock_leaf_fanout      16

# Balance: each weakening step, and the slews at the slow corner that it
# keeps; the sink slew keeps the typical clock pin slew under 150 ps. The
# last leaf steps are delay buffers with the drive of clkbuf_2, which delay
# an early leaf without a weaker output.
set clock_sizes            {
  sky130_fd_sc_hd__clkbuf_16  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkinv_16  sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8   sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4   sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_2   sky130_fd_sc_hd__clkinv_1
  sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4   sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2   sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__sdlclkp_4  sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_1
}
# Extracted slews on routed trunks read up to a quarter above these
set clock_trunk_slew       0.34
# Clock slews, insertion and skew on global-route estimates at ss stay
# under these bounds, each 0.08 to 0.10 ns inside its limit
set clock_slew_limit       0.50
set clock_slew_margin      0.08
set clock_insertion_bound  3.40
set clock_skew_bound       0.52
set clock_strengthen_steps 12
set clock_sink_slew        0.20
# Weakened branches stop this short of the latest sink, which leaves room
# for routing to move arrivals
set clock_balance_guard    0.15
set clock_balance_passes   6

# Skew round on the extracted parasitics of the first route. Early cells
# get a delay buffer on their clock input, ordered by size, and the buffers
# go into the tree-stage database for the final route; the kit's
# drc_exclude list bars the single-drive s15 and s18 cells.
set clock_skew_target      0.50
set clock_delay_guard      0.05
set clock_skew_passes      3
set clock_delay_cells      {
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# Link and APB trees from the tree builder
set clock_local_root_cell  sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_local_fanout     10

set clock_gate_pattern     *__sdlclkp_*
set clock_tree_cell_pattern {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set trunk_width            {met3:met4 *2}
set trunk_spacing          {met3:met4 *2}
set hold_margin            0.1
# Macro outputs whose net spans further than this, in microns, get a
# buffer beside the pin
set read_data_reach        40.0
set read_data_buffer       sky130_fd_sc_hd__buf_4
set read_data_gap          [expr {$macro_halo + 1.0}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments      {
  met1 0.45
  met2 0.35
  met3 0.10
  met4 0.10
  met5 0.10
}
# Clock trunks: routed first from via stacks drawn inside the cells to
# met3 landings of this length
set trunk_layers           {met3 met4}
set trunk_landing_length   1.0
# Trunks that the ECO round routes again take the router's own pin access,
# with one round of obstruction rings round cells whose access left them
set eco_access_layers      {met1 met2}
set eco_fence_ring         1.5
set eco_access_rounds      1
set trunk_widen_passes     3
# A second trunk route, with the places where widened trunks met closed,
# where pieces are left narrow after the first
set trunk_route_rounds     2
set antenna_margin         30
set antenna_diode          sky130_fd_sc_hd__diode_2
set antenna_rounds         3
# The routed block is padded for hold no further than sign-off asks
set eco_hold_margin        0.0
# Sign-off's modes and their constraints, all timed in the ECO round
set eco_modes              [list \
  func  $sdc_file \
  shift [file join $root_dir constraints irx_shift.sdc]]
set fill_cells             {
  sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8
}
