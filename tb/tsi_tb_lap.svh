// ============================================================================
// tsi_tb_lap.svh: a region lapped again and again by a fast far end
// ============================================================================

  // ==========================================================================
  // lap
  // ==========================================================================

  localparam int LAP_CNOM   = 15170;
  localparam int LAP_EXCESS = 40;

  // One client on every sub-slot from port 4 to port 5, clocks nominal and
  // the trim off. The far end carries 40 words per MF more than Cnom, which
  // the Cm loop cannot take out, so the writer laps the region again and
  // again. Every lap must be counted and recentre the reader, which passes
  // over fewer words than the region holds. A word one region ahead of the
  // next shows as a jump of at least the region.
  task automatic run_lap();
    int          size;
    logic [31:0] overflows;
    logic [31:0] replaced;
    longint      skips;

    size = region_words(SUBSLOTS);
    set_lane_skew(4, 1000);
    add_ingress_client(4, 9, SUBSLOTS, LAP_CNOM + LAP_EXCESS, size);
    add_egress_client(5, 17, 4, 9);
    plan_cnom[5][17] = LAP_CNOM;
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      set_ingress_slot(4, 0, s, 9);
      set_egress_slot(5, 0, s, 17, 4, 9);
    end
    start_up(8'b0001_0000);
    u_axi.write(TOP_TRIM, 32'h0020_0000);
    bring_up(2'b01);
    bank_loose[4] = 1'b1;

    port_read(5, REG_CNT_OVERFLOW, overflows);
    port_read(5, REG_CNT_REPLACE, replaced);
    skips                    = stream_skips[5][17];
    stream_skip_most[5][17]  = 0;
    wait_multiframes(2.0);
    port_read(5, REG_CNT_OVERFLOW, overflows);
    port_read(5, REG_CNT_REPLACE, replaced);
    skips = stream_skips[5][17] - skips;
    note($sformatf("lap: region %0d, %0d overflows and %0d replacement words counted, %0d jumps in the stream, longest jump %0d words",
                   size, overflows, replaced, skips, stream_skip_most[5][17]));

    if (stream_skip_most[5][17] >= longint'(size)) begin
      fail($sformatf("lap: a word %0d words ahead of the next was sent as data", stream_skip_most[5][17] + 1));
    end
    if (overflows < 32'd2) begin
      fail($sformatf("lap: %0d overflows counted in two MF", overflows));
    end
    // Nearly every position of this client is a data position, so a lap
    // found there sends a replacement word
    if (replaced == 32'd0) begin
      fail($sformatf("lap: no replacement word counted at %0d overflows", overflows));
    end
    if (skips > longint'(overflows) || skips + 1 < longint'(overflows)) begin
      fail($sformatf("lap: %0d overflows counted for %0d jumps in the stream", overflows, skips));
    end
    check_port_health(5, 1'b0);
  endtask
