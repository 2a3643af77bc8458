# ============================================================================
# check_channels.tcl: partition utilization and top channel widths
# ============================================================================

set target_utilisation 52.0
set utilisation_margin 2.0
set channel_max_um     12.0
set partition_master   tsi_port
set partition_count    8

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  puts "FAIL input: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL input: $::env(DB) holds no block"
  exit 1
}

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
    puts "VERDICT $name PASS $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
    puts "VERDICT $name FAIL $detail"
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ============================================================================
# Port partition
# ============================================================================

if {[$block getName] eq $partition_master} {

  # Cells that the flow adds (taps, end caps, fill, decap, port and repair
  # buffers, tree buffers) are left out, so that the figure is the netlist's
  # own share of the outline, as the plan sizes it. Synthesis names its cells
  # _N_ or by their register, scan lockups keep their own names.
  set netlist_area 0.0
  set added_area   0.0
  set macro_area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
              || [$master isFiller]} {
      continue
    } elseif {[regexp {^_\d+_$|[$.]|^scan_lockup_} $name]} {
      set netlist_area [expr {$netlist_area + $area}]
    } else {
      set added_area [expr {$added_area + $area}]
    }
  }
  set utilisation [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
  set total [expr {100.0 * ($netlist_area + $added_area + $macro_area) / $core_area}]
  verdict partition_utilisation [expr {abs($utilisation - $target_utilisation) <= $utilisation_margin}] \
    [format "netlist cells and macros %.1f%% of the core (%.0f + %.0f um2 over %.0f um2), target %.0f%% within %.0f points; with added cells %.1f%%" \
      $utilisation $netlist_area $macro_area $core_area $target_utilisation $utilisation_margin $total]

# ============================================================================
# Top
# ============================================================================

} else {

  # Channels run between neighbours in a row and from each partition to the
  # die edges beside it; the middle band between the rows is no channel
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend boxes [concat [box_um [$inst getBBox]] [list [$inst getName]]]
    }
  }
  verdict partitions [expr {[llength $boxes] == $partition_count}] \
    "[llength $boxes] instances of $partition_master, expected $partition_count"

  set middle [expr {($die_y0 + $die_y1) / 2.0}]
  set rows [dict create north {} south {}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict lappend rows [expr {$y0 >= $middle ? "north" : "south"}] $box
  }

  set widths {}
  set wide {}
  dict for {row members} $rows {
    set members [lsort -real -index 0 $members]
    if {[llength $members] == 0} {
      continue
    }
    set previous_x1 $die_x0
    set previous_name "west edge"
    foreach box $members {
      lassign $box x0 y0 x1 y1 name
      lappend widths [list [expr {$x0 - $previous_x1}] "$previous_name to $name"]
      set previous_x1 $x1
      set previous_name $name
      if {$row eq "north"} {
        lappend widths [list [expr {$die_y1 - $y1}] "$name to north edge"]
      } else {
        lappend widths [list [expr {$y0 - $die_y0}] "$name to south edge"]
      }
    }
    lappend widths [list [expr {$die_x1 - $previous_x1}] "$previous_name to east edge"]
  }

  set widest 0.0
  set narrowest 1e9
  foreach entry $widths {
    lassign $entry width where
    set widest [expr {max($widest, $width)}]
    set narrowest [expr {min($narrowest, $width)}]
    if {$width > $channel_max_um + 0.001} {
      lappend wide [format "%s %.2f um" $where $width]
    }
    if {$width < -0.001} {
      lappend wide [format "%s overlaps by %.2f um" $where [expr {-$width}]]
    }
  }
  verdict channel_width [expr {[llength $widths] > 0 && [llength $wide] == 0}] \
    [format "%d channels from %.2f to %.2f um, at most %.1f um; over: %s" \
      [llength $widths] $narrowest $widest $channel_max_um [expr {[llength $wide] ? [join $wide {, }] : "none"}]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
