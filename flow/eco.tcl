# ============================================================================
# eco.tcl: timing repair on the routed database, before fill
# ============================================================================

# A round on the detailed route's database: extracted parasitics, setup and
# hold repair, legalisation of the new and resized cells only, and a new
# route of the nets whose pins changed or moved. Other nets keep their
# wires. The finish stage then fills and extracts the result.

set ::flow_corners {SS FF}
read_db $::env(BUILD_DIR)/route.odb
source flow/load.tcl
flow_padding

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
# Scan paths are repaired as in the earlier stages: the enable and the test
# mode stay free, so that shift paths are timed too
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
flow_layer_adjustments
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
puts [format "ECO before setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "ECO before hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

# Pins of every signal net, and each instance's master, place and status
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PORT/[$bterm getName]"
  }
  return [lsort $pins]
}

set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_pins [$net getName] [eco_net_pins $net]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -repair_tns 100

# Only new and resized cells move in the legalisation
set locked {}
dict for {name entry} $before_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $entry master location status
  if {[[$inst getMaster] getName] eq $master && $status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells moved or
# changed master; nets of new cells have no wires yet
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $before_insts $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    dict set moved $name 1
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed 0
  if {![dict exists $before_pins $name]} {
    incr new_nets
    continue
  }
  if {[dict get $before_pins $name] ne [eco_net_pins $net]} {
    set changed 1
  } else {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cells new or moved [dict size $moved], nets routed again $rerouted, new nets $new_nets"

global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

if {[catch {estimate_parasitics -global_routing} message]} {
  puts "ECO no global-route parasitics after the incremental route: $message"
  estimate_parasitics -placement
}
puts [format "ECO repaired setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "ECO repaired hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_detail_iterations -verbose 1
check_antennas

write_db $build_dir/eco.odb
