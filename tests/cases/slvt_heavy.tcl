# ============================================================================
# slvt_heavy.tcl: cells swapped to SLVT past the limit
# ============================================================================

# Swap LVT and RVT cells to their SLVT twins until 40% of them are SLVT
set db     [ord::get_db]
set block  [ord::get_db_block]
set logic  {}
set slvt   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } else {
    lappend logic $inst
  }
}

set target [expr {int(0.40 * ($slvt + [llength $logic]))}]
foreach inst $logic {
  if {$slvt >= $target} {
    break
  }
  set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "SLVT case: $slvt cells on SLVT masters"
