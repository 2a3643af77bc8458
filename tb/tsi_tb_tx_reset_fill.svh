// ============================================================================
// tsi_tb_tx_reset_fill.svh: tx buffer fill and run flag across tx resets
// ============================================================================

  // ==========================================================================
  // tx_reset_fill
  // ==========================================================================

  // Port 0's egress timing outputs and the hold of its tx buffer 0 are
  // sampled at the falling edge. Both outputs are registered, so they show
  // the buffer of the cycle before.
  logic tx_fill_watch  = 1'b0;
  logic tx_held_before = 1'b0;
  int   tx_held_cycles = 0;
  int   tx_fill_high   = 0;

  always @(negedge core_clk) begin
    if (tx_fill_watch) begin
      if (dut.u_port0.eg_tx_fill > 7'd64) begin
        fail($sformatf("port 0 eg_tx_fill reads %0d (eg_tx_run %0d)", dut.u_port0.eg_tx_fill,
                       dut.u_port0.eg_tx_run));
      end
      if (tx_held_before && (dut.u_port0.eg_tx_run || dut.u_port0.eg_tx_fill != 7'd0)) begin
        fail($sformatf("port 0 eg_tx_run %0d and eg_tx_fill %0d while tx buffer 0 is held",
                       dut.u_port0.eg_tx_run, dut.u_port0.eg_tx_fill));
      end
      if (int'(dut.u_port0.eg_tx_fill) > tx_fill_high) begin
        tx_fill_high = int'(dut.u_port0.eg_tx_fill);
      end
      tx_held_before = dut.u_port0.u_tx_path.u_buffer_0.wr_hold;
      tx_held_cycles += int'(tx_held_before);
    end
  end

  task automatic run_tx_reset_fill();
    start_up('0);
    sink_loose[0] = 1'b1;
    tx_fill_watch = 1'b1;

    // Each reset falls at another phase of the tx clock, with the buffer
    // running near its target
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      wait_port_status(0, 32'h80);
      #(real'($urandom_range(1000)) / 10.0);
      if (!dut.u_port0.eg_tx_run || dut.u_port0.eg_tx_fill < 7'd24 || dut.u_port0.eg_tx_fill > 7'd40) begin
        fail($sformatf("port 0 not in traffic before tx reset %0d (eg_tx_run %0d, eg_tx_fill %0d)", i,
                       dut.u_port0.eg_tx_run, dut.u_port0.eg_tx_fill));
      end
      tx_fill_high = 0;
      tx_rst_n[0]  = 1'b0;
      #(RESET_NS);
      tx_rst_n[0] = 1'b1;
      #500.0;
      note($sformatf("tx reset %0d: highest eg_tx_fill %0d, %0d held cycles so far", i, tx_fill_high,
                     tx_held_cycles));
    end
    wait_port_status(0, 32'h80);
    tx_fill_watch = 1'b0;
    if (tx_held_cycles == 0) begin
      fail("tx buffer 0 of port 0 was never seen held");
    end
  endtask
