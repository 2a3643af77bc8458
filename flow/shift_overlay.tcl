# ============================================================================
# shift_overlay.tcl: scan shift mode beside the functional one, for repair
# ============================================================================

# The flow repairs in one session with scan_en and test_mode free, on the
# functional SDC, which gives scan_clk no clock (and holds it low at the top).
# Shift paths therefore had no hold repair at all: top 7 at its global route
# read shift hold -803.8 ps on 2,369 endpoints at SS in the shift SDC. The
# overlay adds what shift mode times to that session, read from
# constraints/LEVEL.shift.sdc itself so that the two cannot drift apart:
#   - scan_clk's clock and uncertainties;
#   - the data ports' delays against scan_clk, each with -add_delay beside
#     the functional ones;
#   - scan_clk physically exclusive with every functional clock, since the
#     test clock muxes pass one or the other;
#   - the proved hold cut of the scan flops' D pins (make scan-select),
#     from registers, as in the shift SDC, and only where scan_clk captures,
#     so that functional hold on those pins and shift hold from the input
#     ports stay timed. Cut from scan_clk instead, it took the ports' paths
#     too, and port 7's global route read shift hold -133.7 ps on 451 such
#     endpoints (rx3_data into the lane aligner) after a repair that saw
#     none.
# Case analysis, derates, drivers, loads and resets of the shift SDC are the
# functional SDC's already, or belong to sign-off's shift mode alone.
proc flow_shift_overlay {} {
  set path constraints/$::level.shift.sdc
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input

  # The top's functional SDC holds scan_clk low, which must end before the
  # port delays measure scan_clk's mean arrival; removing no case is no error
  unset_case_analysis [get_ports scan_clk]

  set counts [dict create clock 0 uncertainty 0 ports 0 delay 0]
  # A command may run over several lines ending in a backslash
  set command ""
  foreach line $lines {
    append command $line
    if {[string index $command end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    set text [string trim $command]
    set command ""
    if {[regexp {^create_clock\s.*-name\s+scan_clk\s} $text]} {
      dict incr counts clock
    } elseif {[regexp {^set_clock_uncertainty\s.*scan_clk} $text]} {
      dict incr counts uncertainty
    } elseif {[regexp {^set\s+(data_inputs|core_inputs|data_outputs|outside)\s} $text]} {
      dict incr counts ports
    } elseif {[regexp {^(set_input_delay|set_output_delay)\s+(.*)$} $text -> verb rest]} {
      set text "$verb -add_delay $rest"
      dict incr counts delay
    } else {
      continue
    }
    uplevel #0 $text
  }
  # The shift SDC's known shape; anything else means that it changed and the
  # overlay must be read again
  set expected [dict create clock 1 uncertainty 2 ports 3 delay 4]
  if {$::level eq "tsi_port"} {
    set expected [dict create clock 1 uncertainty 2 ports 4 delay 6]
  }
  dict for {key count} $expected {
    if {[dict get $counts $key] != $count} {
      error "shift overlay: $path gave [dict get $counts $key] lines of kind $key, expected $count"
    }
  }

  set functional [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] scan_clk]
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks $functional]

  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
  if {[llength $scan_flops]} {
    set_false_path -hold -from [all_registers] -through [get_pins -of_objects $scan_flops -filter "name == D"] \
      -to [get_clocks scan_clk]
  }
  puts "SHIFT overlay: scan_clk with [dict get $counts delay] port delays beside [llength $functional] functional clocks, [llength $scan_flops] scan flops' D hold cut"
}
