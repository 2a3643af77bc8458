// ============================================================================
// tsi_top.sv: switch top with eight port partitions and banks
// ============================================================================

module tsi_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        p0_rx0_clk,
  input  logic        p0_rx0_rst_n,
  input  logic [63:0] p0_rx0_data,
  output logic        p0_rx0_slip,
  input  logic        p0_rx1_clk,
  input  logic        p0_rx1_rst_n,
  input  logic [63:0] p0_rx1_data,
  output logic        p0_rx1_slip,
  input  logic        p0_rx2_clk,
  input  logic        p0_rx2_rst_n,
  input  logic [63:0] p0_rx2_data,
  output logic        p0_rx2_slip,
  input  logic        p0_rx3_clk,
  input  logic        p0_rx3_rst_n,
  input  logic [63:0] p0_rx3_data,
  output logic        p0_rx3_slip,
  input  logic        p0_tx_clk,
  input  logic        p0_tx_rst_n,
  output logic [63:0] p0_tx0_data,
  output logic [63:0] p0_tx1_data,
  output logic [63:0] p0_tx2_data,
  output logic [63:0] p0_tx3_data,

  input  logic        p1_rx0_clk,
  input  logic        p1_rx0_rst_n,
  input  logic [63:0] p1_rx0_data,
  output logic        p1_rx0_slip,
  input  logic        p1_rx1_clk,
  input  logic        p1_rx1_rst_n,
  input  logic [63:0] p1_rx1_data,
  output logic        p1_rx1_slip,
  input  logic        p1_rx2_clk,
  input  logic        p1_rx2_rst_n,
  input  logic [63:0] p1_rx2_data,
  output logic        p1_rx2_slip,
  input  logic        p1_rx3_clk,
  input  logic        p1_rx3_rst_n,
  input  logic [63:0] p1_rx3_data,
  output logic        p1_rx3_slip,
  input  logic        p1_tx_clk,
  input  logic        p1_tx_rst_n,
  output logic [63:0] p1_tx0_data,
  output logic [63:0] p1_tx1_data,
  output logic [63:0] p1_tx2_data,
  output logic [63:0] p1_tx3_data,

  input  logic        p2_rx0_clk,
  input  logic        p2_rx0_rst_n,
  input  logic [63:0] p2_rx0_data,
  output logic        p2_rx0_slip,
  input  logic        p2_rx1_clk,
  input  logic        p2_rx1_rst_n,
  input  logic [63:0] p2_rx1_data,
  output logic        p2_rx1_slip,
  input  logic        p2_rx2_clk,
  input  logic        p2_rx2_rst_n,
  input  logic [63:0] p2_rx2_data,
  output logic        p2_rx2_slip,
  input  logic        p2_rx3_clk,
  input  logic        p2_rx3_rst_n,
  input  logic [63:0] p2_rx3_data,
  output logic        p2_rx3_slip,
  input  logic        p2_tx_clk,
  input  logic        p2_tx_rst_n,
  output logic [63:0] p2_tx0_data,
  output logic [63:0] p2_tx1_data,
  output logic [63:0] p2_tx2_data,
  output logic [63:0] p2_tx3_data,

  input  logic        p3_rx0_clk,
  input  logic        p3_rx0_rst_n,
  input  logic [63:0] p3_rx0_data,
  output logic        p3_rx0_slip,
  input  logic        p3_rx1_clk,
  input  logic        p3_rx1_rst_n,
  input  logic [63:0] p3_rx1_data,
  output logic        p3_rx1_slip,
  input  logic        p3_rx2_clk,
  input  logic        p3_rx2_rst_n,
  input  logic [63:0] p3_rx2_data,
  output logic        p3_rx2_slip,
  input  logic        p3_rx3_clk,
  input  logic        p3_rx3_rst_n,
  input  logic [63:0] p3_rx3_data,
  output logic        p3_rx3_slip,
  input  logic        p3_tx_clk,
  input  logic        p3_tx_rst_n,
  output logic [63:0] p3_tx0_data,
  output logic [63:0] p3_tx1_data,
  output logic [63:0] p3_tx2_data,
  output logic [63:0] p3_tx3_data,

  input  logic        p4_rx0_clk,
  input  logic        p4_rx0_rst_n,
  input  logic [63:0] p4_rx0_data,
  output logic        p4_rx0_slip,
  input  logic        p4_rx1_clk,
  input  logic        p4_rx1_rst_n,
  input  logic [63:0] p4_rx1_data,
  output logic        p4_rx1_slip,
  input  logic        p4_rx2_clk,
  input  logic        p4_rx2_rst_n,
  input  logic [63:0] p4_rx2_data,
  output logic        p4_rx2_slip,
  input  logic        p4_rx3_clk,
  input  logic        p4_rx3_rst_n,
  input  logic [63:0] p4_rx3_data,
  output logic        p4_rx3_slip,
  input  logic        p4_tx_clk,
  input  logic        p4_tx_rst_n,
  output logic [63:0] p4_tx0_data,
  output logic [63:0] p4_tx1_data,
  output logic [63:0] p4_tx2_data,
  output logic [63:0] p4_tx3_data,

  input  logic        p5_rx0_clk,
  input  logic        p5_rx0_rst_n,
  input  logic [63:0] p5_rx0_data,
  output logic        p5_rx0_slip,
  input  logic        p5_rx1_clk,
  input  logic        p5_rx1_rst_n,
  input  logic [63:0] p5_rx1_data,
  output logic        p5_rx1_slip,
  input  logic        p5_rx2_clk,
  input  logic        p5_rx2_rst_n,
  input  logic [63:0] p5_rx2_data,
  output logic        p5_rx2_slip,
  input  logic        p5_rx3_clk,
  input  logic        p5_rx3_rst_n,
  input  logic [63:0] p5_rx3_data,
  output logic        p5_rx3_slip,
  input  logic        p5_tx_clk,
  input  logic        p5_tx_rst_n,
  output logic [63:0] p5_tx0_data,
  output logic [63:0] p5_tx1_data,
  output logic [63:0] p5_tx2_data,
  output logic [63:0] p5_tx3_data,

  input  logic        p6_rx0_clk,
  input  logic        p6_rx0_rst_n,
  input  logic [63:0] p6_rx0_data,
  output logic        p6_rx0_slip,
  input  logic        p6_rx1_clk,
  input  logic        p6_rx1_rst_n,
  input  logic [63:0] p6_rx1_data,
  output logic        p6_rx1_slip,
  input  logic        p6_rx2_clk,
  input  logic        p6_rx2_rst_n,
  input  logic [63:0] p6_rx2_data,
  output logic        p6_rx2_slip,
  input  logic        p6_rx3_clk,
  input  logic        p6_rx3_rst_n,
  input  logic [63:0] p6_rx3_data,
  output logic        p6_rx3_slip,
  input  logic        p6_tx_clk,
  input  logic        p6_tx_rst_n,
  output logic [63:0] p6_tx0_data,
  output logic [63:0] p6_tx1_data,
  output logic [63:0] p6_tx2_data,
  output logic [63:0] p6_tx3_data,

  input  logic        p7_rx0_clk,
  input  logic        p7_rx0_rst_n,
  input  logic [63:0] p7_rx0_data,
  output logic        p7_rx0_slip,
  input  logic        p7_rx1_clk,
  input  logic        p7_rx1_rst_n,
  input  logic [63:0] p7_rx1_data,
  output logic        p7_rx1_slip,
  input  logic        p7_rx2_clk,
  input  logic        p7_rx2_rst_n,
  input  logic [63:0] p7_rx2_data,
  output logic        p7_rx2_slip,
  input  logic        p7_rx3_clk,
  input  logic        p7_rx3_rst_n,
  input  logic [63:0] p7_rx3_data,
  output logic        p7_rx3_slip,
  input  logic        p7_tx_clk,
  input  logic        p7_tx_rst_n,
  output logic [63:0] p7_tx0_data,
  output logic [63:0] p7_tx1_data,
  output logic [63:0] p7_tx2_data,
  output logic [63:0] p7_tx3_data,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        irq,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic top_core_clk;
  logic top_ctl_clk;
  logic core_reset_n;
  logic ctl_reset_n;
  logic bridge_core_reset_n;
  logic bridge_ctl_reset_n;
  logic bridge_raw_rst_n;

  tsi_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (top_core_clk)
  );

  tsi_clock_mux u_ctl_clock_mux (
    .clk       (ctl_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (top_ctl_clk)
  );

  tsi_reset_sync u_core_reset_sync (
    .clk       (top_core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  tsi_reset_sync u_ctl_reset_sync (
    .clk       (top_ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_reset_n)
  );

  // Config bridge and the other ctl-to-core handshakes reset on either reset
  assign bridge_raw_rst_n = ctl_rst_n & core_rst_n;

  tsi_reset_sync u_bridge_core_reset_sync (
    .clk       (top_core_clk),
    .rst_n_in  (bridge_raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bridge_core_reset_n)
  );

  tsi_reset_sync u_bridge_ctl_reset_sync (
    .clk       (top_ctl_clk),
    .rst_n_in  (bridge_raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bridge_ctl_reset_n)
  );

  // ==========================================================================
  // Partition signals
  // ==========================================================================

  logic [7:0]             bw_valid;
  logic [7:0][5:0]        bw_client;
  logic [7:0][8:0]        bw_addr;
  logic [7:0][9:0]        bw_wptr;
  logic [7:0][127:0]      bw_data;
  logic [7:0]             bw_down;

  logic [7:0]             rq_valid;
  logic [7:0]             rq_data;
  logic [7:0][2:0]        rq_bank;
  logic [7:0][5:0]        rq_client;
  logic [7:0][8:0]        rq_addr;

  logic [7:0]             rr_valid;
  logic [7:0]             rr_error;
  logic [7:0]             rr_down;
  logic [7:0][9:0]        rr_wptr;
  logic [7:0][127:0]      rr_data;

  logic                   eg_slot;
  logic                   eg_frame;
  logic [7:0]             eg_mfas;
  logic                   eg_page;
  logic                   eg_next_page;
  logic [7:0][6:0]        eg_tx_fill;
  logic [7:0]             eg_tx_run;

  logic [7:0]             cfg_req;
  logic                   cfg_we;
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [7:0]             cfg_ack;
  logic [7:0][31:0]       cfg_rdata;

  logic [7:0]             port_irq;
  logic [8:0][3:0]        scan_chain;

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  // Chains run through the ports 0, 1, 2, 3, 7, 6, 5, 4, so that no hop
  // crosses the die (in order 0 to 7 the hop from port 3 to port 4 did, in
  // top 6's global route). The top's own segment is stitched in after
  // synthesis.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[8];

  tsi_port u_port0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p0_rx0_clk),
    .rx1_clk      (p0_rx1_clk),
    .rx2_clk      (p0_rx2_clk),
    .rx3_clk      (p0_rx3_clk),
    .rx0_rst_n    (p0_rx0_rst_n),
    .rx1_rst_n    (p0_rx1_rst_n),
    .rx2_rst_n    (p0_rx2_rst_n),
    .rx3_rst_n    (p0_rx3_rst_n),
    .rx0_data     (p0_rx0_data),
    .rx1_data     (p0_rx1_data),
    .rx2_data     (p0_rx2_data),
    .rx3_data     (p0_rx3_data),
    .rx0_slip     (p0_rx0_slip),
    .rx1_slip     (p0_rx1_slip),
    .rx2_slip     (p0_rx2_slip),
    .rx3_slip     (p0_rx3_slip),
    .tx_clk       (p0_tx_clk),
    .tx_rst_n     (p0_tx_rst_n),
    .tx0_data     (p0_tx0_data),
    .tx1_data     (p0_tx1_data),
    .tx2_data     (p0_tx2_data),
    .tx3_data     (p0_tx3_data),
    .bw_valid     (bw_valid[0]),
    .bw_client    (bw_client[0]),
    .bw_addr      (bw_addr[0]),
    .bw_wptr      (bw_wptr[0]),
    .bw_data      (bw_data[0]),
    .bw_down      (bw_down[0]),
    .rq_valid     (rq_valid[0]),
    .rq_data      (rq_data[0]),
    .rq_bank      (rq_bank[0]),
    .rq_client    (rq_client[0]),
    .rq_addr      (rq_addr[0]),
    .rr_valid     (rr_valid[0]),
    .rr_error     (rr_error[0]),
    .rr_down      (rr_down[0]),
    .rr_wptr      (rr_wptr[0]),
    .rr_data      (rr_data[0]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[0]),
    .eg_tx_run    (eg_tx_run[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .irq          (port_irq[0]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  tsi_port u_port1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p1_rx0_clk),
    .rx1_clk      (p1_rx1_clk),
    .rx2_clk      (p1_rx2_clk),
    .rx3_clk      (p1_rx3_clk),
    .rx0_rst_n    (p1_rx0_rst_n),
    .rx1_rst_n    (p1_rx1_rst_n),
    .rx2_rst_n    (p1_rx2_rst_n),
    .rx3_rst_n    (p1_rx3_rst_n),
    .rx0_data     (p1_rx0_data),
    .rx1_data     (p1_rx1_data),
    .rx2_data     (p1_rx2_data),
    .rx3_data     (p1_rx3_data),
    .rx0_slip     (p1_rx0_slip),
    .rx1_slip     (p1_rx1_slip),
    .rx2_slip     (p1_rx2_slip),
    .rx3_slip     (p1_rx3_slip),
    .tx_clk       (p1_tx_clk),
    .tx_rst_n     (p1_tx_rst_n),
    .tx0_data     (p1_tx0_data),
    .tx1_data     (p1_tx1_data),
    .tx2_data     (p1_tx2_data),
    .tx3_data     (p1_tx3_data),
    .bw_valid     (bw_valid[1]),
    .bw_client    (bw_client[1]),
    .bw_addr      (bw_addr[1]),
    .bw_wptr      (bw_wptr[1]),
    .bw_data      (bw_data[1]),
    .bw_down      (bw_down[1]),
    .rq_valid     (rq_valid[1]),
    .rq_data      (rq_data[1]),
    .rq_bank      (rq_bank[1]),
    .rq_client    (rq_client[1]),
    .rq_addr      (rq_addr[1]),
    .rr_valid     (rr_valid[1]),
    .rr_error     (rr_error[1]),
    .rr_down      (rr_down[1]),
    .rr_wptr      (rr_wptr[1]),
    .rr_data      (rr_data[1]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[1]),
    .eg_tx_run    (eg_tx_run[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .irq          (port_irq[1]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  tsi_port u_port2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p2_rx0_clk),
    .rx1_clk      (p2_rx1_clk),
    .rx2_clk      (p2_rx2_clk),
    .rx3_clk      (p2_rx3_clk),
    .rx0_rst_n    (p2_rx0_rst_n),
    .rx1_rst_n    (p2_rx1_rst_n),
    .rx2_rst_n    (p2_rx2_rst_n),
    .rx3_rst_n    (p2_rx3_rst_n),
    .rx0_data     (p2_rx0_data),
    .rx1_data     (p2_rx1_data),
    .rx2_data     (p2_rx2_data),
    .rx3_data     (p2_rx3_data),
    .rx0_slip     (p2_rx0_slip),
    .rx1_slip     (p2_rx1_slip),
    .rx2_slip     (p2_rx2_slip),
    .rx3_slip     (p2_rx3_slip),
    .tx_clk       (p2_tx_clk),
    .tx_rst_n     (p2_tx_rst_n),
    .tx0_data     (p2_tx0_data),
    .tx1_data     (p2_tx1_data),
    .tx2_data     (p2_tx2_data),
    .tx3_data     (p2_tx3_data),
    .bw_valid     (bw_valid[2]),
    .bw_client    (bw_client[2]),
    .bw_addr      (bw_addr[2]),
    .bw_wptr      (bw_wptr[2]),
    .bw_data      (bw_data[2]),
    .bw_down      (bw_down[2]),
    .rq_valid     (rq_valid[2]),
    .rq_data      (rq_data[2]),
    .rq_bank      (rq_bank[2]),
    .rq_client    (rq_client[2]),
    .rq_addr      (rq_addr[2]),
    .rr_valid     (rr_valid[2]),
    .rr_error     (rr_error[2]),
    .rr_down      (rr_down[2]),
    .rr_wptr      (rr_wptr[2]),
    .rr_data      (rr_data[2]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[2]),
    .eg_tx_run    (eg_tx_run[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .irq          (port_irq[2]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  tsi_port u_port3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p3_rx0_clk),
    .rx1_clk      (p3_rx1_clk),
    .rx2_clk      (p3_rx2_clk),
    .rx3_clk      (p3_rx3_clk),
    .rx0_rst_n    (p3_rx0_rst_n),
    .rx1_rst_n    (p3_rx1_rst_n),
    .rx2_rst_n    (p3_rx2_rst_n),
    .rx3_rst_n    (p3_rx3_rst_n),
    .rx0_data     (p3_rx0_data),
    .rx1_data     (p3_rx1_data),
    .rx2_data     (p3_rx2_data),
    .rx3_data     (p3_rx3_data),
    .rx0_slip     (p3_rx0_slip),
    .rx1_slip     (p3_rx1_slip),
    .rx2_slip     (p3_rx2_slip),
    .rx3_slip     (p3_rx3_slip),
    .tx_clk       (p3_tx_clk),
    .tx_rst_n     (p3_tx_rst_n),
    .tx0_data     (p3_tx0_data),
    .tx1_data     (p3_tx1_data),
    .tx2_data     (p3_tx2_data),
    .tx3_data     (p3_tx3_data),
    .bw_valid     (bw_valid[3]),
    .bw_client    (bw_client[3]),
    .bw_addr      (bw_addr[3]),
    .bw_wptr      (bw_wptr[3]),
    .bw_data      (bw_data[3]),
    .bw_down      (bw_down[3]),
    .rq_valid     (rq_valid[3]),
    .rq_data      (rq_data[3]),
    .rq_bank      (rq_bank[3]),
    .rq_client    (rq_client[3]),
    .rq_addr      (rq_addr[3]),
    .rr_valid     (rr_valid[3]),
    .rr_error     (rr_error[3]),
    .rr_down      (rr_down[3]),
    .rr_wptr      (rr_wptr[3]),
    .rr_data      (rr_data[3]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[3]),
    .eg_tx_run    (eg_tx_run[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .irq          (port_irq[3]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  tsi_port u_port4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p4_rx0_clk),
    .rx1_clk      (p4_rx1_clk),
    .rx2_clk      (p4_rx2_clk),
    .rx3_clk      (p4_rx3_clk),
    .rx0_rst_n    (p4_rx0_rst_n),
    .rx1_rst_n    (p4_rx1_rst_n),
    .rx2_rst_n    (p4_rx2_rst_n),
    .rx3_rst_n    (p4_rx3_rst_n),
    .rx0_data     (p4_rx0_data),
    .rx1_data     (p4_rx1_data),
    .rx2_data     (p4_rx2_data),
    .rx3_data     (p4_rx3_data),
    .rx0_slip     (p4_rx0_slip),
    .rx1_slip     (p4_rx1_slip),
    .rx2_slip     (p4_rx2_slip),
    .rx3_slip     (p4_rx3_slip),
    .tx_clk       (p4_tx_clk),
    .tx_rst_n     (p4_tx_rst_n),
    .tx0_data     (p4_tx0_data),
    .tx1_data     (p4_tx1_data),
    .tx2_data     (p4_tx2_data),
    .tx3_data     (p4_tx3_data),
    .bw_valid     (bw_valid[4]),
    .bw_client    (bw_client[4]),
    .bw_addr      (bw_addr[4]),
    .bw_wptr      (bw_wptr[4]),
    .bw_data      (bw_data[4]),
    .bw_down      (bw_down[4]),
    .rq_valid     (rq_valid[4]),
    .rq_data      (rq_data[4]),
    .rq_bank      (rq_bank[4]),
    .rq_client    (rq_client[4]),
    .rq_addr      (rq_addr[4]),
    .rr_valid     (rr_valid[4]),
    .rr_error     (rr_error[4]),
    .rr_down      (rr_down[4]),
    .rr_wptr      (rr_wptr[4]),
    .rr_data      (rr_data[4]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[4]),
    .eg_tx_run    (eg_tx_run[4]),
    .cfg_req      (cfg_req[4]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .irq          (port_irq[4]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[7]),
    .scan_out     (scan_chain[8])
  );

  tsi_port u_port5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p5_rx0_clk),
    .rx1_clk      (p5_rx1_clk),
    .rx2_clk      (p5_rx2_clk),
    .rx3_clk      (p5_rx3_clk),
    .rx0_rst_n    (p5_rx0_rst_n),
    .rx1_rst_n    (p5_rx1_rst_n),
    .rx2_rst_n    (p5_rx2_rst_n),
    .rx3_rst_n    (p5_rx3_rst_n),
    .rx0_data     (p5_rx0_data),
    .rx1_data     (p5_rx1_data),
    .rx2_data     (p5_rx2_data),
    .rx3_data     (p5_rx3_data),
    .rx0_slip     (p5_rx0_slip),
    .rx1_slip     (p5_rx1_slip),
    .rx2_slip     (p5_rx2_slip),
    .rx3_slip     (p5_rx3_slip),
    .tx_clk       (p5_tx_clk),
    .tx_rst_n     (p5_tx_rst_n),
    .tx0_data     (p5_tx0_data),
    .tx1_data     (p5_tx1_data),
    .tx2_data     (p5_tx2_data),
    .tx3_data     (p5_tx3_data),
    .bw_valid     (bw_valid[5]),
    .bw_client    (bw_client[5]),
    .bw_addr      (bw_addr[5]),
    .bw_wptr      (bw_wptr[5]),
    .bw_data      (bw_data[5]),
    .bw_down      (bw_down[5]),
    .rq_valid     (rq_valid[5]),
    .rq_data      (rq_data[5]),
    .rq_bank      (rq_bank[5]),
    .rq_client    (rq_client[5]),
    .rq_addr      (rq_addr[5]),
    .rr_valid     (rr_valid[5]),
    .rr_error     (rr_error[5]),
    .rr_down      (rr_down[5]),
    .rr_wptr      (rr_wptr[5]),
    .rr_data      (rr_data[5]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[5]),
    .eg_tx_run    (eg_tx_run[5]),
    .cfg_req      (cfg_req[5]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .irq          (port_irq[5]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[6]),
    .scan_out     (scan_chain[7])
  );

  tsi_port u_port6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p6_rx0_clk),
    .rx1_clk      (p6_rx1_clk),
    .rx2_clk      (p6_rx2_clk),
    .rx3_clk      (p6_rx3_clk),
    .rx0_rst_n    (p6_rx0_rst_n),
    .rx1_rst_n    (p6_rx1_rst_n),
    .rx2_rst_n    (p6_rx2_rst_n),
    .rx3_rst_n    (p6_rx3_rst_n),
    .rx0_data     (p6_rx0_data),
    .rx1_data     (p6_rx1_data),
    .rx2_data     (p6_rx2_data),
    .rx3_data     (p6_rx3_data),
    .rx0_slip     (p6_rx0_slip),
    .rx1_slip     (p6_rx1_slip),
    .rx2_slip     (p6_rx2_slip),
    .rx3_slip     (p6_rx3_slip),
    .tx_clk       (p6_tx_clk),
    .tx_rst_n     (p6_tx_rst_n),
    .tx0_data     (p6_tx0_data),
    .tx1_data     (p6_tx1_data),
    .tx2_data     (p6_tx2_data),
    .tx3_data     (p6_tx3_data),
    .bw_valid     (bw_valid[6]),
    .bw_client    (bw_client[6]),
    .bw_addr      (bw_addr[6]),
    .bw_wptr      (bw_wptr[6]),
    .bw_data      (bw_data[6]),
    .bw_down      (bw_down[6]),
    .rq_valid     (rq_valid[6]),
    .rq_data      (rq_data[6]),
    .rq_bank      (rq_bank[6]),
    .rq_client    (rq_client[6]),
    .rq_addr      (rq_addr[6]),
    .rr_valid     (rr_valid[6]),
    .rr_error     (rr_error[6]),
    .rr_down      (rr_down[6]),
    .rr_wptr      (rr_wptr[6]),
    .rr_data      (rr_data[6]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[6]),
    .eg_tx_run    (eg_tx_run[6]),
    .cfg_req      (cfg_req[6]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .irq          (port_irq[6]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[5]),
    .scan_out     (scan_chain[6])
  );

  tsi_port u_port7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx0_clk      (p7_rx0_clk),
    .rx1_clk      (p7_rx1_clk),
    .rx2_clk      (p7_rx2_clk),
    .rx3_clk      (p7_rx3_clk),
    .rx0_rst_n    (p7_rx0_rst_n),
    .rx1_rst_n    (p7_rx1_rst_n),
    .rx2_rst_n    (p7_rx2_rst_n),
    .rx3_rst_n    (p7_rx3_rst_n),
    .rx0_data     (p7_rx0_data),
    .rx1_data     (p7_rx1_data),
    .rx2_data     (p7_rx2_data),
    .rx3_data     (p7_rx3_data),
    .rx0_slip     (p7_rx0_slip),
    .rx1_slip     (p7_rx1_slip),
    .rx2_slip     (p7_rx2_slip),
    .rx3_slip     (p7_rx3_slip),
    .tx_clk       (p7_tx_clk),
    .tx_rst_n     (p7_tx_rst_n),
    .tx0_data     (p7_tx0_data),
    .tx1_data     (p7_tx1_data),
    .tx2_data     (p7_tx2_data),
    .tx3_data     (p7_tx3_data),
    .bw_valid     (bw_valid[7]),
    .bw_client    (bw_client[7]),
    .bw_addr      (bw_addr[7]),
    .bw_wptr      (bw_wptr[7]),
    .bw_data      (bw_data[7]),
    .bw_down      (bw_down[7]),
    .rq_valid     (rq_valid[7]),
    .rq_data      (rq_data[7]),
    .rq_bank      (rq_bank[7]),
    .rq_client    (rq_client[7]),
    .rq_addr      (rq_addr[7]),
    .rr_valid     (rr_valid[7]),
    .rr_error     (rr_error[7]),
    .rr_down      (rr_down[7]),
    .rr_wptr      (rr_wptr[7]),
    .rr_data      (rr_data[7]),
    .eg_slot      (eg_slot),
    .eg_frame     (eg_frame),
    .eg_mfas      (eg_mfas),
    .eg_page      (eg_page),
    .eg_next_page (eg_next_page),
    .eg_tx_fill   (eg_tx_fill[7]),
    .eg_tx_run    (eg_tx_run[7]),
    .cfg_req      (cfg_req[7]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .irq          (port_irq[7]),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[4]),
    .scan_out     (scan_chain[5])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]             read_valid;
  logic [7:0]             read_data;
  logic [7:0][5:0]        read_client;
  logic [7:0][8:0]        read_addr;
  logic [7:0][127:0]      bank_data;
  logic [7:0][9:0]        bank_wptr;
  logic [7:0]             bank_down;

  for (genvar index = 0; index < 8; index++) begin : g_bank
    bank u_bank (
      .clk         (top_core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .bw_valid    (bw_valid[index]),
      .bw_client   (bw_client[index]),
      .bw_addr     (bw_addr[index]),
      .bw_wptr     (bw_wptr[index]),
      .bw_data     (bw_data[index]),
      .bw_down     (bw_down[index]),
      .read_valid  (read_valid[index]),
      .read_data   (read_data[index]),
      .read_client (read_client[index]),
      .read_addr   (read_addr[index]),
      .out_data    (bank_data[index]),
      .out_wptr    (bank_wptr[index]),
      .out_down    (bank_down[index])
    );
  end

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  logic [7:0]             column_valid;
  logic [7:0]             column_error;
  logic [7:0][7:0]        column_select;
  logic [31:0]            conflict_count;

  request_crossbar u_request_crossbar (
    .clk            (top_core_clk),
    .rst_n          (core_reset_n),
    .count_rst_n    (bridge_core_reset_n),
    .rq_valid       (rq_valid),
    .rq_data        (rq_data),
    .rq_bank        (rq_bank),
    .rq_client      (rq_client),
    .rq_addr        (rq_addr),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_client    (read_client),
    .read_addr      (read_addr),
    .column_valid   (column_valid),
    .column_error   (column_error),
    .column_select  (column_select),
    .conflict_count (conflict_count)
  );

  data_crossbar u_data_crossbar (
    .clk           (top_core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .bank_data     (bank_data),
    .bank_wptr     (bank_wptr),
    .bank_down     (bank_down),
    .column_valid  (column_valid),
    .column_error  (column_error),
    .column_select (column_select),
    .rr_valid      (rr_valid),
    .rr_error      (rr_error),
    .rr_down       (rr_down),
    .rr_wptr       (rr_wptr),
    .rr_data       (rr_data)
  );

  // ==========================================================================
  // Egress timing
  // ==========================================================================

  logic [15:0]            pace_num;
  logic [15:0]            pace_den;
  logic [2:0]             trim_port;
  logic                   trim_enable;
  logic [6:0]             trim_target;
  logic                   page_arm_toggle;
  logic                   page_arm_value;
  logic                   page_armed;
  logic [2:0]             trim_port_used;
  logic                   trim_held;
  logic [4:0]             trim;

  egress_timing u_egress_timing (
    .clk             (top_core_clk),
    .rst_n           (core_reset_n),
    .link_rst_n      (bridge_core_reset_n),
    .pace_num        (pace_num),
    .pace_den        (pace_den),
    .trim_port       (trim_port),
    .trim_enable     (trim_enable),
    .trim_target     (trim_target),
    .page_arm_toggle (page_arm_toggle),
    .page_arm_value  (page_arm_value),
    .eg_tx_fill      (eg_tx_fill),
    .eg_tx_run       (eg_tx_run),
    .eg_slot         (eg_slot),
    .eg_frame        (eg_frame),
    .eg_mfas         (eg_mfas),
    .eg_page         (eg_page),
    .eg_next_page    (eg_next_page),
    .page_armed      (page_armed),
    .trim_port_used  (trim_port_used),
    .trim_held       (trim_held),
    .trim            (trim)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic                   core_in_reset;
  logic                   bridge_start;
  logic                   bridge_write;
  logic [2:0]             bridge_port;
  logic [11:0]            bridge_addr;
  logic [31:0]            bridge_wdata;
  logic                   bridge_done;
  logic [31:0]            bridge_rdata;
  logic                   reg_wr;
  logic                   reg_rd;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic [7:0]             port_irq_q;

  axi_lite_slave u_axi_lite_slave (
    .clk           (top_ctl_clk),
    .rst_n         (ctl_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_in_reset (core_in_reset),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_port   (bridge_port),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_rdata  (bridge_rdata),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  cfg_bridge u_cfg_bridge (
    .ctl_clk       (top_ctl_clk),
    .ctl_rst_n     (bridge_ctl_reset_n),
    .core_clk      (top_core_clk),
    .core_rst_n    (bridge_core_reset_n),
    .scan_en       (scan_en),
    .start         (bridge_start),
    .write         (bridge_write),
    .port          (bridge_port),
    .addr          (bridge_addr),
    .wdata         (bridge_wdata),
    .done          (bridge_done),
    .rdata         (bridge_rdata),
    .core_in_reset (core_in_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Port interrupt lines
  always_ff @(posedge top_core_clk) begin
    if (!core_reset_n) begin
      port_irq_q <= '0;
    end else begin
      port_irq_q <= port_irq;
    end
  end

  top_regs u_top_regs (
    .clk             (top_ctl_clk),
    .rst_n           (ctl_reset_n),
    .link_rst_n      (bridge_ctl_reset_n),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .pace_num        (pace_num),
    .pace_den        (pace_den),
    .trim_port       (trim_port),
    .trim_enable     (trim_enable),
    .trim_target     (trim_target),
    .page_arm_toggle (page_arm_toggle),
    .page_arm_value  (page_arm_value),
    .eg_page         (eg_page),
    .eg_next_page    (eg_next_page),
    .page_armed      (page_armed),
    .conflict_count  (conflict_count),
    .port_irq        (port_irq_q),
    .trim_port_used  (trim_port_used),
    .trim_held       (trim_held),
    .trim            (trim),
    .irq             (irq)
  );

endmodule
