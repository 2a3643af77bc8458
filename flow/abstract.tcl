# ============================================================================
# abstract.tcl: partition LEF and slow-corner timing view
# ============================================================================

read_db $::env(BUILD_DIR)/place.odb
source flow/load.tcl

read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The view would otherwise count the clock pins' driving cell into every arc
set_input_transition 0 [get_ports *clk]

write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
write_timing_model -library_name ${design_top}_$synth_corner -cell_name $design_top \
  $build_dir/${design_top}_$synth_corner.lib
