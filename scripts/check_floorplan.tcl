# ============================================================================
# check_floorplan.tcl: placed database against floorplan and scan targets
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
source flow/settings/$level.tcl

read_db $database
set block [ord::get_db_block]

# A test case may damage the database in memory before the checks
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]

# ----------------------------------------------------------------------------
# Placement state
# ----------------------------------------------------------------------------

set unplaced {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

set overlaps {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
  lassign [box_um $a] x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend overlaps "[$first getName] outside the die"
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping or outside [lrange $overlaps 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [layer_number $route_max_layer]
set high {}
foreach bterm [signal_bterms] {
  set layer [pin_layer $bterm]
  if {$layer eq "none" || [layer_number $layer] > $top_level} {
    lappend high "[$bterm getName]@$layer"
  }
}
set expected_top [expr {$design_kind eq "partition" ? "M6" : "M7"}]
verdict routing_layers [expr {$route_max_layer eq $expected_top && [llength $high] == 0}] \
  "flow routes up to $route_max_layer (target $expected_top), [llength $high] pins above it [lrange $high 0 3]"

# ============================================================================
# Port partition
# ============================================================================

if {$design_kind eq "partition"} {

  # Utilisation: the area at the floorplan (scan flops in) sets the outline
  set report [open $build_dir/floorplan_area.rpt]
  set synth_text [read $report]
  close $report
  regexp -line {^cell_area_um2\s+([\d.]+)} $synth_text -> synth_cell_area
  set synth_utilisation [expr {($synth_cell_area + $macro_area) / $core_area}]
  verdict utilisation_outline [expr {abs($synth_utilisation - $core_utilisation) <= 0.01}] \
    [format "floorplan cells %.1f%% of the core against %.1f%%" [expr {100 * $synth_utilisation}] [expr {100 * $core_utilisation}]]
  set placed_utilisation [expr {($cell_area + $macro_area) / $core_area}]
  verdict utilisation_placed [expr {$placed_utilisation <= $placed_utilisation_max}] \
    [format "placed %.1f%% (cells, taps and macros) against at most %.1f%%" \
      [expr {100 * $placed_utilisation}] [expr {100 * $placed_utilisation_max}]]

  set rows [expr {round(([lindex $die 3] - [lindex $die 1]) / 0.27)}]
  verdict outline_rows [expr {$rows % 2 == 0 && abs($rows * 0.27 - ([lindex $die 3] - [lindex $die 1])) < 0.001}] \
    "die height is $rows rows"

  # Macros: lane buffers under the outer edge, contexts over the inner edge
  set wrong {}
  set lane_row {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne $macro_orientation} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {$y1 > $die_y1 / 2} {
      lappend lane_row [expr {$die_y1 - $y1}]
    }
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros not $macro_orientation [lrange $wrong 0 3]"
  set inset_ok [expr {[llength $lane_row] == [llength $lane_macro_order]}]
  foreach inset $lane_row {
    if {abs($inset - $lane_macro_top_inset_um) > 3.0} {
      set inset_ok 0
    }
  }
  verdict lane_macro_row $inset_ok "[llength $lane_row] macros in the outer half, insets [lsort -real -unique $lane_row] um"

  # Pins by interface
  set misplaced {}
  set lane_span [dict create]
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[regexp {^(?:rx(\d)_|tx(\d)_data|tx_clk|tx_rst_n)} $name -> rx_lane tx_lane]} {
      if {$edge ne "north"} {
        lappend misplaced "$name@$edge"
      }
      set lane "$rx_lane$tx_lane"
      if {$lane ne ""} {
        set x [pin_x $bterm]
        if {[dict exists $lane_span $lane]} {
          lassign [dict get $lane_span $lane] low high
          dict set lane_span $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
          dict set lane_span $lane [list $x $x]
        }
      }
    } elseif {[string match scan* $name] || $name eq "test_mode"} {
      if {$edge ni {south west}} {
        lappend misplaced "$name@$edge"
      }
    } elseif {$edge ne "south"} {
      lappend misplaced "$name@$edge"
    }
  }
  verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"

  set order_ok [expr {[dict size $lane_span] == 4}]
  set previous -1.0
  foreach lane {0 1 2 3} {
    if {![dict exists $lane_span $lane]} {
      continue
    }
    lassign [dict get $lane_span $lane] low high
    if {$low <= $previous} {
      set order_ok 0
    }
    set previous $high
  }
  verdict lane_pin_order $order_ok "lane pin spans west to east: [dict values $lane_span]"

  set clock_x [pin_x [$block findBTerm core_clk]]
  set centre [expr {($die_x0 + $die_x1) / 2.0}]
  verdict core_clk_centre [expr {abs($clock_x - $centre) <= 0.05 * ($die_x1 - $die_x0)}] \
    [format "core_clk at %.2f um, centre %.2f um" $clock_x $centre]

# ============================================================================
# Top
# ============================================================================

} else {

  # Keep-out: placement and routing blockage, and nothing placed in it
  set keepout_x0 [expr {$die_x1 - $keepout_size_um}]
  set keepout_y0 [expr {($die_y1 - $keepout_size_um) / 2.0}]
  set keepout_y1 [expr {$keepout_y0 + $keepout_size_um}]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= $keepout_x0 + 0.01 && $x1 >= $die_x1 - 0.01 && $y0 <= $keepout_y0 + 0.3 && $y1 >= $keepout_y1 - 0.3} {
      set covered 1
    }
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $keepout_x0 + 0.01 && $x1 >= $die_x1 - 0.01 && $y0 <= $keepout_y0 + 0.3 && $y1 >= $keepout_y1 - 0.3} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $keepout_x0 + 0.01 && $y1 > $keepout_y0 + 0.3 && $y0 < $keepout_y1 - 0.3} {
      lappend inside [$inst getName]
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {$layer ni $blocked_layers} {
      lappend missing $layer
    }
  }
  verdict keepout [expr {$covered && [llength $missing] == 0 && [llength $inside] == 0 && [llength $keepout_layers] == 7}] \
    "placement blockage $covered, routing blockage missing on {$missing}, [llength $inside] instances inside [lrange $inside 0 3]"

  # Partitions: north row R0, south row mirrored, channels no wider than 12 um
  set wrong {}
  set rows [dict create north {} south {}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master ni $partitions} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> port
    set expected [expr {$port < 4 ? "R0" : "MX"}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set row [expr {$y0 > $die_y1 / 2 ? "north" : "south"}]
    if {[$inst getOrient] ne $expected || ($port < 4) != ($row eq "north")} {
      lappend wrong "[$inst getName] [$inst getOrient] $row"
    }
    dict lappend rows $row [list $x0 $x1]
  }
  verdict partition_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] partitions misplaced [lrange $wrong 0 3]"
  set widest 0.0
  dict for {row spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1])}]
    }
  }
  verdict channel_width [expr {$widest <= 12.0}] [format "widest channel between partitions %.2f um" $widest]

  # Banks: in the band, R0 or MY, and no vertical cut through two of them
  set wrong {}
  set spans {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_macro} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    lappend spans [list $x0 $x1 [$inst getName]]
  }
  set crossings {}
  set spans [lsort -real -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 0] < [lindex $spans [expr {$i - 1}] 1] - 0.001} {
      lappend crossings "[lindex $spans [expr {$i - 1}] 2]/[lindex $spans $i 2]"
    }
  }
  verdict bank_orientation [expr {[llength $wrong] == 0 && [llength $spans] > 0}] \
    "[llength $spans] bank macros, [llength $wrong] not R0 or MY [lrange $wrong 0 3]"
  verdict bank_vertical_cut [expr {[llength $crossings] == 0}] \
    "[llength $crossings] pairs share a vertical cut [lrange $crossings 0 3]"

  # Pins by interface
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[regexp {^p(\d)_} $name -> port]} {
      set expected [expr {$port < 4 ? "north" : "south"}]
    } else {
      set expected west
    }
    if {$edge ne $expected} {
      lappend misplaced "$name@$edge"
    }
  }
  verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"
}

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
# The next chain element from a net: a scan input, a block's scan input, or a
# scan output port, found through at most sixteen buffers, inverters or lockups
# so that functional loads on a flop's output are never followed. The top's
# last flop of a chain reaches its scan_out port through nine or ten repair
# buffers.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth <= 16} {incr depth} {
    set passed {}
    foreach current $frontier {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} {
          return [list block [$inst findITerm "scan_out\[$index\]"]]
        }
        if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]] && $pin_name in {A D}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend passed [$output getNet]
            }
          }
        }
      }
    }
    set frontier $passed
  }
  return [list none {}]
}

if {[llength $scan_flops] == 0} {
  puts "NOTE scan_chains: no scan flops in this database, chains not traced"
} else {
  set reached [dict create]
  set broken {}
  foreach bterm [signal_bterms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set blocks 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      lassign [next_in_chain $net] kind element
      set net "NULL"
      switch $kind {
        port {
          set end $element
        }
        block {
          incr blocks
          set net [$element getNet]
        }
        flop {
          dict set reached [$element getName] 1
          incr length
          foreach output {QN Q} {
            set pin [$element findITerm $output]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
              set net [$pin getNet]
              break
            }
          }
        }
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at '$end' after $length flops and $blocks blocks"
    }
  }
  set missed [expr {[llength $scan_flops] - [dict size $reached]}]
  verdict scan_chains [expr {[llength $broken] == 0 && $missed == 0}] \
    "[dict size $reached] of [llength $scan_flops] scan flops on chains, [llength $broken] broken [lrange $broken 0 3]"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
