# ============================================================================
# detail.tcl: detailed route on the global route's guides
# ============================================================================

read_db $::env(BUILD_DIR)/grt.odb
source flow/load.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

# route_detail_iterations lists the last pass of each call of the router (it
# counts from 0). The database is written after each call, so that a run
# stopped in a later call keeps what the earlier ones reached; a later call
# starts from the wires of the one before and runs only while markers are
# left. Each call writes its markers (route_drc.rpt, and route_drc.rpt-N for
# each pass, to be read while the run goes on).
set call 0
foreach last_pass $route_detail_iterations {
  incr call
  if {$call > 1} {
    set markers [detailed_route_num_drvs]
    puts "DETAIL call $call: $markers markers left"
    if {$markers == 0} {
      break
    }
  }
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $last_pass -verbose 1 \
    -drc_report_iter_step 1
  check_antennas
  write_db $build_dir/route.odb
  puts "DETAIL call $call written: [detailed_route_num_drvs] markers"
}
