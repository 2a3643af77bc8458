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
proc trunk_tree {prefix root x_root y} {
  lassign $::trunk_tap_x x0 x1 x2 x3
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

set partition_taps [trunk_tree port $core_port_net $root_x $spine_y]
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

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Only the new buffers and the two muxes move: every other cell is locked
# around the legaliser and released after it.
set locked {}
foreach inst [$::trunk_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::trunk_cells && $inst ne $core_mux && $inst ne $ctl_mux} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $::trunk_cells [list $core_mux $ctl_mux]] {
  $inst setPlacementStatus FIRM
}

set drift 0.0
foreach inst $::trunk_cells {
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

# Called once the tree is built: each SRAM clock pin joins the nearest leaf
# net that clocks registers, never one behind a clock gate. Pins taken off
# before this script ran can be passed in.
proc trunk_hang_macros {{pins ""}} {
  if {$pins eq ""} {
    set pins $::trunk_macro_pins
  }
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
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [list $net {*}[trunk_centre [$iterm getInst]]]
          }
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "no register leaves below the tap nets"
  }
  # One SRAM clock pin to a leaf: a leaf that took two or three macros'
  # pins ran 150 ps late at the slow corner, and one whole macro still 60
  if {[llength $pins] > [llength $leaves]} {
    error "[llength $pins] SRAM clock pins for [llength $leaves] register leaves"
  }
  # Shortest pairs first over all pins and leaves, so that an early pin
  # never takes the leaf beside a later one (top 3 hung a bank's write clock
  # 159 ps of wire away, and hold repair then chained 1.3 ns of delay cells
  # onto its data)
  set pairs {}
  foreach iterm $pins {
    lassign [trunk_centre $iterm] x y
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      lappend pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $iterm $net]
    }
  }
  set taken [dict create]
  set hung [dict create]
  set farthest 0.0
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance iterm net
    if {[dict exists $hung $iterm] || [dict exists $taken $net]} {
      continue
    }
    dict set taken $net 1
    dict set hung $iterm 1
    $iterm connect $net
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "TRUNK SRAM clock pins at most %.1f um from their leaf driver" $farthest]
  puts [format "TRUNK %d SRAM clock pins hung on %d of %d leaves" [llength $pins] [dict size $taken] [llength $leaves]]
}
