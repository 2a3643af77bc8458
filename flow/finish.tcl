# ============================================================================
# finish.tcl: fill, extraction, final database and netlist
# ============================================================================

set ::flow_corners {SS FF}
# The routed database, or the ECO stage's where the level has one
set finish_input route
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $::env(BUILD_DIR)/$finish_input.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_masters {}
foreach vt $synth_vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Supply pins of a partition
# ----------------------------------------------------------------------------

# The top's drop analysis draws a partition's whole current at the centre of
# each supply pin shape, 2.7 um of 0.288 um M6 from the next M7 strap, which
# was a third of top 6's drop. Each M6 strap is given as abutting pieces of
# the same metal, so the current spreads along it.
if {[info exists supply_pin_pieces] && $supply_pin_pieces > 1} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      set io_type [$bterm getIoType]
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          for {set piece 0} {$piece < $supply_pin_pieces} {incr piece} {
            set left  [expr {$x0 + ($x1 - $x0) * $piece / $supply_pin_pieces}]
            set right [expr {$x0 + ($x1 - $x0) * ($piece + 1) / $supply_pin_pieces}]
            odb::dbBox_create $bpin $layer $left $y0 $right $y1
          }
        }
      }
      $bterm setIoType $io_type
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction and timing at both corners
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

foreach corner $::flow_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 > $build_dir/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 > $build_dir/final_hold_$corner.rpt
}
puts [format "FINAL setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "FINAL hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt

