# ============================================================================
# tsi_port.tcl: flow settings of the port partition
# ============================================================================

set design_top              tsi_port
set design_kind             partition

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps         1000
set synth_corner            SS
set synth_vt_list           {LVT RVT SLVT}
set synth_slvt_max_pct      32
set synth_blackboxes        {}
set partitions              {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilisation        0.52
# The outline is fixed at RTL freeze (specification, section 11.5): a core
# of 152.928 x 117.720 um in a die of 155.088 x 119.880 um, whatever the
# present netlist's cell area; core_utilisation sizes a core only without it.
set core_size_um            {152.928 117.720}
set core_aspect             1.30
set core_margin_um          1.08
set placed_utilisation_max  0.70

# Macro origins on a 2.16 um pitch keep their M4 pins on the M4 tracks
set macro_x_grid_um         0.108
set macro_y_grid_um         2.160
set macro_orientation       R0
set macro_halo_um           {2.0 2.0}
set row_min_width_um        6.0

# Lane buffers: a row below the outer (north) edge, west to east
set lane_macro_order        {rx0 tx0 rx1 tx1 rx2 tx2 rx3 tx3}
set lane_macro_top_inset_um 10.0
set lane_east_gap_um        1.0

# Contexts above the inner (south) edge
set context_bottom_inset_um 8.0
set context_west_pattern    *ingress*

# Pins: lanes on the outer edge, core ports on the inner edge
set pin_layer_vertical      M5
set pin_layer_horizontal    M4
set pins_north {
  rx0_clk rx0_rst_n rx0_data* rx0_slip tx0_data*
  rx1_clk rx1_rst_n rx1_data* rx1_slip tx1_data*
  tx_clk tx_rst_n
  rx2_clk rx2_rst_n rx2_data* rx2_slip tx2_data*
  rx3_clk rx3_rst_n rx3_data* rx3_slip tx3_data*
}
set pins_south_west {
  scan_in* scan_clk scan_en test_mode
  bw_valid bw_client* bw_addr* bw_wptr* bw_data* bw_down
  cfg_req cfg_we cfg_addr* cfg_wdata*
}
set pins_south_middle       {core_clk}
set pins_south_east {
  core_rst_n cfg_ack cfg_rdata* irq
  eg_slot eg_frame eg_mfas* eg_page eg_next_page eg_tx_fill* eg_tx_run
  rq_valid rq_data rq_bank* rq_client* rq_addr*
  rr_valid rr_error rr_down rr_wptr* rr_data*
  scan_out*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layers          M6
set pdn_m7_pitch_um         0
set pdn_m5_pitch_um         5.4
set pdn_m6_pitch_um         5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.62
# One site of padding each side: after the tree, bins of 10 um stood at 85 to
# 97% cell area while the mean was 58%, and the first detailed-route pass left
# 19,267 markers, two thirds of them on M2 and M3
set place_padding_sites     1
set tap_distance_um         25

# ----------------------------------------------------------------------------
# Finish and abstract
# ----------------------------------------------------------------------------

# Each M6 supply strap is written as this many abutting pin pieces
set supply_pin_pieces       14

# Insertion delay that the timing view assumes for each clock until the
# partition has its own tree
set view_clock_latency_ps {
  core_clk  250
  rx0_clk   350
  rx1_clk   350
  rx2_clk   350
  rx3_clk   350
  tx_clk    350
}

# Slew at each data input in the top, by corner (make input-slew)
if {[file exists flow/settings/tsi_port_input_slew.tcl]} {
  source flow/settings/tsi_port_input_slew.tcl
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The clock gates' subtrees carry their own latency, which the tree builder
# matched by 95 ps of delay buffers at the register tree's root (port 5).
# The tree is built without it and balanced by measured arrival instead, and
# gates of up to 16 registers within 24 um drive them directly.
set cts_no_insertion_delay  1
set cts_gate_direct_sinks   16
set cts_gate_span_um        24

# Hold inside a partition reads a few ps worse in flat timing than alone. At
# 10 ps the margin took 7,766 hold buffers, 6,480 of them on scan inputs,
# which crowded M2 (19,773 markers after the first detailed-route pass)
set hold_margin_ps          4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_min_layer         M2
set route_max_layer         M6
set route_clock_min_layer   M4
set route_adjustment        0.15
# M2 and M3 carried 199 of 308 mm of wire and most markers while M5 and M6
# carried 43: global routing reserves more of the lower two. Port 5 still
# used 51% of M2 and 49% of M3 against 17% of M5 and M6, and left 1,740 of
# its 2,007 markers on M2 and M3.
set route_layer_adjustments {M2 0.6 M3 0.5}
set route_allow_congestion  0
set route_repair            1
# One call of the router (flow/detail.tcl) to a clean result: port 5 went
# from 15,408 markers after its first pass to 2,007 after its second (51 and
# 88 minutes at 8 threads); port 7's first pass took 1 h 47 min beside the
# top's router and left 23,861.
set route_detail_iterations 63

# The ECO stage routes again the nets that it changed; with this set, also
# every net in a marker of the routed database (flow/eco.tcl). Off until a
# run shows it ending below the routed database's count.
set eco_route_marker_nets 0

# What the ECO stage's detailed route covers: held (the changed nets, every
# other net held as fixed metal) or all (every signal wire removed, each net
# keeping its guides, and the level's own route run again). On port 10 the
# held route of 181 nets stood at one marker for 22 passes and was stopped;
# the same database's own route had ended at 0 markers in 31 minutes at 14
# threads from the global route's guides.
set eco_route_scope         all

# The ECO's hold margin: a new detailed route moves slack by a few ps, and
# hold inside the partition reads 4 to 6 ps worse in flat timing than alone.
# Port 10's ECO at 4 ps ended at +4.0 ps after its repair.
set eco_hold_margin_ps      8
