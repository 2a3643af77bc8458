# ============================================================================
# clock_trunk.tcl: core_clk and ctl_clk trunks along the band
# ============================================================================

# The partitions take core_clk ahead of the top's test clock mux and the
# top's own sinks take it behind the mux, so two trunks run side by side
# along the band's spine. The tree builder is then given only the top's tap
# nets (::trunk_tap_nets), or it would buffer the trunks again.

# Shared state lives in :: because flows source hooks inside procs
set ::trunk_block  [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster $trunk_buffer_cell]
set ::trunk_repeat $trunk_repeater_um
if {$::trunk_master eq "NULL"} {
  error "no master $trunk_buffer_cell"
}

proc trunk_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc trunk_centre {object} {
  set box [$object getBBox]
  return [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Band, spine and columns
# ----------------------------------------------------------------------------

set trunk_ports {}
foreach inst [$::trunk_block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    regexp {(\d+)$} [$inst getName] -> port
    dict set trunk_ports $port $inst
  }
}
if {[dict size $trunk_ports] != 8} {
  error "found [dict size $trunk_ports] partitions, expected 8"
}

set band_top    1e9
set band_bottom -1e9
dict for {port inst} $trunk_ports {
  set box [$inst getBBox]
  if {$port < 4} {
    set band_top [expr {min($band_top, [trunk_um [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [trunk_um [$box yMax]])}]
  }
}
set spine_y [expr {($band_top + $band_bottom) / 2.0}]

set ::trunk_tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set pin [[dict get $trunk_ports $column] findITerm core_clk]
  lappend ::trunk_tap_x [lindex [trunk_centre $pin] 0]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set ::trunk_cells {}
set ::trunk_nets  {}

# A trunk buffer at a point of the spine, driven by a net; returns its output net
proc trunk_stage {name input x y} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Repeated wire along the spine, ending in a buffer at the far point
proc trunk_run {name input x0 x1 y} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_repeat)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_stage ${name}_$step $net $x $y]
  }
  return $net
}

