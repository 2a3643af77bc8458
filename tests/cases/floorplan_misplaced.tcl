# ============================================================================
# floorplan_misplaced.tcl: damaged floorplan that the check must reject
# ============================================================================

# Turn the first register file upside down
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# Move a lane data pin of lane 0 to the far east of the outer edge
set bterm [$block findBTerm {rx0_data[0]}]
if {$bterm ne "NULL"} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 600}] [expr {[$die yMax] - 240}] \
    [expr {[$die xMax] - 576}] [$die yMax]
  $bpin setPlacementStatus PLACED
}
