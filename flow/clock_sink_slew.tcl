# ============================================================================
# clock_sink_slew.tcl: clock nets judged by the slew at their sinks
# ============================================================================

# The tree stage upsizes a clock buffer by the slew at its own output, which
# misses a net whose wire is the cause: in top 12 the leaf net of tap 2's
# plain tree, driven 35 um south of its 24 sinks spread over 70 um, read
# 106 ps at its far sinks at SS with placement parasitics (41 ps at the
# driver) and 226 ps with the global route's, which put bank 3's register
# file clocks 50 to 110 ps behind their registers (hold -44.6 ps at FF).
# Each clock net whose worst sink slew at the slow corner is over the bar is
# mended, in this order:
#   1. sinks spread wider than the span, or more than the count: split into
#      groups of at most the count within the span, each behind a new buffer
#      of the driver's cell at the group's centre, all fed by the net (a net
#      is split once: its new buffers are not split again, so that no path
#      gains more than one stage);
#   2. a driver more than a fifth of the span from its sinks' centre: moved
#      there (its input net grows instead, which has fewer loads);
#   3. otherwise the driver is upsized.
# Nets that are held (dont_touch: the trunk and partition branches), nets
# driven by a port, and nets into partitions are left as designed and only
# counted. Called before the balance, which then pads what the changes made
# early; the count after the balance is reported by clock_sink_slew_report.

proc sink_slew_of {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Clock nets with a cell as driver, as {net worst_slew worst_pin held}
proc sink_slew_nets {bar_ps} {
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [sink_slew_of $net] worst worst_pin
    if {$worst <= $bar_ps} {
      continue
    }
    set held [expr {[$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::partitions} {
        set held 1
      }
    }
    lappend over [list $net $worst $worst_pin $held]
  }
  return $over
}

proc sink_slew_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [sink_slew_inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc sink_slew_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_sink_slew_repair {bar_ps count span_um {passes 4}} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set upsize [list BUFx4_ASAP7_75t_$::vt_tag BUFx8_ASAP7_75t_$::vt_tag BUFx12_ASAP7_75t_$::vt_tag \
    BUFx16f_ASAP7_75t_$::vt_tag BUFx24_ASAP7_75t_$::vt_tag]
  set split_count 0
  set moved 0
  set upsized 0
  set serial 0
  set split_nets [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set over [sink_slew_nets $bar_ps]
    set free [lsearch -all -inline -index 3 $over 0]
    puts [format "CLOCKSLEW pass %d: %d clock nets over %.0f ps at their sinks, %d of them held" \
      $pass [llength $over] $bar_ps [expr {[llength $over] - [llength $free]}]]
    if {[llength $free] == 0} {
      break
    }
    set changed 0
    foreach entry $free {
      lassign $entry net worst worst_pin
      set driver [$net getFirstOutput]
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 0} {
        continue
      }
      set groups [list $sinks]
      if {![dict exists $split_nets [$net getName]]} {
        set groups [gate_split $sinks $count $span]
      }
      if {[llength $groups] > 1} {
        dict set split_nets [$net getName] 1
        # A buffer of the driver's cell at each group's centre; a clock gate
        # drives groups through its tree's own buffer
        set cell [expr {[string match BUF* $master] ? $master : "BUFx8_ASAP7_75t_$::vt_tag"}]
        foreach group $groups {
          incr serial
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_slew_$serial]
          set output [odb::dbNet_create $block clock_slew_${serial}_net]
          dict set split_nets [$output getName] 1
          $output setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
          }
          lassign [sink_slew_centre $group] x y
          $buffer setLocation [expr {int($x)}] [expr {int($y)}]
          $buffer setPlacementStatus PLACED
        }
        incr split_count
        incr changed
        continue
      }
      lassign [sink_slew_centre $sinks] x y
      lassign [sink_slew_inst_centre $driver_inst] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $span / 5 && ![string match ICG* $master]} {
        $driver_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $driver_inst setPlacementStatus PLACED
        incr moved
        incr changed
        continue
      }
      set index [lsearch $upsize $master]
      if {$index >= 0 && $index < [llength $upsize] - 1} {
        $driver_inst swapMaster [[ord::get_db] findMaster [lindex $upsize [expr {$index + 1}]]]
        incr upsized
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set over [sink_slew_nets $bar_ps]
  puts [format "CLOCKSLEW repaired: %d nets split, %d drivers moved, %d upsized; %d nets over %.0f ps left, %d of them held" \
    $split_count $moved $upsized [llength $over] $bar_ps [llength [lsearch -all -inline -index 3 $over 1]]]
  sink_slew_list left $over
}

# Every free net over the bar, then the ten worst held ones
proc sink_slew_list {label over} {
  set sorted [lsort -real -decreasing -index 1 $over]
  set held_nets [lsearch -all -inline -index 3 $sorted 1]
  foreach entry [concat [lsearch -all -inline -index 3 $sorted 0] [lrange $held_nets 0 9]] {
    lassign $entry net worst worst_pin held
    puts [format "CLOCKSLEW %s %-50s %6.1f ps at %s%s" $label [$net getName] $worst $worst_pin [expr {$held ? " (held)" : ""}]]
  }
}

proc clock_sink_slew_report {bar_ps label} {
  estimate_parasitics -placement
  set over [sink_slew_nets $bar_ps]
  puts [format "CLOCKSLEW %s: %d clock nets over %.0f ps at their sinks, %d of them held" \
    $label [llength $over] $bar_ps [llength [lsearch -all -inline -index 3 $over 1]]]
  sink_slew_list $label $over
}
