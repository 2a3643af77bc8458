# ============================================================================
# tsi_top.tcl: flow settings of the top
# ============================================================================

set design_top              tsi_top
set design_kind             top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps         1000
set synth_corner            SS
set synth_vt_list           {LVT RVT SLVT}
set synth_slvt_max_pct      32
set synth_blackboxes        {tsi_port}
set partitions              {tsi_port}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin_um          1.08
set macro_x_grid_um         0.432
set macro_y_grid_um         2.160
set macro_halo_um           {1.0 1.0}
set row_min_width_um        6.0

# Partitions: two rows around the middle band
set partition_instance_format u_port%d
set partition_edge_um       5.0
set partition_channel_um    10.0
# Over the planned 80 um: the crossbar overflowed M4 and M6 at 80, 90 and
# 100 um in global routing (design review R10)
set band_height_um          120.0

# Banks: six register files each, north and south rows of the band alternating
set bank_macro              fakeregfile_128x64
set bank_instance_regexp    {bank\D{0,3}(\d)}
set bank_order              {0 4 1 5 2 6 3 7}
set bank_start_x_um         8.0
set bank_row_inset_um       2.0
# Pair channels hold two pin columns; 8.64 um leaves 6.64 um of rows inside the halos
set bank_pair_channel_um    8.6
set bank_gap_um             3.0

# Process monitor keep-out at the middle of the east edge
set keepout_size_um         40.0
set keepout_layers          {M1 M2 M3 M4 M5 M6 M7}

# Pins: lanes straight out from the partitions, the rest on the west edge
set pin_layer_vertical      M5
set pin_layer_horizontal    M4
set pins_west {
  scan_in* scan_clk scan_en test_mode
  ctl_clk ctl_rst_n
  s_axi_aw* s_axi_w* s_axi_b*
  core_clk core_rst_n
  s_axi_ar* s_axi_r* irq
  scan_out*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Top 5's workload drop (9.7% at u_port5) accrued 55% on M8 and 34% on the
# partition's M6 pins, whose current enters at their centres up to 5.4 um
# from an M7 strap; at a 21.6 um M9 pitch only 63 of 144 bump sites had a
# strap of their rail under the pad
set pdn_pin_layers          M7
set pdn_m5_pitch_um         5.4
set pdn_m6_pitch_um         5.4
set pdn_m7_pitch_um         2.7
set pdn_m8_pitch_um         5.4
set pdn_m9_pitch_um         5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The band's cells are 8% of the core at global placement and grow about
# threefold with repair; at 0.60 they clumped mid-band (10 um bins at 70 to
# 140% after the tree) while most of the band stayed empty
set place_density           0.35
set place_padding_sites     1
set tap_distance_um         25

# Longest unbuffered net: 150 um is about 40 ps of wire on M4 and M5 at SS
set repair_max_wire_um      150.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set hold_margin_ps          10

# As in the partition: no builder balance across the clock gates, which are
# cloned to leaf level and balanced by measured arrival. Behind one gate the
# bridge's answer registers of port 3 saw 270 ps of clock slew (top 6).
set cts_no_insertion_delay  1
set cts_gate_direct_sinks   16
set cts_gate_span_um        24
# Clock nets whose worst sink slew at SS, with placement parasitics, is over
# this are split, their driver moved or upsized (flow/clock_sink_slew.tcl).
# Top 12's tree read 42 nets over 60 ps at their sinks, up to 151 ps on the
# nets that feed the register files' clock buffers, against the sign-off bar
# of 60 ps at the clock pins at TT.
set cts_sink_slew_bar_ps    60

# core_clk from the partition's pin to its registers at SS (port 6 after its
# tree: 303 to 346 ps from the port, 28 ps of it the input model's driver)
set balance_partition_latency_ps 300

# core_clk and ctl_clk trunks along the band's spine
set trunk_buffer_cell       BUFx12f_ASAP7_75t_L
set trunk_repeater_um       110.0
set trunk_pin_stage         1
set trunk_top_padding       2
set trunk_plain_padding     1
set trunk_ctl_padding       13

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_min_layer         M2
set route_max_layer         M7
set route_clock_min_layer   M4
set route_adjustment        0.25
# The partition's reserve on M2 and M3 (0.5, 0.4) left the top's global route
# with overflow through 13 extra rounds in 30 minutes (top 4), and again at
# a density of 0.35 (top 7, 13 extra rounds in 25 minutes): the top keeps the
# flat adjustment, which routed top 6 with no overflow

# Overflow is reported rather than fatal, so that the first pass reaches
# sign-off and every other class of fault is seen
set route_allow_congestion  1
# Repair in an incremental global route stopped with GRT-0228; the top
# repairs on the first route's parasitics and routes again (flow/route.tcl)
set route_repair            2
# Share of nets, by worst slack, that the route after repair treats as
# critical and assigns to layers by resistance (flow/route.tcl). Top 15's
# repaired netlist: functional setup -167.6 ps at SS after the default
# route (the configuration bus on M2 to M4, M7 at 4.7% use), -32.9 ps with
# 10% (top 16, TNS -4,059.7 to -350.3 ps, hold -10.5 to -13.1 ps, wire
# 1,396,188 to 1,332,682 um, no overflow)
set route_critical_nets_pct 10

# One call of the router (flow/detail.tcl) to a clean result. Top 6's first
# pass took 69 minutes at 8 threads and left 23,183 markers; top 8's took
# 2 h 34 min at six threads beside the partition's router.
set route_detail_iterations 63

# ----------------------------------------------------------------------------
# ECO stage (flow/eco.tcl)
# ----------------------------------------------------------------------------
# Every net routed again on its guides, as in the partition: top 17's held
# route (1,341 hold buffers, passes 0 to 5, 47 minutes) left 15 router
# markers, and the sign-off routing check found corner spacing faults (16 on
# M2, 26 on M3) beside held metal that the router had not counted.
set eco_route_scope         all
# Setup repair aims above zero by this much, for the new route to spend: top
# 17's repair ended at +0.4 ps on the routed parasitics and its route read
# -5.8 ps on the configuration bus into u_port3 (cfg_addr[10]).
set eco_setup_margin_ps     15
