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
# Clock gates and the test clock mux
# ----------------------------------------------------------------------------

# The RTL instantiates the kit's smallest clock gate and synthesis maps the
# test clock mux to a small AO21, and the tree builder sizes neither. The
# mux at the partition's root took 54 ps with 58 ps of slew (port 5).
proc clock_cell_master {name size} {
  set base [regsub {x[0-9]+(p[0-9]+)?(DC)?_ASAP7_75t_[A-Z]+$} $name ""]
  return [[ord::get_db] findMaster ${base}x${size}_ASAP7_75t_$::vt_tag]
}

set clock_cells_sized 0
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_property $clock sources]
}
foreach clock_source $clock_sources {
  set net [$block findNet [get_full_name $clock_source]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match *BUF* $master] || [string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master]} {
      continue
    }
    set sized [clock_cell_master $master 2]
    if {$sized ne "NULL"} {
      $inst swapMaster $sized
      incr clock_cells_sized
    }
  }
}

# Every size of the kit's clock gate loads its clock pin with 2.1 fF, so
# the x5 gate, the largest without a doubled clock pin, is used throughout
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set sized [clock_cell_master $master 5]
  if {$sized ne "NULL" && [$sized getName] ne $master} {
    $inst swapMaster $sized
    incr clock_cells_sized
  }
}
puts "CTS clock cells sized $clock_cells_sized"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate of more than cts_gate_direct_sinks registers, or whose registers
# span more than cts_gate_span_um (half perimeter), is cloned, one clone a
# group of its registers split by location, so that every gate sits at the
# tree's leaf level and drives its registers itself. Behind one gate the
# demapper's stage registers (up to 216) took the gate, a leaf level and
# 107 ps of slew on top of the free registers' latency.
proc gate_split {iterms limit span} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [gate_split [lrange $sorted $half end] $limit $span]]
}

if {[info exists cts_gate_direct_sinks] && $cts_gate_direct_sinks > 0} {
  set gate_clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [gate_split $sinks $cts_gate_direct_sinks [ord::microns_to_dbu $cts_gate_span_um]]
    foreach group [lrange $groups 1 end] {
      incr gate_clones
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$gate_clones]
      set net [odb::dbNet_create $block [$gclk getName]_clone$gate_clones]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
  }
  puts "CTS clock gate clones $gate_clones"
  detailed_placement
}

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
if {[info exists cts_no_insertion_delay] && $cts_no_insertion_delay} {
  lappend cts_options -no_insertion_delay
}
if {[info exists cts_cluster_diameter_um]} {
  lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter_um
}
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

# ----------------------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------------------

# The tree builder puts two buffer levels behind every clock gate, even for
# the configuration tables' gates of 7 and 14 registers, which made the gated
# registers 130 ps later than the free ones. A gate with few registers drives
# them itself, and a larger one drives its leaf buffers without the root
# buffer between.
proc gate_subtree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lassign [gate_subtree $output] below_buffers below_sinks
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

proc gate_remove_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

if {[info exists cts_gate_direct_sinks] && $cts_gate_direct_sinks > 0} {
  set gates_direct 0
  set gates_rooted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    lassign [gate_subtree $gclk] buffers sinks
    if {![llength $buffers]} {
      continue
    }
    if {[llength $sinks] <= $cts_gate_direct_sinks} {
      foreach sink $sinks {
        $sink disconnect
        $sink connect $gclk
      }
      foreach buffer $buffers {
        gate_remove_buffer $buffer
      }
      incr gates_direct
    } else {
      set roots {}
      foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend roots [$iterm getInst]
        }
      }
      if {[llength $roots] != 1 || [lindex $roots 0] ni $buffers} {
        continue
      }
      set root [lindex $roots 0]
      set leaves {}
      set other 0
      foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lappend leaves $iterm
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
          incr other
        }
      }
      if {$other} {
        continue
      }
      foreach leaf $leaves {
        $leaf disconnect
        $leaf connect $gclk
      }
      gate_remove_buffer $root
      incr gates_rooted
    }
  }
  puts "CTS gates driving their registers $gates_direct, driving their leaves $gates_rooted"
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Tree buffers whose output slew is over the bar at the slow corner are
# upsized. Leaves that fed six clock gates (59 fF) left 106 ps of slew.
set clock_upsize [list BUFx8_ASAP7_75t_$vt_tag BUFx12_ASAP7_75t_$vt_tag BUFx16f_ASAP7_75t_$vt_tag BUFx24_ASAP7_75t_$vt_tag]
set clock_slew_bar_ps 55.0
set clock_upsized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set index [lsearch $clock_upsize $master]
    if {$index < 0 || $index == [llength $clock_upsize] - 1} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slew_max_rise] * 1.0 > $clock_slew_bar_ps} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_upsize [expr {$index + 1}]]]
      incr changed
    }
  }
  incr clock_upsized $changed
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "CTS clock buffers upsized $clock_upsized"

# Clock nets judged at their sinks (flow/clock_sink_slew.tcl), where a level
# sets the bar
source flow/clock_sink_slew.tcl
if {[info exists cts_sink_slew_bar_ps]} {
  clock_sink_slew_repair $cts_sink_slew_bar_ps $cts_gate_direct_sinks $cts_gate_span_um
}

# The trunk's taps drive the top's gates directly, and its own balance step
# follows
if {[info exists ::env(CTS_STOP)]} {
  write_db $build_dir/cts_tree.odb
  exit
}
if {![llength $partitions]} {
  set balance_clocks [lmap clock [all_clocks] {get_name $clock}]
  source flow/clock_balance.tcl
}

# The top's taps, plain registers and ctl_clk are balanced on the repaired
# tree (flow/clock_trunk.tcl)
if {[llength $partitions]} {
  trunk_balance_taps
  detailed_placement
  set balance_clocks {{core_clk ctl_clk}}
  source flow/clock_balance.tcl
}
flow_repair_setup
# Shift mode joins the functional one for hold repair. Setup stays with the
# functional SDC: with both clocks through the test muxes, a lockup latch
# whose D scan_clk launches gave its functional max-delay path to the next
# chain a borrow from scan_clk's edge (-350.6 ps on port 6, no path of
# either mode)
source flow/shift_overlay.tcl
flow_shift_overlay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -repair_tns 100 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

if {[info exists cts_sink_slew_bar_ps]} {
  clock_sink_slew_report $cts_sink_slew_bar_ps "after the balance and repair"
}

# Nets into registers on the default rule (flow/clock_leaf_rule.tcl)
source flow/clock_leaf_rule.tcl
clock_leaf_default_rule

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
