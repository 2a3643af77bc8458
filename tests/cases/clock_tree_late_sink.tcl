# ============================================================================
# clock_tree_late_sink.tcl: one core_clk register clocked 150 ps late
# ============================================================================

# Clock wire into one register of u_port6
foreach pin [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]] {
  if {![string match u_port6/* [get_full_name $pin]]} {
    continue
  }
  set driver {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
      set driver $other
    }
  }
  if {$driver ne ""} {
    set_assigned_delay -net -from $driver -to $pin 150.0
    puts "CASE [get_full_name $driver] to [get_full_name $pin] 150 ps"
    break
  }
}
