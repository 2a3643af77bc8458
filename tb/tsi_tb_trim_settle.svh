// ============================================================================
// tsi_tb_trim_settle.svh: pace trim settling at nominal clocks
// ============================================================================

  // ==========================================================================
  // trim_settle
  // ==========================================================================

  localparam int TRIM_SETTLE_START   = 8000;
  localparam int TRIM_SETTLE_SPACING = 2048;
  localparam int TRIM_SETTLE_SAMPLES = 40;
  localparam int TRIM_SETTLE_SKIP    = 2;
  localparam int TRIM_SETTLE_BOUND   = 1;

  // Every clock is nominal, so the trim has nothing to correct. From the
  // sample 12,096 cycles after the resets on, it stays within one unit of 0
  // and takes at most two neighbouring values.
  task automatic run_trim_settle();
    logic [31:0] data;
    longint      released;
    int          trim;
    int          low;
    int          high;
    string       trace;

    set_loose(1'b1);
    start_up('0);
    released = core_cycles;
    low      = TRIM_MAX;
    high     = -TRIM_MAX;
    trace    = "";

    /*verilator unroll_disable*/
    for (int i = 0; i < TRIM_SETTLE_SAMPLES; i++) begin
      while (core_cycles < released + longint'(TRIM_SETTLE_START + i * TRIM_SETTLE_SPACING)) begin
        @(posedge core_clk);
      end
      u_axi.read(TOP_TRIM_STATUS, data);
      trim  = int'($signed(data[16:12]));
      trace = {trace, $sformatf(" %0d", trim)};
      if (data[2:0] != 3'd0 || data[8]) begin
        fail($sformatf("trim status %h at sample %0d, port 0 runs", data, i));
      end
      if (i >= TRIM_SETTLE_SKIP) begin
        low  = (trim < low) ? trim : low;
        high = (trim > high) ? trim : high;
      end
    end

    note($sformatf("trim samples:%s", trace));
    if (low < -TRIM_SETTLE_BOUND || high > TRIM_SETTLE_BOUND || high - low > 1) begin
      fail($sformatf("trim ranges %0d to %0d after sample %0d with nominal clocks", low, high,
                     TRIM_SETTLE_SKIP));
    end

    // Targets at both ends of the fill range drive the trim to its clamp
    u_axi.write(TOP_TRIM, 32'h0000_0100);
    #(real'(TRIM_INTERVAL + 400) * period_ns);
    u_axi.expect_read(TOP_TRIM_STATUS, 32'h1_F107, 32'h1_8000);
    u_axi.write(TOP_TRIM, 32'h007F_0100);
    #(real'(TRIM_INTERVAL + 400) * period_ns);
    u_axi.expect_read(TOP_TRIM_STATUS, 32'h1_F107, 32'h0_8000);
    u_axi.write(TOP_TRIM, 32'h0020_0100);
  endtask
