# ============================================================================
# abstract.tcl: partition LEF and slow-corner timing view
# ============================================================================

# CORNER names the one timing view of this session (default: the synthesis
# corner); with several corners loaded every view takes the slow delays
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set ::flow_corners [list $::env(CORNER)]
}
read_db $::env(BUILD_DIR)/place.odb
source flow/load.tcl
set view_corner [lindex $::flow_corners 0]

read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The view would otherwise count the clock pins' driving cell into every arc
set_input_transition 0 [get_ports *clk]

# Before the tree each clock net is one unbuffered net of thousands of sinks,
# whose 10 ns or more would enter every arc. Clocks stay ideal here with the
# budgeted insertion as latency, so each arc counts from the pin as if the tree
# were built.
foreach {clock latency} $view_clock_latency_ps {
  set_clock_latency $latency [get_clocks $clock]
}

source flow/partition_lef.tcl
write_partition_lef $build_dir/$design_top.lef

set view_file $build_dir/${design_top}_$view_corner.lib
write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top $view_file

# The model still takes its clock tree paths from the unbuffered nets, and a
# top with ideal clocks subtracts them from every check at the partition. They
# are set to the same latency so that such a top sees the registers ideal.
set handle [open $view_file]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set in_tree 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set in_tree 0
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set in_tree [dict exists $view_clock_latency_ps $pin]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set in_tree 0
  } elseif {$in_tree && [regexp {^(\s*values\(")[-0-9.eE+]+("\);)$} $line -> head tail]} {
    set line $head[format %.5f [dict get $view_clock_latency_ps $pin]]$tail
  }
  lappend edited $line
}
set handle [open $view_file w]
puts -nonewline $handle [join $edited "\n"]
close $handle
