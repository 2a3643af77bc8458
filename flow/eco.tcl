# ============================================================================
# eco.tcl: timing repair and new route on the routed database
# ============================================================================

# ECO_STEP picks the session: timing (one database at one corner), repair,
# route, or compare. flow.mk runs timing of route.odb, repair, route, timing
# of eco.odb, and compare.
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}
if {$eco_step ni {timing repair route compare}} {
  error "ECO_STEP $eco_step is none of timing, repair, route, compare"
}

# Figures are kept as key and value lines, one file a session
proc eco_write_figures {path figures} {
  set output [open $path w]
  dict for {key value} $figures {
    puts $output [format "%-24s %s" $key $value]
  }
  close $output
}

proc eco_read_figures {path} {
  set input [open $path]
  set figures [dict create]
  foreach line [split [read $input] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $input
  return $figures
}

# Router markers, each with the nets that it lies between
proc eco_read_markers {path} {
  set markers {}
  foreach entry [eco_read_marker_entries $path] {
    lappend markers [lindex $entry 0]
  }
  return $markers
}

# The same, each marker with its text as the router wrote it
proc eco_read_marker_entries {path} {
  set input [open $path]
  set markers {}
  foreach entry [lrange [split [string map [list "violation type" \x01] [read $input]] \x01] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      lappend nets $name
    }
    lappend markers [list $nets "violation type[string trimright $entry]"]
  }
  close $input
  return $markers
}

# ----------------------------------------------------------------------------
# Comparison of the figures before and after
# ----------------------------------------------------------------------------

if {$eco_step eq "compare"} {
  set build_dir $::env(BUILD_DIR)
  set repair [eco_read_figures $build_dir/eco_repair.txt]
  set rows {}
  set worse {}
  foreach corner $::env(ECO_CORNERS) {
    set before [eco_read_figures $build_dir/eco_route_$corner.txt]
    set after  [eco_read_figures $build_dir/eco_eco_$corner.txt]
    foreach check {setup hold} {
      set wns_before [dict get $before ${check}_wns_ps]
      set wns_after  [dict get $after ${check}_wns_ps]
      set tns_before [dict get $before ${check}_tns_ps]
      set tns_after  [dict get $after ${check}_tns_ps]
      lappend rows [list "$check $corner wns_ps" $wns_before $wns_after]
      lappend rows [list "$check $corner tns_ps" $tns_before $tns_after]
      lappend rows [list "$check $corner endpoints" [dict get $before ${check}_endpoints] [dict get $after ${check}_endpoints]]
      # Slack may shrink while it stays positive
      if {$wns_after < 0 && $wns_after < $wns_before} {
        lappend worse "$check wns at $corner"
      }
      if {$tns_after < $tns_before} {
        lappend worse "$check tns at $corner"
      }
    }
  }
  set markers_before [dict get $repair markers_before]
  set markers_after  [dict get $repair markers_after]
  lappend rows [list "router markers" $markers_before $markers_after]
  if {$markers_after > $markers_before} {
    lappend worse "router markers"
  }

  set output [open $build_dir/eco_figures.rpt w]
  puts $output [format "%-24s %12s %12s" figure route eco]
  foreach row $rows {
    puts $output [format "%-24s %12s %12s" {*}$row]
  }
  puts $output ""
  foreach key {markers_standing markers_route cells_resized buffers_inserted hold_buffers nets_routed_again
               nets_new nets_in_markers access_reroutes route_rounds repair_s route_s} {
    puts $output [format "%-24s %12s" $key [dict get $repair $key]]
  }
  close $output
  puts [exec cat $build_dir/eco_figures.rpt]

  if {[llength $worse] > 0} {
    error "ECO worse than the routed database: [join $worse {, }]"
  }
  puts "ECO no figure worse than the routed database"
  exit
}

# ----------------------------------------------------------------------------
# Timing of one database at one corner
# ----------------------------------------------------------------------------

