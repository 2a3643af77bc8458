# ============================================================================
# ir_breakdown.tcl: supply network of one level for the drop breakdown
# ============================================================================

set db_file    [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set power_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : ""}]
set out_dir    [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/ir_breakdown"}]
set sources    [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : ""}]
set supply     [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.7}]
set point_size [expr {[info exists ::env(POINT_SIZE)] ? $::env(POINT_SIZE) : 0.4}]
set rails      {VDD VSS}

# Power added to each instance of a master, in watts (the sign-off
# configuration's macro_mw, and each partition at its own workload run)
set added_power [expr {[info exists ::env(ADDED_POWER)] ? $::env(ADDED_POWER) \
  : "fakeregfile_64x64 1.5e-3 fakeregfile_128x64 2.0e-3"}]

# Sheet and cut resistances of the kit, in ohms, as sign-off applies them
set resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
}

foreach {name file} [list database $db_file power $power_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "FAIL input: no $name file ($file)"
    exit 1
  }
}
file mkdir $out_dir

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set handle [open $power_file]
gets $handle
set total 0.0
set matched 0
set missing 0
set missing_power 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {[dict exists $added_power $master]} {
    set watts [expr {$watts + [dict get $added_power $master]}]
  }
  if {![dict exists $instances $name]} {
    incr missing
    set missing_power [expr {$missing_power + $watts}]
    continue
  }
  set inst [dict get $instances $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  dict unset instances $name
  set total [expr {$total + $watts}]
  incr matched
}
close $handle

# Instances that the table lacks take their master's fixed power, such as a
# partition placed at the top, or none. The network writer needs a figure
# for every instance.
set unlisted 0
dict for {name inst} $instances {
  set master [[$inst getMaster] getName]
  set watts 0.0
  if {[dict exists $added_power $master]} {
    set watts [dict get $added_power $master]
    incr matched
  } else {
    incr unlisted
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "NOTE power: %.2f mW on %d instances, %d instances without power;\
  %d table rows (%.3f mW) match no instance" \
  [expr {1e3 * $total}] $matched $unlisted $missing [expr {1e3 * $missing_power}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Without a sources file the block pins feed each rail. With one, each point
# of the [power] table becomes a small square source. Squares of 0.4 um read
# top 5 at 9.30% and 9.93%, against sign-off's 9.34% and 9.71%. Squares of the
# strap's width (1.6 um) take in nearby via nodes and read 8.68% on VDD.
proc read_points {file rail} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "sources.$rail" $text]
  if {$start < 0} {
    return {}
  }
  set text [string range $text [expr {$start + 1}] end]
  set end [string first "sources." $text]
  if {$end >= 0} {
    set text [string range $text 0 $end]
  }
  return [regexp -all -inline {\[\s*"[^"]+"\s*,\s*[-0-9.]+\s*,\s*[-0-9.]+\s*\]} $text]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach rail $rails {
  set options {}
  if {$sources ne ""} {
    set points [read_points $sources $rail]
    if {[llength $points] == 0} {
      puts "FAIL input: no $rail sources in $sources"
      exit 1
    }
    set vsrc $out_dir/$rail.vsrc
    set handle [open $vsrc w]
    foreach point $points {
      regexp {\[\s*"[^"]+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $point -> x y
      puts $handle [format "%.3f,%.3f,%.3f,%.4f" $x $y $point_size [expr {$rail eq "VDD" ? $supply : 0.0}]]
    }
    close $handle
    set options [list -vsrc $vsrc]
    puts "NOTE sources: [llength $points] $rail points of $point_size um"
  }

  if {[catch {
    analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv {*}$options
    write_pg_spice -net $rail {*}$options $out_dir/$rail.sp
  } message]} {
    puts "FAIL $rail: $message"
    incr failed
    continue
  }
  puts "NOTE $rail: network in $out_dir/$rail.sp"
}
exit [expr {$failed ? 1 : 0}]