# Tree on the spine from a root at the west edge: a node midway between the
# columns, one for each half and a tap at each column, so that every tap
# sees the same wire and the same number of stages
proc trunk_tree {prefix root x_root y {y_pin ""} {tap_x ""}} {
  if {$tap_x eq ""} {
    set tap_x $::trunk_tap_x
  }
  lassign $tap_x x0 x1 x2 x3
  # A stage beside the pin: the pin's own driver, weak in the input model
  # (BUFx4), drove the first 111 um in top 8 (113.6 ps against 47 to 61 ps
  # for the trunk's other stages)
  if {$y_pin ne "" && [info exists ::trunk_pin_stage] && $::trunk_pin_stage} {
    set root [trunk_stage ${prefix}_pin $root $x_root $y_pin]
  }
  set west   [expr {($x0 + $x1) / 2.0}]
  set east   [expr {($x2 + $x3) / 2.0}]
  set middle [expr {($west + $east) / 2.0}]
  set centre [trunk_run ${prefix}_root $root $x_root $middle $y]
  set taps {}
  foreach half [list $west $east] side {west east} pair [list [list $x0 $x1] [list $x2 $x3]] {
    set node [trunk_run ${prefix}_$side $centre $middle $half $y]
    foreach x $pair {
      lappend taps [trunk_run ${prefix}_tap[llength $taps] $node $half $x $y]
    }
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

# Each clock port feeds one test clock mux; core_clk also feeds the
# partitions directly
proc trunk_root {port partitions} {
  set net [[$::trunk_block findBTerm $port] getNet]
  set mux ""
  set blocks {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $partitions} {
      lappend blocks $iterm
    } elseif {$mux eq ""} {
      set mux [$iterm getInst]
    } else {
      error "$port drives both [$mux getName] and [[$iterm getInst] getName]"
    }
  }
  set output ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  return [list $net $blocks $mux $output]
}

lassign [trunk_root core_clk $partitions] core_port_net partition_pins core_mux core_net
lassign [trunk_root ctl_clk $partitions]  ctl_port_net  unused_pins    ctl_mux  ctl_net
if {[llength $partition_pins] != 8} {
  error "core_clk reaches [llength $partition_pins] partition pins, expected 8"
}

set core_pin_y [lindex [trunk_centre [$::trunk_block findBTerm core_clk]] 1]
set ctl_pin_y  [lindex [trunk_centre [$::trunk_block findBTerm ctl_clk]] 1]
set root_x [expr {$core_margin_um + 1.0}]

# Sinks of both muxes, taken off before the trees are built
proc trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}
set core_sinks [trunk_sinks $core_net]
set ctl_sinks  [trunk_sinks $ctl_net]
foreach iterm $partition_pins {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

set partition_taps [trunk_tree port $core_port_net $root_x $spine_y $core_pin_y]
foreach iterm $partition_pins {
  set x [lindex [trunk_centre $iterm] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::trunk_tap_x $column]) < abs($x - [lindex $::trunk_tap_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [lindex $partition_taps $nearest]
}

# ----------------------------------------------------------------------------
# scan_clk trunk
# ----------------------------------------------------------------------------

# In shift mode scan_clk clocks every register: the partitions' through their
# scan_clk pins, the top's through the gate that feeds the test clock muxes.
# The functional SDC holds it low, so neither the tree builder nor repair gave
# it a tree: in top 7 it reached u_port3's pin 1,320 ps after the port at SS,
# while the top's registers' mean arrival was 982 ps (shift hold -803.8 ps,
# design review R13). It gets a trunk of the partition trunk's shape, so that
# each partition's scan_clk pin sees what its core_clk pin sees, and its gate
# goes beside the core_clk mux, as core_clk's own path to the mux runs.

# Buffers that repair put on a net, taken off; returns the net's sinks
proc trunk_unbuffer {net} {
  set sinks {}
  set removed 0
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend pending $output
        foreach pin [$inst getITerms] {
          $pin disconnect
        }
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend sinks $iterm
      }
    }
    if {$current ne $net && [llength [$current getITerms]] == 0} {
      odb::dbNet_destroy $current
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "TRUNK [$net getName]: $removed repair buffers taken off"
  return $sinks
}

set scan_port_net [[$::trunk_block findBTerm scan_clk] getNet]
trunk_unbuffer $scan_port_net
lassign [trunk_root scan_clk $partitions] scan_port_net scan_pins scan_gate scan_gate_net
if {[llength $scan_pins] != 8} {
  error "scan_clk reaches [llength $scan_pins] partition pins, expected 8"
}
foreach iterm $scan_pins {
  $iterm disconnect
}
# The scan taps stand at the columns' scan_clk pins, which lie 74 um west of
# the core_clk pins: at the core_clk pins' x each scan tap net ran about
# 194 um and read 198 ps of slew at SS (top 13), and scan_clk reached the
# partitions 82 ps after core_clk
set scan_tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set sum 0.0
  set count 0
  foreach port [list $column [expr {$column + 4}]] {
    set sum [expr {$sum + [lindex [trunk_centre [[dict get $trunk_ports $port] findITerm scan_clk]] 0]}]
    incr count
  }
  lappend scan_tap_x [expr {$sum / $count}]
}
set scan_taps [trunk_tree scan $scan_port_net $root_x $spine_y [lindex [trunk_centre [$::trunk_block findBTerm scan_clk]] 1] \
  $scan_tap_x]
foreach iterm $scan_pins {
  set x [lindex [trunk_centre $iterm] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $scan_tap_x $column]) < abs($x - [lindex $scan_tap_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [lindex $scan_taps $nearest]
}
$scan_gate setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $core_pin_y]
# Repair sees scan_clk as a clock only once the shift overlay is read
# (flow/shift_overlay.tcl); until then its port net is held as built
set_dont_touch [get_nets [$scan_port_net getName]]

# ----------------------------------------------------------------------------
# Top trunk
# ----------------------------------------------------------------------------

# The partition views carry their own insertion, so the top's registers
# start later by a few stages of padding between the mux and the tree
$core_mux setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $core_pin_y]
$ctl_mux  setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $ctl_pin_y]
set net $core_net
for {set stage 0} {$stage < $trunk_top_padding} {incr stage} {
  set net [trunk_stage core_pad$stage $net $root_x $spine_y]
}
set core_taps [trunk_tree core $net $root_x $spine_y]

