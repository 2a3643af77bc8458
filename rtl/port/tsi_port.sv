// ============================================================================
// tsi_port.sv: port partition of the switch
// ============================================================================

module tsi_port #(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rx0_clk,
  input  logic          rx1_clk,
  input  logic          rx2_clk,
  input  logic          rx3_clk,
  input  logic          rx0_rst_n,
  input  logic          rx1_rst_n,
  input  logic          rx2_rst_n,
  input  logic          rx3_rst_n,
  input  logic [63:0]   rx0_data,
  input  logic [63:0]   rx1_data,
  input  logic [63:0]   rx2_data,
  input  logic [63:0]   rx3_data,
  output logic          rx0_slip,
  output logic          rx1_slip,
  output logic          rx2_slip,
  output logic          rx3_slip,

  input  logic          tx_clk,
  input  logic          tx_rst_n,
  output logic [63:0]   tx0_data,
  output logic [63:0]   tx1_data,
  output logic [63:0]   tx2_data,
  output logic [63:0]   tx3_data,

  output logic          bw_valid,
  output logic [5:0]    bw_client,
  output logic [8:0]    bw_addr,
  output logic [9:0]    bw_wptr,
  output logic [127:0]  bw_data,
  output logic          bw_down,

  output logic          rq_valid,
  output logic          rq_data,
  output logic [2:0]    rq_bank,
  output logic [5:0]    rq_client,
  output logic [8:0]    rq_addr,

  input  logic          rr_valid,
  input  logic          rr_error,
  input  logic          rr_down,
  input  logic [9:0]    rr_wptr,
  input  logic [127:0]  rr_data,

  input  logic          eg_slot,
  input  logic          eg_frame,
  input  logic [7:0]    eg_mfas,
  input  logic          eg_page,
  input  logic          eg_next_page,
  output logic [6:0]    eg_tx_fill,
  output logic          eg_tx_run,

  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          irq,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  // ==========================================================================
  // Clock roots and reset synchronizers
  // ==========================================================================

  logic             clk;
  logic             rst_n;
  logic [3:0]       rx_clk_in;
  logic [3:0]       rx_rst_in;
  logic [3:0]       rx_clock;
  logic [3:0]       rx_reset;
  logic             tx_clock;
  logic             tx_reset;

  assign rx_clk_in = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_rst_in = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};

  tsi_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  tsi_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    tsi_clock_mux u_mux (
      .clk       (rx_clk_in[lane]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clock[lane])
    );

    tsi_reset_sync u_reset_sync (
      .clk       (rx_clock[lane]),
      .rst_n_in  (rx_rst_in[lane]),
      .test_mode (test_mode),
      .rst_n_out (rx_reset[lane])
    );
  end

  tsi_clock_mux u_tx_clock_mux (
    .clk       (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  tsi_reset_sync u_tx_reset_sync (
    .clk       (tx_clock),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Core input registers
  // ==========================================================================

  logic          cfg_req_q;
  logic          cfg_we_q;
  logic [11:0]   cfg_addr_q;
  logic [31:0]   cfg_wdata_q;
  logic          eg_slot_q;
  logic          eg_frame_q;
  logic [7:0]    eg_mfas_q;
  logic          eg_page_q;
  logic          eg_next_page_q;
  logic          rr_valid_q;
  logic          rr_error_q;
  logic          rr_down_q;
  logic [9:0]    rr_wptr_q;
  logic [127:0]  rr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_q  <= 1'b0;
      eg_slot_q  <= 1'b0;
      eg_frame_q <= 1'b0;
      rr_valid_q <= 1'b0;
    end else begin
      cfg_req_q  <= cfg_req;
      eg_slot_q  <= eg_slot;
      eg_frame_q <= eg_frame;
      rr_valid_q <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_we_q       <= cfg_we;
    cfg_addr_q     <= cfg_addr;
    cfg_wdata_q    <= cfg_wdata;
    eg_mfas_q      <= eg_mfas;
    eg_page_q      <= eg_page;
    eg_next_page_q <= eg_next_page;
    rr_error_q     <= rr_error;
    rr_down_q      <= rr_down;
    rr_wptr_q      <= rr_wptr;
    rr_data_q      <= rr_data;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [3:0][63:0] rx_lanes;
  logic [3:0]       rx_slips;
  logic [3:0][63:0] tx_lanes;
  logic             rx_valid;
  logic [127:0]     rx_word;
  logic             rx_sof;
  logic             rx_locked;
  logic [3:0]       lane_in_frame;
  logic             lof_event;
  logic             tx_valid;
  logic [127:0]     tx_word;
  logic             tx_sof;
  logic [7:0]       tx_mfas;
  logic             tx_error_event;
  logic             reg_wr;
  logic             reg_rd;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      ingress_rdata;
  logic [31:0]      egress_rdata;
  logic             ingress_enable;
  logic             egress_enable;
  logic             mf_aligned;
  logic             ingress_page;
  logic             cm_crc_event;
  logic             cnd_crc_event;
  logic             replace_event;
  logic             conflict_event;
  logic             overflow_event;

  assign rx_lanes = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx0_slip = rx_slips[0];
  assign rx1_slip = rx_slips[1];
  assign rx2_slip = rx_slips[2];
  assign rx3_slip = rx_slips[3];
  assign tx0_data = tx_lanes[0];
  assign tx1_data = tx_lanes[1];
  assign tx2_data = tx_lanes[2];
  assign tx3_data = tx_lanes[3];

  rx_path u_rx_path (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .rx_clk         (rx_clock),
    .rx_rst_n       (rx_reset),
    .rx_data        (rx_lanes),
    .rx_slip        (rx_slips),
    .ingress_enable (ingress_enable),
    .rx_valid       (rx_valid),
    .rx_word        (rx_word),
    .rx_sof         (rx_sof),
    .rx_locked      (rx_locked),
    .lane_in_frame  (lane_in_frame),
    .lof_event      (lof_event)
  );

  ingress #(
    .CLIENTS (CLIENTS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (ingress_enable),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_sof        (rx_sof),
    .rx_locked     (rx_locked),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (ingress_rdata),
    .bw_valid      (bw_valid),
    .bw_client     (bw_client),
    .bw_addr       (bw_addr),
    .bw_wptr       (bw_wptr),
    .bw_data       (bw_data),
    .bw_down       (bw_down),
    .mf_aligned    (mf_aligned),
    .ingress_page  (ingress_page),
    .cm_crc_event  (cm_crc_event),
    .cnd_crc_event (cnd_crc_event)
  );

  egress #(
    .CLIENTS (CLIENTS)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (egress_enable),
    .eg_slot        (eg_slot_q),
    .eg_frame       (eg_frame_q),
    .eg_mfas        (eg_mfas_q),
    .eg_page        (eg_page_q),
    .eg_next_page   (eg_next_page_q),
    .rq_valid       (rq_valid),
    .rq_data        (rq_data),
    .rq_bank        (rq_bank),
    .rq_client      (rq_client),
    .rq_addr        (rq_addr),
    .rr_valid       (rr_valid_q),
    .rr_error       (rr_error_q),
    .rr_down        (rr_down_q),
    .rr_wptr        (rr_wptr_q),
    .rr_data        (rr_data_q),
    .tx_valid       (tx_valid),
    .tx_word        (tx_word),
    .tx_sof         (tx_sof),
    .tx_mfas        (tx_mfas),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (egress_rdata),
    .replace_event  (replace_event),
    .conflict_event (conflict_event),
    .overflow_event (overflow_event)
  );

  tx_path u_tx_path (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .tx_clk         (tx_clock),
    .tx_rst_n       (tx_reset),
    .scan_en        (scan_en),
    .tx_valid       (tx_valid),
    .tx_word        (tx_word),
    .tx_sof         (tx_sof),
    .tx_mfas        (tx_mfas),
    .tx_data        (tx_lanes),
    .eg_tx_fill     (eg_tx_fill),
    .eg_tx_run      (eg_tx_run),
    .tx_error_event (tx_error_event)
  );

  port_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req_q),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .irq            (irq),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .ingress_rdata  (ingress_rdata),
    .egress_rdata   (egress_rdata),
    .ingress_enable (ingress_enable),
    .egress_enable  (egress_enable),
    .lane_in_frame  (lane_in_frame),
    .rx_locked      (rx_locked),
    .mf_aligned     (mf_aligned),
    .ingress_page   (ingress_page),
    .eg_tx_run      (eg_tx_run),
    .lof_event      (lof_event),
    .cm_crc_event   (cm_crc_event),
    .cnd_crc_event  (cnd_crc_event),
    .replace_event  (replace_event),
    .conflict_event (conflict_event),
    .overflow_event (overflow_event),
    .tx_error_event (tx_error_event)
  );

endmodule
