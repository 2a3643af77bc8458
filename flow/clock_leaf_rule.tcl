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
# seventh_round.rst, section 3). The rule is taken off every net that drives
# a register's clock pin; the tree's inner nets keep it.
proc clock_leaf_default_rule {} {
  set cleared 0
  set pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      $net setNonDefaultRule NULL
      incr cleared
      incr pins $registers
    }
  }
  puts "CTS default rule on $cleared clock nets into $pins register pins"
  return $cleared
}
