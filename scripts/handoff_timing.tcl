# ============================================================================
# handoff_timing.tcl: worst slack of a hand-off netlist in OpenSTA
# ============================================================================

set mode      $::env(MODE)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc       $::env(SDC)
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 1.0}]

foreach input [list $netlist $spef $sdc] {
  if {![file readable $input]} {
    puts "FAIL input: $input is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Cell views and netlist
# ----------------------------------------------------------------------------

# The flow's own loader reads the kit's views and, at the top, the partition's
# Liberty from BUILD_ROOT. Its thread and message commands have other names here.
proc set_thread_count {count} {
  sta::set_thread_count $count
}
proc suppress_message {tool id} {
  suppress_msg $id
}
set ::flow_corners {SS FF}
source flow/load.tcl

read_verilog $netlist
link_design $design_top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Same order as the finish stage: the SDC picks its reference registers before
# the parasitics are read
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  puts "NOTE sdc: $::env(SDC_OUT) written from $sdc"
}

# A test case may alter the design in memory before the figures
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# ----------------------------------------------------------------------------
# Worst slack against a reference
# ----------------------------------------------------------------------------

# Worst slack of one check in a flow report: the least slack over its groups
proc report_worst {file} {
  if {![file readable $file]} {
    return ""
  }
  set worst ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+(-?[0-9.]+)\s+slack\s} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $handle
  return $worst
}

# Figures written by an earlier session: lines of SLACK mode corner check value
set expected [dict create]
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  if {![file readable $::env(REFERENCE)]} {
    puts "FAIL input: reference $::env(REFERENCE) is missing"
    exit 1
  }
  set handle [open $::env(REFERENCE)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+)} $line -> ref_mode corner check value] && $ref_mode eq $mode} {
      dict lappend expected "$corner $check" [list $value $::env(REFERENCE)]
    }
  }
  close $handle
}

# The flow's own final reports are of the func mode
if {[info exists ::env(FLOW_REPORTS)] && $::env(FLOW_REPORTS) ne "" && $mode eq "func"} {
  foreach corner $::flow_corners {
    foreach check {setup hold} {
      set file $::env(FLOW_REPORTS)/final_${check}_$corner.rpt
      set value [report_worst $file]
      if {$value eq ""} {
        puts "FAIL input: no slack in $file"
        exit 1
      }
      dict lappend expected "$corner $check" [list $value $file]
    }
  }
}

set passed 0
set failed 0
foreach corner $::flow_corners {
  foreach {check side} {setup -max hold -min} {
    set worst [sta::worst_slack $side -scene $corner]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
      puts "FAIL ${check}_${mode}_$corner: no constrained path"
      incr failed
      continue
    }
    puts [format "SLACK %s %s %s %.2f" $mode $corner $check $worst]
    if {![dict exists $expected "$corner $check"]} {
      continue
    }
    foreach reference [dict get $expected "$corner $check"] {
      lassign $reference value source
      set difference [expr {$worst - $value}]
      set detail [format "%.2f ps, %.2f ps in %s, difference %+.2f ps, tolerance %.1f ps" \
        $worst $value $source $difference $tolerance]
      if {abs($difference) <= $tolerance} {
        puts "PASS ${check}_${mode}_$corner: $detail"
        incr passed
      } else {
        puts "FAIL ${check}_${mode}_$corner: $detail"
        incr failed
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Slack at the boundary, by interface
# ----------------------------------------------------------------------------

set interfaces [dict get {
  tsi_port {
    rx_data  {rx*_data*}
    slip     {rx*_slip}
    tx_data  {tx*_data*}
    core_in  {rr_* eg_slot eg_frame eg_mfas* eg_page eg_next_page cfg_req cfg_we cfg_addr* cfg_wdata*}
    core_out {bw_* rq_* eg_tx_fill* eg_tx_run cfg_ack cfg_rdata* irq}
    scan_in  {scan_in*}
    scan_out {scan_out*}
  }
  tsi_top {
    rx_data  {p*_rx*_data*}
    slip     {p*_rx*_slip}
    tx_data  {p*_tx*_data*}
    axi_in   {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
    axi_out  {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
    scan_in  {scan_in*}
    scan_out {scan_out*}
  }
} $level]

foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  set direction [expr {[string match *_out $interface] || $interface in {slip tx_data} ? "-to" : "-from"}]
  foreach corner $::flow_corners {
    set figures {}
    foreach side {max min} {
      set path [lindex [find_timing_paths $direction $ports -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      lappend figures [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    }
    puts [format "BOUNDARY %s %s %-8s %5d ports setup %s hold %s" $mode $corner $interface [llength $ports] {*}$figures]
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
