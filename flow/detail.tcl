# ============================================================================
# detail.tcl: detailed route on the global route's guides
# ============================================================================

read_db $::env(BUILD_DIR)/grt.odb
source flow/load.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

# The router starts from the guides on every call: a call on port 7's routed
# database assigned tracks for all 459,140 wires again and began pass 0 anew,
# so a second call repairs nothing that the first one left (runs/
# sixth_round.rst, section 2). All passes therefore run in one call, and the
# database is written when it ends. route_detail_iterations is the last pass
# (the router counts from 0); DETAIL_END_ITER sets another for one run, so
# that a run bounded by the time at hand still ends and writes its database.
set last_pass [lindex $route_detail_iterations end]
if {[info exists ::env(DETAIL_END_ITER)] && $::env(DETAIL_END_ITER) ne ""} {
  set last_pass $::env(DETAIL_END_ITER)
}
puts "DETAIL passes 0 to $last_pass"

# Each pass's markers are written as route_drc.rpt-N, to be read while the
# run goes on; route_drc.rpt holds the last
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $last_pass -verbose 1 \
  -drc_report_iter_step 1
check_antennas
write_db $build_dir/route.odb
puts "DETAIL written: [detailed_route_num_drvs] markers"
