// ============================================================================
// four_state_tb.sv: unknown control outputs of tsi_top after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime RESET_NS  = 50.0;
  localparam realtime WINDOW_NS = 100.0;
  localparam realtime LANE_NS   = 2.2895;

  logic                       core_clk;
  logic                       ctl_clk;
  logic                       scan_clk;
  logic [7:0][3:0]            rx_clk;
  logic [7:0]                 tx_clk;

  logic                       core_rst_n;
  logic                       ctl_rst_n;
  logic [7:0][3:0]            rx_rst_n;
  logic [7:0]                 tx_rst_n;

  wire  [31:0]                rx_slip;
  wire  [2047:0]              tx_data;
  wire                        awready;
  wire                        wready;
  wire  [1:0]                 bresp;
  wire                        bvalid;
  wire                        arready;
  wire  [31:0]                rdata;
  wire  [1:0]                 rresp;
  wire                        rvalid;
  wire                        irq;
  wire  [3:0]                 scan_out;

  tsi_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),

    .p0_rx0_clk      (rx_clk[0][0]),
    .p0_rx0_rst_n    (rx_rst_n[0][0]),
    .p0_rx0_data     ('0),
    .p0_rx0_slip     (rx_slip[0]),
    .p0_rx1_clk      (rx_clk[0][1]),
    .p0_rx1_rst_n    (rx_rst_n[0][1]),
    .p0_rx1_data     ('0),
    .p0_rx1_slip     (rx_slip[1]),
    .p0_rx2_clk      (rx_clk[0][2]),
    .p0_rx2_rst_n    (rx_rst_n[0][2]),
    .p0_rx2_data     ('0),
    .p0_rx2_slip     (rx_slip[2]),
    .p0_rx3_clk      (rx_clk[0][3]),
    .p0_rx3_rst_n    (rx_rst_n[0][3]),
    .p0_rx3_data     ('0),
    .p0_rx3_slip     (rx_slip[3]),
    .p0_tx_clk       (tx_clk[0]),
    .p0_tx_rst_n     (tx_rst_n[0]),
    .p0_tx0_data     (tx_data[63:0]),
    .p0_tx1_data     (tx_data[127:64]),
    .p0_tx2_data     (tx_data[191:128]),
    .p0_tx3_data     (tx_data[255:192]),

    .p1_rx0_clk      (rx_clk[1][0]),
    .p1_rx0_rst_n    (rx_rst_n[1][0]),
    .p1_rx0_data     ('0),
    .p1_rx0_slip     (rx_slip[4]),
    .p1_rx1_clk      (rx_clk[1][1]),
    .p1_rx1_rst_n    (rx_rst_n[1][1]),
    .p1_rx1_data     ('0),
    .p1_rx1_slip     (rx_slip[5]),
    .p1_rx2_clk      (rx_clk[1][2]),
    .p1_rx2_rst_n    (rx_rst_n[1][2]),
    .p1_rx2_data     ('0),
    .p1_rx2_slip     (rx_slip[6]),
    .p1_rx3_clk      (rx_clk[1][3]),
    .p1_rx3_rst_n    (rx_rst_n[1][3]),
    .p1_rx3_data     ('0),
    .p1_rx3_slip     (rx_slip[7]),
    .p1_tx_clk       (tx_clk[1]),
    .p1_tx_rst_n     (tx_rst_n[1]),
    .p1_tx0_data     (tx_data[319:256]),
    .p1_tx1_data     (tx_data[383:320]),
    .p1_tx2_data     (tx_data[447:384]),
    .p1_tx3_data     (tx_data[511:448]),

    .p2_rx0_clk      (rx_clk[2][0]),
    .p2_rx0_rst_n    (rx_rst_n[2][0]),
    .p2_rx0_data     ('0),
    .p2_rx0_slip     (rx_slip[8]),
    .p2_rx1_clk      (rx_clk[2][1]),
    .p2_rx1_rst_n    (rx_rst_n[2][1]),
    .p2_rx1_data     ('0),
    .p2_rx1_slip     (rx_slip[9]),
    .p2_rx2_clk      (rx_clk[2][2]),
    .p2_rx2_rst_n    (rx_rst_n[2][2]),
    .p2_rx2_data     ('0),
    .p2_rx2_slip     (rx_slip[10]),
    .p2_rx3_clk      (rx_clk[2][3]),
    .p2_rx3_rst_n    (rx_rst_n[2][3]),
    .p2_rx3_data     ('0),
    .p2_rx3_slip     (rx_slip[11]),
    .p2_tx_clk       (tx_clk[2]),
    .p2_tx_rst_n     (tx_rst_n[2]),
    .p2_tx0_data     (tx_data[575:512]),
    .p2_tx1_data     (tx_data[639:576]),
    .p2_tx2_data     (tx_data[703:640]),
    .p2_tx3_data     (tx_data[767:704]),

    .p3_rx0_clk      (rx_clk[3][0]),
    .p3_rx0_rst_n    (rx_rst_n[3][0]),
    .p3_rx0_data     ('0),
    .p3_rx0_slip     (rx_slip[12]),
    .p3_rx1_clk      (rx_clk[3][1]),
    .p3_rx1_rst_n    (rx_rst_n[3][1]),
    .p3_rx1_data     ('0),
    .p3_rx1_slip     (rx_slip[13]),
    .p3_rx2_clk      (rx_clk[3][2]),
    .p3_rx2_rst_n    (rx_rst_n[3][2]),
    .p3_rx2_data     ('0),
    .p3_rx2_slip     (rx_slip[14]),
    .p3_rx3_clk      (rx_clk[3][3]),
    .p3_rx3_rst_n    (rx_rst_n[3][3]),
    .p3_rx3_data     ('0),
    .p3_rx3_slip     (rx_slip[15]),
    .p3_tx_clk       (tx_clk[3]),
    .p3_tx_rst_n     (tx_rst_n[3]),
    .p3_tx0_data     (tx_data[831:768]),
    .p3_tx1_data     (tx_data[895:832]),
    .p3_tx2_data     (tx_data[959:896]),
    .p3_tx3_data     (tx_data[1023:960]),

    .p4_rx0_clk      (rx_clk[4][0]),
    .p4_rx0_rst_n    (rx_rst_n[4][0]),
    .p4_rx0_data     ('0),
    .p4_rx0_slip     (rx_slip[16]),
    .p4_rx1_clk      (rx_clk[4][1]),
    .p4_rx1_rst_n    (rx_rst_n[4][1]),
    .p4_rx1_data     ('0),
    .p4_rx1_slip     (rx_slip[17]),
    .p4_rx2_clk      (rx_clk[4][2]),
    .p4_rx2_rst_n    (rx_rst_n[4][2]),
    .p4_rx2_data     ('0),
    .p4_rx2_slip     (rx_slip[18]),
    .p4_rx3_clk      (rx_clk[4][3]),
    .p4_rx3_rst_n    (rx_rst_n[4][3]),
    .p4_rx3_data     ('0),
    .p4_rx3_slip     (rx_slip[19]),
    .p4_tx_clk       (tx_clk[4]),
    .p4_tx_rst_n     (tx_rst_n[4]),
    .p4_tx0_data     (tx_data[1087:1024]),
    .p4_tx1_data     (tx_data[1151:1088]),
    .p4_tx2_data     (tx_data[1215:1152]),
    .p4_tx3_data     (tx_data[1279:1216]),

    .p5_rx0_clk      (rx_clk[5][0]),
    .p5_rx0_rst_n    (rx_rst_n[5][0]),
    .p5_rx0_data     ('0),
    .p5_rx0_slip     (rx_slip[20]),
    .p5_rx1_clk      (rx_clk[5][1]),
    .p5_rx1_rst_n    (rx_rst_n[5][1]),
    .p5_rx1_data     ('0),
    .p5_rx1_slip     (rx_slip[21]),
    .p5_rx2_clk      (rx_clk[5][2]),
    .p5_rx2_rst_n    (rx_rst_n[5][2]),
    .p5_rx2_data     ('0),
    .p5_rx2_slip     (rx_slip[22]),
    .p5_rx3_clk      (rx_clk[5][3]),
    .p5_rx3_rst_n    (rx_rst_n[5][3]),
    .p5_rx3_data     ('0),
    .p5_rx3_slip     (rx_slip[23]),
    .p5_tx_clk       (tx_clk[5]),
    .p5_tx_rst_n     (tx_rst_n[5]),
    .p5_tx0_data     (tx_data[1343:1280]),
    .p5_tx1_data     (tx_data[1407:1344]),
    .p5_tx2_data     (tx_data[1471:1408]),
    .p5_tx3_data     (tx_data[1535:1472]),

    .p6_rx0_clk      (rx_clk[6][0]),
    .p6_rx0_rst_n    (rx_rst_n[6][0]),
    .p6_rx0_data     ('0),
    .p6_rx0_slip     (rx_slip[24]),
    .p6_rx1_clk      (rx_clk[6][1]),
    .p6_rx1_rst_n    (rx_rst_n[6][1]),
    .p6_rx1_data     ('0),
    .p6_rx1_slip     (rx_slip[25]),
    .p6_rx2_clk      (rx_clk[6][2]),
    .p6_rx2_rst_n    (rx_rst_n[6][2]),
    .p6_rx2_data     ('0),
    .p6_rx2_slip     (rx_slip[26]),
    .p6_rx3_clk      (rx_clk[6][3]),
    .p6_rx3_rst_n    (rx_rst_n[6][3]),
    .p6_rx3_data     ('0),
    .p6_rx3_slip     (rx_slip[27]),
    .p6_tx_clk       (tx_clk[6]),
    .p6_tx_rst_n     (tx_rst_n[6]),
    .p6_tx0_data     (tx_data[1599:1536]),
    .p6_tx1_data     (tx_data[1663:1600]),
    .p6_tx2_data     (tx_data[1727:1664]),
    .p6_tx3_data     (tx_data[1791:1728]),

    .p7_rx0_clk      (rx_clk[7][0]),
    .p7_rx0_rst_n    (rx_rst_n[7][0]),
    .p7_rx0_data     ('0),
    .p7_rx0_slip     (rx_slip[28]),
    .p7_rx1_clk      (rx_clk[7][1]),
    .p7_rx1_rst_n    (rx_rst_n[7][1]),
    .p7_rx1_data     ('0),
    .p7_rx1_slip     (rx_slip[29]),
    .p7_rx2_clk      (rx_clk[7][2]),
    .p7_rx2_rst_n    (rx_rst_n[7][2]),
    .p7_rx2_data     ('0),
    .p7_rx2_slip     (rx_slip[30]),
    .p7_rx3_clk      (rx_clk[7][3]),
    .p7_rx3_rst_n    (rx_rst_n[7][3]),
    .p7_rx3_data     ('0),
    .p7_rx3_slip     (rx_slip[31]),
    .p7_tx_clk       (tx_clk[7]),
    .p7_tx_rst_n     (tx_rst_n[7]),
    .p7_tx0_data     (tx_data[1855:1792]),
    .p7_tx1_data     (tx_data[1919:1856]),
    .p7_tx2_data     (tx_data[1983:1920]),
    .p7_tx3_data     (tx_data[2047:1984]),

    .s_axi_awaddr    ('0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (awready),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    ('0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (1'b0),

    .irq             (irq),

    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // ctl_clk rises with every second core_clk rise
  initial begin
    ctl_clk = 1'b0;
    #0.5;
    forever #1.0 ctl_clk = ~ctl_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Lane clocks get staggered phases so that no two domains share an edge
  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar l = 0; l < 4; l++) begin : g_lane
      initial begin
        rx_clk[p][l] = 1'b0;
        #(0.037 * (4 * p + l) + 0.011);
        forever #(LANE_NS / 2.0) rx_clk[p][l] = ~rx_clk[p][l];
      end
    end

    initial begin
      tx_clk[p] = 1'b0;
      #(0.151 * p + 0.023);
      forever #(LANE_NS / 2.0) tx_clk[p] = ~tx_clk[p];
    end
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;
  end

  // ==========================================================================
  // Control outputs after release
  // ==========================================================================

  int unsigned errors;
  int unsigned samples;

  // The task takes the value itself: Icarus 13 flags a one-bit select as
  // unknown when $isunknown of it is passed straight to a task.
  task automatic report(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("FOUR-STATE %0.3f ns: %s is X or Z", $realtime, name);
      end
    end
  endtask

  initial begin
    errors  = 0;
    samples = 0;
    #(RESET_NS);
    while ($realtime <= RESET_NS + WINDOW_NS) begin
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 4; l++) begin
          report($sformatf("p%0d_rx%0d_slip", p, l), rx_slip[4 * p + l]);
          report($sformatf("p%0d_tx%0d_data", p, l), tx_data[(4 * p + l) * 64 +: 64]);
        end
      end
      report("s_axi_awready", awready);
      report("s_axi_wready",  wready);
      report("s_axi_bvalid",  bvalid);
      report("s_axi_bresp",   bresp);
      report("s_axi_arready", arready);
      report("s_axi_rvalid",  rvalid);
      report("s_axi_rresp",   rresp);
      report("irq",           irq);
      report("scan_out",      scan_out);
      samples++;
      #0.25;
    end
    $display("FOUR-STATE samples %0d, unknown %0d, window %0.0f ns after a %0.0f ns reset", samples, errors, WINDOW_NS, RESET_NS);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
