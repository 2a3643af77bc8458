# ============================================================================
# tsi_port.func.sdc: port partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its own clock
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables and scan is idle
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

foreach lane $lanes {
  create_clock -name rx${lane}_clk -period 2289.5 [get_ports rx${lane}_clk]
  set_clock_uncertainty -setup 68.7 [get_clocks rx${lane}_clk]
  set_clock_uncertainty -hold  8.0  [get_clocks rx${lane}_clk]
}

create_clock -name tx_clk -period 2289.5 [get_ports tx_clk]
set_clock_uncertainty -setup 68.7 [get_clocks tx_clk]
set_clock_uncertainty -hold  8.0  [get_clocks tx_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx*_clk tx_clk scan_clk}]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Lane interface
# ----------------------------------------------------------------------------

# The SerDes launches and captures on the lane clock at the pin
foreach lane $lanes {
  set_input_delay  1030.0 -clock rx${lane}_clk [get_ports rx${lane}_data*]
  set_output_delay  920.0 -clock rx${lane}_clk [get_ports rx${lane}_slip]
  set_output_delay  920.0 -clock tx_clk        [get_ports tx${lane}_data*]
}

# ----------------------------------------------------------------------------
# Core interface
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {rr_* eg_slot eg_frame eg_mfas* eg_page eg_next_page cfg_req cfg_we cfg_addr* cfg_wdata* scan_in*}]
set core_outputs [get_ports {bw_* rq_* eg_tx_fill* eg_tx_run cfg_ack cfg_rdata* irq scan_out*}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 450.0 $core_inputs
set_input_delay  {*}$outside -min  50.0 $core_inputs
set_output_delay {*}$outside -max 450.0 $core_outputs
set_output_delay {*}$outside -min   0.0 $core_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n rx*_rst_n tx_rst_n}]

# Raw resets are asynchronous and feed only reset synchronizers: bound the wire
set_max_delay 800.0 -ignore_clock_latency -from $raw_resets
# A raw reset has no hold relation to any clock
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

foreach lane $lanes {
  # Write pointer and peer-reset flag of rx buffer: Gray or single-bit, two-flop synchronized
  set_max_delay 800.0 -ignore_clock_latency -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]
  # Read pointer and peer-reset flag back to the lane: Gray or single-bit, two-flop synchronized
  set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
  # Asynchronous clocks: no hold relation across the synchronizers
  set_false_path -hold -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]
  # Asynchronous clocks: no hold relation across the synchronizers
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
}

# Write pointers and peer-reset flag of the tx buffers, two-flop synchronized
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Read pointers and peer-reset flag back to the core, two-flop synchronized
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation across the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Asynchronous clocks: no hold relation across the synchronizers
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
