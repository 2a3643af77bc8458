// ============================================================================
// tsi_tb_interface.svh: short directed run of the interface rules
// ============================================================================

  // ==========================================================================
  // interface
  // ==========================================================================

  // Ports 1 and 6 both read bank 3 in sub-slot 5, so port 6 loses every time
  localparam int          CLASH_SLOT      = 5;
  localparam logic [31:0] CLASH_ENTRY     = {16'd0, 1'b1, 3'd3, 6'd4, 6'd9};
  localparam int          CLASH_TOLERANCE = 3;

  // Row 0 overhead as port 0 sends it, by MFAS
  logic [255:0] sent_seen = '0;
  logic [255:0] sent_cp   = '0;
  logic [255:0] sent_np   = '0;
  logic [7:0]   sent_last_mfas;
  int           sent_frames = 0;

  always @(posedge tx_clk[0]) begin
    for (int l = 0; l < LANES; l++) begin
      if (tx_data[0][l][63:32] == FAS && tx_data[0][l][23:22] == 2'd0) begin
        sent_seen[tx_data[0][l][31:24]] <= 1'b1;
        sent_cp[tx_data[0][l][31:24]]   <= tx_data[0][l][21];
        sent_np[tx_data[0][l][31:24]]   <= tx_data[0][l][20];
        sent_last_mfas                  <= tx_data[0][l][31:24];
        sent_frames                     <= sent_frames + 1;
      end
    end
  end

  task automatic expect_response(input string what, input int response, input int expected,
                                 input logic [31:0] data);
    if (response != expected) begin
      fail($sformatf("%s answered %0d, expected %0d", what, response, expected));
    end
    if (data != 32'h0) begin
      fail($sformatf("%s returned data %h with response %0d", what, data, response));
    end
  endtask

  function automatic logic [31:0] port_pattern(input int port);
    return (32'(port * 3 + 9) << 16) | 32'(port * 41 + 7);
  endfunction

  function automatic longint clash_count(input longint cycles);
    return cycles * PACE_NUM_RESET * 952 / (PACE_DEN_RESET * FRAME_BLOCKS * SUBSLOTS);
  endfunction

  task automatic run_interface();
    logic [31:0] data;
    int          response;
    int          write_response;
    longint      released;
    longint      mark;
    longint      span;
    longint      expected;
    logic [31:0] lost;

    start_up('0);
    released = core_cycles;

    // Arm a switch to page 1 at once, since the next multiframe start is
    // almost a whole multiframe away. The arm of page 0 is replaced.
    u_axi.expect_read(TOP_PAGE, 32'hFFFF_FFFF, 32'h0);
    u_axi.write(TOP_PAGE, 32'h0000_0001);
    u_axi.expect_read(TOP_PAGE, 32'hFFFF_FFFF, 32'h0);
    u_axi.write(TOP_PAGE, 32'h8000_0000);
    u_axi.write(TOP_PAGE, 32'h8000_0001);
    u_axi.expect_read(TOP_PAGE, 32'hFFFF_FFFF, 32'h8000_0000);

    // Port blocks: identity, and a value of each port's own that no other
    // port may show
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_ID, 32'hFFFF_FFFF, PORT_ID_VALUE);
      port_expect(p, REG_CTRL, 32'hFFFF_FFFF, 32'h3);
      port_write(p, client_reg(REG_EREGION, SUBSLOTS - 1), port_pattern(p));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, client_reg(REG_EREGION, SUBSLOTS - 1), 32'hFFFF_FFFF, port_pattern(p));
    end

    // Bits outside the fields, free offsets and entries 32 to 63
    port_write(3, ecal_reg(1, SUBSLOTS - 1), 32'hFFFF_FFFF);
    port_expect(3, ecal_reg(1, SUBSLOTS - 1), 32'hFFFF_FFFF, 32'h0000_FFFF);
    port_write(3, ecal_reg(1, SUBSLOTS - 1), 32'h0);
    port_write(3, ical_reg(0, 2), 32'hFFFF_FFFF);
    port_expect(3, ical_reg(0, 2), 32'hFFFF_FFFF, 32'h0000_007F);
    port_write(3, ical_reg(0, 2), 32'h0);
    port_write(3, client_reg(REG_IREGION, SUBSLOTS), 32'h0010_0020);
    port_expect(3, client_reg(REG_IREGION, SUBSLOTS), 32'hFFFF_FFFF, 32'h0);
    port_expect(3, 12'h02C, 32'hFFFF_FFFF, 32'h0);
    u_axi.read_response(port_reg(3, 12'h000) | 16'h3, data, response);
    if (response != RESP_OKAY || data != PORT_ID_VALUE) begin
      fail($sformatf("port ID at a byte offset of 3 answered %0d with %h", response, data));
    end

    // Top block
    u_axi.expect_read(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF_FFFF, 32'(PACE_NUM_RESET));
    u_axi.expect_read(TOP_PACE_DEN, 32'hFFFF_FFFF, 32'(PACE_DEN_RESET));
    u_axi.expect_read(TOP_TRIM, 32'hFFFF_FFFF, 32'h0020_0100);
    u_axi.write(TOP_IRQ_ENABLE, 32'hFFFF_FF5A);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_005A);
    u_axi.expect_read(16'h8024, 32'hFFFF_FFFF, 32'h0);
    u_axi.expect_read(16'h80FC, 32'hFFFF_FFFF, 32'h0);

    // Outside every block, and refused strobes
    u_axi.read_response(16'h8100, data, response);
    expect_response("read of 8100", response, RESP_DECERR, data);
    u_axi.read_response(16'hC000, data, response);
    expect_response("read of C000", response, RESP_DECERR, data);
    u_axi.write_strobe(16'h9010, 32'h1, 4'hF, response);
    expect_response("write to 9010", response, RESP_DECERR, 32'h0);
    u_axi.write_strobe(16'h9010, 32'h1, 4'h1, response);
    expect_response("write to 9010 with strobes 1", response, RESP_DECERR, 32'h0);
    u_axi.write_strobe(TOP_IRQ_ENABLE, 32'h0, 4'h7, response);
    expect_response("top write with strobes 7", response, RESP_SLVERR, 32'h0);
    u_axi.write_strobe(port_reg(5, client_reg(REG_EREGION, SUBSLOTS - 1)), 32'h0, 4'hE, response);
    expect_response("port write with strobes E", response, RESP_SLVERR, 32'h0);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_005A);
    port_expect(5, client_reg(REG_EREGION, SUBSLOTS - 1), 32'hFFFF_FFFF, port_pattern(5));
    note($sformatf("address blocks done after %0d core cycles", core_cycles - released));

    // Bank conflict: only the egress calendars are written, and every
    // occurrence of the sub-slot issues a request
    port_expect(1, REG_CNT_CONFLICT, 32'hFFFF_FFFF, 32'h0);
    port_expect(6, REG_CNT_CONFLICT, 32'hFFFF_FFFF, 32'h0);
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    port_write(1, ecal_reg(0, CLASH_SLOT), CLASH_ENTRY);
    port_write(6, ecal_reg(0, CLASH_SLOT), CLASH_ENTRY);
    mark = core_cycles;
    #4000.0;
    port_write(6, ecal_reg(0, CLASH_SLOT), 32'h0);
    span = core_cycles - mark;
    #200.0;
    expected = clash_count(span);
    port_read(6, REG_CNT_CONFLICT, lost);
    u_axi.read(TOP_CONFLICTS, data);
    if (longint'(lost) < expected - CLASH_TOLERANCE || longint'(lost) > expected + CLASH_TOLERANCE) begin
      fail($sformatf("port 6 counted %0d conflicts in %0d cycles, about %0d expected", lost, span, expected));
    end
    if (data != lost) begin
      fail($sformatf("CONFLICTS reads %0d, port 6 counted %0d", data, lost));
    end
    port_expect(1, REG_CNT_CONFLICT, 32'hFFFF_FFFF, 32'h0);
    port_expect(6, REG_CNT_CONFLICT, 32'hFFFF_FFFF, 32'h0);
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    note($sformatf("%0d conflicts in %0d cycles", lost, span));

    // The arm holds until the second multiframe start after the reset
    u_axi.expect_read(TOP_PAGE, 32'hFFFF_FFFF, 32'h8000_0000);
    port_write(6, ecal_reg(0, CLASH_SLOT), CLASH_ENTRY);
    while (core_cycles < released + longint'(MF_CYCLES) - 300) begin
      #100.0;
    end
    u_axi.read(TOP_PAGE, data);
    while (data[31] && core_cycles < released + longint'(MF_CYCLES) + 300) begin
      #50.0;
      u_axi.read(TOP_PAGE, data);
    end
    if (data != 32'h0000_0002) begin
      fail($sformatf("PAGE reads %h %0d cycles after reset, announced page 1 expected", data,
                     core_cycles - released));
    end
    note($sformatf("page 1 announced %0d cycles after reset", core_cycles - released));

    // On the line: NP falls on the announcement, CP stays at page 0
    while (!sent_seen[16] && core_cycles < released + longint'(MF_CYCLES) + 1000) begin
      #50.0;
    end
    /*verilator unroll_disable*/
    for (int m = 1; m <= 16; m++) begin
      if (!sent_seen[m] || sent_cp[m] || sent_np[m] != (m == 16)) begin
        fail($sformatf("frame %0d sent %0d with CP %0d NP %0d", m, sent_seen[m], sent_cp[m], sent_np[m]));
      end
    end

    // Core reset in mid-traffic, with the loser clashing again, page 1
    // announced and a port write under way
    u_axi.write(TOP_TRIM, 32'h0020_0102);
    u_axi.write(TOP_PACE_NUM, 32'(PACE_NUM_RESET + 1));
    set_loose(1'b1);
    ctl_align();
    fork
      begin
        u_axi.write_strobe(port_reg(2, client_reg(REG_EREGION, SUBSLOTS - 1)), 32'h0033_0044, 4'hF,
                           write_response);
      end
      begin
        /*verilator unroll_disable*/
        repeat (3) begin
          @(posedge ctl_clk);
        end
        #0.5;
        core_rst_n = 1'b0;
      end
    join
    if (write_response != RESP_OKAY && write_response != RESP_SLVERR) begin
      fail($sformatf("write under way at the core reset answered %0d", write_response));
    end
    note($sformatf("write under way at the core reset answered %0d", write_response));
    u_axi.read_response(TOP_ID, data, response);
    expect_response("top read in core reset", response, RESP_SLVERR, data);
    u_axi.write_strobe(TOP_IRQ_ENABLE, 32'hFF, 4'hF, response);
    expect_response("top write in core reset", response, RESP_SLVERR, 32'h0);
    u_axi.read_response(port_reg(4, REG_ID), data, response);
    expect_response("port read in core reset", response, RESP_SLVERR, data);
    #(RESET_NS);
    core_rst_n = 1'b1;
    mark = core_cycles;
    /*verilator unroll_disable*/
    repeat (8) begin
      ctl_align();
    end

    // Top settings stay, core state restarts
    u_axi.expect_read(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_005A);
    u_axi.expect_read(TOP_TRIM, 32'hFFFF_FFFF, 32'h0020_0102);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF_FFFF, 32'(PACE_NUM_RESET + 1));
    u_axi.expect_read(TOP_PAGE, 32'hFFFF_FFFF, 32'h0);
    port_expect(6, ecal_reg(0, CLASH_SLOT), 32'hFFFF_FFFF, 32'h0);
    port_expect(1, ecal_reg(0, CLASH_SLOT), 32'hFFFF_FFFF, 32'h0);
    port_expect(2, client_reg(REG_EREGION, SUBSLOTS - 1), 32'hFFFF_FFFF, 32'h0);
    port_expect(6, REG_CNT_CONFLICT, 32'hFFFF_FFFF, 32'h0);
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_ID, 32'hFFFF_FFFF, PORT_ID_VALUE);
    end

    // The line restarts at MFAS 0 on page 0 with nothing announced
    span = sent_frames;
    while (sent_frames == span && core_cycles < mark + 2000) begin
      #50.0;
    end
    if (sent_frames == span || sent_last_mfas > 8'd1 || sent_cp[sent_last_mfas] || sent_np[sent_last_mfas]) begin
      fail($sformatf("after the core reset port 0 sent MFAS %0d with CP %0d NP %0d (%0d frames)", sent_last_mfas,
                     sent_cp[sent_last_mfas], sent_np[sent_last_mfas], sent_frames - span));
    end
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);

    // Control reset after a few conflicts: the top registers and CONFLICTS
    // restart, the port counter keeps its count
    port_write(1, ecal_reg(0, CLASH_SLOT), CLASH_ENTRY);
    port_write(6, ecal_reg(0, CLASH_SLOT), CLASH_ENTRY);
    #300.0;
    port_write(6, ecal_reg(0, CLASH_SLOT), 32'h0);
    #100.0;
    ctl_align();
    ctl_rst_n = 1'b0;
    #(RESET_NS);
    ctl_rst_n = 1'b1;
    /*verilator unroll_disable*/
    repeat (8) begin
      ctl_align();
    end
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF_FFFF, 32'(PACE_NUM_RESET));
    u_axi.expect_read(TOP_TRIM, 32'hFFFF_FFFF, 32'h0020_0100);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
    port_read(6, REG_CNT_CONFLICT, lost);
    if (lost == 32'h0) begin
      fail("port 6 lost its conflict count at the control reset");
    end
    note($sformatf("port 6 kept %0d conflicts through the control reset", lost));
  endtask