# Registers on a tap and those behind its clock gates are not balanced by
# the tree builder. The plain registers go on a net of their own behind a
# stage of padding, which sets them a little after the gated branches, so
# that the balance step can bring the gates up to them.
set plain_taps {}
foreach tap $core_taps x $::trunk_tap_x {
  set net $tap
  for {set stage 0} {$stage < $trunk_plain_padding} {incr stage} {
    set net [trunk_stage [$tap getName]_plain$stage $net $x $spine_y]
  }
  lappend plain_taps $net
}

# SRAM clock pins wait for the register tree (trunk_hang_macros), or the
# tree builder gives them a tree of their own
set ::trunk_macro_pins {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::trunk_macro_pins $iterm
    continue
  }
  set x [lindex [trunk_centre $inst] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::trunk_tap_x $column]) < abs($x - [lindex $::trunk_tap_x $nearest])} {
      set nearest $column
    }
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    $iterm connect [lindex $core_taps $nearest]
  } else {
    $iterm connect [lindex $plain_taps $nearest]
  }
}

# ----------------------------------------------------------------------------
# ctl_clk chain
# ----------------------------------------------------------------------------

set net $ctl_net
for {set stage 0} {$stage < $trunk_ctl_padding} {incr stage} {
  set net [trunk_stage ctl_pad$stage $net [expr {$root_x + 4.0 * $stage}] $spine_y]
}
foreach iterm $ctl_sinks {
  $iterm connect $net
}
set ctl_tap $net
set ::trunk_ctl_tap [$ctl_tap getName]

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Only the new buffers, the two muxes and the scan_clk gate move: every other cell is locked
# around the legaliser and released after it.
set locked {}
foreach inst [$::trunk_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::trunk_cells && $inst ni [list $core_mux $ctl_mux $scan_gate]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $::trunk_cells [list $core_mux $ctl_mux $scan_gate]] {
  $inst setPlacementStatus FIRM
}

# The stages beside the pins stand off the spine by design
set drift 0.0
foreach inst $::trunk_cells {
  if {[string match *_pin [$inst getName]]} {
    continue
  }
  set drift [expr {max($drift, abs([lindex [trunk_centre $inst] 1] - $spine_y))}]
}
if {$drift > 3.0} {
  error [format "a trunk buffer landed %.1f um off the spine" $drift]
}

# ----------------------------------------------------------------------------
# Tap nets for the tree builder
# ----------------------------------------------------------------------------

# Nets behind clock gates get a tree only when listed. The names go to the
# tree builder as one plain string, since a Tcl list would brace the names
# that carry escaped brackets.
set ::trunk_core_taps [lmap net $core_taps {$net getName}]
set tap_names {}
set pending [concat $core_taps $plain_taps [list $ctl_tap]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tap_names [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend pending $gated
    }
  }
}

set ::trunk_tap_nets [join $tap_names " "]

# The trunk itself and the partition branches are final
foreach net $::trunk_nets {
  if {[$net getName] ni $tap_names} {
    set_dont_touch [get_nets [$net getName]]
  }
}

puts [format "TRUNK spine %.2f um taps %s buffers %d tap nets %d macro pins %d" \
  $spine_y [join [lmap x $::trunk_tap_x {format %.1f $x}] " "] [llength $::trunk_cells] \
  [llength $tap_names] [llength $::trunk_macro_pins]]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Register leaves below the top's taps: nets that clock registers directly,
# never behind a clock gate, as {net x y} of their driver
proc trunk_register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach name $::trunk_core_taps {
    set pending [list [$block findNet $name]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set clocks_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
          set clocks_registers 1
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {$clocks_registers} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net {*}[trunk_centre [$driver getInst]]]
        }
      }
    }
  }
  return $leaves
}

