# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement and clock
# ============================================================================

set scan_block  [ord::get_db_block]
set scan_chains 4

proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Clock root of a net: the first cell upstream that is neither a buffer nor a
# clock gate, which is the test clock mux, or an input port
proc scan_clock_root {net} {
  global scan_root_cache
  set key [$net getName]
  if {[info exists scan_root_cache($key)]} {
    return $scan_root_cache($key)
  }
  set root ""
  set inversions 0
  set trace $net
  while {$root eq ""} {
    set driver [scan_driver $trace]
    if {$driver eq "NULL"} {
      error "clock net [$trace getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set trace [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      if {[string match INV* $cell]} {
        incr inversions
      }
      set trace [[[$driver getInst] findITerm A] getNet]
    } else {
      set root [$trace getName]
    }
  }
  if {$inversions % 2} {
    error "clock net $key is inverted from $root"
  }
  set scan_root_cache($key) $root
  return $root
}

proc scan_reaches_port {net port depth} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  if {[string match *dbBTerm* $driver]} {
    return [expr {[$driver getName] eq $port}]
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[scan_reaches_port [$iterm getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Removes cells left without a load once the chain has taken their output
proc scan_drop_dangling {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [scan_loads $net] > 0} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [scan_driver $net]
    if {[scan_loads $net] > 0} {
      continue
    }
    if {[string match *dbITerm* $driver]} {
      scan_drop_dangling [$driver getInst]
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and their clock roots
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    error "[$inst getName]: [[$inst getMaster] getName] is not a rising-edge scan flop"
  }
}
if {[llength $scan_flops] == 0} {
  error "no scan flops: flow/scan_replace.tcl has not run"
}

array unset scan_root_cache
set domain_of [dict create]
foreach flop $scan_flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "[$flop getName] has no clock"
  }
  dict set domain_of $flop [scan_clock_root $clock_net]
}

# Every root must pass scan_clk in shift mode
foreach root [lsort -unique [dict values $domain_of]] {
  if {$root eq "scan_clk"} {
    continue
  }
  set root_net [$scan_block findNet $root]
  if {$root_net eq "NULL" || ![scan_reaches_port $root_net scan_clk 4]} {
    error "clock root $root does not select scan_clk"
  }
}

# ----------------------------------------------------------------------------
# Units: single flops, and synchronizer stages kept in order
# ----------------------------------------------------------------------------

# Flop that drives a flop's D through buffers and inverters only
proc scan_source_flop {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {![string match *dbITerm* $driver]} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $cell]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Pins that a flop's output reaches through buffers and inverters, scan
# pins left out
proc scan_fanout {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm port]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin ni {SI SE}} {
        lappend found [list $inst $pin]
      }
    }
  }
  return $found
}

proc scan_domain {flop} {
  global domain_of
  if {![dict exists $domain_of $flop]} {
    dict set domain_of $flop [scan_clock_root [[$flop findITerm CLK] getNet]]
  }
  return [dict get $domain_of $flop]
}

# A first stage takes D straight from a flop on another clock. Its stages
# are stitched first to last, so no chain ends on a first stage and no
# stage but the last feeds a flop outside its own synchronizer.
set first_stage [dict create]
set successor [dict create]
foreach flop $scan_flops {
  set source [scan_source_flop $flop]
  if {$source eq ""} {
    continue
  }
  if {[scan_domain $source] ne [scan_domain $flop]} {
    dict set first_stage $flop 1
  } elseif {[string match SDFH* [[$source getMaster] getName]]} {
    dict lappend successor $source $flop
  }
}

set grouped [dict create]
set units {}
dict for {flop -} $first_stage {
  set members [list $flop]
  set stage $flop
  while {[llength $members] < 4 && [dict exists $successor $stage]} {
    set next [dict get $successor $stage]
    set fanout [scan_fanout $stage]
    if {[llength $next] != 1 || [llength $fanout] != 1 || [lindex $fanout 0] ne [list $next D] ||
        [dict exists $grouped $next] || [dict exists $first_stage $next]} {
      break
    }
    lappend members $next
    set stage $next
  }
  foreach member $members {
    dict set grouped $member 1
  }
  lappend units $members
}
foreach flop $scan_flops {
  if {![dict exists $grouped $flop]} {
    lappend units [list $flop]
  }
}

# Units by clock root, each with its first flop's place
set by_domain [dict create]
foreach members $units {
  lassign [[lindex $members 0] getLocation] x y
  dict lappend by_domain [dict get $domain_of [lindex $members 0]] \
    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members]
}

# ----------------------------------------------------------------------------
# Order: serpentine bands in each clock
# ----------------------------------------------------------------------------

