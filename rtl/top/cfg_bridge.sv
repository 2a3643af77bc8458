// ============================================================================
// cfg_bridge.sv: register access from ctl_clk to the ports
// ============================================================================

module cfg_bridge (
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             write,
  input  logic [2:0]       port,
  input  logic [11:0]      addr,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,
  output logic             core_in_reset,

  output logic [7:0]       cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  // Bit 31 of the answers is not taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][31:0] cfg_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ==========================================================================
  // Control side
  // ==========================================================================

  logic        request_toggle;
  logic        request_busy;
  logic        request_write;
  logic [2:0]  request_port;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        answer_toggle;
  logic        answer_seen;

  // Both halves share one reset made from both raw resets, so a reset on
  // either side never leaves one toggle behind the other.
  assign core_in_reset = !ctl_rst_n;

  tsi_sync u_answer_sync (
    .clk (ctl_clk),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      request_toggle <= 1'b0;
      request_busy   <= 1'b0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !request_busy) begin
        request_toggle <= !request_toggle;
        request_busy   <= 1'b1;
      end else if (request_busy && answer_seen == request_toggle) begin
        request_busy <= 1'b0;
        done         <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (start && !request_busy) begin
      request_write <= write;
      request_port  <= port;
      request_addr  <= addr;
      request_wdata <= wdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic            request_seen;
  logic            request_pending;
  logic            access_active;
  logic [2:0]      access_port;
  logic [7:0]      ack_q;
  logic [7:0][31:0] rdata_q;

  tsi_sync u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Port answers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  // No port register has a field in bit 31, and the partition ties that pin
  // to zero. It has no timing arc in the partition's view, so a flop on it
  // would be an unconstrained endpoint.
  for (genvar index = 0; index < 8; index++) begin : g_answer
    logic        gclk;
    logic [30:0] word_q;

    tsi_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (cfg_ack[index]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= cfg_rdata[index][30:0];
    end

    assign rdata_q[index] = {1'b0, word_q};
  end

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_pending <= 1'b0;
      access_active   <= 1'b0;
      access_port     <= '0;
      answer_toggle   <= 1'b0;
      cfg_req         <= '0;
      cfg_we          <= 1'b0;
    end else begin
      cfg_req <= '0;
      if (!access_active && request_seen != request_pending) begin
        request_pending        <= request_seen;
        access_active          <= 1'b1;
        access_port            <= request_port;
        cfg_req[request_port]  <= 1'b1;
        cfg_we                 <= request_write;
      end else if (access_active && ack_q[access_port]) begin
        access_active <= 1'b0;
        answer_toggle <= !answer_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!access_active && request_seen != request_pending) begin
      cfg_addr  <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_active && ack_q[access_port]) begin
      rdata <= rdata_q[access_port];
    end
  end

endmodule
