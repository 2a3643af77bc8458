# ============================================================================
# handoff_lef.tcl: the top's read of the partition's hand-off LEF
# ============================================================================

set partition_def     $::env(PARTITION_DEF)
set partition_netlist $::env(PARTITION_NETLIST)
set top_netlist       $::env(TOP_NETLIST)
set instances         8

foreach input [list $partition_def $partition_netlist $top_netlist] {
  if {![file readable $input]} {
    puts "FAIL input: $input is missing"
    exit 1
  }
}

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Views as the top's flow reads them
# ----------------------------------------------------------------------------

# load.tcl reads the partition's LEF and Liberty from BUILD_ROOT, here the
# hand-off folder
set ::flow_corners {SS}
source flow/load.tcl

set master [[ord::get_db] findMaster tsi_port]
if {$master eq "NULL"} {
  puts "FAIL input: no tsi_port macro in $::env(BUILD_ROOT)/tsi_port/tsi_port.lef"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline against the partition's die
# ----------------------------------------------------------------------------

set die ""
set handle [open $partition_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^COMPONENTS} $line]} {
    break
  }
}
close $handle
if {$die eq ""} {
  puts "FAIL input: no DIEAREA in $partition_def"
  exit 1
}
lassign $die x0 y0 x1 y1
set die_width  [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
verdict outline [expr {[$master isBlock] && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "block %.3f x %.3f um, partition die %.3f x %.3f um" $width $height $die_width $die_height]

# ----------------------------------------------------------------------------
# Pins against the partition's netlist
# ----------------------------------------------------------------------------

set ports {}
set handle [open $partition_netlist]
set in_module 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module tsi_port\s*\(} $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^endmodule} $line]} {
    break
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $handle

set pins {}
set off_edge {}
set width_dbu  [$master getWidth]
set height_dbu [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend pins [$mterm getName]
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width_dbu || [$box yMax] == $height_dbu} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend off_edge [$mterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
verdict pins [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $pins] signal pins, [llength $ports] netlist ports; without a pin: [llength $missing] [lrange $missing 0 4]; not in the netlist: [llength $extra] [lrange $extra 0 4]"
verdict pin_edges [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] pins without a shape on the outline [lrange $off_edge 0 4]"

# ----------------------------------------------------------------------------
# Top netlist linked to the macro
# ----------------------------------------------------------------------------

read_verilog $top_netlist
link_design tsi_top

set placed {}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tsi_port"} {
    continue
  }
  lappend placed [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict instances [expr {[llength $placed] == $instances}] \
  "[llength $placed] instances of the macro in the top netlist ([join [lsort $placed] { }]), $instances expected"
puts "NOTE pins: $floating partition pins left open by the top netlist over all instances"

puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
