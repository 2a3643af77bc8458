// ============================================================================
// tsi_tb_tx_reset_fill.svh: pace trim across tx resets of its port
// ============================================================================

  // ==========================================================================
  // tx_reset_fill
  // ==========================================================================

  localparam int TX_RESETS      = 9;
  localparam int TX_RESET_FIRST = 3;
  localparam int TX_RESET_ENDS  = 4097;   // first interval end after the core reset
  localparam int TX_RESET_AIM   = 7;      // core cycles from the reset's tx edge to that end
  localparam int TX_RESET_STEP  = 16;

  // Each tx reset of port 0 is timed so that the first core cycles of its
  // hold, in which the tx buffer's pointers clear one after the other, meet
  // the end of a trim interval. The hold grows by 16 tx clocks from one
  // reset to the next, which moves the read pointer at the next reset
  // through all of its 128 values in steps of 16. Every clock is nominal,
  // so the trim stays within -2 to +1. It reads -2 when the interval ends a
  // few cycles after the trim moved to port 1, whose lowest fill over those
  // cycles can be 35.
  task automatic run_tx_reset_fill();
    logic [31:0] data;
    longint      interval_end;
    realtime     aim;
    realtime     asserted;
    int          trim;
    int          fallbacks;
    string       trace;

    @(negedge core_clk);
    start_up('0);
    sink_loose[0] = 1'b1;
    fallbacks     = 0;
    trace         = "";

    /*verilator unroll_disable*/
    for (int i = 0; i < TX_RESETS; i++) begin
      interval_end = core_released + longint'(TX_RESET_ENDS + (TX_RESET_FIRST + i) * TRIM_INTERVAL);

      // Port 0 back in traffic and followed by the trim
      while (core_cycles < interval_end - 1500) begin
        @(posedge core_clk);
      end
      u_axi.read(TOP_TRIM_STATUS, data);
      if (data[2:0] != 3'd0 || data[8]) begin
        fail($sformatf("trim status %h before tx reset %0d, port 0 must be in use", data, i));
      end

      // Port 0's tx clock is stretched so that the edge that takes the
      // reset falls on a core falling edge and the next one 2.5 ns later.
      // The wrapped fill then shows for two core cycles before the run flag
      // falls, the longest it can, and the second of them meets the end of
      // the interval.
      while (core_cycles < interval_end - longint'(TX_RESET_AIM) - 12) begin
        @(posedge core_clk);
      end
      @(negedge core_clk);
      aim = $realtime + real'(interval_end - core_cycles - longint'(TX_RESET_AIM)) * period_ns;
      @(posedge tx_clk[0]);
      #0.01;
      while (aim - tx_edge_ns[0] > 2.8) begin
        @(posedge tx_clk[0]);
        #0.01;
      end
      tx_half_ns[0] = aim - tx_edge_ns[0] + 0.001;
      tx_rst_n[0]   = 1'b0;
      asserted      = $realtime;
      #(tx_edge_ns[0] - $realtime + 0.01);
      tx_half_ns[0] = 1.25;
      #(aim - $realtime + 1.26);
      tx_half_ns[0] = LINE_PERIOD_NS / 2.0;

      // The trim follows another port while port 0 is held
      #20.0;
      u_axi.read(TOP_TRIM_STATUS, data);
      fallbacks += int'(data[2:0] != 3'd0);
      #(asserted + RESET_NS + real'(i * TX_RESET_STEP) * 2.0 * tx_half_ns[0] - $realtime);
      tx_rst_n[0] = 1'b1;

      // The trim of the interval that ended during the hold
      while (core_cycles < interval_end + 300) begin
        @(posedge core_clk);
      end
      u_axi.read(TOP_TRIM_STATUS, data);
      trim  = int'($signed(data[16:12]));
      trace = {trace, $sformatf(" %0d", trim)};
      if (trim < -2 || trim > 1) begin
        fail($sformatf("trim %0d after tx reset %0d of port 0 with nominal clocks", trim, i));
      end
    end

    note($sformatf("trim after each tx reset:%s, %0d of %0d resets seen with the trim on another port", trace,
                   fallbacks, TX_RESETS));
    if (fallbacks == 0) begin
      fail("the trim never left port 0 during its tx resets");
    end
    wait_port_status(0, 32'h80);
  endtask
