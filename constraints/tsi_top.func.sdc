# ============================================================================
# tsi_top.func.sdc: top, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}
set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its own clock
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables and scan is idle
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_clk is held low; it reaches only the test clock
# muxes of the top and of the partitions, which pass their own clocks
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# ctl_clk is core_clk divided by two outside the block and rises with it
create_clock -name ctl_clk -period 2000.0 -waveform {0.0 1000.0} [get_ports ctl_clk]
set_clock_uncertainty -setup 60.0 [get_clocks ctl_clk]
set_clock_uncertainty -hold  8.0  [get_clocks ctl_clk]

foreach port $ports {
  foreach lane $lanes {
    create_clock -name p${port}_rx${lane}_clk -period 2289.5 [get_ports p${port}_rx${lane}_clk]
    set_clock_uncertainty -setup 68.7 [get_clocks p${port}_rx${lane}_clk]
    set_clock_uncertainty -hold  8.0  [get_clocks p${port}_rx${lane}_clk]
  }
  create_clock -name p${port}_tx_clk -period 2289.5 [get_ports p${port}_tx_clk]
  set_clock_uncertainty -setup 68.7 [get_clocks p${port}_tx_clk]
  set_clock_uncertainty -hold  8.0  [get_clocks p${port}_tx_clk]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports *clk]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Lane interfaces
# ----------------------------------------------------------------------------

# The SerDes launches and captures on the lane clock at the pin
foreach port $ports {
  foreach lane $lanes {
    set_input_delay  1030.0 -clock p${port}_rx${lane}_clk [get_ports p${port}_rx${lane}_data*]
    set_output_delay  920.0 -clock p${port}_rx${lane}_clk [get_ports p${port}_rx${lane}_slip]
    set_output_delay  920.0 -clock p${port}_tx_clk        [get_ports p${port}_tx${lane}_data*]
  }
}

# ----------------------------------------------------------------------------
# AXI4-Lite interface
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]

set outside [at_mean_arrival ctl_clk]
set_input_delay  {*}$outside 1100.0 $axi_inputs
set_output_delay {*}$outside 1100.0 $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports are idle in functional mode and take the core-port budget
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 450.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min  50.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450.0 [get_ports scan_out*]
set_output_delay {*}$outside -min   0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n ctl_rst_n p*_rx*_rst_n p*_tx_rst_n}]

# Raw resets are asynchronous and feed only reset synchronizers: bound the wire
set_max_delay 800.0 -ignore_clock_latency -from $raw_resets
# A raw reset has no hold relation to any clock
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Clock crossings inside the partitions, in flat timing only
# ----------------------------------------------------------------------------

if {[info exists flat] && $flat} {

  # The partitions' lane buffers have a typical view only
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

  foreach port $ports {
    foreach lane $lanes {
      # rx buffer write pointer and peer-reset flag: Gray or single-bit, two-flop synchronized
      set_max_delay 800.0 -ignore_clock_latency -from [get_clocks p${port}_rx${lane}_clk] -to [get_clocks core_clk]
      # rx buffer read pointer and peer-reset flag: Gray or single-bit, two-flop synchronized
      set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${port}_rx${lane}_clk]
      # Asynchronous clocks: no hold relation across the synchronizers
      set_false_path -hold -from [get_clocks p${port}_rx${lane}_clk] -to [get_clocks core_clk]
      # Asynchronous clocks: no hold relation across the synchronizers
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${port}_rx${lane}_clk]
    }
    # tx buffer write pointers and peer-reset flag, two-flop synchronized
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${port}_tx_clk]
    # tx buffer read pointers and peer-reset flag, two-flop synchronized
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks p${port}_tx_clk] -to [get_clocks core_clk]
    # Asynchronous clocks: no hold relation across the synchronizers
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${port}_tx_clk]
    # Asynchronous clocks: no hold relation across the synchronizers
    set_false_path -hold -from [get_clocks p${port}_tx_clk] -to [get_clocks core_clk]
  }
}