# Band height sqrt(3 * area / flops) balances the run along a band against
# the jump between bands for evenly spread flops.
proc scan_serpentine {entries from_top from_right scale} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ($x1 - $x0 + 1.0) * ($y1 - $y0 + 1.0))}]
  set band [expr {max(0.27, sqrt($scale * $area / [llength $entries]))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set row [expr {int(($from_top ? $y1 - $y : $y - $y0) / $band)}]
    set along [expr {($row % 2) ^ $from_right ? -$x : $x}]
    lappend keyed [list $row $along $entry]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set scan_band_scale 3.0
set variants [dict create]
set sizes [dict create]
dict for {domain entries} $by_domain {
  foreach from_top {0 1} {
    foreach from_right {0 1} {
      dict lappend variants $domain [scan_serpentine $entries $from_top $from_right $scan_band_scale]
    }
  }
  dict set sizes $domain 0
  foreach entry $entries {
    dict incr sizes $domain [llength [lindex $entry 2]]
  }
}

# Chains start and end on the main clock (core_clk), so the hop into the next
# block or out of the level is an ordinary core_clk path, balanced through
# the hierarchy, and needs no lockup latch.
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
set start_box [[$scan_block findBTerm "scan_in\[0\]"] getBBox]
set start [list [ord::dbu_to_microns [$start_box xMin]] [ord::dbu_to_microns [$start_box yMin]]]
set main_order {}
foreach option [dict get $variants $main_domain] {
  if {$main_order eq "" || [scan_distance [lindex $option 0] $start] < [scan_distance [lindex $main_order 0] $start]} {
    set main_order $option
  }
}

# ----------------------------------------------------------------------------
# Split into chains of equal length
# ----------------------------------------------------------------------------

set total [llength $scan_flops]
set targets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend targets [expr {round(($chain + 1) * double($total) / $scan_chains) - round($chain * double($total) / $scan_chains)}]
}

# Each other clock goes whole into the chain that passes nearest to it
set main_chain {}
set count 0
foreach entry $main_order {
  lappend main_chain [expr {min($scan_chains - 1, $count * $scan_chains / [dict get $sizes $main_domain])}]
  incr count [llength [lindex $entry 2]]
}
set assigned [lrepeat $scan_chains 0]
set inserts [dict create]
foreach {domain size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
  if {$domain eq $main_domain} {
    continue
  }
  set entries [dict get $by_domain $domain]
  set centre [list [::tcl::mathop::/ [::tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 0}]] [llength $entries]] \
                   [::tcl::mathop::/ [::tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 1}]] [llength $entries]]]
  set nearest 0
  set index 0
  foreach entry $main_order {
    if {[scan_distance $entry $centre] < [scan_distance [lindex $main_order $nearest] $centre]} {
      set nearest $index
    }
    incr index
  }
  set chain [lindex $main_chain $nearest]
  if {[lindex $assigned $chain] + $size > [lindex $targets $chain] - 8} {
    set room [lmap target $targets used $assigned {expr {$target - $used}}]
    set chain [lsearch -exact $room [tcl::mathfunc::max {*}$room]]
    if {[lindex $assigned $chain] + $size > [lindex $targets $chain] - 8} {
      error "clock $domain ($size flops) does not fit in one chain"
    }
  }
  lset assigned $chain [expr {[lindex $assigned $chain] + $size}]
  dict lappend inserts $chain $domain
}

# Main clock cut by count, never behind a lone synchronizer first stage
set chain_entries [dict create]
set chain 0
set count 0
set limit [expr {[lindex $targets 0] - [lindex $assigned 0]}]
set last ""
foreach entry $main_order {
  if {$chain < $scan_chains - 1 && $count >= $limit && ![dict exists $first_stage $last]} {
    incr chain
    incr limit [expr {[lindex $targets $chain] - [lindex $assigned $chain]}]
  }
  dict lappend chain_entries $chain $entry
  incr count [llength [lindex $entry 2]]
  set last [lindex $entry 2 end]
}

# Other clocks go in between two main units where the detour is shortest
set domain_order [list $main_domain]
dict for {chain domains} $inserts {
  foreach domain $domains {
    set entries [dict get $chain_entries $chain]
    set best ""
    set best_cost 1e30
    foreach option [dict get $variants $domain] {
      set first [lindex $option 0]
      set final [lindex $option end]
      for {set index 1} {$index < [llength $entries]} {incr index} {
        set before [lindex $entries [expr {$index - 1}] 2 end]
        set after [lindex $entries $index 2 0]
        if {[dict get $domain_of $before] ne $main_domain || [dict get $domain_of $after] ne $main_domain} {
          continue
        }
        set cost [expr {[scan_distance [lindex $entries [expr {$index - 1}]] $first] +
                        [scan_distance $final [lindex $entries $index]] -
                        [scan_distance [lindex $entries [expr {$index - 1}]] [lindex $entries $index]]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $option]
        }
      }
    }
    if {$best eq ""} {
      error "no place in chain $chain for clock $domain"
    }
    lassign $best index option
    dict set chain_entries $chain [linsert $entries $index {*}$option]
    lappend domain_order $domain
  }
}

