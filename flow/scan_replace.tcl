# ============================================================================
# scan_replace.tcl: plain flops swapped for scan flops
# ============================================================================

set scan_block [ord::get_db_block]

set scan_enable_net [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

# Flops with an asynchronous reset have no scan twin and stay as they are.
set scan_flops {}
set scan_unhandled {}
set scan_kept 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    lappend scan_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[string match DFFASR* $master_name]} {
    incr scan_kept
  } elseif {[regexp {^DFF(H|L)Qx|^DFFLQN} $master_name]} {
    lappend scan_unhandled "[$inst getName] ($master_name)"
  }
}
if {[llength $scan_unhandled]} {
  error "flops without a scan twin: [lrange $scan_unhandled 0 9]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with its nets, and SI loops back to QN until stitching.
set scan_swapped 0
foreach entry $scan_flops {
  lassign $entry inst master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $scan_block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $flop setOrient $orientation
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }

  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $scan_block "${name}_qn"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm SI] connect $output
  incr scan_swapped
}

puts "SCAN replaced $scan_swapped flops, kept $scan_kept with asynchronous reset"
