# ============================================================================
# flat_timing.tcl: setup and hold across both levels
# ============================================================================

source scripts/flat_load.tcl

# ----------------------------------------------------------------------------
# Annotation and clocking
# ----------------------------------------------------------------------------

# Drivers of dangling nets (unused macro outputs and inputs) carry no
# parasitics and load nothing, so they are left out of the count
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr dangling
  }
}
set detail "[llength $unannotated] loaded nets without parasitics, $dangling dangling drivers left out"
if {[llength $unannotated]} {
  append detail ": [join [lrange $unannotated 0 4] {, }]"
}
verdict parasitics_${mode}_$corner [expr {[llength $unannotated] == 0}] $detail

# Every partition must contribute clocked registers, or the link lost it
set clocked [dict create]
foreach pin [get_pins -quiet [all_registers -clock [all_clocks] -clock_pins -edge_triggered]] {
  if {[regexp {^(u_port\d)/} [get_full_name $pin] -> instance]} {
    dict incr clocked $instance
  } else {
    dict incr clocked top
  }
}
set counts {}
set missing {}
foreach instance [concat top $partitions] {
  set count [expr {[dict exists $clocked $instance] ? [dict get $clocked $instance] : 0}]
  lappend counts "$instance $count"
  if {$count == 0} {
    lappend missing $instance
  }
}
verdict registers_${mode}_$corner [expr {[llength $missing] == 0}] "register clock pins by level: [join $counts {, }]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report $work_dir/flat_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $report

foreach {check side} {setup -max hold -min} {
  set worst [sta::worst_slack $side]
  set total [sta::total_negative_slack $side]
  if {![string is double -strict $worst] || $worst > 1e20} {
    verdict input_${check}_${mode}_$corner 0 "no constrained path"
    continue
  }
  # Slacks come in the Liberty's unit, ps
  set worst_ps $worst
  set total_ps $total
  verdict ${check}_${mode}_$corner [expr {$worst >= 0.0}] \
    [format "WNS %.1f ps, TNS %.1f ps" $worst_ps $total_ps]
}

puts "Worst paths: $report"
finish
