# ============================================================================
# scan_chain_skipped.tcl: stitched netlist with one flop bypassed
# ============================================================================

# The hundredth flop fed straight from another scan flop takes that flop's
# scan input instead, so its chain is one flop short
set block [ord::get_db_block]
set inner 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set driver ""
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [incr inner] < 100} {
    continue
  }
  $scan_input disconnect
  $scan_input connect [[$driver findITerm SI] getNet]
  puts "CASE [$inst getName] now bypasses [$driver getName]"
  break
}
