# ============================================================================
# gray_bus.tcl: Gray pointer bus delay and spread, flat
# ============================================================================

source scripts/flat_load.tcl

set bus_count    128
set bus_width    7
set max_delay_ps 800.0
set spread_ps    150.0

# ----------------------------------------------------------------------------
# First synchronizer stages
# ----------------------------------------------------------------------------

# Synthesis names both stages of a tsi_sync after its chain and may name the
# launch register after the synchronizer's input, so a flop counts as a first
# stage only where its data comes from another clock
set candidates {}
foreach cell [get_cells -quiet {u_port*/*u_sync_wr_gray.* u_port*/*u_sync_rd_gray.*}] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $pin]} {
    lappend candidates $pin
  }
}

set buses [dict create]
set unclocked {}
foreach pin $candidates {
  set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$end eq ""} {
    continue
  }
  set capture [get_full_name [get_property $end endpoint_clock]]
  set launch [get_full_name [get_property $end startpoint_clock]]
  if {$capture eq $launch} {
    continue
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![regexp {^(u_port\d)/(.*\.u_sync_(?:wr|rd)_gray)\.} $endpoint -> instance sync]} {
    continue
  }
  set points [get_property $end points]
  set startpoint [get_full_name [get_property [lindex $points 0] pin]]
  regsub {/[^/]+$} $startpoint {} launch_register

  # The SDC's bound ignores clock latency, but a path point's arrival still
  # holds the launch clock's latency (u_port5's tx lane 2, bit 0, at SS on
  # port 5 and top 5: 819.9 ps at the first stage, where the bound's own
  # report counts 90.4 ps from the launch register's clock pin). The delay is
  # therefore the arrival less the launch register's clock arrival; the
  # spread across bits is taken on the arrivals themselves, so that the
  # launch registers' clock skew counts in it.
  set arrival [get_property [lindex $points end] arrival]
  set launch_clock_pin [get_pins -quiet $launch_register/CLK]
  if {[llength $launch_clock_pin] == 0} {
    lappend unclocked $launch_register
    continue
  }
  set latency [get_property $launch_clock_pin arrival_max_rise]
  dict lappend buses "$instance/$sync" [list $endpoint [expr {$arrival - $latency}] $arrival $launch $capture]
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

set report $work_dir/gray_bus_${mode}_$corner.rpt
set handle [open $report w]
puts $handle [format "%-64s %-12s %-12s %5s %10s %10s" bus launch capture bits delay_ps spread_ps]

set narrow {}
set slow {}
set spread {}
set worst_delay 0.0
set worst_spread 0.0
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set delays [lmap bit $bits {lindex $bit 1}]
  set arrivals [lmap bit $bits {lindex $bit 2}]
  set longest [tcl::mathfunc::max {*}$delays]
  set width [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set worst_delay [expr {max($worst_delay, $longest)}]
  set worst_spread [expr {max($worst_spread, $width)}]
  lassign [lindex $bits 0] endpoint delay arrival launch capture
  puts $handle [format "%-64s %-12s %-12s %5d %10.1f %10.1f" $bus $launch $capture [llength $bits] $longest $width]
  if {[llength $bits] != $bus_width} {
    lappend narrow "$bus [llength $bits] bits"
  }
  if {$longest > $max_delay_ps} {
    lappend slow [format "%s %.1f ps" $bus $longest]
  }
  if {$width > $spread_ps} {
    lappend spread [format "%s %.1f ps" $bus $width]
  }
}
close $handle

set per_instance {}
foreach instance $partitions {
  lappend per_instance [llength [lsearch -all -glob [dict keys $buses] $instance/*]]
}
set detail "[dict size $buses] buses found (by instance: [join $per_instance { }]), $bus_count expected"
if {[llength $narrow]} {
  append detail ", [llength $narrow] not $bus_width bits wide: [join [lrange $narrow 0 3] {, }]"
}
if {[llength $unclocked]} {
  append detail ", [llength $unclocked] launch registers without CLK: [join [lrange $unclocked 0 3] {, }]"
}
verdict buses_${mode}_$corner [expr {[dict size $buses] >= $bus_count && [llength $narrow] == 0 && [llength $unclocked] == 0}] $detail
verdict delay_${mode}_$corner [expr {[dict size $buses] > 0 && [llength $slow] == 0}] \
  [format "worst %.1f ps from launch register to first stage, at most %.0f ps; over: %s" \
    $worst_delay $max_delay_ps [expr {[llength $slow] ? [join [lrange $slow 0 7] {, }] : "none"}]]
verdict spread_${mode}_$corner [expr {[dict size $buses] > 0 && [llength $spread] == 0}] \
  [format "worst %.1f ps across the bits of a bus, at most %.0f ps; over: %s" \
    $worst_spread $spread_ps [expr {[llength $spread] ? "[llength $spread] buses, [join [lrange $spread 0 7] {, }]" : "none"}]]

puts "Buses: $report"
finish
