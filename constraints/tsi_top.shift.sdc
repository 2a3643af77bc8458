# ============================================================================
# tsi_top.shift.sdc: top, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk and the reset synchronizers are held
set_case_analysis 1 [get_ports test_mode]
# Shift mode: clock gates are forced open and flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks are held low; every clock mux of the
# top and of the partitions passes scan_clk
set_case_analysis 0 [get_ports {core_clk ctl_clk p*_rx*_clk p*_tx_clk}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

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
# Scan and data ports
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {scan_in* p*_rx*_data* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set data_outputs [get_ports {scan_out* p*_rx*_slip p*_tx*_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000.0 $data_inputs
set_input_delay  {*}$outside -min    0.0 $data_inputs
set_output_delay {*}$outside -max 2000.0 $data_outputs
set_output_delay {*}$outside -min    0.0 $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n ctl_rst_n p*_rx*_rst_n p*_tx_rst_n}]

# Raw resets are asynchronous and feed only reset synchronizers: bound the wire
set_max_delay 800.0 -ignore_clock_latency -from $raw_resets
# A raw reset has no hold relation to any clock
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# With scan_en held, every scan flop loads SI and never samples D, as make
# scan-select proves on the final netlist. The kit's D hold arc has no
# condition on SE, so the case analysis alone leaves D timed. Paths from the
# input ports keep their hold check, as every clocked port must. Before scan
# insertion there are no scan flops and no exception.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "name == D"]
}
