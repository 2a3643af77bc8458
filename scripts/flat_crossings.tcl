# ============================================================================
# flat_crossings.tcl: clock crossing and raw reset bounds, flat
# ============================================================================

source scripts/flat_load.tcl

set bound_ps 800.0
set lanes    {0 1 2 3}

# Worst path of a bound, as slack, data delay and endpoint
proc bound_path {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Bounds by clock pair and by reset
# ----------------------------------------------------------------------------

set pairs {}
foreach instance $partitions {
  regexp {(\d+)$} $instance -> port
  foreach lane $lanes {
    lappend pairs rx_to_core p${port}_rx${lane}_clk core_clk
    lappend pairs core_to_rx core_clk p${port}_rx${lane}_clk
  }
  lappend pairs core_to_tx core_clk p${port}_tx_clk
  lappend pairs tx_to_core p${port}_tx_clk core_clk
}

set report $work_dir/crossings_${mode}_$corner.rpt
set handle [open $report w]
puts $handle [format "%-12s %-14s %-14s %10s  %s" class from to slack_ps endpoint]

set classes [dict create]
set unbounded {}
foreach {class from to} $pairs {
  set found [bound_path -from [get_clocks $from] -to [get_clocks $to]]
  if {$found eq ""} {
    lappend unbounded "$from to $to"
    continue
  }
  lassign $found slack endpoint
  puts $handle [format "%-12s %-14s %-14s %10.1f  %s" $class $from $to $slack $endpoint]
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 1]} {
    dict set classes $class [list "$from to $to" $slack]
  }
}

set resets [lsort [lmap port [get_ports {core_rst_n ctl_rst_n p*_rx*_rst_n p*_tx_rst_n}] {get_full_name $port}]]
foreach reset $resets {
  set found [bound_path -from [get_ports $reset]]
  if {$found eq ""} {
    lappend unbounded $reset
    continue
  }
  lassign $found slack endpoint
  puts $handle [format "%-12s %-14s %-14s %10.1f  %s" raw_reset $reset - $slack $endpoint]
  if {![dict exists $classes raw_reset] || $slack < [lindex [dict get $classes raw_reset] 1]} {
    dict set classes raw_reset [list $reset $slack]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

verdict bounded [expr {[llength $unbounded] == 0}] \
  "[llength $unbounded] clock pairs or resets without a timed path [lrange $unbounded 0 3]"
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst slack
  verdict ${class}_$corner [expr {$slack >= 0.0}] \
    [format "worst slack %.1f ps against the %.0f ps bound (%s)" $slack $bound_ps $worst]
}

puts "Crossings: $report"
finish
