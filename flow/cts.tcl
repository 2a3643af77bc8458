# ============================================================================
# cts.tcl: clock trees, SRAM clock pins, balance and repair
# ============================================================================

set ::flow_corners {SS FF}
read_db $::env(BUILD_DIR)/place.odb
source flow/load.tcl
flow_padding

read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above, at about 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

set_dont_use $dont_use_cells
# Hold repair needs the delay cells that the xp pattern bars
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their pins are hung on the register tree instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS sram_clock_pins [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Partition clock pins and the top's trunk
# ----------------------------------------------------------------------------

# The tree builder alone delayed the top's registers to about 1 ns to meet
# the partitions' insertion delay, and left ctl_clk 770 ps ahead of them. The
# top's trunk drives the partitions itself and hands its taps to the builder.
set cts_options {}
if {[llength $partitions]} {
  source flow/clock_trunk.tcl
  lappend cts_options -clk_nets $::trunk_tap_nets
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_buffers [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12_ASAP7_75t_$vt_tag]
clock_tree_synthesis {*}$cts_options \
  -root_buf BUFx12_ASAP7_75t_$vt_tag \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf of their clock
# ----------------------------------------------------------------------------

proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set master [[$iterm getInst] getMaster]
      if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        incr count
      }
    }
  }
  return $count
}

# Nets of the tree below a root net that drive registers
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[register_loads $net] > 0} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match clk* [$inst getName]] && ![string match *BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $leaves
}

# The trunk gives each SRAM a buffer of its own beside the nearest register
# leaf (flow/clock_trunk.tcl)
if {[llength $partitions]} {
  trunk_hang_macros [lmap entry $sram_clock_pins {lindex $entry 0}]
} else {
  foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set target $root
    set best ""
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach leaf [tree_leaves $root] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $leaf
      }
    }
    $iterm connect $target
    puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$target getName]"
  }
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# The trunk's taps drive the top's gates directly, and the balance step only
# widened the top's spread (128 to 149 ps)
if {![llength $partitions]} {
  source flow/clock_balance.tcl
}

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# The top's taps, plain registers and ctl_clk are balanced on the repaired
# tree (flow/clock_trunk.tcl)
if {[llength $partitions]} {
  trunk_balance_taps
  estimate_parasitics -placement
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -repair_tns 100 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_latency > $build_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/cts_hold.rpt
report_design_area
puts [format "CTS setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "CTS hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

write_db $build_dir/cts.odb
