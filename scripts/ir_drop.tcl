# ============================================================================
# ir_drop.tcl: static IR drop of each level and of both together
# ============================================================================

set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set activity   [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]
set work_dir   [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks"}]
set bump_pitch [expr {[info exists ::env(BUMP_PITCH)] ? $::env(BUMP_PITCH) : 40.0}]
set bump_size  16.0
set rails      {VDD VSS}
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# Shares of the 2.5% per rail, in percent of the supply
set share_pct  [dict create tsi_port 1.0 tsi_top 1.5]
set total_pct  2.5

# Macro power that the specification assumes, in watts
set macro_power [dict create fakeregfile_64x64 1.5e-3 fakeregfile_128x64 2.0e-3]

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  puts "FAIL input: no database (DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}])"
  exit 1
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Design and power
# ----------------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $share_pct $level]} {
  puts "FAIL input: $::env(DB) holds $level, neither tsi_port nor tsi_top"
  exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# The top reads the partition's timing view for its pins only; its power is
# set below from the partition's own result
if {$level eq "tsi_top"} {
  set port_view [expr {[info exists ::env(PORT_LIB)] ? $::env(PORT_LIB) : "build/tsi_port/tsi_port_SS.lib"}]
  read_liberty $port_view
}

read_sdc constraints/$level.func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021); these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# No workload activity is read here: inputs toggle at the given rate and the
# timer propagates it, so the cell power is an estimate
set_power_activity -input -activity $activity

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

if {$level eq "tsi_top"} {
  set partition_file $work_dir/ir_drop_tsi_port.txt
  if {![file readable $partition_file]} {
    puts "FAIL input: $partition_file missing, run the partition first"
    exit 1
  }
  set handle [open $partition_file]
  set partition_result [read $handle]
  close $handle
  foreach instance $partitions {
    set_pdnsim_inst_power -inst $instance -power [dict get $partition_result power_w]
  }
}

