# ============================================================================
# gray_bus_slow_bit.tcl: one Gray pointer bit 300 ps late
# ============================================================================

# Wire into the first synchronizer stage of one bit in u_port5
foreach cell [get_cells -quiet {u_port5/*u_sync_wr_gray.*}] {
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {[llength $data] == 0} {
    continue
  }
  set end [lindex [find_timing_paths -to $data -path_delay max] 0]
  if {[get_full_name [get_property $end startpoint_clock]] eq [get_full_name [get_property $end endpoint_clock]]} {
    continue
  }
  set points [get_property $end points]
  set driver [get_property [lindex $points end-1] pin]
  set_assigned_delay -net -from $driver -to $data 300.0
  puts "CASE [get_full_name $driver] to [get_full_name $data] 300 ps"
  break
}
