# ============================================================================
# route.tcl: global route, repair and antennas
# ============================================================================

set ::flow_corners {SS FF}
read_db $::env(BUILD_DIR)/cts.odb
source flow/load.tcl
flow_padding

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Shift mode joins the functional one for hold repair, after the setup
# repair (flow/shift_overlay.tcl, and flow/cts.tcl for the reason)
source flow/shift_overlay.tcl
proc flow_shift_hold {} {
  estimate_parasitics -global_routing
  puts [format "FUNCTIONAL setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  flow_shift_overlay
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts [format "SHIFT overlay read: setup wns_ps %.1f hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
flow_layer_adjustments
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion_option {}
if {$route_allow_congestion} {
  set congestion_option -allow_congestion
}
global_route -congestion_iterations 30 -verbose {*}$congestion_option \
  -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
puts [format "GROUTE setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "GROUTE hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# route_repair 1 repairs inside an incremental global route. At the top,
# incremental global routing stopped with GRT-0228 (an edge usage of 65531
# against 3300), so route_repair 2 repairs on the first route's parasitics,
# legalises, and routes again from scratch.
if {$route_repair == 1} {
  global_route -start_incremental
  flow_repair_design
  flow_repair_setup
  flow_shift_hold
  repair_timing -hold -hold_margin $hold_margin_ps -repair_tns 100
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
} elseif {$route_repair == 2} {
  flow_repair_design
  flow_repair_setup
  flow_shift_hold
  repair_timing -hold -hold_margin $hold_margin_ps -repair_tns 100 -max_buffer_percent 40
  detailed_placement
  check_placement -verbose
  global_connect
  # The route after repair gives the most critical nets the upper layers
  # (route_critical_nets_pct): with the default layer assignment top 15's
  # second route put the configuration bus's long nets on M2 to M4 (M7 at
  # 4.7% use) and functional setup went from 0.0 ps after repair to
  # -167.6 ps; the same netlist routed with 10% critical and
  # resistance-aware assignment read -32.9 ps (top 16)
  set timing_option {}
  if {[info exists route_critical_nets_pct] && $route_critical_nets_pct > 0} {
    set timing_option [list -critical_nets_percentage $route_critical_nets_pct -resistance_aware]
  }
  global_route -congestion_iterations 30 -verbose {*}$congestion_option {*}$timing_option \
    -congestion_report_file $build_dir/route_congestion_repair.rpt
}

estimate_parasitics -global_routing
puts [format "REPAIRED setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "REPAIRED hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Clock nets at their sinks on the global route's parasitics, against the
# clock tree's bar (design review R24)
if {[info exists cts_sink_slew_bar_ps]} {
  source flow/clock_sink_slew.tcl
  clock_sink_slew_report $cts_sink_slew_bar_ps "after the global route" global_routing
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
check_antennas

write_db $build_dir/grt.odb