# A test case may alter the design in memory before the analysis
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# Supply of each corner, as the kit's voltage_map gives it
set supply [dict get {TT 0.70 SS 0.63 FF 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The partition's power at the top counts its macros at the assumed figure
# in place of their typical view's own
sta::with_output_to_variable power_report { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_power]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_macro_power]} {
  puts "FAIL input: power report not read"
  exit 1
}
set assumed_macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set assumed_macro_power [expr {$assumed_macro_power + [dict get $macro_power $master]}]
  }
}
set cell_power [expr {$liberty_power - $liberty_macro_power + $assumed_macro_power}]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The top is fed at bump sites on a square pitch over the die, VDD and VSS on
# alternate sites. A site feeds a rail only where the rail's top strap runs
# under it, so sites over the keep-out fall away.
proc top_layer_boxes {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set boxes {}
  set top 0
  set top_name ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {$level > $top} {
        set top $level
        set top_name [$layer getName]
        set boxes {}
      }
      if {$level == $top} {
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return [list $top_name $boxes]
}

set sources [dict create]
if {$level eq "tsi_top"} {
  set die [$block getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set columns [expr {int(floor($die_x1 / $bump_pitch))}]
  set rows    [expr {int(floor($die_y1 / $bump_pitch))}]
  set x0 [expr {($die_x1 - ($columns - 1) * $bump_pitch) / 2.0}]
  set y0 [expr {($die_y1 - ($rows - 1) * $bump_pitch) / 2.0}]
  # The same sites as points on the straps, for the sign-off [power] table
  set toml [open $work_dir/ir_drop_sources.toml w]
  foreach rail $rails {
    lassign [top_layer_boxes $rail] layer boxes
    set file $work_dir/ir_drop_bumps_$rail.vsrc
    set handle [open $file w]
    set count 0
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        if {(($column + $row) % 2 == 0) != ($rail eq "VDD")} {
          continue
        }
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set half [expr {$bump_size / 2.0}]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x + $half && $bx1 > $x - $half && $by0 < $y + $half && $by1 > $y - $half} {
            puts $handle [format "%.3f,%.3f,%.3f,%.4f" $x $y $bump_size [expr {$rail eq "VDD" ? $supply : 0.0}]]
            incr count
            if {$bx1 - $bx0 < $by1 - $by0} {
              set point_x [expr {($bx0 + $bx1) / 2.0}]
              set point_y [expr {min(max($y, $by0), $by1)}]
            } else {
              set point_x [expr {min(max($x, $bx0), $bx1)}]
              set point_y [expr {($by0 + $by1) / 2.0}]
            }
            lappend points [format {["%s", %.3f, %.3f]} $layer $point_x $point_y]
            break
          }
        }
      }
    }
    close $handle
    puts $toml "sources.$rail = \[[join $points {, }]\]"
    dict set sources $rail [list -vsrc $file]
    puts "NOTE bumps: $count $rail sites of [expr {$columns * $rows}] on a $bump_pitch um pitch"
    if {$count == 0} {
      puts "FAIL input: no bump site lands on a $rail strap"
      exit 1
    }
  }
  close $toml
} else {
  # The partition is fed over its block pins, where the top's straps land
  foreach rail $rails {
    dict set sources $rail {}
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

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

# Worst drop over every instance terminal of the rail, overall and by the
# instances whose names are given
proc terminal_drops {file rail supply instances} {
  set worst 0.0
  set by_instance [dict create]
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set voltage [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    set instance [lindex $fields 0]
    if {$instance in $instances} {
      set previous [expr {[dict exists $by_instance $instance] ? [dict get $by_instance $instance] : 0.0}]
      dict set by_instance $instance [expr {max($previous, $drop)}]
    }
  }
  close $handle
  return [list $worst $by_instance]
}

set result [dict create power_w $cell_power supply_v $supply]
foreach rail $rails {
  set voltages $work_dir/ir_drop_${level}_$rail.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $rail -voltage_file $voltages {*}[dict get $sources $rail]} message]} {
    verdict ${level}_$rail 0 "analysis stopped: $message"
    continue
  }
  if {![file readable $voltages]} {
    verdict ${level}_$rail 0 "no voltage file written"
    continue
  }
  lassign [terminal_drops $voltages $rail $supply $partitions] worst by_instance
  set worst_pct [expr {100.0 * $worst / $supply}]
  dict set result ${rail}_pct $worst_pct
  verdict ${level}_$rail [expr {$worst_pct <= [dict get $share_pct $level]}] \
    [format "worst %.2f mV, %.3f%% of %.3f V, share %.1f%%" [expr {1e3 * $worst}] $worst_pct $supply [dict get $share_pct $level]]

  # The partition's own drop adds to the top's drop at its pins
  if {$level eq "tsi_top"} {
    set partition_pct [dict get $partition_result ${rail}_pct]
    set worst_sum 0.0
    set worst_instance none
    foreach instance $partitions {
      if {![dict exists $by_instance $instance]} {
        verdict levels_$rail 0 "$instance has no $rail terminal in the analysis"
        set worst_instance missing
        break
      }
      set sum [expr {100.0 * [dict get $by_instance $instance] / $supply + $partition_pct}]
      if {$sum > $worst_sum} {
        set worst_sum $sum
        set worst_instance $instance
      }
    }
    if {$worst_instance ne "missing"} {
      verdict levels_$rail [expr {$worst_sum <= $total_pct}] \
        [format "top at %s's pins plus partition %.3f%%: %.3f%% of %.1f%%" $worst_instance $partition_pct $worst_sum $total_pct]
    }
  }
}

set handle [open $work_dir/ir_drop_$level.txt w]
puts $handle $result
close $handle
puts [format "NOTE power: %.2f mW of cells and macros at %s, input activity %s" [expr {1e3 * $cell_power}] $corner $activity]

puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
