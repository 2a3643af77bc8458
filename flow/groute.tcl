# ============================================================================
# groute.tcl: early global route for band congestion
# ============================================================================

read_db $::env(BUILD_DIR)/place.odb
source flow/load.tcl

read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
flow_layer_adjustments

# Overflow is reported rather than fatal, since this run judges the band.
# Rip-up stops after ten rounds (about 20 minutes on the top); the overflow
# left then is what the band is judged by.
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $build_dir/groute_congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $build_dir/groute_timing.rpt
puts [format "GROUTE wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/groute.odb