# Called once the tree is built. Each SRAM clock pin gets a clock buffer of
# its own beside it, the same cell as the nearest register leaf's driver and
# fed from that driver's input net, so that the macro is clocked one stage
# down like the leaf's registers. Hanging the pins on the leaves themselves
# took one leaf a pin and, in top 5, reached leaves up to 266 um away (SRAM
# clock pins at 937 ps against registers at 605 to 862 ps). A clock pin of
# the register file loads 25 fF, so two pins on one buffer came 50 ps late.
proc trunk_hang_macros {{pins ""}} {
  if {$pins eq ""} {
    set pins $::trunk_macro_pins
  }
  set block [ord::get_db_block]
  set leaves [trunk_register_leaves]
  if {[llength $leaves] == 0} {
    error "no register leaves below the tap nets"
  }
  set farthest 0.0
  set count 0
  foreach iterm $pins {
    lassign [trunk_centre $iterm] pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
    set driver [[$chosen getFirstOutput] getInst]
    set parent "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    if {$parent eq "NULL"} {
      error "leaf driver [$driver getName] has no input net"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] sram_clk_$count]
    set output [odb::dbNet_create $block sram_clk_${count}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    # Just west of the pin, outside the macro's halo; the closing
    # legalisation finds the site
    $buffer setLocation [ord::microns_to_dbu [expr {$pin_x - 3.0}]] [ord::microns_to_dbu $pin_y]
    $buffer setPlacementStatus PLACED
    set farthest [expr {max($farthest, $best)}]
    incr count
  }
  puts [format "TRUNK %d SRAM clock buffers, leaf drivers at most %.1f um away" $count $farthest]
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# The tree builder gives each tap a tree of its own depth: in top 5 the
# registers' median arrival was 614 to 819 ps by tap at SS, and the plain
# registers of a tap, one tree further down behind the plain padding, came
# 60 to 80 ps after its gated ones. Called once the tree is built and its
# nets repaired, with propagated clocks and placement parasitics:
#   1. each tap's plain padding is taken off the tap's tree and put on the
#      tap net itself, then given stages until the plain registers' median
#      meets the gated registers' median;
#   2. the tap whose registers come latest sets the target, and every
#      earlier tap gets stages between its tap buffer and its tree;
#   3. the ctl_clk chain gets stages until its registers' median meets the
#      target, since ctl_clk is core_clk divided by two and its paths into
#      core_clk registers are timed.
# A stage is the trunk's buffer; each step stops within half a stage.

# Tap of a clock net, and whether it lies behind the tap's plain padding,
# as {tap plain}; tap -1 outside the top's taps. The walk goes up through
# each driver's input; every net on the way is remembered.
proc trunk_tap_of {net} {
  set chain {}
  set tap -1
  set plain_above 0
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::trunk_tap_memo $name]} {
      lassign [dict get $::trunk_tap_memo $name] tap plain_above
      break
    }
    if {[lsearch -exact $::trunk_core_taps $name] >= 0} {
      set tap [lsearch -exact $::trunk_core_taps $name]
      dict set ::trunk_tap_memo $name [list $tap 0]
      break
    }
    lappend chain $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  # From the top of the walk down: a net is plain once the padding's own
  # net lies at or above it
  set plain $plain_above
  foreach name [lreverse $chain] {
    if {[string match *_plain0_net $name]} {
      set plain 1
    }
    dict set ::trunk_tap_memo $name [list $tap $plain]
  }
  return [list $tap $plain]
}

proc trunk_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Arrivals (ps, slow corner) by group: "TAP all", "TAP plain", "TAP gated",
# and "ctl" for the ctl_clk registers
proc trunk_arrivals {} {
  set ::trunk_tap_memo [dict create]
  set found [dict create]
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] in $::partitions} {
      continue
    }
    set iterm [$inst findITerm [get_name [$pin port]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [trunk_tap_of [$iterm getNet]] tap plain
    if {$tap >= 0} {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend found "$tap all" $arrival
      dict lappend found "$tap [expr {$plain ? {plain} : {gated}}]" $arrival
    }
  }
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks ctl_clk] -clock_pins -edge_triggered]] {
    dict lappend found ctl [get_property $pin arrival_max_rise]
  }
  set medians [dict create]
  dict for {group values} $found {
    dict set medians $group [trunk_median $values]
  }
  for {set tap 0} {$tap < [llength $::trunk_core_taps]} {incr tap} {
    if {![dict exists $medians "$tap all"]} {
      error "no registers under tap $tap"
    }
  }
  if {![dict exists $medians ctl]} {
    error "no ctl_clk registers"
  }
  return $medians
}

