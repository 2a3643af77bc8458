# ============================================================================
# clock_leaf_rule.tcl: clock nets into registers keep the default rule
# ============================================================================

# The tree builder gives its nets a non-default rule of double spacing on M2
# to M6. Where a clock gate drives its registers directly (flow/cts.tcl,
# gate_remove_buffer), the gate's net keeps that rule down to the registers'
# pins, among the scan flip-flops' own M2: port 9 had 1,446 such nets on
# 7,310 register pins (port 5, whose leaves were the builder's buffers,
# none). In a 12 x 10 um window of port 9's global route, routed alone at one
# thread, the first three detailed passes left 239, 37 and 34 markers in 17
# minutes with the rule and 68, 10 and 4 in under 3 minutes without it (runs/
# seventh_round.rst, section 3). The rule is taken off the nets into
# register clock pins; the tree's inner nets keep it.
# A net is cleared only when every load is a clock pin of a register, latch
# or register file; a net that also feeds a gate or a buffer keeps the rule
# and is listed. On port 9's and top 11's trees no net was mixed, so this
# clears the same 1,446 and 863 nets as the earlier test of any register
# input.
proc clock_leaf_default_rule {} {
  set cleared 0
  set pins 0
  set mixed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set registers 0
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && [$iterm isClocked]} {
        incr registers
      } elseif {[$master isBlock] && $pin in {rclk wclk}} {
        incr registers
      } else {
        lappend others "[[$iterm getInst] getName]/$pin"
      }
    }
    if {$registers == 0} {
      continue
    }
    if {[llength $others] > 0} {
      incr mixed
      puts "CTS rule kept on [$net getName]: $registers clock pins and [llength $others] other loads, such as [lindex $others 0]"
      continue
    }
    $net setNonDefaultRule NULL
    incr cleared
    incr pins $registers
  }
  puts "CTS default rule on $cleared clock nets into $pins register pins; $mixed mixed nets keep the rule"
  return $cleared
}
