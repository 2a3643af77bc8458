// ============================================================================
// tsi_tb_ingress_disable.svh: ingress disable and re-enable on a clean line
// ============================================================================

  // ==========================================================================
  // ingress_disable
  // ==========================================================================

  localparam int DISABLE_CLIENT = 3;

  task automatic run_ingress_disable();
    logic [31:0] data;
    longint      enabled;
    longint      deadline;
    int          mark;

    set_line_rates();
    set_lane_skew(0, 2720);
    add_ingress_client(0, DISABLE_CLIENT, 4, random_cm(4, 70, 95), region_words(4));
    void'(place_ingress(0, 0, DISABLE_CLIENT, -1, 0));
    add_egress_client(1, 6, 0, DISABLE_CLIENT);
    void'(place_egress(1, 0, 6, 0, DISABLE_CLIENT, -1, 0));
    start_up(8'b0000_0001);
    bring_up(2'b01);

    // Clean line, aligned, counter and interrupts cleared
    port_expect(0, REG_STATUS, 32'h3F, 32'h3F);
    port_read(0, REG_CNT_LOF, data);
    port_write(0, REG_IRQ_STATUS, 32'hF);
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h0);

    // Disable: the lanes stay in frame, the lock and the clients go down,
    // and no loss of frame is counted
    bank_loose[0] = 1'b1;
    port_write(0, REG_CTRL, 32'h2);
    #2000.0;
    port_expect(0, REG_STATUS, 32'h3F, 32'h0F);
    port_expect(0, client_reg(REG_ICM, DISABLE_CLIENT), 32'h4000, 32'h0);
    port_expect(0, REG_CNT_LOF, 32'hFFFF, 32'h0);
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h0);

    // Re-enable: the deskew locks again, and the ingress aligns at the next
    // multiframe start that reaches it after the lock
    port_write(0, REG_CTRL, 32'h3);
    enabled  = core_cycles;
    deadline = core_cycles + longint'(MF_CYCLES);
    data     = '0;
    while (!data[4] && core_cycles < deadline) begin
      #200.0;
      port_read(0, REG_STATUS, data);
    end
    if (!data[4]) begin
      fail($sformatf("deskew not locked %0d cycles after the ingress enable (STATUS %h)", core_cycles - enabled,
                     data));
    end
    note($sformatf("deskew locked %0d cycles after the ingress enable", core_cycles - enabled));
    mark = source_mf_count[0];
    while (!data[5] && source_mf_count[0] < mark + 2) begin
      #200.0;
      port_read(0, REG_STATUS, data);
    end
    if (!data[5]) begin
      fail($sformatf("ingress not aligned at the first multiframe start after the lock (STATUS %h)", data));
    end
    note($sformatf("MF aligned %0d cycles after the ingress enable", core_cycles - enabled));

    // Demapping restarts: the client's Cm and words come back
    wait_streams(8'b0000_0010, 2, 2.0, "ingress enable");
    check_icm(8'b0000_0001, 1, "ingress enable");
    snapshot();
    wait_multiframes(0.3);
    check_alive(8'b0000_0010, "after ingress enable");
    bank_loose[0] = 1'b0;
    port_expect(0, REG_STATUS, 32'h3F, 32'h3F);
    port_expect(0, REG_CNT_LOF, 32'hFFFF, 32'h0);
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h0);
  endtask