# One stage of the trunk's buffer in front of some loads of a net, beside
# the net's driver; returns the stage's output net
proc trunk_stage_before {net loads name} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Stages in front of every load of a net
proc trunk_delay_net {net_name count} {
  set block [ord::get_db_block]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    incr ::trunk_delay_count
    trunk_stage_before $net $loads trunk_delay$::trunk_delay_count
  }
}

proc trunk_format {medians} {
  set text {}
  for {set tap 0} {$tap < [llength $::trunk_core_taps]} {incr tap} {
    set plain [expr {[dict exists $medians "$tap plain"] ? [format %.1f [dict get $medians "$tap plain"]] : "-"}]
    set gated [expr {[dict exists $medians "$tap gated"] ? [format %.1f [dict get $medians "$tap gated"]] : "-"}]
    lappend text [format "tap%d %.1f (plain %s gated %s)" $tap [dict get $medians "$tap all"] $plain $gated]
  }
  lappend text [format "ctl %.1f" [dict get $medians ctl]]
  return [join $text ", "]
}

proc trunk_balance_taps {{stage_ps 17.0} {rounds 3}} {
  set block [ord::get_db_block]

  # The top's registers sit behind the test clock mux, whose scan_clk input
  # arrives later than core_clk; with it free the medians were scan_clk's
  set_case_analysis 0 [get_ports test_mode]
  set ::trunk_delay_count 0
  set medians [trunk_arrivals]
  puts "TRUNK medians after the tree (ps): [trunk_format $medians]"

  # 1. Plain padding onto the tap net, then up to the gated registers
  set plain_inputs {}
  foreach name $::trunk_core_taps {
    set padding [$block findInst ${name}_plain0]
    if {$padding eq "NULL"} {
      lappend plain_inputs ""
      continue
    }
    set iterm [$padding findITerm A]
    $iterm disconnect
    $iterm connect [$block findNet $name]
    lappend plain_inputs $iterm
  }
  estimate_parasitics -placement
  for {set round 0} {$round < $rounds} {incr round} {
    set medians [trunk_arrivals]
    set inserted 0
    for {set tap 0} {$tap < [llength $::trunk_core_taps]} {incr tap} {
      set iterm [lindex $plain_inputs $tap]
      if {$iterm eq "" || ![dict exists $medians "$tap plain"] || ![dict exists $medians "$tap gated"]} {
        continue
      }
      set stages [expr {int(round(([dict get $medians "$tap gated"] - [dict get $medians "$tap plain"]) / $stage_ps))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        incr ::trunk_delay_count
        trunk_stage_before [$iterm getNet] [list $iterm] trunk_delay$::trunk_delay_count
        incr inserted
      }
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set medians [trunk_arrivals]
  puts "TRUNK plain registers on the tap nets (ps): [trunk_format $medians]"

  # 2. Taps up to the latest
  for {set round 0} {$round < $rounds} {incr round} {
    set target [tcl::mathfunc::max {*}[lmap tap [lsearch -all -inline -glob [dict keys $medians] {* all}] {dict get $medians $tap}]]
    set inserted 0
    for {set tap 0} {$tap < [llength $::trunk_core_taps]} {incr tap} {
      set stages [expr {int(round(($target - [dict get $medians "$tap all"]) / $stage_ps))}]
      if {$stages > 0} {
        trunk_delay_net [lindex $::trunk_core_taps $tap] $stages
        incr inserted $stages
      }
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
    set medians [trunk_arrivals]
  }
  puts "TRUNK taps balanced (ps): [trunk_format $medians]"

  # 3. ctl_clk up to the target
  for {set round 0} {$round < $rounds} {incr round} {
    set target [tcl::mathfunc::max {*}[lmap tap [lsearch -all -inline -glob [dict keys $medians] {* all}] {dict get $medians $tap}]]
    set stages [expr {int(round(($target - [dict get $medians ctl]) / $stage_ps))}]
    if {$stages <= 0} {
      break
    }
    trunk_delay_net $::trunk_ctl_tap $stages
    estimate_parasitics -placement
    set medians [trunk_arrivals]
  }
  set all [lmap tap [lsearch -all -inline -glob [dict keys $medians] {* all}] {dict get $medians $tap}]
  puts [format "TRUNK balanced: %s; tap spread %.1f ps, %d stages added" [trunk_format $medians] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $::trunk_delay_count]
  unset_case_analysis [get_ports test_mode]
}