set chain_units [dict create]
dict for {chain entries} $chain_entries {
  foreach entry $entries {
    dict lappend chain_units $chain {*}[lindex $entry 2]
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A chain starts at scan_in, or at the scan_out pin of a hardened block that
# already drives the port, so the level's own flops follow the blocks.
proc scan_chain_source {chain} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set trace [$out_port getNet]
  while {$trace ne "NULL"} {
    set driver [scan_driver $trace]
    if {![string match *dbITerm* $driver]} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set net [odb::dbNet_create $block "scan_segment_in\[$chain\]"]
      set old [$driver getNet]
      $driver disconnect
      $driver connect $net
      if {[scan_loads $old] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      return $net
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    set trace [[[$driver getInst] findITerm A] getNet]
  }
  return [[$block findBTerm "scan_in\[$chain\]"] getNet]
}

# The port moves onto the last flop's output, and its old driver (a tie or a
# feedthrough buffer) goes once nothing else reads it
proc scan_drive_output {chain net} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {![[$inst getMaster] isBlock]} {
      scan_drop_dangling $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Low-transparent latch on the launching flop's clock: the next flop sees the
# data half a cycle late, which covers any skew between the two trees.
proc scan_lockup {name flop data_net output_net} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output_net
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set sources [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set sources $chain [scan_chain_source $chain]
}

set chain_lockups [dict create]
set chain_wire [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [dict get $sources $chain]
  set previous ""
  set lockups {}
  set wire 0
  foreach flop [dict get $chain_units $chain] {
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set name "scan_lockup_${chain}_[llength $lockups]"
      set latch_net [odb::dbNet_create $scan_block ${name}_q]
      lappend lockups [scan_lockup $name $previous $net $latch_net]
      set net $latch_net
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }

  scan_drive_output $chain $net
  dict set chain_lockups $chain $lockups
  dict set chain_wire $chain [ord::dbu_to_microns $wire]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [dict get $chain_units $chain]
  incr stitched [llength $members]
  set last [lindex $members end]
  if {[dict exists $first_stage $last]} {
    error "chain $chain ends on synchronizer first stage [$last getName]"
  }
}
if {$stitched != $total} {
  error "$stitched of $total scan flops stitched"
}
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    error "[$flop getName] still loops SI to QN"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set scan_report $::env(BUILD_DIR)/scan_chains.txt
set report [open $scan_report w]
set lockup_total 0
dict for {chain lockups} $chain_lockups {
  incr lockup_total [llength $lockups]
}
puts $report [format "%-14s %s" level   [$scan_block getName]]
puts $report [format "%-14s %d" chains  $scan_chains]
puts $report [format "%-14s %d" flops   $total]
puts $report [format "%-14s %d" lockups $lockup_total]
puts $report [format "%-14s %d" synchronizers [dict size $first_stage]]
puts $report [format "%-14s %s" clocks  [join $domain_order " "]]
puts $report ""
puts $report [format "%-6s %-7s %-8s %-9s %-22s %s" chain length lockups wire_um from to]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set source [dict get $sources $chain]
  set from [expr {[llength [$source getBTerms]] ? [[lindex [$source getBTerms] 0] getName] : [$source getName]}]
  puts $report [format "%-6d %-7d %-8d %-9.0f %-22s %s" $chain [llength [dict get $chain_units $chain]] \
    [llength [dict get $chain_lockups $chain]] [dict get $chain_wire $chain] $from "scan_out\[$chain\]"]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $report ""
  puts $report "chain $chain"
  set position 0
  set previous ""
  set lockups [dict get $chain_lockups $chain]
  set next_lockup 0
  foreach flop [dict get $chain_units $chain] {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set latch [lindex $lockups $next_lockup]
      puts $report [format "  %-6s %-6s %s %s" - lockup [$latch getName] [dict get $domain_of $previous]]
      incr next_lockup
    }
    incr position
    set kind [expr {[dict exists $first_stage $flop] ? "sync" : "flop"}]
    puts $report [format "  %-6d %-6s %s %s" $position $kind [$flop getName] [dict get $domain_of $flop]]
    set previous $flop
  }
}
close $report

puts [format "SCAN %d flops in %d chains (%s), %d lockup latches, report %s" $total $scan_chains \
  [join [lmap chain [dict keys $chain_units] {llength [dict get $chain_units $chain]}] " "] \
  $lockup_total $scan_report]
