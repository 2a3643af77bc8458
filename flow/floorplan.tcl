# ============================================================================
# floorplan.tcl: outline, macros, keep-out and pins
# ============================================================================

source flow/load.tcl

read_verilog $build_dir/synth.v
link_design $design_top

# Scan flops before sizing, so the outline counts their area
source flow/scan_replace.tcl

set block [ord::get_db_block]
set row_um  0.270
set site_um 0.054

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Places named ports in order along one edge, each on its own track
proc place_edge_pins {names edge from_um to_um layer pitch_um offset_um} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to_um - $from_um) / $count}]
  if {$step < 2 * $pitch_um} {
    error "edge $edge holds $count pins between $from_um and $to_um um: too dense"
  }
  set die [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set position [expr {$from_um + $step / 2.0}]
  foreach name $names {
    set track [expr {$offset_um + round(($position - $offset_um) / $pitch_um) * $pitch_um}]
    switch $edge {
      north { set location [list $track [expr {$height - 0.120}]] ; set size {0.024 0.240} }
      south { set location [list $track 0.120]                    ; set size {0.024 0.240} }
      west  { set location [list 0.120 $track]                    ; set size {0.240 0.024} }
      east  { set location [list [expr {$width - 0.120}] $track]  ; set size {0.240 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Port names matching each pattern in turn, bus bits in index order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern $name] && $name ni $names} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
        lappend matched [list $base [expr {$index eq "" ? -1 : $index}] $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Ports that reach a net backwards through combinational cells
proc source_ports {net {depth 8}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[source_ports [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Ports that a net reaches forwards through at most a few cells
proc sink_ports {net {depth 4}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sink_ports [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc clock_of {inst pin} {
  set ports [source_ports [[$inst findITerm $pin] getNet]]
  return [lsearch -all -inline -not -regexp $ports {^(scan_clk|test_mode)$}]
}

# Puts the lower-left corner of the oriented outline at the given point
proc place_instance {inst x_um y_um orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x_um] [dbu $y_um]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x_um] - [$box xMin]}] [expr {2 * [dbu $y_um] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Port partition
# ============================================================================

if {$design_kind eq "partition"} {

  # --------------------------------------------------------------------------
  # Outline: fixed, or from the synthesized area
  # --------------------------------------------------------------------------

  set cell_area  0.0
  set macro_area 0.0
  set macros     {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # A fixed outline (core_size_um) is kept as it stands; otherwise the core
  # follows from the cell area at core_utilisation. Height is an even number
  # of rows so that a mirrored copy keeps its rails.
  if {[info exists core_size_um]} {
    lassign $core_size_um core_width core_height
    if {abs($core_height / (2 * $row_um) - round($core_height / (2 * $row_um))) > 1e-6 ||
        abs($core_width / $site_um - round($core_width / $site_um)) > 1e-6} {
      error "FLOORPLAN core_size_um $core_size_um is not an even number of rows by whole sites"
    }
  } else {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilisation}]
    set core_height [expr {2 * $row_um * ceil(sqrt($core_area / $core_aspect) / (2 * $row_um))}]
    set core_width  [expr {8 * $site_um * ceil($core_area / $core_height / (8 * $site_um))}]
  }
  set die_width   [expr {$core_width + 2 * $core_margin_um}]
  set die_height  [expr {$core_height + 2 * $core_margin_um}]
  puts [format "FLOORPLAN cell_area %.1f macro_area %.1f core %.3f x %.3f um utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  set report [open $build_dir/floorplan_area.rpt w]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  close $report

  initialize_floorplan -site asap7sc7p5t -row_parity EVEN \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                     [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # --------------------------------------------------------------------------
  # Macros by their clocks
  # --------------------------------------------------------------------------

  set role [dict create]
  foreach inst $macros {
    set write_clock [clock_of $inst wclk]
    set read_clock  [clock_of $inst rclk]
    if {[regexp {^rx(\d)_clk$} $write_clock -> lane] && $read_clock eq "core_clk"} {
      dict set role rx$lane $inst
    } elseif {$write_clock eq "core_clk" && $read_clock eq "tx_clk"} {
      set lanes [lsort -unique [regsub -all {\[\d+\]} [sink_ports [[$inst findITerm rdata_out\[0\]] getNet]] ""]]
      if {![regexp {^tx(\d)_data$} $lanes -> lane]} {
        error "tx buffer [$inst getName] drives $lanes"
      }
      dict set role tx$lane $inst
    } elseif {$write_clock eq "core_clk" && $read_clock eq "core_clk"} {
      if {[string match $context_west_pattern [$inst getName]]} {
        dict set role context_west $inst
      } else {
        dict set role context_east $inst
      }
    } else {
      error "macro [$inst getName] has clocks $write_clock and $read_clock"
    }
  }
  foreach name [concat $lane_macro_order context_west context_east] {
    if {![dict exists $role $name]} {
      error "no macro found for $name"
    }
  }

  # Lane buffers: one slot each, pins facing a channel on the slot's west side
  set macro_master [[dict get $role rx0] getMaster]
  set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
  set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
  set slot_width   [expr {$core_width / [llength $lane_macro_order]}]
  set lane_y [snap_down [expr {$die_height - $lane_macro_top_inset_um - $macro_height}] $macro_y_grid_um]
  set slot 0
  foreach name $lane_macro_order {
    set x [snap [expr {$core_margin_um + ($slot + 1) * $slot_width - $macro_width - $lane_east_gap_um}] $macro_x_grid_um]
    place_instance [dict get $role $name] $x $lane_y $macro_orientation
    incr slot
  }

  # Contexts above the inner edge, ingress west and egress east
  set context_y [snap [expr {$core_margin_um + $context_bottom_inset_um}] $macro_y_grid_um]
  place_instance [dict get $role context_west] \
    [snap [expr {$core_margin_um + 0.25 * $core_width}] $macro_x_grid_um] $context_y $macro_orientation
  place_instance [dict get $role context_east] \
    [snap [expr {$core_margin_um + 0.75 * $core_width}] $macro_x_grid_um] $context_y $macro_orientation

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  set north [ordered_ports $pins_north]
  set west_half [ordered_ports $pins_south_west]
  set middle [ordered_ports $pins_south_middle]
  set east_half [ordered_ports $pins_south_east]
  set placed [concat $north $west_half $middle $east_half]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "port [$bterm getName] has no place in the pin plan"
    }
  }

  set edge_gap 2.0
  set centre [expr {$die_width / 2.0}]
  place_edge_pins $north north $edge_gap [expr {$die_width - $edge_gap}] \
    $pin_layer_vertical 0.048 0.012
  place_edge_pins $west_half south $edge_gap [expr {$centre - 1.0}] \
    $pin_layer_vertical 0.048 0.012
  place_edge_pins $middle south [expr {$centre - 1.0}] [expr {$centre + 1.0}] \
    $pin_layer_vertical 0.048 0.012
  place_edge_pins $east_half south [expr {$centre + 1.0}] [expr {$die_width - $edge_gap}] \
    $pin_layer_vertical 0.048 0.012

# ============================================================================
# Top
# ============================================================================

} else {

  # --------------------------------------------------------------------------
  # Outline from the partition size
  # --------------------------------------------------------------------------

  set partition_master [[ord::get_db] findMaster [lindex $partitions 0]]
  set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
  set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
  set column_pitch     [expr {$partition_width + $partition_channel_um}]
  set bank_master  [[ord::get_db] findMaster $bank_macro]
  set bank_macro_w [ord::dbu_to_microns [$bank_master getWidth]]
  set bank_macro_h [ord::dbu_to_microns [$bank_master getHeight]]
  set macro_step   [snap_up $bank_macro_w $macro_x_grid_um]
  set channel_step [snap_up $bank_pair_channel_um $macro_x_grid_um]
  set gap_step     [snap_up $bank_gap_um $macro_x_grid_um]
  set bank_span    [expr {[llength $bank_order] * (6 * $macro_step + 2 * $channel_step) \
                          + ([llength $bank_order] - 1) * $gap_step}]

  # The die is as wide as the partitions or as the band's banks and keep-out
  set die_width [expr {max(2 * $partition_edge_um + 4 * $partition_width + 3 * $partition_channel_um,
                           $bank_start_x_um + $bank_span + $keepout_size_um + $bank_gap_um)}]
  set die_width [expr {0.432 * ceil($die_width / 0.432)}]
  set die_height [snap [expr {2 * $partition_edge_um + 2 * $partition_height + $band_height_um}] 0.540]
  puts [format "FLOORPLAN partition %.3f x %.3f um die %.3f x %.3f um" \
    $partition_width $partition_height $die_width $die_height]

  initialize_floorplan -site asap7sc7p5t -row_parity EVEN \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                     [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # --------------------------------------------------------------------------
  # Partitions: ports 0 to 3 north, 4 to 7 south and mirrored
  # --------------------------------------------------------------------------

  set north_y [snap_down [expr {$die_height - $partition_edge_um - $partition_height}] $macro_y_grid_um]
  set south_y [snap $partition_edge_um $macro_y_grid_um]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $partitions 0]} {
      continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> port]} {
      error "partition instance [$inst getName] has no port number"
    }
    set x [snap [expr {$partition_edge_um + ($port % 4) * $column_pitch}] $macro_x_grid_um]
    if {$port < 4} {
      place_instance $inst $x $north_y R0
    } else {
      place_instance $inst $x $south_y MX
    }
  }

  # --------------------------------------------------------------------------
  # Keep-out for the process monitor
  # --------------------------------------------------------------------------

  set keepout_x0 [expr {$die_width - $keepout_size_um}]
  set keepout_y0 [snap [expr {($die_height - $keepout_size_um) / 2.0}] $row_um]
  set keepout_x1 $die_width
  set keepout_y1 [expr {$keepout_y0 + $keepout_size_um}]
  odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
  foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
  }

  # Rows stop at the keep-out, or its blockage would hold their end caps. The
  # rows that abut it stop there too: their rail on its edge is cut by the
  # keep-out's obstruction, which left their taps and end caps unpowered
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [dbu $keepout_y0] || [$box yMin] > [dbu $keepout_y1] || [$box xMax] <= [dbu $keepout_x0]} {
      continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set sites  [expr {([dbu $keepout_x0] - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }

  # --------------------------------------------------------------------------
  # Banks in the middle band
  # --------------------------------------------------------------------------

  # Each bank is three back-to-back pairs (R0 then MY), so every pin column
  # faces a channel, and north and south banks alternate along x so that no
  # vertical cut through the band meets two macros.
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} {
      continue
    }
    if {![regexp $bank_instance_regexp [$inst getName] -> bank]} {
      error "bank macro [$inst getName] has no bank number"
    }
    dict lappend banks $bank $inst
  }
  set band_bottom   [expr {$south_y + $partition_height}]
  set band_top      $north_y
  set north_row_y   [snap_down [expr {$band_top - $bank_row_inset_um - $bank_macro_h}] $macro_y_grid_um]
  set south_row_y   [snap_up [expr {$band_bottom + $bank_row_inset_um}] $macro_y_grid_um]
  set x [snap_up $bank_start_x_um $macro_x_grid_um]
  foreach bank $bank_order {
    if {![dict exists $banks $bank]} {
      error "no macros found for bank $bank"
    }
    set members [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $banks $bank]]
    set y [expr {$bank < 4 ? $north_row_y : $south_row_y}]
    set index 0
    foreach inst $members {
      set orientation [expr {$index % 2 ? "MY" : "R0"}]
      place_instance $inst $x $y $orientation
      set x [expr {$x + $macro_step}]
      if {$index % 2} {
        set x [expr {$x + $channel_step}]
      }
      incr index
    }
    set x [expr {$x - $channel_step + $gap_step}]
  }
  if {$x - $gap_step > $keepout_x0} {
    error [format "banks end at %.1f um, past the keep-out at %.1f um" [expr {$x - $gap_step}] $keepout_x0]
  }

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  # Lane pins sit on the die edge straight out from the partition pin they feed
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^p(\d)_(.*)$} $name -> port local]} {
      continue
    }
    set inst [$block findInst [format $partition_instance_format $port]]
    set iterm [$inst findITerm $local]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set edge [expr {$port < 4 ? "north" : "south"}]
    set y [expr {$port < 4 ? $die_height - 0.120 : 0.120}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.024 0.240} \
      -force_to_die_boundary -placed_status
  }

  set west [ordered_ports $pins_west]
  set placed $west
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed && ![regexp {^p\d_} $name]} {
      error "port $name has no place in the pin plan"
    }
  }
  place_edge_pins $west west [expr {$band_bottom + 2.0}] [expr {$band_top - 2.0}] \
    $pin_layer_horizontal 0.048 0.012
}

# ============================================================================
# Checks and database
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed"
  }
}

# Rows under macros and their halo go before the grid follows them. Row
# pieces narrower than the M5 strap pitch would get no strap, so they go too.
cut_rows -halo_width_x [lindex $macro_halo_um 0] -halo_width_y [lindex $macro_halo_um 1] \
  -row_min_width $row_min_width_um

write_db $build_dir/floorplan.odb