# The corner is the only one loaded, as sign-off times it, and the
# parasitics are the flow's own extraction, as at finish
if {$eco_step eq "timing"} {
  set corner $::env(CORNER)
  set input  $::env(ECO_INPUT)
  set ::flow_corners [list $corner]
  read_db $::env(BUILD_DIR)/$input.odb
  source flow/load.tcl

  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]

  # Extraction drops the router's patches from the database in memory, which
  # this session never writes
  set spef $build_dir/eco_$input.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$input.odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef

  report_checks -path_delay max -group_path_count 5 > $build_dir/eco_${input}_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 5 > $build_dir/eco_${input}_hold_$corner.rpt

  set figures [dict create]
  foreach {check min_max delay} {setup max max hold min min} {
    set endpoints [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    dict set figures ${check}_wns_ps    [format %.1f [sta::worst_slack -$min_max]]
    dict set figures ${check}_tns_ps    [format %.1f [sta::total_negative_slack -$min_max]]
    dict set figures ${check}_endpoints $endpoints
    puts [format "ECO %s %s %s wns_ps %.1f tns_ps %.1f endpoints %d" $input $corner $check \
      [sta::worst_slack -$min_max] [sta::total_negative_slack -$min_max] $endpoints]
  }
  eco_write_figures $build_dir/eco_${input}_$corner.txt $figures
  exit
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------

if {$eco_step eq "repair"} {
  set start_time [clock seconds]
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
  # The delay cells (HB*xp67) are freed for hold repair. With them free from
  # the start, slew repair and setup repair may use them as plain buffers:
  # top 24's first round drove a 24.8 fF read-data wire of bank 0 with
  # HB1xp67 (wire40899, 194 ps of slew at SS), and the path to
  # bank_data[111] read -17.2 ps. ECO_DELAY_CELLS_HOLD_ONLY=1 frees them only
  # for the hold repair; without it the stage runs as in the first rounds.
  set delay_cells_hold_only [expr {[info exists ::env(ECO_DELAY_CELLS_HOLD_ONLY)] && \
                                   $::env(ECO_DELAY_CELLS_HOLD_ONLY) eq "1"}]
  if {!$delay_cells_hold_only} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  }

  set block [ord::get_db_block]
  set repair_figures [dict create]

  dict set repair_figures markers_before [llength [eco_read_markers $build_dir/route_drc.rpt]]

  # Parasitics of the routed wires, from the timing session of route.odb. Each
  # corner reads them: read once for both, hold at FF read 3 ps worse than in a
  # session of its own.
  foreach corner $::flow_corners {
    read_spef -corner $corner $build_dir/eco_route.spef
  }

  # --------------------------------------------------------------------------
  # State before the edits
  # --------------------------------------------------------------------------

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
  set before_wired [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set before_pins [$net getName] [eco_net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set before_wired [$net getName] 1
    }
  }
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  # Every violating endpoint left after a repair, with its slack and the room
  # that the other check leaves it: hold buffers may not take setup slack
  # below the setup margin, and setup repair may not break hold
  proc eco_left_endpoints {delay margin_ps} {
    set left {}
    foreach scene $::flow_corners {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin_ps - 0.001}]] {
        set pin [get_property $path_end endpoint]
        lappend left [list [get_full_name $pin] $scene [get_property $path_end slack]]
      }
    }
    # Slack of the other check is read once the path ends are no longer used
    set rows {}
    foreach entry [lsort -real -index 2 $left] {
      lassign $entry name scene slack
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$delay eq "min"} {
        set other [get_property $object slack_max]
      } else {
        set other [get_property $object slack_min]
      }
      lappend rows [list $name $scene $slack $other]
    }
    return $rows
  }

  proc eco_report_repair {path check margins messages rows} {
    set output [open $path w]
    puts $output "# $check repair on the routed database"
    dict for {key value} $margins {
      puts $output [format "%-24s %s" $key $value]
    }
    puts $output ""
    puts $output "# Resizer messages"
    foreach line $messages {
      puts $output $line
    }
    puts $output ""
    puts $output "# Endpoints left, worst first"
    if {$check eq "hold"} {
      puts $output [format "%-70s %-5s %10s %10s %10s  %s" endpoint scene hold_ps setup_ps room_ps limit]
    } else {
      puts $output [format "%-70s %-5s %10s %10s %10s  %s" endpoint scene setup_ps hold_ps room_ps limit]
    }
    set setup_margin [dict get $margins setup_margin_ps]
    set hold_margin  [dict get $margins hold_margin_ps]
    foreach row $rows {
      lassign $row name scene slack other
      if {$check eq "hold"} {
        # A hold buffer of the missing delay must leave the setup margin
        set need [expr {$hold_margin - $slack}]
        set room [expr {$other - $setup_margin}]
      } else {
        set need [expr {$setup_margin - $slack}]
        set room [expr {$other - $hold_margin}]
      }
      set limit "resizer messages"
      if {$room < $need} {
        set limit [expr {$check eq "hold" ? "setup margin" : "hold margin"}]
      }
      puts $output [format "%-70s %-5s %10.1f %10.1f %10.1f  %s" $name $scene $slack $other $room $limit]
    }
    close $output
  }

  # The resizer's lines of a step, as the log shows them
  proc eco_resizer_lines {text} {
    set lines {}
    foreach line [split $text "\n"] {
      if {[regexp {RSZ-|EST-|^\s*(final|\d+\*?)\s*\|} $line]} {
        lappend lines $line
      }
    }
    return $lines
  }

  # eco_setup_margin_ps leaves setup room for the route after the repair
  set setup_margin_ps 0.0
  if {[info exists eco_setup_margin_ps]} {
    set setup_margin_ps $eco_setup_margin_ps
  }
  # A second round (make eco-round) sets its own margin
  if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
    set setup_margin_ps $::env(ECO_SETUP_MARGIN_PS)
  }
  if {[info exists eco_hold_margin_ps]} {
    set hold_margin_ps $eco_hold_margin_ps
  }
  # A later round may set its own hold margin, for a database whose hold is
  # already met at both corners
  if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
    set hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
  }
  set margins [dict create \
    setup_margin_ps $setup_margin_ps \
    hold_margin_ps  $hold_margin_ps \
    repair_tns_pct  100 \
    max_buffer_pct  20]

  global_route -start_incremental

  # ECO_ROUTE_ONLY=1 repairs nothing and only routes again the nets in the
  # markers of the routed database (with eco_route_marker_nets): a second
  # round on top 17's eco.odb stopped in setup repair with RSZ-0074, the
  # resizer finding a net's global route joined to one pin of two
  set route_only [expr {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY) eq "1"}]
  if {$route_only} {
    dict set repair_figures hold_buffers 0
    puts "ECO route only: no repair"
  } else {
    # Slew first, every pin held to the standard cells' limit as in the flow
    # (flow/load.tcl): port 7's sign-off read 64 to 93 pins over 320 ps, worst
    # the scan enable at the clock-gate clones' SE pins (375 ps at SS)
    set_max_transition $repair_max_slew_ps [current_design]
    utl::teeStringBegin
    repair_design
    set design_text [utl::teeStringEnd]
    set output [open $build_dir/eco_design.rpt w]
    puts $output "# slew and capacitance repair on the routed database, limit $repair_max_slew_ps ps"
    foreach line [eco_resizer_lines $design_text] {
      puts $output $line
    }
    close $output

    utl::teeStringBegin
    # Buffers stay, as in the flow's setup repair (flow/load.tcl)
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal -verbose
    set setup_text [utl::teeStringEnd]
    eco_report_repair $build_dir/eco_setup.rpt setup $margins [eco_resizer_lines $setup_text] \
      [eco_left_endpoints max $setup_margin_ps]

    # Shift mode joins for hold, as in the flow's stages (flow/shift_overlay.tcl)
    source flow/shift_overlay.tcl
    flow_shift_overlay
    set_propagated_clock [all_clocks]

    if {$delay_cells_hold_only} {
      unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    }
    utl::teeStringBegin
    repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -repair_tns 100 \
      -max_buffer_percent 20 -verbose
    set hold_text [utl::teeStringEnd]
    set hold_left [eco_left_endpoints min $hold_margin_ps]
    eco_report_repair $build_dir/eco_hold.rpt hold $margins [eco_resizer_lines $hold_text] $hold_left
    dict set repair_figures hold_buffers [rsz::hold_buffer_count]
    puts "ECO hold endpoints left under the margin [llength $hold_left] (eco_hold.rpt)"

    # ECO_HOLD_LOADS names load pins (a partition's input pins at the top)
    # whose paths flat timing reads short of hold while the partition's
    # views read them met: each gets a delay cell (ECO_HOLD_CELL) of its own
    # beside the net's driver. A name that matches no pin stops the round.
    if {[info exists ::env(ECO_HOLD_LOADS)] && $::env(ECO_HOLD_LOADS) ne ""} {
      set hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : "HB1xp67_ASAP7_75t_R"}]
      set added 0
      foreach name $::env(ECO_HOLD_LOADS) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          error "ECO_HOLD_LOADS: $name matches [llength $pin] pins"
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
          error "ECO_HOLD_LOADS: the net of $name has [llength $driver] driving pins"
        }
        set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        lassign [$driver_inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_flat_hold$added -net_name eco_flat_hold_net$added
        puts "ECO flat hold cell eco_flat_hold$added ($hold_cell) before $name"
        incr added
      }
      dict set repair_figures flat_hold_cells $added
      puts [format "ECO after flat hold cells: setup wns_ps %.1f hold wns_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
    }
  }

  puts [format "ECO repaired setup wns_ps %.1f tns_ps %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts [format "ECO repaired hold wns_ps %.1f tns_ps %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

  # --------------------------------------------------------------------------
  # Legalisation of new and resized cells
  # --------------------------------------------------------------------------

  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      continue
    }
    lassign [dict get $before_insts $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      continue
    }
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  dict set repair_figures cells_resized $resized

  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect

  # --------------------------------------------------------------------------
  # Nets to route again
  # --------------------------------------------------------------------------

  # A net is routed again when it is new, when its pins changed, or when one of
  # its cells is new, moved or resized. The resizer has already removed the
  # wires of each net that it edited, so those are found by their missing
  # wires; the earlier search looked only at wired nets and found none.
  set touched [dict create]
  set inserted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      dict set touched $name new
      incr inserted
      continue
    }
    lassign [dict get $before_insts $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      dict set touched $name resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict set touched $name moved
    }
  }
  dict set repair_figures buffers_inserted $inserted

  set routed_again {}
  set new_nets 0
  set unwired 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name]} {
      incr new_nets
      lappend routed_again $name
      continue
    }
    set changed [expr {[dict get $before_pins $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {[$net getWire] ne "NULL"} {
      if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
        lappend routed_again $name
      }
    } elseif {[dict exists $before_wired $name]} {
      incr unwired
      lappend routed_again $name
    }
  }
  # With eco_route_marker_nets set, every signal net in a marker of the
  # routed database is routed again as well, against the held nets around
  # it: the router starts from the guides on every call (flow/detail.tcl),
  # so this is the one way to repair what a detailed route left without
  # routing it all again. On a copy of port 5's routed database (2,007
  # markers, 1,022 signal nets in them, 2,054 nets routed in all) the held
  # route's first pass took 36 minutes at four threads and left 7,311
  # markers on the routed nets, its second 43 minutes and 2,384; it was
  # stopped in its third for memory (21 GB beside a partition's router).
  # Not yet shown to end below the routed database's count, so it is off.
  set routed_set [dict create]
  foreach name $routed_again {
    dict set routed_set $name 1
  }
  set marker_nets 0
  set marker_list {}
  # ECO_ROUTE_MARKER_NETS sets it for one run, such as a second round that
  # starts from an earlier round's eco.odb and eco_markers.rpt
  if {[info exists ::env(ECO_ROUTE_MARKER_NETS)] && $::env(ECO_ROUTE_MARKER_NETS) ne ""} {
    set eco_route_marker_nets $::env(ECO_ROUTE_MARKER_NETS)
  }
  if {[info exists eco_route_marker_nets] && $eco_route_marker_nets} {
    set marker_list [eco_read_markers $build_dir/route_drc.rpt]
  }
  # ECO_ROUTE_NETS names nets to route again as if a marker held them, such
  # as the pairs of a sign-off routing fault that the router does not count
  # (corner spacing beside held metal)
  if {[info exists ::env(ECO_ROUTE_NETS)] && $::env(ECO_ROUTE_NETS) ne ""} {
    # Sign-off writes names plain; the database escapes a bus index
    # that is part of a flattened name
    set named {}
    foreach name [split [string trim $::env(ECO_ROUTE_NETS)]] {
      if {$name eq ""} {
        continue
      }
      set escaped [string map {[ \\[ ] \\]} $name]
      set found ""
      foreach candidate [list $name $escaped] {
        if {$found eq "" && [$block findNet $candidate] ne "NULL"} {
          set found $candidate
        }
      }
      if {$found eq ""} {
        error "ECO_ROUTE_NETS: no net $name"
      }
      lappend named $found
    }
    lappend marker_list $named
  }
  foreach nets $marker_list {
    foreach name $nets {
      if {[dict exists $routed_set $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      dict set routed_set $name 1
      lappend routed_again $name
      incr marker_nets
    }
  }
  dict set repair_figures nets_in_markers $marker_nets
  puts "ECO nets in markers of the routed database, unwired to be routed again: $marker_nets"

  set vanished 0
  foreach name [dict keys $before_pins] {
    if {[$block findNet $name] eq "NULL"} {
      incr vanished
    }
  }
  dict set repair_figures nets_routed_again [llength $routed_again]
  dict set repair_figures nets_new $new_nets
  set output [open $build_dir/eco_nets.txt w]
  puts $output [join $routed_again "\n"]
  close $output
  puts "ECO cells touched [dict size $touched] (new $inserted, resized $resized, moved\
    [expr {[dict size $touched] - $inserted - $resized}])"
  puts "ECO nets routed again [llength $routed_again]: $new_nets new, $unwired unwired by the resizer,\
    $destroyed unwired here; $vanished nets of the routed database are gone"

  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

  write_db $build_dir/eco_repaired.odb
  dict set repair_figures repair_s [expr {[clock seconds] - $start_time}]
  eco_write_figures $build_dir/eco_repair.txt $repair_figures
  exit
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# A session of its own, without the repair's two corners and parasitics
# (about 2 GB on tsi_port), since the route itself took up to 15 GB
set start_time [clock seconds]
read_db $::env(BUILD_DIR)/eco_repaired.odb
source flow/load.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
set block [ord::get_db_block]
set repair_figures [eco_read_figures $build_dir/eco_repair.txt]
set input [open $build_dir/eco_nets.txt]
set routed_again [split [string trim [read $input]] "\n"]
close $input

# With eco_route_scope all, every signal net loses its wires and keeps its
# guides (those of the changed nets come from the repair's incremental
# global route), and the level's own route (flow/detail.tcl) runs again
set route_scope held
if {[info exists eco_route_scope]} {
  set route_scope $eco_route_scope
}
if {[info exists ::env(ECO_ROUTE_SCOPE)] && $::env(ECO_ROUTE_SCOPE) ne ""} {
  set route_scope $::env(ECO_ROUTE_SCOPE)
}
if {$route_scope ni {held all}} {
  error "eco_route_scope $route_scope is neither held nor all"
}
if {$route_scope eq "all"} {
  set unwired 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "ECO route: [llength $unguided] nets without guides, such as [lrange $unguided 0 4]"
  }
  set last_pass [lindex $route_detail_iterations end]
  puts "ECO route of every net: $unwired nets unwired, passes 0 to $last_pass"
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $last_pass -verbose 1 \
    -drc_report_iter_step 1
  set route_time [clock seconds]
  set markers [llength [eco_read_markers $build_dir/eco_drc.rpt]]
  file copy -force $build_dir/eco_drc.rpt $build_dir/eco_markers.rpt
  dict set repair_figures access_reroutes 0
  dict set repair_figures route_rounds 1
  dict set repair_figures markers_standing 0
  dict set repair_figures markers_route $markers
  dict set repair_figures markers_after $markers
  check_antennas
  write_db $build_dir/eco.odb
  dict set repair_figures route_s [expr {$route_time - $start_time}]
  eco_write_figures $build_dir/eco_repair.txt $repair_figures
  puts "ECO markers [dict get $repair_figures markers_before] before, $markers after;\
    repair [dict get $repair_figures repair_s] s, detailed route [dict get $repair_figures route_s] s"
  exit
}

# The router's first pass rips up and routes again every regular net, wired
# or not: on tsi_port a tenth of that pass took 11 minutes at four threads.
# Every net that keeps its wires is therefore held as a special net for the
# route, with its shapes copied into special wires and its guides set aside,
# so that the router sees fixed metal and routes only the nets without wires.
# The decoder returns a patch's corners through references, which Tcl cannot
# read, so patches are taken from the wire's own entries: a rectangle opcode
# (14) holding the first offset, then three operands.
proc eco_wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  return $patches
}

proc eco_hold_net {net copy} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set have_point 0
  set patches_read 0
  while {$copy && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set have_point 0
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set extension [expr {$width / 2}]
        if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
        }
        if {$have_point && ($x != $last_x || $y != $last_y)} {
          set half [expr {$width / 2}]
          if {$y == $last_y} {
            lassign [lsort -integer -index 0 [list [list $x $extension] [list $last_x $last_extension]]] low high
            odb::dbSBox_create $swire $layer [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] \
              [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}] NONE
          } else {
            lassign [lsort -integer -index 0 [list [list $y $extension] [list $last_y $last_extension]]] low high
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] \
              [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}] NONE
          }
        }
        set last_x $x
        set last_y $y
        set last_extension $extension
        set have_point 1
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          odb::dbSBox_create $swire [$decoder getTechVia] $last_x $last_y NONE
        } else {
          odb::dbSBox_create $swire [$decoder getVia] $last_x $last_y NONE
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last_extension [expr {$width / 2}]
      } \
      $::odb::dbWireDecoder_RECT {
        if {!$patches_read} {
          set patches [eco_wire_patches $wire]
          set patches_read 1
        }
        set patches [lassign $patches patch]
        lassign $patch x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
          [expr {$last_x + $x2}] [expr {$last_y + $y2}] NONE
      }
  }
  odb::delete_dbWireDecoder $decoder

  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  # The router crashed writing access points back (dbITerm::setAccessPoint)
  # for cell pins on special nets, so the pins are left unconnected meanwhile.
  # A dont_touch net or cell refuses that (ODB-0372 on the top's scan_clk), so
  # the flags are cleared for the route and set again once every net is
  # released (::eco_untouched)
  set iterms [$net getITerms]
  if {[$net isDoNotTouch]} {
    lappend ::eco_untouched $net
    $net setDoNotTouch 0
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend ::eco_untouched $inst
      $inst setDoNotTouch 0
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  # The router removed the wires of special nets (eco.odb kept 482 wired
  # nets of 51,353), so the wire is detached from its net for the route
  $wire detach
  return [list $swire $guides $iterms $wire]
}

