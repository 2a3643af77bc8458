# ============================================================================
# coupling_bound.tcl: slack with the coupling capacitance scaled
# ============================================================================

# Nothing in the flow or sign-off computes crosstalk delta delay. This report
# bounds it from the level's own extraction (final.spef): OpenSTA grounds each
# coupling capacitance times a factor, 1 as sign-off reads it and 0 for a
# neighbour that switches the same way on every net (the hold side). Every
# net gets the factor at once, clock nets too, so the figures bound rather
# than estimate. A factor above 1 reads as 1: on port 11, factor 2 gave
# factor 1's slacks to 0.1 ps at SS and FF, so the setup side (a neighbour
# switching the other way) is not bounded by this report.
#   LEVEL, BUILD_DIR, CORNER (SS or FF), FACTOR; functional mode
# Run record "Closure, fifth round", section on crosstalk, gives port 11's
# figures.
set corner $::env(CORNER)
set factor $::env(FACTOR)
set ::flow_corners [list $corner]
read_db $::env(BUILD_DIR)/final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef -coupling_reduction_factor $factor $build_dir/final.spef

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts [format "COUPLING %s %s factor %s setup_wns_ps %.1f hold_wns_ps %.1f hold_endpoints %d" \
  $level $corner $factor $worst_setup $worst_hold $hold_endpoints]
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/coupling_${corner}_$factor.rpt
