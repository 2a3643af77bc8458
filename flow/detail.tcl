# ============================================================================
# detail.tcl: detailed route on the global route's guides
# ============================================================================

read_db $::env(BUILD_DIR)/grt.odb
source flow/load.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

# Each pass writes its markers (route_drc.rpt-N), to be read while the run goes on
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_detail_iterations -verbose 1 \
  -drc_report_iter_step 1
check_antennas

write_db $build_dir/route.odb