proc eco_release_net {net swire guides iterms wire} {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# The router can stop on a pin that has lost its access point (DRT-1231),
# often on a net that the repair did not touch, beside a cell that moved.
# That net is released, its wires removed, and the route starts again.
proc eco_nets_in_message {block message} {
  set nets {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {"'(),.:;}]
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      continue
    }
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Only nets whose guides come within 5 um of a guide of a net to route are
# copied: the others lie beyond any window that the router opens (7 gcells
# of 0.57 um), and without their shapes it takes less memory (a route with
# every net copied was stopped twice for memory at 14 GB)
set bin_size    [expr {2 * [$block getDbUnitsPerMicron]}]
set near_margin [expr {5 * [$block getDbUnitsPerMicron]}]
proc eco_bins {rect margin} {
  set bins {}
  set size $::bin_size
  for {set x [expr {([$rect xMin] - $margin) / $size}]} {$x <= ([$rect xMax] + $margin) / $size} {incr x} {
    for {set y [expr {([$rect yMin] - $margin) / $size}]} {$y <= ([$rect yMax] + $margin) / $size} {incr y} {
      lappend bins $x,$y
    }
  }
  return $bins
}

set near_bins [dict create]
foreach name $routed_again {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    foreach bin [eco_bins [$guide getBox] $near_margin] {
      dict set near_bins $bin 1
    }
  }
}

set held [dict create]
set ::eco_untouched {}
set copied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides [$net getGuides]
  set copy [expr {[llength $guides] == 0}]
  foreach guide $guides {
    foreach bin [eco_bins [$guide getBox] 0] {
      if {[dict exists $near_bins $bin]} {
        set copy 1
        break
      }
    }
    if {$copy} {
      break
    }
  }
  incr copied $copy
  dict set held $net [eco_hold_net $net $copy]
}
puts "ECO nets held for the route [dict size $held], $copied of them copied\
  ([expr {[clock seconds] - $start_time}] s)"

# The held route is small, so it takes more passes than the level's own
# route, whose count is set by the time of a whole route: on tsi_port two
# passes left 11 markers at three places
set detail_iterations [expr {max([lindex $route_detail_iterations end], 4)}]
# ECO_END_ITER bounds one run's passes, as DETAIL_END_ITER does the level's
# route (flow/detail.tcl), so that a held route that stands at a few markers
# still ends and writes its database
if {[info exists ::env(ECO_END_ITER)] && $::env(ECO_END_ITER) ne ""} {
  set detail_iterations $::env(ECO_END_ITER)
}
puts "ECO held route: passes 0 to $detail_iterations"
set access_reroutes {}
set round 0
while 1 {
  incr round
  if {![catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $detail_iterations \
                 -verbose 1} message]} {
    break
  }
  set nets [eco_nets_in_message $block $message]
  if {![string match *DRT-1231* $message] || [llength $nets] == 0 || $round >= 5} {
    error "ECO detailed route stopped: $message"
  }
  foreach net $nets {
    puts "ECO DRT-1231 on [$net getName]: its wires are removed and the route runs again"
    lappend access_reroutes [$net getName]
    if {[dict exists $held $net]} {
      eco_release_net $net {*}[dict get $held $net]
      dict unset held $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
dict for {net entry} $held {
  eco_release_net $net {*}$entry
}
foreach object $::eco_untouched {
  $object setDoNotTouch 1
}
puts "ECO dont_touch set again on [llength $::eco_untouched] nets and cells held for the route"
set route_time [clock seconds]
dict set repair_figures access_reroutes [llength $access_reroutes]
dict set repair_figures route_rounds $round

# The held route reports only markers that touch a routed net. A marker of
# the routed database stands unless one of its nets was routed again, where
# the held route has checked it anew. A check of the whole layout
# (drt::check_drc) was stopped for memory at 16.7 GB on tsi_port and is
# left out.
set rerouted [dict create]
foreach name $routed_again {
  dict set rerouted $name 1
}
foreach name $access_reroutes {
  dict set rerouted $name 1
}
# The markers of the result, standing and new, are written to eco_markers.rpt
# in the router's format, so that a further round can start from eco.odb
set all_markers [open $build_dir/eco_markers.rpt w]
set standing 0
foreach entry [eco_read_marker_entries $build_dir/route_drc.rpt] {
  lassign $entry nets text
  set kept 1
  foreach name $nets {
    if {[dict exists $rerouted $name]} {
      set kept 0
    }
  }
  incr standing $kept
  if {$kept} {
    puts $all_markers $text
  }
}
# A held net's pins are unconnected during the route, so the router also
# reports its wires against its own pins; only markers that touch a routed
# net are counted
set route_new 0
foreach entry [eco_read_marker_entries $build_dir/eco_drc.rpt] {
  lassign $entry nets text
  foreach name $nets {
    if {[dict exists $rerouted $name]} {
      incr route_new
      puts $all_markers $text
      break
    }
  }
}
close $all_markers
dict set repair_figures markers_standing $standing
dict set repair_figures markers_route $route_new
dict set repair_figures markers_after [expr {$standing + $route_new}]
check_antennas

write_db $build_dir/eco.odb

dict set repair_figures route_s [expr {$route_time - $start_time}]
eco_write_figures $build_dir/eco_repair.txt $repair_figures
puts "ECO markers [dict get $repair_figures markers_before] before, [dict get $repair_figures markers_after] after;\
  repair [dict get $repair_figures repair_s] s, detailed route [dict get $repair_figures route_s] s"
