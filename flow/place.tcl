# ============================================================================
# place.tcl: taps, global placement, repair and legalisation
# ============================================================================

read_db $::env(BUILD_DIR)/pdn.odb
source flow/load.tcl

read_sdc constraints/$level.func.sdc

# Scan enable and test mode stay free here, or repair leaves their wide
# fanout unbuffered as constant nets
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance_um \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master  TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x [lindex $macro_halo_um 0] -halo_width_y [lindex $macro_halo_um 1] \
  -row_min_width $row_min_width_um
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

flow_layer_adjustments
flow_padding
global_placement -density $place_density -timing_driven {*}[gpl_padding]

# Chains by location, before repair buffers the scan nets
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for every constant pin
repair_tie_fanout TIELOx1_ASAP7_75t_$vt_tag/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$vt_tag/H

estimate_parasitics -placement
buffer_ports -inputs -outputs
flow_repair_design
repair_timing -setup -repair_tns 100
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins unconnected: [lrange $floating 0 4]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.rpt
report_design_area
puts [format "PLACE wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build_dir/place.odb
