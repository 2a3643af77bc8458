# ============================================================================
# channels_wide.tcl: first partition moved 15 um east
# ============================================================================

set inst [[ord::get_db_block] findInst u_port0]
if {$inst ne "NULL"} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 15.0]}] $y
}
