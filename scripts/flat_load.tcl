# ============================================================================
# flat_load.tcl: both levels' netlists and parasitics in one corner
# ============================================================================

set mode       [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set top_out    [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/tsi_top"}]
set port_out   [expr {[info exists ::env(PORT_OUT)] ? $::env(PORT_OUT) : "build/signoff/tsi_port"}]
set work_dir   [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks"}]
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

set inputs [list \
  $top_out/layout/final.v  $top_out/parasitics/$corner.spef \
  $port_out/layout/final.v $port_out/parasitics/$corner.spef \
  constraints/tsi_top.$mode.sdc]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL input: $input is missing"
    exit 1
  }
}
if {$corner ni {SS FF TT}} {
  puts "FAIL input: corner $corner is not SS, FF or TT"
  exit 1
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work_dir/liberty

# The kit's clock gates carry a when condition on CLK to GCLK that stops the
# clock edge once SE or ENA is held at 1, which leaves the gated registers
# untimed in shift mode. A run-time copy drops that condition.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] {
      read_liberty $file
    }
  }
  set kit_seq $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set own_seq $work_dir/liberty/[file tail $kit_seq]
  set handle [open $kit_seq]
  set text [read $handle]
  close $handle
  # Sessions that run side by side share the copy, so it is renamed into place
  set handle [open $own_seq.[pid] w]
  puts -nonewline $handle [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $handle
  file rename -force $own_seq.[pid] $own_seq
  read_liberty $own_seq
}

# The register files have one typical view for every corner
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is read as a module, never as its abstract's Liberty, so that
# its registers are timed where they stand
read_verilog $port_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design tsi_top

set found [llength [get_cells $partitions]]
if {$found != [llength $partitions]} {
  puts "FAIL input: $found of [llength $partitions] partition instances linked"
  exit 1
}
if {[llength [get_lib_cells -quiet */tsi_port]]} {
  puts "FAIL input: tsi_port linked as a Liberty cell"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The top's SDC adds the partitions' crossings and derates when flat is set
set flat 1
set ::clock_tree_built 1
source constraints/tsi_top.$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics go after the SDC, whose loads are otherwise timed wrongly
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_level_spef $top_out/parasitics/$corner.spef
foreach instance $partitions {
  read_level_spef $port_out/parasitics/$corner.spef -path $instance
}

# A test case may alter the design in memory before the checks
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# ----------------------------------------------------------------------------
# Verdicts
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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  if {$failed || $passed == 0} {
    exit 1
  }
  exit 0
}
