# ============================================================================
# route_window.tcl: a window of a placed or globally routed database, routed
# alone (diagnostic, not a flow stage)
# ============================================================================
#
# Every cell that does not lie wholly inside WINDOW ("x0 y0 x1 y1" in um) is
# removed, with the ports' signal terminals, the wires and guides of every
# net and each net left with fewer than two pins. The window is then routed
# globally and in detail with the level's layers and reserves, passes 0 to
# END_ITER, its markers written to OUT_DIR/drc.rpt and the database to
# OUT_DIR/crop.odb. PAD_MASTERS ("pattern sites ..."), if set, adds padding
# to those masters and legalises the window again first. Used for the window
# routes of the run record "Closure, third round: where the router's markers
# come from", section 9:
#
#   LEVEL=tsi_port BUILD_DIR=OUT BUILD_ROOT=build THREADS=8 \
#   IN_DB=build/tsi_port/grt.odb WINDOW="50 30 90 60" OUT_DIR=OUT END_ITER=12 \
#   openroad -no_init -threads 8 -exit scripts/route_window.tcl

read_db $::env(IN_DB)
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WINDOW) wx0 wy0 wx1 wy1
foreach v {wx0 wy0 wx1 wy1} { set $v [expr {int([set $v] * $dbu)}] }
set removed 0
foreach inst [$block getInsts] {
  set bb [$inst getBBox]
  if {[$bb xMin] < $wx0 || [$bb xMax] > $wx1 || [$bb yMin] < $wy0 || [$bb yMax] > $wy1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  odb::dbBTerm_destroy $bterm
}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  if {[llength [$net getITerms]] < 2} { odb::dbNet_destroy $net } else { incr kept }
}
puts "CROP removed $removed cells, kept [llength [$block getInsts]] cells and $kept nets"
# Variant: padding on named masters, legalised again
if {[info exists ::env(PAD_MASTERS)] && $::env(PAD_MASTERS) ne ""} {
  flow_padding
  foreach {pattern pad} $::env(PAD_MASTERS) {
    set masters [lmap m [get_lib_cells $pattern] {get_name $m}]
    set_placement_padding -masters $masters -left $pad -right $pad
  }
  detailed_placement
  check_placement
}
# Variant: CLEAR_NDR=leaf takes the tree builder's non-default rule off the
# nets into register clock pins, CLEAR_NDR=all off every net (runs/
# seventh_round.rst, section 3); ROUTE_ADJ and ROUTE_LAYER_ADJ replace the
# level's global-route reserves
if {[info exists ::env(CLEAR_NDR)]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set regs 0
    foreach it [$net getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$it getInst] getMaster] getName]]} { incr regs }
    }
    if {$::env(CLEAR_NDR) eq "all" || $regs > 0} { $net setNonDefaultRule NULL; incr cleared }
  }
  puts "WINDOW NDR cleared on $cleared nets ($::env(CLEAR_NDR))"
}
if {[info exists ::env(ROUTE_ADJ)]} { set route_adjustment $::env(ROUTE_ADJ) }
if {[info exists ::env(ROUTE_LAYER_ADJ)]} { set route_layer_adjustments $::env(ROUTE_LAYER_ADJ) }
puts "WINDOW adjustment $route_adjustment layers $route_layer_adjustments"
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
flow_layer_adjustments
global_route -verbose
set out $::env(OUT_DIR)
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1 -drc_report_iter_step 1
puts "CROP markers [detailed_route_num_drvs]"
write_db $out/crop.odb
