# ============================================================================
# clock_tree.tcl: insertion delay and skew through the hierarchy
# ============================================================================

source scripts/flat_load.tcl

set core_insertion_ps 600.0
set core_skew_ps      100.0
set lane_insertion_ps 350.0
set lane_skew_ps      80.0
set lanes             {0 1 2 3}

# Arrival of a clock's rising edge where a net enters a level: the earliest
# cell input that the net feeds on that level
proc entry_arrival {net_name} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Latest rising-edge arrival at every register clock pin of a clock, by level
proc register_arrivals {clock} {
  set found [dict create]
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_port\d)/} $name -> instance] ? $instance : "top"}]
    dict lappend found $level [get_property $pin arrival_max_rise]
  }
  return $found
}

set report $work_dir/clock_tree_${mode}_$corner.rpt
set handle [open $report w]
puts $handle [format "%-14s %-8s %8s %12s %12s %10s" clock level sinks entry_ps insertion_ps skew_ps]

# ----------------------------------------------------------------------------
# core_clk over the top and all partitions
# ----------------------------------------------------------------------------

set entry [entry_arrival core_clk]
set arrivals [register_arrivals core_clk]
set all {}
foreach level [concat top $partitions] {
  set values [expr {[dict exists $arrivals $level] ? [dict get $arrivals $level] : {}}]
  if {[llength $values]} {
    puts $handle [format "%-14s %-8s %8d %12.1f %12.1f %10.1f" core_clk $level [llength $values] $entry \
      [expr {[tcl::mathfunc::max {*}$values] - $entry}] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  lappend all {*}$values
}
set levels_found [dict size $arrivals]
if {$entry eq "" || [llength $all] == 0 || $levels_found != [llength $partitions] + 1} {
  verdict core_clk_$corner 0 "core_clk reaches registers on $levels_found of [expr {[llength $partitions] + 1}] levels"
} else {
  set insertion [expr {[tcl::mathfunc::max {*}$all] - $entry}]
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  verdict core_clk_insertion_$corner [expr {$insertion <= $core_insertion_ps}] \
    [format "%.1f ps from the top pin over %d registers, at most %.0f ps" $insertion [llength $all] $core_insertion_ps]
  verdict core_clk_skew_$corner [expr {$skew <= $core_skew_ps}] \
    [format "%.1f ps over the top and all partitions, at most %.0f ps" $skew $core_skew_ps]
}

# ----------------------------------------------------------------------------
# Lane and tx clocks from the partition pin
# ----------------------------------------------------------------------------

set checked 0
set long {}
set skewed {}
set worst_insertion 0.0
set worst_skew 0.0
foreach instance $partitions {
  regexp {(\d+)$} $instance -> port
  set clocks {}
  foreach lane $lanes {
    lappend clocks p${port}_rx${lane}_clk $instance/rx${lane}_clk
  }
  lappend clocks p${port}_tx_clk $instance/tx_clk
  foreach {clock pin_net} $clocks {
    set entry [entry_arrival $pin_net]
    set arrivals [register_arrivals $clock]
    set values [expr {[dict exists $arrivals $instance] ? [dict get $arrivals $instance] : {}}]
    if {$entry eq "" || [llength $values] == 0} {
      lappend long "$clock has no registers or no entry"
      continue
    }
    incr checked
    set insertion [expr {[tcl::mathfunc::max {*}$values] - $entry}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts $handle [format "%-14s %-8s %8d %12.1f %12.1f %10.1f" $clock $instance [llength $values] $entry $insertion $skew]
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    if {$insertion > $lane_insertion_ps} {
      lappend long [format "%s %.1f ps" $clock $insertion]
    }
    if {$skew > $lane_skew_ps} {
      lappend skewed [format "%s %.1f ps" $clock $skew]
    }
  }
}
close $handle

set expected [expr {[llength $partitions] * ([llength $lanes] + 1)}]
verdict lane_clock_insertion_$corner [expr {$checked == $expected && [llength $long] == 0}] \
  [format "%d of %d clocks, worst %.1f ps from the partition pin, at most %.0f ps; over: %s" \
    $checked $expected $worst_insertion $lane_insertion_ps [expr {[llength $long] ? "[llength $long], [join [lrange $long 0 5] {, }]" : "none"}]]
verdict lane_clock_skew_$corner [expr {$checked == $expected && [llength $skewed] == 0}] \
  [format "worst %.1f ps, at most %.0f ps; over: %s" \
    $worst_skew $lane_skew_ps [expr {[llength $skewed] ? "[llength $skewed], [join [lrange $skewed 0 5] {, }]" : "none"}]]

puts "Clocks: $report"
finish
