# ============================================================================
# clock_sink_slew.tcl: clock nets judged by the slew at their sinks
# ============================================================================

# The tree stage upsizes a clock buffer by the slew at its own output, which
# passes a net whose wire is the cause. In top 12 the net that fed bank 3's
# register-file clock buffers, driven 35 um from its 24 sinks, read 41 ps at
# its driver and 106 ps at its far sinks at SS (placement parasitics), 226 ps
# after global route.
#
# A net over the bar gets one remedy a pass, each at most once: its driver
# moved to the sinks' centre, then upsized, then, for a leaf net, its sinks
# split into groups of the count within the span behind a buffer each. Top
# 13 split first and added a stage where a move would have done (two split
# buffers on seven clock paths, tap 0's plain registers 39 ps behind its
# gated ones), so the split comes last and a group of one stays on the net.
# Nets whose driver the trunk placed (FIRM or LOCKED) or holds (dont_touch),
# and nets into the partitions, are left as designed and only counted.

proc sink_slew_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sink_slew_value {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1.0}]
}

proc sink_slew_of {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sink_slew_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    set slew [sink_slew_value $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Clock nets over the bar, as {net worst_slew worst_pin held}
proc sink_slew_nets {bar_ps} {
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [sink_slew_of $net] worst worst_pin
    if {$worst <= $bar_ps} {
      continue
    }
    set driver [$net getFirstOutput]
    set held [expr {$driver eq "NULL" || [$net isDoNotTouch]}]
    if {!$held} {
      set driver_inst [$driver getInst]
      set held [expr {[$driver_inst isDoNotTouch] || [$driver_inst getPlacementStatus] in {FIRM LOCKED}}]
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::partitions} {
        set held 1
      }
    }
    lappend over [list $net $worst $worst_pin $held]
  }
  return $over
}

# Pin centres, in database units
proc sink_slew_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# A leaf net drives registers, register files or their clock buffers
proc sink_slew_leaf {sinks} {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sram_clk_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_sink_slew_repair {bar_ps count span_um {passes 4}} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set upsize [list BUFx4_ASAP7_75t_$::vt_tag BUFx8_ASAP7_75t_$::vt_tag BUFx12_ASAP7_75t_$::vt_tag \
    BUFx16f_ASAP7_75t_$::vt_tag BUFx24_ASAP7_75t_$::vt_tag]
  set done [dict create]
  set counts [dict create moved 0 upsized 0 split 0]
  set serial 0

  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set over [sink_slew_nets $bar_ps]
    set free [lsearch -all -inline -index 3 $over 0]
    puts [format "CLOCKSLEW pass %d: %d clock nets over %.0f ps at their sinks, %d of them held" \
      $pass [llength $over] $bar_ps [expr {[llength $over] - [llength $free]}]]
    set changed 0
    foreach entry $free {
      lassign $entry net worst worst_pin
      set name [$net getName]
      set driver_inst [[$net getFirstOutput] getInst]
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
      set actions [expr {[dict exists $done $name] ? [dict get $done $name] : {}}]

      # Move
      lassign [sink_slew_centre $sinks] x y
      set box [$driver_inst getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {"move" ni $actions && ![string match ICG* $master] &&
          abs($x - $driver_x) + abs($y - $driver_y) > $span / 5} {
        $driver_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $driver_inst setPlacementStatus PLACED
        dict lappend done $name move
        dict incr counts moved
        incr changed
        puts [format "CLOCKSLEW move %s %.1f ps, driver %s" $name $worst [$driver_inst getName]]
        continue
      }

      # Upsize
      set index [lsearch $upsize $master]
      if {"upsize" ni $actions && $index >= 0 && $index < [llength $upsize] - 1} {
        $driver_inst swapMaster [[ord::get_db] findMaster [lindex $upsize [expr {$index + 1}]]]
        dict lappend done $name upsize
        dict incr counts upsized
        incr changed
        puts [format "CLOCKSLEW upsize %s %.1f ps, driver %s to %s" $name $worst [$driver_inst getName] \
          [lindex $upsize [expr {$index + 1}]]]
        continue
      }

      # Split, once, for leaf nets only; a group of one stays on the net
      if {"split" in $actions || ![sink_slew_leaf $sinks]} {
        continue
      }
      set groups [gate_split $sinks $count $span]
      if {[llength $groups] < 2} {
        continue
      }
      set cell [expr {[string match BUF* $master] ? $master : "BUFx8_ASAP7_75t_$::vt_tag"}]
      set buffers 0
      foreach group $groups {
        if {[llength $group] < 2} {
          continue
        }
        incr serial
        incr buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_slew_$serial]
        set output [odb::dbNet_create $block clock_slew_${serial}_net]
        $output setSigType CLOCK
        dict set done [$output getName] {move upsize split}
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        lassign [sink_slew_centre $group] group_x group_y
        $buffer setLocation [expr {int($group_x)}] [expr {int($group_y)}]
        $buffer setPlacementStatus PLACED
      }
      dict lappend done $name split
      if {$buffers} {
        dict incr counts split
        incr changed
        puts [format "CLOCKSLEW split %s %.1f ps into %d groups behind %s" $name $worst $buffers $cell]
      }
    }
    if {$changed == 0} {
      break
    }
    detailed_placement
  }

  estimate_parasitics -placement
  set over [sink_slew_nets $bar_ps]
  puts [format "CLOCKSLEW repaired: %d drivers moved, %d upsized, %d nets split; %d nets over %.0f ps left, %d of them held" \
    [dict get $counts moved] [dict get $counts upsized] [dict get $counts split] [llength $over] $bar_ps \
    [llength [lsearch -all -inline -index 3 $over 1]]]
  sink_slew_list left $over
}

# Every net over the bar, free ones first
proc sink_slew_list {label over} {
  set sorted [lsort -real -decreasing -index 1 $over]
  foreach entry [concat [lsearch -all -inline -index 3 $sorted 0] [lsearch -all -inline -index 3 $sorted 1]] {
    lassign $entry net worst worst_pin held
    puts [format "CLOCKSLEW %s %-50s %6.1f ps at %s%s" $label [$net getName] $worst $worst_pin [expr {$held ? " (held)" : ""}]]
  }
}

# The report reads placement parasitics at the clock tree and the global
# route's after it (design review R24: inner nets read up to 2.1 times as
# much after global route)
proc clock_sink_slew_report {bar_ps label {parasitics placement}} {
  estimate_parasitics -$parasitics
  set over [sink_slew_nets $bar_ps]
  puts [format "CLOCKSLEW %s: %d clock nets over %.0f ps at their sinks, %d of them held" \
    $label [llength $over] $bar_ps [llength [lsearch -all -inline -index 3 $over 1]]]
  sink_slew_list $label $over
}
