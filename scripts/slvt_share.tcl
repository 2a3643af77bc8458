# ============================================================================
# slvt_share.tcl: SLVT share of standard cells in a database
# ============================================================================

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tsi_port"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/place.odb"}]
set limit    32.0

read_db $database
set block [ord::get_db_block]

# A test case may swap cells in memory before the count
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# ----------------------------------------------------------------------------
# Count by threshold flavour
# ----------------------------------------------------------------------------

set counts [dict create SL 0 L 0 R 0 other 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    lappend others [$master getName]
  }
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts other]}]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "SLVT %-10s %s"   database $database]
puts [format "SLVT %-10s %d"   cells    $cells]
puts [format "SLVT %-10s %d"   lvt      [dict get $counts L]]
puts [format "SLVT %-10s %d"   rvt      [dict get $counts R]]
puts [format "SLVT %-10s %d"   slvt     [dict get $counts SL]]
puts [format "SLVT %-10s %d %s" other   [dict get $counts other] [lrange [lsort -unique $others] 0 4]]
puts [format "SLVT %-10s %.2f%% (at most %.0f%%)" share $share $limit]

set figure [format "%.2f%% of %d cells, %d of no known flavour, at most %.0f%%" $share $cells [dict get $counts other] $limit]
if {$cells == 0 || [dict get $counts other] > 0 || $share > $limit} {
  puts "SLVT FAIL"
  puts "VERDICT slvt_share_$level FAIL $figure"
  puts "0 passed, 1 failed"
  exit 1
}
puts "SLVT PASS"
puts "VERDICT slvt_share_$level PASS $figure"
puts "1 passed, 0 failed"
