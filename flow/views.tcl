# ============================================================================
# views.tcl: partition LEF and one timing view a session
# ============================================================================

# A session with several corners loaded gives every view the slow corner's
# clock-to-output, which hides hold at the top: CORNER names the one view
set corner $::env(CORNER)
if {$corner ne "LEF"} {
  set ::flow_corners [list $corner]
}
# VIEW_SOURCE=cts writes early views of the built tree into VIEW_DIR, with
# placement parasitics, for a top that starts while the partition routes
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $::env(BUILD_DIR)/$view_source.odb
source flow/load.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir

source flow/partition_lef.tcl

if {$corner eq "LEF"} {
  write_partition_lef $view_dir/$design_top.lef
} else {
  source flow/view_timing.tcl
}
