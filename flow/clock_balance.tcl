# ============================================================================
# clock_balance.tcl: tree balance by measured arrival
# ============================================================================

# After the tree is legalised, each node of a clock's tree (buffer, clock
# gate) is delayed by the amount that its whole subtree is early against the
# latest register, less what its ancestors were given, so the padding sits
# as high in the tree as it can. Arrivals are measured again after each
# legalisation. A buffer of the chain is counted at 30 ps, a little more
# than it takes unloaded, so that each round falls short of the target
# rather than past it. The tree builder's own balance stops at the clock
# gates: it left the partition's gated registers up to 100 ps behind the
# free ones, and padding each leaf instead took about 3,000 buffers.

set balance_buffer        BUFx2_ASAP7_75t_$vt_tag
set balance_rounds        4
set balance_step_ps       30.0
set balance_window_ps     15.0
set balance_pin_window_ps 30.0
set balance_chain_max     6

proc balance_input_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Latest slow-corner arrival below every tree node and register clock pin,
# and each one's parent
proc balance_tree {clocks} {
  set ::balance_submax [dict create]
  set ::balance_parent [dict create]
  set ::balance_sinks {}
  set ::balance_pins [dict create]
  set pins {}
  foreach clock $clocks {
    lappend pins {*}[get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]]
  }
  set ::balance_unclocked 0
  foreach pin [lsort -unique $pins] {
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    # A pin that no clock edge reaches in this mode reads zero
    if {$arrival <= 0.0} {
      if {[incr ::balance_unclocked] <= 3} {
        puts "BALANCE unclocked [get_full_name $pin]"
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    # A partition's clock pin is no register: its own tree follows, and the
    # trunk balances it
    if {[[[$iterm getInst] getMaster] getName] in $::partitions} {
      continue
    }
    lappend ::balance_sinks $arrival
    # A register file's clock pin (30 fF with its wire) is no load for the
    # chain's small buffer, so it is balanced with its leaf only
    set child ""
    if {![[$iterm getInst] isBlock]} {
      set child "pin:[get_full_name $pin]"
      dict set ::balance_submax $child $arrival
      dict set ::balance_pins $child $iterm
    }
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        break
      }
      set inst [[$net getFirstOutput] getInst]
      set name [$inst getName]
      if {$child ne ""} {
        dict set ::balance_parent $child $name
      }
      if {![dict exists $::balance_submax $name] || [dict get $::balance_submax $name] < $arrival} {
        dict set ::balance_submax $name $arrival
      }
      set iterm [balance_input_pin $inst]
      if {$iterm eq "NULL"} {
        break
      }
      set child $name
    }
  }
}

proc balance_report {clock label} {
  set values $::balance_sinks
  if {[llength $values]} {
    puts [format "BALANCE %s %s sinks %d unclocked %d min_ps %.1f max_ps %.1f skew_ps %.1f" [join $clock +] $label \
      [llength $values] $::balance_unclocked \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# Padding given to a node and to all its ancestors, in ps
proc balance_above {name} {
  set total 0.0
  while {[dict exists $::balance_parent $name]} {
    set name [dict get $::balance_parent $name]
    if {[dict exists $::balance_given $name]} {
      set total [expr {$total + [dict get $::balance_given $name]}]
    }
  }
  return $total
}

proc balance_depth {name} {
  set depth 0
  while {[dict exists $::balance_parent $name]} {
    set name [dict get $::balance_parent $name]
    incr depth
  }
  return $depth
}

# The test clock mux passes scan_clk too, whose late arrival would hide the
# functional clock's own
set balance_test_mode [get_ports -quiet test_mode]
if {[llength $balance_test_mode]} {
  set_case_analysis 0 $balance_test_mode
}

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_buffer]
set balance_count 0

# Each group of clocks is balanced to one target, its latest register
foreach clock $balance_clocks {
  estimate_parasitics -placement
  balance_tree $clock
  if {![llength $::balance_sinks]} {
    continue
  }
  balance_report $clock before
  # The target is the first measurement's: taken again each round, it
  # followed the latest register as legalisation moved it, and in port 6
  # rounds 3 and 4 raised core_clk's skew from 32.7 to 42.5 ps with 946
  # buffers (design review R15). A round that does not lower the skew is the
  # last.
  set skew [expr {[tcl::mathfunc::max {*}$::balance_sinks] - [tcl::mathfunc::min {*}$::balance_sinks]}]
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$::balance_sinks]
      # At the top, the registers follow the partitions' own registers, which
      # the partition's tree puts balance_partition_latency_ps behind its pin
      if {[llength $::partitions] && [info exists balance_partition_latency_ps]} {
        foreach pin [get_pins -quiet */core_clk] {
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst ne "NULL" && [[$inst getMaster] getName] in $::partitions} {
            set target [expr {max($target, [get_property $pin arrival_max_rise] + $balance_partition_latency_ps)}]
          }
        }
      }
      puts [format "BALANCE target_ps %.1f" $target]
    }
    # Nodes from the root down, so that each sees its ancestors' padding
    set ranked {}
    foreach name [dict keys $::balance_submax] {
      lappend ranked [list $name [balance_depth $name]]
    }
    set order [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
    set ::balance_given [dict create]
    set inserted 0
    foreach name $order {
      set early [expr {$target - [dict get $::balance_submax $name] - [balance_above $name]}]
      set window [expr {[dict exists $::balance_pins $name] ? $balance_pin_window_ps : $balance_window_ps}]
      if {$early < $window} {
        continue
      }
      set chain [expr {min($balance_chain_max, int($early / $balance_step_ps + 0.3))}]
      if {$chain < 1} {
        continue
      }
      if {[dict exists $::balance_pins $name]} {
        set input [dict get $::balance_pins $name]
        set inst [$input getInst]
      } else {
        set inst [$block findInst $name]
        set input [balance_input_pin $inst]
      }
      # The top's trunk nets are fixed (dont_touch) and balanced by the trunk
      if {$input eq "NULL" || [[$input getNet] isDoNotTouch]} {
        continue
      }
      dict set ::balance_given $name [expr {$chain * $balance_step_ps}]

      # A chain of buffers between the node's clock input and its net
      set source [$input getNet]
      $input disconnect
      lassign [$inst getLocation] x y
      for {set stage 0} {$stage < $chain} {incr stage} {
        incr balance_count
        set net [odb::dbNet_create $block clock_balance_net_$balance_count]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $balance_master clock_balance_$balance_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set source $net
        incr inserted
      }
      $input connect $source
    }

    detailed_placement
    estimate_parasitics -placement
    balance_tree $clock
    balance_report $clock "round $round inserted $inserted"
    set before $skew
    set skew [expr {[tcl::mathfunc::max {*}$::balance_sinks] - [tcl::mathfunc::min {*}$::balance_sinks]}]
    if {$inserted == 0 || $skew >= $before} {
      break
    }
  }
}
puts "BALANCE buffers $balance_count"
if {[llength $balance_test_mode]} {
  unset_case_analysis $balance_test_mode
}
