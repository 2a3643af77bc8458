# ============================================================================
# markers_by_cell.tcl: the master of the standard cell under each router
# marker (diagnostic, not a flow stage)
# ============================================================================
#
# DB is a routed database, RPT the router's marker report. OUT gets a line
# per marker (type, layer, centre, master or NONE between cells, MACRO_HALO
# within 3 um of a macro), and OUT.cnt the number of cells of each master.
# Used for section 3 of the run record "Closure, third round: where the
# router's markers come from".

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set bin {}
array set cnt {}
array set area {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set mn [$m getName]
  if {[$m isBlock]} { set mn MACRO }
  regsub {_ASAP7_75t_[LRS]+$} $mn {} mn
  incr cnt($mn)
  set bb [$inst getBBox]
  set x0 [expr {[$bb xMin]/$dbu}]; set x1 [expr {[$bb xMax]/$dbu}]
  set y0 [expr {[$bb yMin]/$dbu}]; set y1 [expr {[$bb yMax]/$dbu}]
  if {$mn eq "MACRO"} { lappend macros [list $x0 $y0 $x1 $y1]; continue }
  for {set bx [expr {int($x0)}]} {$bx <= int($x1)} {incr bx} {
    for {set by [expr {int($y0/0.27)}]} {$by <= int($y1/0.27)} {incr by} {
      lappend bin($bx,$by) [list $x0 $y0 $x1 $y1 $mn]
    }
  }
}
set f [open $::env(RPT)]
set data [read $f]; close $f
set out [open $::env(OUT) w]
set n 0
foreach {all typ x0 y0 x1 y1 lay} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $data] {
  set cx [expr {($x0+$x1)/2}]; set cy [expr {($y0+$y1)/2}]
  set hit NONE
  set k "[expr {int($cx)}],[expr {int($cy/0.27)}]"
  if {[info exists bin($k)]} {
    foreach b $bin($k) {
      lassign $b a0 b0 a1 b1 mn
      if {$cx >= $a0 && $cx <= $a1 && $cy >= $b0 && $cy <= $b1} { set hit $mn; break }
    }
  }
  if {$hit eq "NONE"} {
    foreach mb $macros { lassign $mb a0 b0 a1 b1
      if {$cx >= $a0-3 && $cx <= $a1+3 && $cy >= $b0-3 && $cy <= $b1+3} { set hit MACRO_HALO; break } }
  }
  puts $out "[string map {{ } _} $typ] $lay $cx $cy $hit"
  incr n
}
close $out
set o2 [open $::env(OUT).cnt w]
foreach k [array names cnt] { puts $o2 "$k $cnt($k)" }
close $o2
puts "markers $n"
