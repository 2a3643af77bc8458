# ============================================================================
# views.tcl: partition LEF and one timing view a session
# ============================================================================

# A session with several corners loaded gives every view the slow corner's
# clock-to-output, which hides hold at the top: CORNER names the one view
set corner $::env(CORNER)
if {$corner ne "LEF"} {
  set ::flow_corners [list $corner]
}
read_db $::env(BUILD_DIR)/final.odb
source flow/load.tcl

if {$corner eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
} else {
  source flow/view_timing.tcl
}
