# ============================================================================
# clock_balance.tcl: delay early gated branches to the free tree
# ============================================================================

# The tree builder balances the branches behind clock gates against the free
# registers only coarsely: at the partition they came out up to 60 ps early.
# Each early gate gets buffers ahead of its clock pin until its registers'
# mean latency at the slow corner is within half a buffer of the free ones'.

set balance_buffer  BUFx2_ASAP7_75t_$vt_tag
set balance_rounds  5
set balance_step_ps 12.0

# The clock gate that feeds a register clock pin, through the tree's buffers
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match clk* [$inst getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set balance_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]

  # Mean slow-corner latency of each gate's registers and of the free ones
  set groups [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {![dict exists $corners $synth_corner]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set gate [clock_gate_of $iterm]
      set key [expr {$gate eq "" ? "free" : [$gate getName]}]
      dict lappend groups $clock $key [expr {[dict get $corners $synth_corner] * 1e12}]
    }
  }

  set inserted 0
  dict for {clock members} $groups {
    if {![dict exists $members free]} {
      continue
    }
    set target [median [dict get $members free]]
    dict for {gate values} $members {
      if {$gate eq "free"} {
        continue
      }
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $values]}]
      if {$target - $mean < $balance_step_ps / 2} {
        continue
      }
      # A buffer between the gate's clock pin and its net, built in the database
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      set source [$clock_pin getNet]
      incr balance_count
      set net [odb::dbNet_create $block clock_balance_net_$balance_count]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clock_balance_$balance_count]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      incr inserted
    }
  }
  puts "BALANCE round $round inserted $inserted"
  if {$inserted == 0} {
    break
  }
}
puts "BALANCE buffers $balance_count"
