# ============================================================================
# tsi_port.shift.sdc: port partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk and the reset synchronizers are held
set_case_analysis 1 [get_ports test_mode]
# Shift mode: clock gates are forced open and flops take their scan input
set_case_analysis 1 [get_ports scan_en]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx*_clk tx_clk scan_clk}]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan and data ports
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {scan_in* rx*_data*}]
set core_inputs  [get_ports {rr_* eg_slot eg_frame eg_mfas* eg_page eg_next_page cfg_req cfg_we cfg_addr* cfg_wdata*}]
set data_outputs [get_ports {scan_out* rx*_slip tx*_data* bw_* rq_* eg_tx_fill* eg_tx_run cfg_ack cfg_rdata* irq}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000.0 $data_inputs
set_input_delay  {*}$outside -max 2000.0 $core_inputs
set_input_delay  {*}$outside -min    0.0 $data_inputs
# The top's registers drive the core inputs, and in shift mode scan_clk
# takes the same trees at both levels as core_clk does, so these inputs
# keep the functional mode's hold budget. At 0 ps the repair put a slow
# hold cell behind most configuration inputs, which the top then paid in
# setup (design review R26).
set_input_delay  {*}$outside -min   50.0 $core_inputs
set_output_delay {*}$outside -max 2000.0 $data_outputs
set_output_delay {*}$outside -min    0.0 $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {core_rst_n rx*_rst_n tx_rst_n}]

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
