# ============================================================================
# flat_timing_slow.tcl: partition register made 2 ns slow
# ============================================================================

# Clock to output of one core_clk register in u_port2
foreach register [get_cells [all_registers -clock [get_clocks core_clk] -cells -edge_triggered]] {
  set name [get_full_name $register]
  if {[string match u_port2/* $name] && [llength [get_pins -quiet $name/QN]] && [llength [get_pins -quiet $name/CLK]]} {
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/QN] 2000.0
    puts "CASE $name clock to output 2000 ps"
    break
  }
}
