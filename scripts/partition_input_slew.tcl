# ============================================================================
# partition_input_slew.tcl: slew at the partitions' input pins in the top
# ============================================================================

# One corner a session, as the views are written. SS and TT keep the slowest
# edge over the eight instances, for the views' setup arcs, and FF the
# fastest, for their hold arcs.

set corner $::env(CORNER)
set ::flow_corners [list $corner]
read_db $::env(DATABASE)
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set spef $::env(SPEF)
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DATABASE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Input pins of every partition instance
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set slews [dict create]
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsi_port"} {
    continue
  }
  incr instances
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *clk* $name]} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    if {$corner eq "FF"} {
      set slew [get_property $pin slew_min]
      if {![dict exists $slews $name] || $slew < [dict get $slews $name]} {
        dict set slews $name $slew
      }
    } else {
      set slew [get_property $pin slew_max]
      if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
        dict set slews $name $slew
      }
    }
  }
}
if {$instances != 8 || [dict size $slews] == 0} {
  error "INPUT_SLEW found $instances partition instances and [dict size $slews] input pins"
}

set output [open $::env(OUT) w]
set values {}
dict for {name slew} $slews {
  puts $output [format "dict set view_input_slew_ps %s {%s} %.1f" $corner $name $slew]
  lappend values $slew
}
close $output
set values [lsort -real $values]
puts [format "INPUT_SLEW %s pins %d lowest_ps %.1f median_ps %.1f highest_ps %.1f" $corner \
  [llength $values] [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
