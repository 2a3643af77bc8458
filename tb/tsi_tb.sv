// ============================================================================
// tsi_tb.sv: self-checking top-level testbench of the switch
// ============================================================================

module tsi_tb;
  import tsi_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and lanes
  // ==========================================================================

  logic                        core_clk;
  logic                        ctl_clk;
  logic [PORTS-1:0][3:0]       rx_clk;
  logic [PORTS-1:0]            tx_clk;
  logic                        core_rst_n = 1'b0;
  logic                        ctl_rst_n  = 1'b0;
  logic [PORTS-1:0][3:0]       rx_rst_n   = '0;
  logic [PORTS-1:0]            tx_rst_n   = '0;
  logic [PORTS-1:0][3:0][63:0] rx_data;
  logic [PORTS-1:0][3:0]       rx_slip;
  logic [PORTS-1:0][3:0][63:0] tx_data;

  // ==========================================================================
  // AXI4-Lite, interrupt and scan
  // ==========================================================================

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_clk  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in   = '0;
  logic [3:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  tsi_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .p0_rx0_clk      (rx_clk[0][0]),
    .p0_rx0_rst_n    (rx_rst_n[0][0]),
    .p0_rx0_data     (rx_data[0][0]),
    .p0_rx0_slip     (rx_slip[0][0]),
    .p0_rx1_clk      (rx_clk[0][1]),
    .p0_rx1_rst_n    (rx_rst_n[0][1]),
    .p0_rx1_data     (rx_data[0][1]),
    .p0_rx1_slip     (rx_slip[0][1]),
    .p0_rx2_clk      (rx_clk[0][2]),
    .p0_rx2_rst_n    (rx_rst_n[0][2]),
    .p0_rx2_data     (rx_data[0][2]),
    .p0_rx2_slip     (rx_slip[0][2]),
    .p0_rx3_clk      (rx_clk[0][3]),
    .p0_rx3_rst_n    (rx_rst_n[0][3]),
    .p0_rx3_data     (rx_data[0][3]),
    .p0_rx3_slip     (rx_slip[0][3]),
    .p0_tx_clk       (tx_clk[0]),
    .p0_tx_rst_n     (tx_rst_n[0]),
    .p0_tx0_data     (tx_data[0][0]),
    .p0_tx1_data     (tx_data[0][1]),
    .p0_tx2_data     (tx_data[0][2]),
    .p0_tx3_data     (tx_data[0][3]),
    .p1_rx0_clk      (rx_clk[1][0]),
    .p1_rx0_rst_n    (rx_rst_n[1][0]),
    .p1_rx0_data     (rx_data[1][0]),
    .p1_rx0_slip     (rx_slip[1][0]),
    .p1_rx1_clk      (rx_clk[1][1]),
    .p1_rx1_rst_n    (rx_rst_n[1][1]),
    .p1_rx1_data     (rx_data[1][1]),
    .p1_rx1_slip     (rx_slip[1][1]),
    .p1_rx2_clk      (rx_clk[1][2]),
    .p1_rx2_rst_n    (rx_rst_n[1][2]),
    .p1_rx2_data     (rx_data[1][2]),
    .p1_rx2_slip     (rx_slip[1][2]),
    .p1_rx3_clk      (rx_clk[1][3]),
    .p1_rx3_rst_n    (rx_rst_n[1][3]),
    .p1_rx3_data     (rx_data[1][3]),
    .p1_rx3_slip     (rx_slip[1][3]),
    .p1_tx_clk       (tx_clk[1]),
    .p1_tx_rst_n     (tx_rst_n[1]),
    .p1_tx0_data     (tx_data[1][0]),
    .p1_tx1_data     (tx_data[1][1]),
    .p1_tx2_data     (tx_data[1][2]),
    .p1_tx3_data     (tx_data[1][3]),
    .p2_rx0_clk      (rx_clk[2][0]),
    .p2_rx0_rst_n    (rx_rst_n[2][0]),
    .p2_rx0_data     (rx_data[2][0]),
    .p2_rx0_slip     (rx_slip[2][0]),
    .p2_rx1_clk      (rx_clk[2][1]),
    .p2_rx1_rst_n    (rx_rst_n[2][1]),
    .p2_rx1_data     (rx_data[2][1]),
    .p2_rx1_slip     (rx_slip[2][1]),
    .p2_rx2_clk      (rx_clk[2][2]),
    .p2_rx2_rst_n    (rx_rst_n[2][2]),
    .p2_rx2_data     (rx_data[2][2]),
    .p2_rx2_slip     (rx_slip[2][2]),
    .p2_rx3_clk      (rx_clk[2][3]),
    .p2_rx3_rst_n    (rx_rst_n[2][3]),
    .p2_rx3_data     (rx_data[2][3]),
    .p2_rx3_slip     (rx_slip[2][3]),
    .p2_tx_clk       (tx_clk[2]),
    .p2_tx_rst_n     (tx_rst_n[2]),
    .p2_tx0_data     (tx_data[2][0]),
    .p2_tx1_data     (tx_data[2][1]),
    .p2_tx2_data     (tx_data[2][2]),
    .p2_tx3_data     (tx_data[2][3]),
    .p3_rx0_clk      (rx_clk[3][0]),
    .p3_rx0_rst_n    (rx_rst_n[3][0]),
    .p3_rx0_data     (rx_data[3][0]),
    .p3_rx0_slip     (rx_slip[3][0]),
    .p3_rx1_clk      (rx_clk[3][1]),
    .p3_rx1_rst_n    (rx_rst_n[3][1]),
    .p3_rx1_data     (rx_data[3][1]),
    .p3_rx1_slip     (rx_slip[3][1]),
    .p3_rx2_clk      (rx_clk[3][2]),
    .p3_rx2_rst_n    (rx_rst_n[3][2]),
    .p3_rx2_data     (rx_data[3][2]),
    .p3_rx2_slip     (rx_slip[3][2]),
    .p3_rx3_clk      (rx_clk[3][3]),
    .p3_rx3_rst_n    (rx_rst_n[3][3]),
    .p3_rx3_data     (rx_data[3][3]),
    .p3_rx3_slip     (rx_slip[3][3]),
    .p3_tx_clk       (tx_clk[3]),
    .p3_tx_rst_n     (tx_rst_n[3]),
    .p3_tx0_data     (tx_data[3][0]),
    .p3_tx1_data     (tx_data[3][1]),
    .p3_tx2_data     (tx_data[3][2]),
    .p3_tx3_data     (tx_data[3][3]),
    .p4_rx0_clk      (rx_clk[4][0]),
    .p4_rx0_rst_n    (rx_rst_n[4][0]),
    .p4_rx0_data     (rx_data[4][0]),
    .p4_rx0_slip     (rx_slip[4][0]),
    .p4_rx1_clk      (rx_clk[4][1]),
    .p4_rx1_rst_n    (rx_rst_n[4][1]),
    .p4_rx1_data     (rx_data[4][1]),
    .p4_rx1_slip     (rx_slip[4][1]),
    .p4_rx2_clk      (rx_clk[4][2]),
    .p4_rx2_rst_n    (rx_rst_n[4][2]),
    .p4_rx2_data     (rx_data[4][2]),
    .p4_rx2_slip     (rx_slip[4][2]),
    .p4_rx3_clk      (rx_clk[4][3]),
    .p4_rx3_rst_n    (rx_rst_n[4][3]),
    .p4_rx3_data     (rx_data[4][3]),
    .p4_rx3_slip     (rx_slip[4][3]),
    .p4_tx_clk       (tx_clk[4]),
    .p4_tx_rst_n     (tx_rst_n[4]),
    .p4_tx0_data     (tx_data[4][0]),
    .p4_tx1_data     (tx_data[4][1]),
    .p4_tx2_data     (tx_data[4][2]),
    .p4_tx3_data     (tx_data[4][3]),
    .p5_rx0_clk      (rx_clk[5][0]),
    .p5_rx0_rst_n    (rx_rst_n[5][0]),
    .p5_rx0_data     (rx_data[5][0]),
    .p5_rx0_slip     (rx_slip[5][0]),
    .p5_rx1_clk      (rx_clk[5][1]),
    .p5_rx1_rst_n    (rx_rst_n[5][1]),
    .p5_rx1_data     (rx_data[5][1]),
    .p5_rx1_slip     (rx_slip[5][1]),
    .p5_rx2_clk      (rx_clk[5][2]),
    .p5_rx2_rst_n    (rx_rst_n[5][2]),
    .p5_rx2_data     (rx_data[5][2]),
    .p5_rx2_slip     (rx_slip[5][2]),
    .p5_rx3_clk      (rx_clk[5][3]),
    .p5_rx3_rst_n    (rx_rst_n[5][3]),
    .p5_rx3_data     (rx_data[5][3]),
    .p5_rx3_slip     (rx_slip[5][3]),
    .p5_tx_clk       (tx_clk[5]),
    .p5_tx_rst_n     (tx_rst_n[5]),
    .p5_tx0_data     (tx_data[5][0]),
    .p5_tx1_data     (tx_data[5][1]),
    .p5_tx2_data     (tx_data[5][2]),
    .p5_tx3_data     (tx_data[5][3]),
    .p6_rx0_clk      (rx_clk[6][0]),
    .p6_rx0_rst_n    (rx_rst_n[6][0]),
    .p6_rx0_data     (rx_data[6][0]),
    .p6_rx0_slip     (rx_slip[6][0]),
    .p6_rx1_clk      (rx_clk[6][1]),
    .p6_rx1_rst_n    (rx_rst_n[6][1]),
    .p6_rx1_data     (rx_data[6][1]),
    .p6_rx1_slip     (rx_slip[6][1]),
    .p6_rx2_clk      (rx_clk[6][2]),
    .p6_rx2_rst_n    (rx_rst_n[6][2]),
    .p6_rx2_data     (rx_data[6][2]),
    .p6_rx2_slip     (rx_slip[6][2]),
    .p6_rx3_clk      (rx_clk[6][3]),
    .p6_rx3_rst_n    (rx_rst_n[6][3]),
    .p6_rx3_data     (rx_data[6][3]),
    .p6_rx3_slip     (rx_slip[6][3]),
    .p6_tx_clk       (tx_clk[6]),
    .p6_tx_rst_n     (tx_rst_n[6]),
    .p6_tx0_data     (tx_data[6][0]),
    .p6_tx1_data     (tx_data[6][1]),
    .p6_tx2_data     (tx_data[6][2]),
    .p6_tx3_data     (tx_data[6][3]),
    .p7_rx0_clk      (rx_clk[7][0]),
    .p7_rx0_rst_n    (rx_rst_n[7][0]),
    .p7_rx0_data     (rx_data[7][0]),
    .p7_rx0_slip     (rx_slip[7][0]),
    .p7_rx1_clk      (rx_clk[7][1]),
    .p7_rx1_rst_n    (rx_rst_n[7][1]),
    .p7_rx1_data     (rx_data[7][1]),
    .p7_rx1_slip     (rx_slip[7][1]),
    .p7_rx2_clk      (rx_clk[7][2]),
    .p7_rx2_rst_n    (rx_rst_n[7][2]),
    .p7_rx2_data     (rx_data[7][2]),
    .p7_rx2_slip     (rx_slip[7][2]),
    .p7_rx3_clk      (rx_clk[7][3]),
    .p7_rx3_rst_n    (rx_rst_n[7][3]),
    .p7_rx3_data     (rx_data[7][3]),
    .p7_rx3_slip     (rx_slip[7][3]),
    .p7_tx_clk       (tx_clk[7]),
    .p7_tx_rst_n     (tx_rst_n[7]),
    .p7_tx0_data     (tx_data[7][0]),
    .p7_tx1_data     (tx_data[7][1]),
    .p7_tx2_data     (tx_data[7][2]),
    .p7_tx3_data     (tx_data[7][3]),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  tsi_tb_clocks u_clocks (
    .core_clk (core_clk),
    .ctl_clk  (ctl_clk),
    .rx_clk   (rx_clk),
    .tx_clk   (tx_clk)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_line
    tsi_tb_source u_source (
      .port    (p),
      .rx_clk  (rx_clk[p]),
      .rx_slip (rx_slip[p]),
      .rx_data (rx_data[p])
    );

    tsi_tb_sink u_sink (
      .port    (p),
      .tx_clk  (tx_clk[p]),
      .tx_data (tx_data[p])
    );
  end

  tsi_tb_axi u_axi (
    .clk     (ctl_clk),
    .rst_n   (ctl_rst_n),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  longint core_cycles   = 0;
  longint core_released = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real WATCHDOG_US = 400.0;

  string   test_name  = "workload";
  realtime test_began = 0.0;
  int      seed       = 1;
  real     period_ns  = CORE_PERIOD_NS;

  // Configuration as programmed into the design, beside the far-end tables
  logic [31:0] plan_iregion [PORTS][SUBSLOTS];
  logic [31:0] plan_eregion [PORTS][SUBSLOTS];
  int          plan_cnom    [PORTS][SUBSLOTS];
  int          target_cm    [PORTS][SUBSLOTS];
  int          region_next  [PORTS];
  logic [PORTS-1:0] far_ends = '0;
  logic        silent       [PORTS][SUBSLOTS];   // streams that must deliver nothing

  // Ports whose idle ingress or egress tables the run sweeps
  logic [PORTS-1:0] sweep_ingress = '0;
  logic [PORTS-1:0] sweep_egress  = '0;
  logic             sweep_done    = 1'b1;

  longint      words_before [PORTS][SUBSLOTS];
  longint      zeros_before [PORTS][SUBSLOTS];
  longint      cycles_before;

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Loops carry unroll_disable: Verilator otherwise unrolls them and inlines
  // every task called inside, and the bench no longer compiles in useful time.

  task automatic port_write(input int port, input logic [11:0] offset, input logic [31:0] data);
    u_axi.write(port_reg(port, offset), data);
  endtask

  task automatic port_read(input int port, input logic [11:0] offset, output logic [31:0] data);
    u_axi.read(port_reg(port, offset), data);
  endtask

  task automatic port_expect(input int port, input logic [11:0] offset, input logic [31:0] mask,
                             input logic [31:0] value);
    u_axi.expect_read(port_reg(port, offset), mask, value);
  endtask

  task automatic ctl_align();
    @(posedge ctl_clk);
    #0.5;
  endtask

  task automatic wait_multiframes(input real count);
    #(count * real'(MF_CYCLES) * period_ns);
  endtask

  // ==========================================================================
  // Configuration plan
  // ==========================================================================

  function automatic void clear_plan();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      region_next[p] = 0;
      source_page[p] = 1'b0;
      /*verilator unroll_disable*/
      for (int page = 0; page < 2; page++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBSLOTS; s++) begin
          source_calendar[p][page][s] = '0;
          sink_calendar[p][page][s]   = '0;
        end
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        source_n[p][c]     = 0;
        source_cm[p][c]    = 0;
        sink_n[p][c]       = 0;
        plan_iregion[p][c] = '0;
        plan_eregion[p][c] = '0;
        plan_cnom[p][c]    = 0;
        target_cm[p][c]    = 0;
        silent[p][c]       = 1'b0;
      end
    end
  endfunction

  function automatic int find_offset(input logic [SUBSLOTS-1:0] used, input int n, input int parity,
                                     input int from);
    int   position;
    int   offset;
    logic fits;
    /*verilator unroll_disable*/
    for (int i = 0; i < SUBSLOTS; i++) begin
      offset = (from + i) % SUBSLOTS;
      fits   = 1'b1;
      /*verilator unroll_disable*/
      for (int k = 0; k < n; k++) begin
        position = (offset + (k * SUBSLOTS) / n) % SUBSLOTS;
        if (used[position] || (parity >= 0 && position % 2 != parity)) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return offset;
      end
    end
    return -1;
  endfunction

  function automatic void add_ingress_client(input int port, input int client, input int n, input int cm,
                                             input int size);
    source_n[port][client]     = n;
    target_cm[port][client]    = cm;
    source_cm[port][client]    = cm;
    plan_iregion[port][client] = (32'(size) << 16) | 32'(region_next[port]);
    region_next[port]         += size;
    if (region_next[port] > BANK_WORDS) begin
      fail($sformatf("plan: bank %0d over capacity", port));
    end
  endfunction

  function automatic void add_egress_client(input int port, input int client, input int bank, input int source);
    sink_n[port][client]       = source_n[bank][source];
    plan_cnom[port][client]    = target_cm[bank][source];
    plan_eregion[port][client] = plan_iregion[bank][source];
  endfunction

  function automatic void set_ingress_slot(input int port, input int page, input int slot, input int client);
    source_calendar[port][page][slot] = {1'b1, 6'(client)};
  endfunction

  function automatic void set_egress_slot(input int port, input int page, input int slot, input int client,
                                          input int bank, input int source);
    sink_calendar[port][page][slot] = {1'b1, 3'(bank), 6'(source), 6'(client)};
  endfunction

  // Spread placement: position k of n is offset + floor(k * CLIENTS / n)
  function automatic int place_ingress(input int port, input int page, input int client, input int parity,
                                       input int from);
    logic [SUBSLOTS-1:0] used;
    int                  n;
    int                  offset;
    n = source_n[port][client];
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      used[s] = source_calendar[port][page][s][6];
    end
    offset = find_offset(used, n, parity, from);
    if (offset < 0) begin
      fail($sformatf("plan: no room for ingress client %0d on port %0d", client, port));
      return 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < n; k++) begin
      set_ingress_slot(port, page, (offset + (k * SUBSLOTS) / n) % SUBSLOTS, client);
    end
    return offset;
  endfunction

  function automatic int place_egress(input int port, input int page, input int client, input int bank,
                                      input int source, input int parity, input int from);
    logic [SUBSLOTS-1:0] used;
    int                  n;
    int                  offset;
    n = sink_n[port][client];
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      used[s] = sink_calendar[port][page][s][15];
    end
    offset = find_offset(used, n, parity, from);
    if (offset < 0) begin
      fail($sformatf("plan: no room for egress client %0d on port %0d", client, port));
      return 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < n; k++) begin
      set_egress_slot(port, page, (offset + (k * SUBSLOTS) / n) % SUBSLOTS, client, bank, source);
    end
    return offset;
  endfunction

  function automatic void copy_page(input int port);
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      source_calendar[port][1][s] = source_calendar[port][0][s];
      sink_calendar[port][1][s]   = sink_calendar[port][0][s];
    end
  endfunction

  function automatic int server_words(input int n);
    return n * SUBSLOT_WORDS;
  endfunction

  // Region sizes R(n) of the specification's bank table. A size between two
  // rows takes the larger row.
  function automatic int region_words(input int n);
    int rows  [6] = '{1, 2, 4, 8, 16, 32};
    int words [6] = '{11, 14, 18, 26, 43, 80};
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      if (n <= rows[i]) begin
        return words[i];
      end
    end
    return words[5];
  endfunction

  // Region for n sub-slots in any placement (specification section 6.2, the
  // last column but one); region_words gives the column of spread allocations
  function automatic int region_words_any(input int n);
    int rows  [6] = '{1, 2, 4, 8, 16, 32};
    int words [6] = '{11, 17, 27, 45, 68, 80};
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      if (n <= rows[i]) begin
        return words[i];
      end
    end
    return words[5];
  endfunction

  // The region for the sub-slots set in slots: the spread column where the n
  // sub-slots lie evenly apart (section 3.1), the other column otherwise
  function automatic int region_words_at(input logic [31:0] slots);
    int n;
    int first;
    n     = $countones(slots);
    first = -1;
    /*verilator unroll_disable*/
    for (int s = SUBSLOTS - 1; s >= 0; s--) begin
      if (slots[s]) begin
        first = s;
      end
    end
    if (n == 0 || SUBSLOTS % n != 0) begin
      return region_words_any(n);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < n; i++) begin
      if (!slots[(first + i * (SUBSLOTS / n)) % SUBSLOTS]) begin
        return region_words_any(n);
      end
    end
    return region_words(n);
  endfunction

  function automatic int random_cm(input int n, input int low_percent, input int high_percent);
    return (server_words(n) * (low_percent + int'($urandom_range(high_percent - low_percent)))) / 100;
  endfunction

  // Each ingress port feeds two egress ports: group A to port p - 1 on even
  // egress sub-slots and group B to port p - 3 on odd ones. Every egress port
  // then reads bank q + 1 in even sub-slots and bank q + 3 in odd ones, which
  // no other port does in the same sub-slot.
  function automatic void plan_mesh(input int first, input int count);
    int sizes [5] = '{8, 4, 2, 1, 1};
    int n;
    int cm;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < count; k++) begin
        n  = sizes[first + k];
        cm = (k == 0) ? server_words(n) - 2 : random_cm(n, 60, 95);
        add_ingress_client(p, k, n, cm, 3 * n + 16);
        add_ingress_client(p, 8 + k, n, random_cm(n, 60, 95), 3 * n + 16);
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < count; k++) begin
        void'(place_ingress(p, 0, k, 1, 0));
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < count; k++) begin
        void'(place_ingress(p, 0, 8 + k, 0, 0));
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < count; k++) begin
        add_egress_client((p + 7) % PORTS, 16 + k, p, k);
        void'(place_egress((p + 7) % PORTS, 0, 16 + k, p, k, 0, 0));
        add_egress_client((p + 5) % PORTS, 24 + k, p, 8 + k);
        void'(place_egress((p + 5) % PORTS, 0, 24 + k, p, 8 + k, 1, 0));
      end
    end
  endfunction

  // ==========================================================================
  // Line conditions
  // ==========================================================================

  // Even ports receive at +20 ppm and odd ports at -20 ppm. The transmit
  // clocks sit within 2 ppm of nominal, as the trim follows only one port.
  function automatic void set_line_rates();
    real ppm;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      ppm            = (p % 2 == 0) ? RX_PPM : -RX_PPM;
      rx_half_ns[p]  = LINE_PERIOD_NS / 2.0 / (1.0 + ppm * 1.0e-6);
      tx_half_ns[p]  = LINE_PERIOD_NS / 2.0 / (1.0 + (real'(p) - 3.5) * 0.5e-6);
      tx_phase_ns[p] = real'($urandom_range(2000)) / 1000.0;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        rx_phase_ns[p][l] = real'($urandom_range(2000)) / 1000.0;
      end
    end
  endfunction

  // Skew counts serial bits. The lane clock phases add at most one lane
  // clock, so the spread stays within 100 ns when max_bits is 2720.
  function automatic void set_lane_skew(input int port, input int max_bits);
    int order [LANES];
    int pick;
    int swap;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      order[l] = l;
    end
    /*verilator unroll_disable*/
    for (int l = LANES - 1; l > 0; l--) begin
      pick        = int'($urandom_range(l));
      swap        = order[l];
      order[l]    = order[pick];
      order[pick] = swap;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      source_permute[port][l]    = order[l];
      source_skew_bits[port][l]  = int'($urandom_range(max_bits));
      source_slip_delay[port][l] = 1 + int'($urandom_range(3));
      source_mute[port][l]       = 1'b0;
      source_bit_jump[port][l]   = 0;
    end
    source_skew_bits[port][order[0]] = max_bits;
    source_skew_bits[port][order[1]] = int'($urandom_range(63));
  endfunction

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  // The far ends stay silent until the first tables are nearly in
  task automatic start_up(input logic [PORTS-1:0] ports);
    far_ends = ports;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      source_run[p]        = 1'b0;
      source_first_mfas[p] = 9 + int'($urandom_range(1));
    end
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
    #(RESET_NS + 10.0);
    core_rst_n    = 1'b1;
    core_released = core_cycles;
    ctl_rst_n     = 1'b1;
    rx_rst_n      = '1;
    tx_rst_n      = '1;
    /*verilator unroll_disable*/
    repeat (4) begin
      ctl_align();
    end
  endtask

  // A far end that has not sent yet starts during the last writes, so that
  // its first multiframe start falls just after them. It sends Cm 0 until
  // the writes end, so its first JC records with data follow the tables.
  localparam real EARLY_MARGIN_NS = 500.0;

  logic [PORTS-1:0] early_ends   = '0;
  int               writes_left  = 0;
  int               writes_done  = 0;
  realtime          writes_began = 0.0;

  function automatic int count_table_writes(input logic [1:0] pages);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        count += (sink_n[p][c] > 0) ? 2 : 0;
        count += (source_n[p][c] > 0) ? 2 : 0;
      end
      /*verilator unroll_disable*/
      for (int page = 0; page < 2; page++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBSLOTS; s++) begin
          count += (pages[page] && sink_calendar[p][page][s][15]) ? 1 : 0;
          count += (pages[page] && source_calendar[p][page][s][6]) ? 1 : 0;
        end
      end
    end
    return count;
  endfunction

  task automatic table_write(input int port, input logic [11:0] offset, input logic [31:0] data);
    real per_write_ns;
    real lead_ns;
    port_write(port, offset, data);
    writes_left--;
    writes_done++;
    per_write_ns = ($realtime - writes_began) / real'(writes_done);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      lead_ns = real'(MF_FRAMES - source_first_mfas[p]) * real'(LANE_WORDS) * 2.0 * rx_half_ns[p];
      if (early_ends[p] && !source_run[p] && real'(writes_left) * per_write_ns + EARLY_MARGIN_NS <= lead_ns) begin
        source_run[p] = 1'b1;
      end
    end
  endtask

  // Egress client settings go in first and the calendars last. The egress
  // computes a client's Cm for the next multiframe at the client's own JC
  // record, so clients numbered 16 and up leave about 4.6 us for the writes.
  task automatic program_all(input logic [1:0] pages);
    writes_left  = count_table_writes(pages);
    writes_done  = 0;
    writes_began = $realtime;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        if (sink_n[p][c] > 0) begin
          table_write(p, client_reg(REG_ECLIENT, c), (32'(plan_cnom[p][c]) << 16) | 32'(sink_n[p][c]));
          table_write(p, client_reg(REG_EREGION, c), plan_eregion[p][c]);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int page = 0; page < 2; page++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBSLOTS; s++) begin
          if (pages[page] && sink_calendar[p][page][s][15]) begin
            table_write(p, ecal_reg(page, s), 32'(sink_calendar[p][page][s]));
          end
        end
      end
    end
    note($sformatf("egress tables written after %0d core cycles", core_cycles));
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        if (source_n[p][c] > 0) begin
          table_write(p, client_reg(REG_ICLIENT, c), 32'(source_n[p][c]));
          table_write(p, client_reg(REG_IREGION, c), plan_iregion[p][c]);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int page = 0; page < 2; page++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBSLOTS; s++) begin
          if (pages[page] && source_calendar[p][page][s][6]) begin
            table_write(p, ical_reg(page, s), 32'(source_calendar[p][page][s]));
          end
        end
      end
    end
    note($sformatf("tables written after %0d core cycles", core_cycles));
  endtask

  // After a reset the far ends keep running while the tables are written
  // again. Their rates were set to zero at the reset, so they come back at a
  // multiframe start on both sides.
  task automatic bring_up(input logic [1:0] pages);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      early_ends[p] = far_ends[p] && !source_run[p];
      if (early_ends[p]) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < SUBSLOTS; c++) begin
          source_cm[p][c] = 0;
        end
      end
    end
    program_all(pages);
    early_ends = '0;
    start_sweep();
    set_loose(1'b0);
    sink_restart = '{default: 1'b1};
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      source_run[p] = far_ends[p];
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        source_cm[p][c] = target_cm[p][c];
      end
    end
    wait_streams('1, 2, 4.0, "bring-up");
  endtask

  // Waits until every client of the page in use has delivered some words
  task automatic wait_streams(input logic [PORTS-1:0] ports, input int words, input real limit_multiframes,
                              input string when);
    longint start;
    longint deadline;
    logic   waiting;
    snapshot();
    start    = core_cycles;
    deadline = core_cycles + longint'(limit_multiframes * real'(MF_CYCLES));
    waiting  = 1'b1;
    while (waiting && core_cycles < deadline) begin
      #500.0;
      waiting = 1'b0;
      /*verilator unroll_disable*/
      for (int q = 0; q < PORTS; q++) begin
        /*verilator unroll_disable*/
        for (int e = 0; e < SUBSLOTS; e++) begin
          if (ports[q] && sink_n[q][e] > 0 && !silent[q][e] && in_page(q, sink_page_now[q], e)
              && stream_words[q][e] < words_before[q][e] + longint'(words)) begin
            waiting = 1'b1;
          end
        end
      end
    end
    if (waiting) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < PORTS; q++) begin
        /*verilator unroll_disable*/
        for (int e = 0; e < SUBSLOTS; e++) begin
          if (ports[q] && sink_n[q][e] > 0 && !silent[q][e] && in_page(q, sink_page_now[q], e)
              && stream_words[q][e] < words_before[q][e] + longint'(words)) begin
            fail($sformatf("%s: port %0d client %0d delivered %0d words", when, q, e,
                           stream_words[q][e] - words_before[q][e]));
          end
        end
      end
    end
    note($sformatf("%s: streams running after %0d cycles", when, core_cycles - start));
  endtask

  task automatic wait_source_multiframes(input int port, input int count);
    int mark;
    mark = source_mf_count[port];
    while (source_mf_count[port] < mark + count) begin
      #100.0;
    end
  endtask

  task automatic stop_sources();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        source_cm[p][c] = 0;
      end
    end
  endtask

  function automatic void set_loose(input logic value);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      sink_loose[p] = value;
      bank_loose[p] = value;
    end
  endfunction

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  function automatic void snapshot();
    cycles_before = core_cycles;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        words_before[p][c] = stream_words[p][c];
        zeros_before[p][c] = stream_zeros[p][c];
      end
    end
  endfunction

  function automatic logic in_page(input int port, input int page, input int client);
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      if (sink_calendar[port][page][s][15] && int'(sink_calendar[port][page][s][5:0]) == client) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every client of the page in use must have delivered at least 80% of its
  // nominal rate since the last snapshot.
  function automatic void check_alive(input logic [PORTS-1:0] ports, input string when);
    longint cycles;
    longint expected;
    longint delivered;
    int     streams;
    cycles  = core_cycles - cycles_before;
    streams = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < PORTS; q++) begin
      if (!ports[q]) begin
        continue;
      end
      /*verilator unroll_disable*/
      for (int e = 0; e < SUBSLOTS; e++) begin
        if (sink_n[q][e] == 0 || silent[q][e] || !in_page(q, sink_page_now[q], e)) begin
          continue;
        end
        streams++;
        expected  = longint'(plan_cnom[q][e]) * cycles / MF_CYCLES;
        delivered = stream_words[q][e] - words_before[q][e];
        if (delivered * 10 < expected * 8 - 40) begin
          fail($sformatf("%s: port %0d client %0d delivered %0d words, about %0d expected (%0d replacement words, %0d frames)",
                         when, q, e, delivered, expected, stream_zeros[q][e] - zeros_before[q][e], sink_frames[q]));
        end
      end
    end
    note($sformatf("%s: %0d client streams checked over %0d cycles", when, streams, cycles));
  endfunction

  // Frame status is checked only where a far end transmits
  task automatic check_port_health(input int port, input logic counters);
    if (source_run[port]) begin
      port_expect(port, REG_STATUS, 32'h0000_00BF, 32'h0000_00BF);
    end else begin
      port_expect(port, REG_STATUS, 32'h0000_0080, 32'h0000_0080);
    end
    if (counters) begin
      port_expect(port, REG_CNT_LOF,      32'h0000_FFFF, 32'h0);
      port_expect(port, REG_CNT_CM_CRC,   32'h0000_FFFF, 32'h0);
      port_expect(port, REG_CNT_CND_CRC,  32'h0000_FFFF, 32'h0);
      port_expect(port, REG_CNT_CONFLICT, 32'h0000_FFFF, 32'h0);
      port_expect(port, REG_CNT_OVERFLOW, 32'h0000_FFFF, 32'h0);
    end
  endtask

  // A scratch register on the core side: an unused egress client's settings
  localparam int          SCRATCH_CLIENT = SUBSLOTS - 1;
  localparam logic [31:0] SCRATCH_MASK   = 32'h3FFF_007F;

  function automatic logic [15:0] scratch_address(input int port);
    return port_reg(port, client_reg(REG_ECLIENT, SCRATCH_CLIENT));
  endfunction

  // An access that starts in the first control cycle after a reset ends.
  // Either it is refused with SLVERR and changes nothing, or it completes.
  task automatic access_after_reset(input int port, input logic [31:0] value, input logic [31:0] old_value,
                                    input string reset_name);
    int          response;
    logic [31:0] data;
    ctl_align();
    u_axi.write_strobe(scratch_address(port), value, 4'hF, response);
    if (response != RESP_OKAY && response != RESP_SLVERR) begin
      fail($sformatf("write after %s answered %0d", reset_name, response));
    end
    u_axi.read(scratch_address(port), data);
    if (response == RESP_OKAY && (data & SCRATCH_MASK) != (value & SCRATCH_MASK)) begin
      fail($sformatf("write after %s was accepted but reads back %h", reset_name, data));
    end
    if (response == RESP_SLVERR && (data & SCRATCH_MASK) != (old_value & SCRATCH_MASK)) begin
      fail($sformatf("write after %s was refused but changed the register to %h", reset_name, data));
    end
    note($sformatf("access after %s answered %0d", reset_name, response));
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic run_workload();
    longint lane_words_before [PORTS];
    longint blocks_before     [PORTS];
    real    rate;
    real    lowest;
    longint cycles;

    set_line_rates();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      set_lane_skew(p, 2720);
    end
    plan_mesh(0, 5);
    start_up('1);
    bring_up(2'b01);

    // Throughput window. Three bad FAS in a row on every lane stay below
    // the loss limit of four, and one frame with a wrong MFAS keeps the
    // multiframe, so no port may lose frame or a word.
    snapshot();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      lane_words_before[p] = source_lane_words[p];
      blocks_before[p]     = sink_blocks[p];
      source_fas_fault[p]  = 16'h0007;
      source_mfas_fault[p] = 16'h0020;
    end
    wait_multiframes(1.0);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (source_fas_fault[p] != '0 || source_mfas_fault[p] != '0) begin
        fail($sformatf("port %0d: the far end never sent its faults", p));
      end
    end
    cycles = core_cycles - cycles_before;
    lowest = 1.0e9;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      rate   = real'(source_lane_words[p] - lane_words_before[p]) / 2.0 * 1000.0 / real'(cycles);
      lowest = (rate < lowest) ? rate : lowest;
      note($sformatf("port %0d ingress %0.2f words per 1000 cycles", p, rate));
      rate   = real'(sink_blocks[p] - blocks_before[p]) * 1000.0 / real'(cycles);
      lowest = (rate < lowest) ? rate : lowest;
      note($sformatf("port %0d egress %0.2f words per 1000 cycles", p, rate));
    end
    check_alive('1, "workload");

    // Ingress figures count only while every port stayed in frame
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      check_port_health(p, 1'b1);
    end
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    $display("FIGURE line_words_per_kcycle %0.1f", lowest);
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] data;
    longint      frames;
    longint      deadline;

    set_line_rates();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      set_lane_skew(p, 1500);
    end
    plan_mesh(0, 2);
    start_up('1);
    bring_up(2'b01);

    // One rx lane
    bank_loose[2] = 1'b1;
    #(real'($urandom_range(1000)) / 10.0);
    rx_rst_n[2][1] = 1'b0;
    #(RESET_NS);
    rx_rst_n[2][1] = 1'b1;
    access_after_reset(2, 32'h0011_0001, 32'h0, "rx lane reset");
    wait_multiframes(0.1);

    // One transmit side
    sink_loose[5] = 1'b1;
    #(real'($urandom_range(1000)) / 10.0);
    tx_rst_n[5] = 1'b0;
    #(RESET_NS);
    tx_rst_n[5] = 1'b1;
    access_after_reset(5, 32'h0022_0002, 32'h0, "tx reset");
    wait_multiframes(0.1);

    // Control side: top registers return to their reset values
    u_axi.write(TOP_IRQ_ENABLE, 32'hFF);
    u_axi.write(TOP_TRIM, 32'h0020_0103);
    #(real'($urandom_range(1000)) / 10.0);
    ctl_rst_n = 1'b0;
    #(RESET_NS);
    ctl_rst_n = 1'b1;
    access_after_reset(0, 32'h0033_0003, 32'h0, "ctl reset");
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFF, 32'h0);
    u_axi.expect_read(TOP_TRIM, 32'h007F_0107, 32'h0020_0100);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF, 32'(PACE_NUM_RESET));
    port_expect(3, client_reg(REG_ECLIENT, 16), 32'h3FFF_007F, (32'(plan_cnom[3][16]) << 16) | 32'(sink_n[3][16]));

    // Recovery of the transmit side. Its far end is judged again once it has
    // taken two whole frames, and its streams restart at its next multiframe.
    frames   = sink_frames[5];
    deadline = core_cycles + MF_CYCLES;
    while (sink_frames[5] < frames + 2 && core_cycles < deadline) begin
      #200.0;
    end
    if (sink_frames[5] < frames + 2) begin
      fail("port 5 sent no whole frame after its tx reset");
    end
    port_expect(5, REG_STATUS, 32'h80, 32'h80);
    sink_loose[5]   = 1'b0;
    sink_restart[5] = 1'b1;

    // Recovery of the lane. Streams from bank 2 are loose until they flow
    // again, which takes the realignment and one multiframe of JC records.
    wait_streams(8'b1000_0010, 2, 2.5, "lane recovery");
    port_expect(2, REG_STATUS, 32'h3F, 32'h3F);
    port_read(2, REG_CNT_LOF, data);
    if (data[15:0] == 16'd0) begin
      fail("rx lane reset was not counted as a loss of frame");
    end
    bank_loose[2] = 1'b0;
    wait_streams('1, 2, 2.0, "recovery");
    snapshot();
    wait_multiframes(0.4);
    check_alive('1, "after lane, transmit and control resets");

    // Every lane moves its word boundary, so every port loses frame. The
    // loss stays in IRQ_STATUS until its own bit is written with a one.
    set_loose(1'b1);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        source_bit_jump[p][l] = 1 + int'($urandom_range(62));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      wait_port_irq(p, 32'h1);
      port_write(p, REG_IRQ_STATUS, 32'hE);
      port_expect(p, REG_IRQ_STATUS, 32'h1, 32'h1);
      port_write(p, REG_IRQ_STATUS, 32'h1);
      port_expect(p, REG_IRQ_STATUS, 32'h1, 32'h0);
    end

    // Core side: every table is lost and written again
    stop_sources();
    #(real'($urandom_range(1000)) / 10.0);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    access_after_reset(4, 32'h0044_0004, 32'h0, "core reset");
    bring_up(2'b01);
    snapshot();
    wait_multiframes(0.4);
    check_alive('1, "after core reset");
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_IRQ_STATUS, 32'h8, 32'h0);
    end
  endtask

  // ==========================================================================
  // resets_together
  // ==========================================================================

  // A write crosses to the core side and back. The reset falls in each
  // control cycle of it in turn, and the next accesses must be exact.
  task automatic reset_inside_transfer(input logic core_side, input int cycle);
    int          response;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] third_value;
    logic [31:0] data;

    first_value = 32'h0100_0010 + 32'(cycle);
    second_value = 32'h0200_0020 + 32'(cycle);
    third_value  = 32'h0300_0030 + 32'(cycle);
    ctl_align();
    u_axi.write(scratch_address(3), first_value);
    ctl_align();
    fork
      u_axi.write_strobe(scratch_address(3), second_value, 4'hF, response);
      begin
        /*verilator unroll_disable*/
        repeat (cycle) begin
          @(posedge ctl_clk);
        end
        #0.5;
        if (core_side) begin
          core_rst_n = 1'b0;
        end else begin
          ctl_rst_n = 1'b0;
        end
        #(RESET_NS);
        core_rst_n = 1'b1;
        ctl_rst_n  = 1'b1;
      end
    join
    /*verilator unroll_disable*/
    repeat (8) begin
      ctl_align();
    end

    u_axi.read(scratch_address(3), data);
    data = data & SCRATCH_MASK;
    if (core_side && data != 32'h0) begin
      fail($sformatf("core reset in cycle %0d left %h in a reset register", cycle, data));
    end
    if (!core_side && data != (first_value & SCRATCH_MASK) && data != (second_value & SCRATCH_MASK)) begin
      fail($sformatf("ctl reset in cycle %0d left %h, neither old nor new value", cycle, data));
    end
    u_axi.write(scratch_address(3), third_value);
    u_axi.expect_read(scratch_address(3), SCRATCH_MASK, third_value);
    u_axi.expect_read(port_reg(3, REG_ID), 32'hFFFF_FFFF, PORT_ID_VALUE);
    u_axi.expect_read(scratch_address(3), SCRATCH_MASK, third_value);
  endtask

  task automatic reset_all_together();
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;
  endtask

  task automatic run_resets_together();
    set_line_rates();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      set_lane_skew(p, 1500);
      source_run[p]        = 1'b1;
      source_first_mfas[p] = 9 + int'($urandom_range(1));
      far_ends[p]          = 1'b1;
    end
    plan_mesh(0, 2);

    // From an unreset start, all resets at once at the minimum length. The
    // far-end receivers resynchronise freely until the tables are written.
    set_loose(1'b1);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;
    #(20.0 + real'($urandom_range(2000)) / 10.0);
    reset_all_together();
    /*verilator unroll_disable*/
    repeat (4) begin
      ctl_align();
    end

    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 16; cycle++) begin
      reset_inside_transfer(1'b0, cycle);
      reset_inside_transfer(1'b1, cycle);
    end

    // All resets again in mid-traffic
    bring_up(2'b01);
    snapshot();
    wait_multiframes(0.3);
    check_alive('1, "before the common reset");
    set_loose(1'b1);
    stop_sources();
    #(real'($urandom_range(1000)) / 10.0);
    reset_all_together();
    /*verilator unroll_disable*/
    repeat (4) begin
      ctl_align();
    end
    bring_up(2'b01);
    snapshot();
    wait_multiframes(0.4);
    check_alive('1, "after the common reset");
  endtask

  // ==========================================================================
  // page_switch
  // ==========================================================================

  // Port 1 feeds port 0. At the switch, client 2 moves at both ends, and
  // client 3 (two sub-slots) is resized to eight as spare client 7, read
  // by spare egress client 19. Port 4 feeds port 6 with the same tables in
  // both pages.
  task automatic run_page_switch();
    int offset;

    set_line_rates();
    set_lane_skew(1, 2720);
    set_lane_skew(4, 1000);
    add_ingress_client(1, 2, 4, random_cm(4, 70, 95), region_words(4));
    add_ingress_client(1, 3, 2, random_cm(2, 70, 95), region_words(2));
    add_ingress_client(1, 5, 8, random_cm(8, 70, 95), region_words(8));
    add_ingress_client(1, 7, 8, random_cm(8, 70, 95), region_words(8));
    add_ingress_client(4, 1, 8, random_cm(8, 70, 95), region_words(8));
    add_egress_client(0, 16, 1, 2);
    add_egress_client(0, 17, 1, 3);
    add_egress_client(0, 18, 1, 5);
    add_egress_client(0, 19, 1, 7);
    add_egress_client(6, 20, 4, 1);

    // Page 0
    void'(place_ingress(1, 0, 5, -1, 0));
    offset = place_ingress(1, 0, 2, -1, 0);
    void'(place_ingress(1, 0, 3, -1, 0));
    void'(place_ingress(4, 0, 1, -1, 5));
    void'(place_egress(0, 0, 18, 1, 5, -1, 3));
    void'(place_egress(0, 0, 16, 1, 2, -1, 0));
    void'(place_egress(0, 0, 17, 1, 3, -1, 0));
    void'(place_egress(6, 0, 20, 4, 1, -1, 2));

    // Page 1
    copy_page(4);
    copy_page(6);
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      if (source_calendar[1][0][s] == {1'b1, 6'd5}) begin
        source_calendar[1][1][s] = source_calendar[1][0][s];
      end
      if (sink_calendar[0][0][s][5:0] == 6'd18) begin
        sink_calendar[0][1][s] = sink_calendar[0][0][s];
      end
    end
    void'(place_ingress(1, 1, 7, -1, 0));
    void'(place_ingress(1, 1, 2, -1, offset + 1));
    void'(place_egress(0, 1, 19, 1, 7, -1, 1));
    void'(place_egress(0, 1, 16, 1, 2, -1, 5));

    sweep_ingress = 8'b1110_1000;
    sweep_egress  = 8'b0001_0010;
    start_up(8'b0001_0010);
    bring_up(2'b11);

    // Seven of sixteen NP bits set must leave the page alone. The far end
    // takes the flips at its next multiframe start.
    snapshot();
    source_np_flip[1] = 7;
    wait_source_multiframes(1, 2);
    wait_multiframes(0.3);
    port_expect(1, REG_STATUS, 32'h40, 32'h00);
    check_alive(8'b0100_0001, "page 0");

    // Switch both links, with seven of the sixteen NP bits of the announcement cleared
    source_page[1]    = 1'b1;
    source_np_flip[1] = 7;
    u_axi.write(TOP_PAGE, 32'h8000_0001);
    u_axi.expect_read(TOP_PAGE, 32'h8000_0001, 32'h8000_0000);
    while (source_cp_now[1] != 1 || sink_page_now[0] != 1 || sink_page_now[6] != 1) begin
      #200.0;
    end
    note("both links on page 1");
    wait_multiframes(0.2);
    snapshot();
    wait_multiframes(0.5);
    check_alive(8'b0100_0001, "page 1");
    port_expect(1, REG_STATUS, 32'h40, 32'h40);
    u_axi.expect_read(TOP_PAGE, 32'h8000_0003, 32'h0000_0003);
    if (stream_words[0][19] == 0) begin
      fail("resized client never delivered on page 1");
    end
  endtask

  // ==========================================================================
  // conflict
  // ==========================================================================

  // Ports 3 and 6 both read bank 1 in sub-slot 10 on page 0. Port 3 must be
  // served and port 6 must see only zeros. Page 1 moves port 6's client to
  // bank 2 as spare client 19, which ends the conflict.
  task automatic run_conflict();
    logic [31:0] count;
    logic [31:0] page;
    longint      cycles_mark;
    longint      expected;

    set_line_rates();
    set_lane_skew(1, 2000);
    set_lane_skew(2, 2000);
    set_lane_skew(7, 2000);
    add_ingress_client(1, 5, 1, random_cm(1, 70, 95), region_words(1));
    add_ingress_client(1, 6, 1, random_cm(1, 70, 95), region_words(1));
    add_ingress_client(2, 4, 1, random_cm(1, 70, 95), region_words(1));
    add_ingress_client(7, 1, 2, random_cm(2, 70, 95), region_words(2));
    void'(place_ingress(1, 0, 5, -1, 20));
    void'(place_ingress(1, 0, 6, -1, 40));
    void'(place_ingress(2, 1, 4, -1, 7));
    void'(place_ingress(7, 0, 1, -1, 3));
    add_egress_client(3, 17, 1, 5);
    add_egress_client(6, 18, 1, 6);
    add_egress_client(6, 19, 2, 4);
    add_egress_client(6, 20, 7, 1);
    set_egress_slot(3, 0, 10, 17, 1, 5);
    set_egress_slot(6, 0, 10, 18, 1, 6);
    void'(place_egress(6, 0, 20, 7, 1, 1, 0));
    copy_page(1);
    copy_page(7);
    copy_page(3);
    copy_page(6);
    set_egress_slot(6, 1, 10, 19, 2, 4);
    silent[6][18] = 1'b1;

    sweep_ingress = 8'b0001_0001;
    sweep_egress  = 8'b1010_0000;
    start_up(8'b1000_0110);
    bring_up(2'b11);

    // Every occurrence of sub-slot 10 loses once
    u_axi.read(TOP_CONFLICTS, count);
    port_read(6, REG_CNT_CONFLICT, count);
    port_expect(3, REG_CNT_CONFLICT, 32'hFFFF, 32'h0);
    snapshot();
    cycles_mark = core_cycles;
    wait_multiframes(0.5);
    port_read(6, REG_CNT_CONFLICT, count);
    expected = (core_cycles - cycles_mark) * 10919 * 952 / (12500 * 1020 * SUBSLOTS);
    if (longint'(count[15:0]) < expected - 3 || longint'(count[15:0]) > expected + 3) begin
      fail($sformatf("port 6 counted %0d conflicts, about %0d expected", count[15:0], expected));
    end
    u_axi.read(TOP_CONFLICTS, count);
    expected = (core_cycles - cycles_mark) * 10919 * 952 / (12500 * 1020 * SUBSLOTS);
    if (longint'(count) < expected - 3 || longint'(count) > expected + 3) begin
      fail($sformatf("top counted %0d conflicts, about %0d expected", count, expected));
    end
    port_expect(3, REG_CNT_CONFLICT, 32'hFFFF, 32'h0);
    check_alive(8'b0000_1000, "conflict winner");
    if (stream_words[6][18] != 0 || stream_zeros[6][18] == zeros_before[6][18]) begin
      fail($sformatf("conflict loser delivered %0d words and %0d zeros", stream_words[6][18],
                     stream_zeros[6][18] - zeros_before[6][18]));
    end

    // Move the loser to another bank at a page switch. Bank 2's client only
    // starts after that, because nothing reads its region before. Its far end
    // announces the new page at its first multiframe start after the egress
    // announced its own, so it also puts the page in use after the egress.
    u_axi.write(TOP_PAGE, 32'h8000_0001);
    page = 32'h8000_0000;
    while (page[31]) begin
      #200.0;
      u_axi.read(TOP_PAGE, page);
    end
    source_page[2] = 1'b1;
    while (sink_page_now[6] != 1 || sink_page_now[3] != 1 || source_cp_now[2] != 1) begin
      #200.0;
    end
    wait_multiframes(0.2);
    u_axi.read(TOP_CONFLICTS, count);
    snapshot();
    wait_multiframes(0.6);
    u_axi.expect_read(TOP_CONFLICTS, 32'hFFFF_FFFF, 32'h0);
    check_alive(8'b0100_1000, "after the source bank moved");
  endtask

  // ==========================================================================
  // capacity
  // ==========================================================================

  // Bank 4 holds one one-sub-slot client per client number, on consecutive
  // ingress sub-slots, with the bank's 384 words shared out evenly. Ports 3
  // and 5 each read half of them, spread over their odd and even sub-slots
  // so that the two never meet at the bank. Bank 6 holds eight clients of
  // four consecutive sub-slots and 48 words each, read by port 7 on spread
  // sub-slots.
  task automatic run_capacity();
    int reader;
    int half;
    set_line_rates();
    set_lane_skew(4, 2720);
    set_lane_skew(6, 2720);
    half = SUBSLOTS / 2;
    /*verilator unroll_disable*/
    for (int c = 0; c < SUBSLOTS; c++) begin
      reader = (c % 2 == 0) ? 3 : 5;
      add_ingress_client(4, c, 1, random_cm(1, 60, 98), BANK_WORDS / SUBSLOTS);
      set_ingress_slot(4, 0, c, c);
      add_egress_client(reader, half + c / 2, 4, c);
      set_egress_slot(reader, 0, 2 * ((7 * (c / 2)) % half) + 1 - c % 2, half + c / 2, 4, c);
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      add_ingress_client(6, k, SUBSLOTS / 8, random_cm(SUBSLOTS / 8, 60, 98), BANK_WORDS / 8);
      /*verilator unroll_disable*/
      for (int i = 0; i < SUBSLOTS / 8; i++) begin
        set_ingress_slot(6, 0, k * SUBSLOTS / 8 + i, k);
      end
      add_egress_client(7, half + k, 6, k);
      void'(place_egress(7, 0, half + k, 6, k, -1, 0));
    end
    sweep_egress = 8'b0100_0000;
    start_up(8'b0101_0000);
    bring_up(2'b01);
    snapshot();
    wait_multiframes(0.3);
    check_alive(8'b1010_1000, "banks at capacity");
    check_port_health(3, 1'b1);
    check_port_health(5, 1'b1);
    check_port_health(7, 1'b1);
  endtask

  // ==========================================================================
  // recurrence
  // ==========================================================================

  // Clients recur at 1 to 4 sub-slots, with idle or other clients between.
  // The egress calendar is the same pattern rotated by 7 sub-slots.
  localparam string RECURRENCE = "AAA.B.BCECED..DFGHFGHI...IJKLMJK";

  // The reference model's ingress case: client, n, Cm and sub-slots
  localparam int MODEL_CLIENTS = 5;
  localparam int MODEL_ID   [MODEL_CLIENTS] = '{20, 25, 27, 30, 31};
  localparam int MODEL_N    [MODEL_CLIENTS] = '{1, 2, 4, 16, 3};
  localparam int MODEL_CM   [MODEL_CLIENTS] = '{469, 946, 1899, 7609, 1427};
  localparam int MODEL_FIRST[MODEL_CLIENTS] = '{0, 938, 2830, 6628, 21846};
  localparam logic [31:0] MODEL_SLOTS [MODEL_CLIENTS] = '{32'h0000_0008, 32'h2000_2000, 32'h0202_0202,
                                                         32'h5555_5D15, 32'h0000_00E0};

  task automatic run_recurrence();
    int client;
    int n [26];
    logic [31:0] slots [26];

    set_line_rates();
    set_lane_skew(2, 2720);
    set_lane_skew(4, 2720);
    set_lane_skew(6, 2000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 26; i++) begin
      n[i]     = 0;
      slots[i] = '0;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      if (RECURRENCE[s] != ".") begin
        n[RECURRENCE[s] - "A"]++;
        slots[RECURRENCE[s] - "A"][s] = 1'b1;
      end
    end
    // Each client gets the region of section 6.2 for its placement; none of
    // these allocations is spread evenly. Up to dacde57 the bench gave the
    // spread column to all, below the section's figure, and with +seed=2 and
    // +seed=9 the model's client 30 (16 sub-slots, uneven) lost 15 words.
    /*verilator unroll_disable*/
    for (int i = 0; i < 26; i++) begin
      if (n[i] > 0) begin
        add_ingress_client(2, i, n[i], random_cm(n[i], 70, 98), region_words_at(slots[i]));
        add_egress_client(1, 16 + i, 2, i);
      end
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      if (RECURRENCE[s] != ".") begin
        client = RECURRENCE[s] - "A";
        set_ingress_slot(2, 0, s, client);
        set_egress_slot(1, 0, (s + 7) % SUBSLOTS, 16 + client, 2, client);
      end
    end

    // One client on every sub-slot of port 4 at P - 2, received at +20 ppm
    add_ingress_client(4, 9, SUBSLOTS, server_words(SUBSLOTS) - 2, 96);
    add_egress_client(5, 17, 4, 9);
    /*verilator unroll_disable*/
    for (int s = 0; s < SUBSLOTS; s++) begin
      set_ingress_slot(4, 0, s, 9);
      set_egress_slot(5, 0, s, 17, 4, 9);
    end

    // The reference model's lane stream into port 6, read by port 7
    load_model_case();
    tag_port[6]      = 10;
    source_replay[6] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < MODEL_CLIENTS; i++) begin
      add_ingress_client(6, MODEL_ID[i], MODEL_N[i], MODEL_CM[i], region_words_at(MODEL_SLOTS[i]));
      add_egress_client(7, 16 + i, 6, MODEL_ID[i]);
      /*verilator unroll_disable*/
      for (int s = 0; s < SUBSLOTS; s++) begin
        if (MODEL_SLOTS[i][s]) begin
          set_ingress_slot(6, 0, s, MODEL_ID[i]);
          set_egress_slot(7, 0, (s + 11) % SUBSLOTS, 16 + i, 6, MODEL_ID[i]);
        end
      end
      model_first[MODEL_ID[i]] = MODEL_FIRST[i];
      model_cm[MODEL_ID[i]]    = MODEL_CM[i];
    end

    sweep_egress = 8'b0000_0101;
    start_up(8'b0101_0100);
    bring_up(2'b01);
    snapshot();
    wait_multiframes(0.3);
    check_alive(8'b1010_0010, "recurrence");
    check_port_health(1, 1'b1);
    check_port_health(5, 1'b1);
    check_port_health(7, 1'b1);
    check_icm(8'b0101_0100, 2, "recurrence");

    // The first word through must be the first of the model's second multiframe
    /*verilator unroll_disable*/
    for (int i = 0; i < MODEL_CLIENTS; i++) begin
      if (model_checked[MODEL_ID[i]] == 0 || stream_first[7][16 + i] != 32'(MODEL_CM[i])) begin
        fail($sformatf("model client %0d: first word %0d, %0d words compared", MODEL_ID[i],
                       stream_first[7][16 + i], model_checked[MODEL_ID[i]]));
      end
    end
  endtask

  // Every ICM reads the Cm that the far end announces for the client. The
  // far end sends Cm 0 with a good CRC for clients it does not carry, so
  // those read valid and zero. Reading the table several times spreads the
  // reads over the multiframe's records.
  task automatic check_icm(input logic [PORTS-1:0] ports, input int passes, input string when);
    logic [31:0] expected;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < passes; pass++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) begin
          continue;
        end
        /*verilator unroll_disable*/
        for (int c = 0; c < SUBSLOTS; c++) begin
          expected = 32'h4000 | ((source_n[p][c] > 0) ? 32'(source_cm[p][c]) : 32'h0);
          port_expect(p, client_reg(REG_ICM, c), 32'h7FFF, expected);
        end
      end
      #2300.0;
    end
    note($sformatf("%s: ICM of ports %b read %0d times", when, ports, passes));
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================

  task automatic run_errors();
    logic [31:0] data;
    int          old_cm;
    int          new_cm;

    set_line_rates();
    set_lane_skew(3, 2720);
    set_lane_skew(0, 2000);
    set_lane_skew(5, 1000);
    add_ingress_client(3, 9, 4, random_cm(4, 70, 90), region_words(4));
    add_ingress_client(3, 12, 2, random_cm(2, 70, 90), region_words(2));
    add_ingress_client(0, 20, 8, random_cm(8, 70, 95), region_words(8));
    add_ingress_client(5, 1, 4, random_cm(4, 70, 95), region_words(4));
    void'(place_ingress(3, 0, 9, -1, 0));
    void'(place_ingress(3, 0, 12, -1, 0));
    void'(place_ingress(0, 0, 20, -1, 0));
    void'(place_ingress(5, 0, 1, -1, 0));
    add_egress_client(2, 17, 3, 9);
    add_egress_client(2, 18, 3, 12);
    add_egress_client(7, 21, 0, 20);
    add_egress_client(6, 24, 5, 1);
    void'(place_egress(2, 0, 17, 3, 9, -1, 2));
    void'(place_egress(2, 0, 18, 3, 12, -1, 0));
    void'(place_egress(7, 0, 21, 0, 20, -1, 1));
    void'(place_egress(6, 0, 24, 5, 1, -1, 0));

    // A client at Cm = P fills every word of its sub-slots. The egress
    // sends at most P - 1, so its region gains a word each multiframe.
    add_ingress_client(5, 2, 2, server_words(2), 40);
    void'(place_ingress(5, 0, 2, -1, 0));
    add_egress_client(6, 25, 5, 2);
    void'(place_egress(6, 0, 25, 5, 2, -1, 0));

    sweep_ingress = 8'b0000_0110;
    sweep_egress  = 8'b0000_1000;
    start_up(8'b0010_1001);
    bring_up(2'b01);
    port_read(3, REG_CNT_CM_CRC, data);
    port_read(3, REG_CNT_CND_CRC, data);
    port_write(3, REG_IRQ_STATUS, 32'hF);

    // A new Cm whose record fails its CRC must leave the old one in use
    old_cm                = source_cm[3][9];
    new_cm                = old_cm - 5;
    source_cm[3][9]       = new_cm;
    source_cm_fault[3]    = 64'h1 << 9;
    source_cnd_fault[3]   = 64'h1 << 12;

    // Loss of signal on one lane of port 0, back at a new bit boundary
    bank_loose[0] = 1'b1;
    snapshot();
    source_mute[0][2] = 1'b1;
    #6000.0;
    source_bit_jump[0][2] = 1 + int'($urandom_range(62));
    source_mute[0][2]     = 1'b0;

    // Every second frame carries a bad FAS, so the relocking lane takes one
    // good FAS and then fails its confirmation. The lanes still in frame
    // never see two misses in a row.
    source_fas_fault[0] = 16'h0155;
    if (stream_zeros[7][21] == zeros_before[7][21]) begin
      fail("no replacement words while port 0 was out of frame");
    end

    wait_source_multiframes(3, 2);
    wait_multiframes(0.3);
    port_expect(3, REG_CNT_CM_CRC, 32'hFFFF, 32'h1);
    port_expect(3, REG_CNT_CND_CRC, 32'hFFFF, 32'h1);
    port_expect(3, REG_IRQ_STATUS, 32'h2, 32'h2);
    port_write(3, REG_IRQ_STATUS, 32'h2);
    port_expect(3, REG_IRQ_STATUS, 32'h2, 32'h0);
    port_expect(3, client_reg(REG_ICM, 9), 32'h7FFF, 32'h4000 | 32'(new_cm));
    plan_cnom[2][17] = new_cm;

    // Port 0 relocks once the FAS faults end, and its stream through port 7
    // comes back a multiframe of JC records later
    wait_streams(8'b1000_0000, 2, 2.0, "lane recovery");
    port_expect(0, REG_STATUS, 32'h3F, 32'h3F);
    port_read(0, REG_CNT_LOF, data);
    if (data[15:0] == 16'd0) begin
      fail("lane loss was not counted");
    end
    snapshot();
    wait_multiframes(0.4);
    check_alive(8'b1100_0100, "after CRC errors and lane loss");
    bank_loose[0] = 1'b0;
    check_icm(8'b0010_1001, 2, "errors");
  endtask

  // ==========================================================================
  // txrate
  // ==========================================================================

  task automatic run_txrate();
    logic [31:0] data;
    int          trim;

    set_line_rates();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      set_lane_skew(p, 1000);
      tx_half_ns[p] = OTU4_PERIOD_NS / 2.0;
    end
    plan_mesh(0, 2);
    start_up('1);
    bring_up(2'b01);

    // The trim follows port 0 and stays inside its range
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      u_axi.read(TOP_TRIM_STATUS, data);
      trim = int'($signed(data[15:12]));
      if (data[2:0] != 3'd0 || data[8] || trim > TRIM_MAX || trim < -TRIM_MAX) begin
        fail($sformatf("trim status %h while every port runs", data));
      end
      #4100.0;
    end

    // Reset the transmit side of the trim's port
    sink_loose[0] = 1'b1;
    snapshot();
    tx_rst_n[0] = 1'b0;
    #100.0;
    u_axi.read(TOP_TRIM_STATUS, data);
    if (data[2:0] == 3'd0 && !data[8]) begin
      fail($sformatf("trim still follows port 0 during its reset (%h)", data));
    end
    port_expect(0, REG_STATUS, 32'h80, 32'h00);
    #200.0;
    fork
      tx_rst_n[0] = 1'b1;
      check_tx_start(0);
    join
    wait_multiframes(0.5);
    u_axi.expect_read(TOP_TRIM_STATUS, 32'h107, 32'h000);
    check_alive(8'b1111_1110, "other ports during the trim port's reset");
    sink_loose[0]   = 1'b0;
    sink_restart[0] = 1'b1;
    wait_streams('1, 2, 2.0, "recovery");
    snapshot();
    wait_multiframes(0.3);
    check_alive('1, "after the trim port's reset");
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_IRQ_STATUS, 32'h8, 32'h0);
      port_expect(p, REG_STATUS, 32'h80, 32'h80);
    end

    // Egress slots 20% slower than the lanes drain every tx buffer. A
    // drained buffer sends zeros and waits, and drops no write.
    set_loose(1'b1);
    u_axi.write(TOP_TRIM, 32'h0020_0000);
    u_axi.write(TOP_PACE_NUM, 32'd9800);
    #5000.0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_IRQ_STATUS, 32'h8, 32'h0);
    end

    // Egress slots 10% faster than the lanes overflow every tx buffer
    u_axi.write(TOP_PACE_NUM, 32'd12000);
    #3000.0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_IRQ_STATUS, 32'h8, 32'h8);
    end
    u_axi.write(TOP_PACE_NUM, 32'(PACE_NUM_RESET));
  endtask

  // A buffer starts reading at a fill of 32 words, and a lane receives at
  // most two words in four core cycles, so no lane word may leave within
  // 64 core cycles of the release.
  task automatic check_tx_start(input int port);
    realtime released;
    released = $realtime;
    while ($realtime < released + 64.0 * period_ns) begin
      @(posedge tx_clk[port]);
      if (tx_data[port] != '0) begin
        fail($sformatf("port %0d sends %h %0.1f ns after its tx reset", port, tx_data[port], $realtime - released));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Table sweep
  // ==========================================================================

  localparam int TABLE_ENTRIES = 4 * SUBSLOTS + 4 * SUBSLOTS;

  // Entry e: ICAL pages 0 and 1, ECAL pages 0 and 1, then IREGION, ICLIENT,
  // EREGION and ECLIENT
  function automatic logic [11:0] table_offset(input int e);
    int kind;
    int index;
    kind  = e / SUBSLOTS;
    index = e % SUBSLOTS;
    case (kind)
      0:       return ical_reg(0, index);
      1:       return ical_reg(1, index);
      2:       return ecal_reg(0, index);
      3:       return ecal_reg(1, index);
      4:       return client_reg(REG_IREGION, index);
      5:       return client_reg(REG_ICLIENT, index);
      6:       return client_reg(REG_EREGION, index);
      default: return client_reg(REG_ECLIENT, index);
    endcase
  endfunction

  function automatic logic [31:0] table_mask(input int e);
    case (e / SUBSLOTS)
      0, 1:    return 32'h0000_007F;
      2, 3:    return 32'h0000_FFFF;
      4, 6:    return 32'h01FF_01FF;
      5:       return 32'h0000_007F;
      default: return 32'h3FFF_007F;
    endcase
  endfunction

  // Odd multipliers keep every field distinct within its table
  function automatic logic [31:0] table_pattern(input int e, input int salt);
    int index;
    index = e % SUBSLOTS;
    case (e / SUBSLOTS)
      0, 1:    return 32'((e * 3 + salt * 5 + 1) % 128);
      2, 3:    return 32'((e * 16'h0421 + salt * 16'h1357 + 16'h8001) % 65536);
      4, 6:    return (32'((index * 53 + salt * 7 + e) % 512) << 16) | 32'((index * 37 + salt * 11 + e) % 512);
      5:       return 32'((index * 5 + salt * 9 + 3) % 128);
      default: return (32'((index * 977 + salt * 131 + 1) % 16384) << 16) | 32'((index * 7 + salt + 2) % 128);
    endcase
  endfunction

  function automatic string table_name(input int e);
    string names [8] = '{"ICAL 0", "ICAL 1", "ECAL 0", "ECAL 1", "IREGION", "ICLIENT", "EREGION", "ECLIENT"};
    return $sformatf("%s entry %0d", names[e / SUBSLOTS], e % SUBSLOTS);
  endfunction

  task automatic check_table_entry(input int port, input int e, input logic [31:0] value, input string when);
    logic [31:0] data;
    port_read(port, table_offset(e), data);
    if ((data & table_mask(e)) != (value & table_mask(e))) begin
      fail($sformatf("%s: port %0d %s reads %h, expected %h", when, port, table_name(e), data & table_mask(e),
                     value & table_mask(e)));
    end
  endtask

  // Every entry gets its own value, and one entry written again must not
  // disturb its own table
  task automatic sweep_tables(input int port, input int rewrite);
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      port_write(port, table_offset(e), table_pattern(e, port));
    end
    /*verilator unroll_disable*/
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      check_table_entry(port, e, table_pattern(e, port), "table sweep");
    end
    value = table_pattern(rewrite, port + 1);
    port_write(port, table_offset(rewrite), value);
    /*verilator unroll_disable*/
    for (int e = (rewrite / SUBSLOTS) * SUBSLOTS; e < (rewrite / SUBSLOTS + 1) * SUBSLOTS; e++) begin
      check_table_entry(port, e, (e == rewrite) ? value : table_pattern(e, port), "single rewrite");
    end
  endtask

  // ==========================================================================
  // Background sweep of idle tables
  // ==========================================================================

  // A run names the ports whose ingress or egress tables it leaves idle.
  // Those are filled and read back beside its traffic, and at the end of the
  // run a core reset must clear them. A swept egress is disabled first, so
  // its filled calendars issue no bank requests, and its far end sees only
  // zero payload.

  function automatic logic in_sweep(input int port, input int e);
    case (e / SUBSLOTS)
      2, 3, 6, 7: return sweep_egress[port];
      default:    return sweep_ingress[port];
    endcase
  endfunction

  task automatic start_sweep();
    if (sweep_ingress == '0 && sweep_egress == '0) begin
      return;
    end
    sweep_done = 1'b0;
    fork
      run_sweep();
    join_none
  endtask

  // Each access is followed by a control cycle, so that an access of the run
  // itself waits for one sweep access at most
  task automatic run_sweep();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (sweep_egress[p]) begin
        port_write(p, REG_CTRL, 32'h1);
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (in_sweep(p, e)) begin
          port_write(p, table_offset(e), table_pattern(e, p));
          @(posedge ctl_clk);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (in_sweep(p, e)) begin
          check_table_entry(p, e, table_pattern(e, p), "idle table sweep");
          @(posedge ctl_clk);
        end
      end
    end
    note($sformatf("idle tables swept: ingress of ports %b, egress of ports %b", sweep_ingress, sweep_egress));
    sweep_done = 1'b1;
  endtask

  task automatic finish_sweep();
    if (sweep_ingress == '0 && sweep_egress == '0) begin
      return;
    end
    wait (sweep_done);
    set_loose(1'b1);
    #(real'($urandom_range(1000)) / 10.0);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    /*verilator unroll_disable*/
    repeat (4) begin
      ctl_align();
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (sweep_egress[p]) begin
        port_expect(p, REG_CTRL, 32'h3, 32'h3);
      end
      /*verilator unroll_disable*/
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (in_sweep(p, e)) begin
          check_table_entry(p, e, 32'h0, "swept table after core reset");
        end
      end
    end
  endtask

  // Counters and interrupt status start clear
  task automatic check_reset_state(input int port);
    port_expect(port, REG_IRQ_STATUS, 32'hF, 32'h0);
    /*verilator unroll_disable*/
    for (logic [11:0] offset = REG_CNT_CM_CRC; offset <= REG_CNT_OVERFLOW; offset += 12'h4) begin
      port_expect(port, offset, 32'hFFFF, 32'h0);
    end
  endtask

  // ==========================================================================
  // axi
  // ==========================================================================

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    int          write_response;
    int          read_response;

    // This run applies every clock at its exact period, without the edge
    // grid. Lane and transmit clocks share one phase, which keeps the
    // simulator's time steps few.
    edge_grid_ns = 0.0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      rx_half_ns[p]  = LINE_PERIOD_NS / 2.0;
      tx_half_ns[p]  = LINE_PERIOD_NS / 2.0;
      tx_phase_ns[p] = 0.25;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        rx_phase_ns[p][l] = 0.25;
      end
    end
    set_lane_skew(0, 1000);
    set_loose(1'b1);
    start_up(8'b0000_0001);
    source_run[0] = 1'b1;

    // Identity and reset values
    u_axi.expect_read(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF, 32'(PACE_NUM_RESET));
    u_axi.expect_read(TOP_PACE_DEN, 32'hFFFF, 32'(PACE_DEN_RESET));
    u_axi.expect_read(TOP_TRIM, 32'h007F_0107, 32'h0020_0100);
    u_axi.expect_read(TOP_PAGE, 32'h8000_0003, 32'h0);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFF, 32'h0);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, REG_ID, 32'hFFFF_FFFF, PORT_ID_VALUE);
      port_expect(p, REG_CTRL, 32'h3, 32'h3);
      port_expect(p, REG_IRQ_ENABLE, 32'hF, 32'h0);
    end
    port_expect(5, ical_reg(1, 17), 32'h7F, 32'h0);
    port_expect(5, ecal_reg(0, 20), 32'hFFFF, 32'h0);
    check_reset_state(0);
    check_reset_state(7);

    // Every table entry of port 0
    sweep_tables(0, SUBSLOTS + 9);

    // Read and write of every table kind
    port_write(6, ical_reg(1, SUBSLOTS - 1), 32'h0000_006A);
    port_write(6, ecal_reg(1, 0), 32'h0000_D5AA);
    port_write(6, client_reg(REG_IREGION, 29), 32'h0155_00AB);
    port_write(6, client_reg(REG_ICLIENT, 29), 32'h0000_0055);
    port_write(6, client_reg(REG_EREGION, 30), 32'h00AA_0154);
    port_write(6, client_reg(REG_ECLIENT, 30), 32'h2AAA_002A);
    port_write(6, REG_IRQ_ENABLE, 32'h5);
    u_axi.write(TOP_PACE_NUM, 32'h0000_2AAA);
    port_expect(6, ical_reg(1, SUBSLOTS - 1), 32'h7F, 32'h6A);
    port_expect(6, ecal_reg(1, 0), 32'hFFFF, 32'hD5AA);
    port_expect(6, client_reg(REG_IREGION, 29), 32'h01FF_01FF, 32'h0155_00AB);
    port_expect(6, client_reg(REG_ICLIENT, 29), 32'h7F, 32'h55);
    port_expect(6, client_reg(REG_EREGION, 30), 32'h01FF_01FF, 32'h00AA_0154);
    port_expect(6, client_reg(REG_ECLIENT, 30), 32'h3FFF_007F, 32'h2AAA_002A);
    port_expect(6, REG_IRQ_ENABLE, 32'hF, 32'h5);
    u_axi.expect_read(TOP_PACE_NUM, 32'hFFFF, 32'h2AAA);
    u_axi.write(TOP_PACE_DEN, 32'h0000_5555);
    u_axi.expect_read(TOP_PACE_DEN, 32'hFFFF, 32'h5555);
    u_axi.write(TOP_PACE_NUM, 32'(PACE_NUM_RESET));
    u_axi.write(TOP_PACE_DEN, 32'(PACE_DEN_RESET));

    // Responses that the master holds off stay offered and unchanged
    u_axi.response_delay = 3;
    port_write(6, REG_IRQ_ENABLE, 32'h6);
    port_expect(6, REG_IRQ_ENABLE, 32'hF, 32'h6);
    u_axi.write(TOP_IRQ_ENABLE, 32'h5A);
    u_axi.expect_read(TOP_IRQ_ENABLE, 32'hFF, 32'h5A);
    u_axi.response_delay = 0;
    port_write(6, REG_IRQ_ENABLE, 32'h5);
    u_axi.write(TOP_IRQ_ENABLE, 32'h0);
    port_expect(6, 12'h0FC, 32'hFFFF_FFFF, 32'h0);
    port_expect(6, 12'h300, 32'hFFFF_FFFF, 32'h0);

    // Decode errors change nothing
    u_axi.read_response(16'h9000, data, read_response);
    if (read_response != RESP_DECERR) begin
      fail($sformatf("read of 9000 answered %0d", read_response));
    end
    u_axi.write_strobe(16'h8100, 32'h1, 4'hF, write_response);
    if (write_response != RESP_DECERR) begin
      fail($sformatf("write to 8100 answered %0d", write_response));
    end
    u_axi.write_strobe(16'hF004, 32'h0, 4'hF, write_response);
    if (write_response != RESP_DECERR) begin
      fail($sformatf("write to F004 answered %0d", write_response));
    end

    // Partial strobes are refused
    u_axi.write_strobe(port_reg(6, REG_IRQ_ENABLE), 32'hA, 4'h1, write_response);
    if (write_response != RESP_SLVERR) begin
      fail($sformatf("partial write answered %0d", write_response));
    end
    port_expect(6, REG_IRQ_ENABLE, 32'hF, 32'h5);

    // A write and a read offered together: the write goes first
    ctl_align();
    u_axi.write_and_read(port_reg(6, client_reg(REG_ECLIENT, 30)), 32'h1555_0015, write_response, read_data,
                         read_response);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || (read_data & SCRATCH_MASK) != 32'h1555_0015) begin
      fail($sformatf("write and read together: %0d %0d %h", write_response, read_response, read_data));
    end

    // Core side in reset: every access is refused
    core_rst_n = 1'b0;
    /*verilator unroll_disable*/
    repeat (4) begin
      ctl_align();
    end
    u_axi.write_strobe(port_reg(6, REG_IRQ_ENABLE), 32'hF, 4'hF, write_response);
    u_axi.read_response(port_reg(6, REG_ID), data, read_response);
    if (write_response != RESP_SLVERR || read_response != RESP_SLVERR) begin
      fail($sformatf("accesses with the core in reset answered %0d and %0d", write_response, read_response));
    end
    u_axi.read_response(TOP_ID, data, read_response);
    if (read_response != RESP_SLVERR) begin
      fail($sformatf("top read with the core in reset answered %0d", read_response));
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    /*verilator unroll_disable*/
    repeat (8) begin
      ctl_align();
    end
    port_expect(6, REG_IRQ_ENABLE, 32'hF, 32'h0);
    port_expect(6, client_reg(REG_ECLIENT, 30), 32'h3FFF_007F, 32'h0);
    /*verilator unroll_disable*/
    for (int e = 4; e < TABLE_ENTRIES; e += 9) begin
      check_table_entry(0, e, 32'h0, "after core reset");
    end
    check_table_entry(0, SUBSLOTS + 4, 32'h0, "after core reset");
    check_table_entry(0, 6 * SUBSLOTS + 14, 32'h0, "after core reset");

    // Control reset in the middle of a read
    ctl_align();
    fork
      u_axi.read_response(port_reg(2, REG_ID), data, read_response);
      begin
        /*verilator unroll_disable*/
        repeat (3) begin
          @(posedge ctl_clk);
        end
        #0.5;
        ctl_rst_n = 1'b0;
        #(RESET_NS);
        ctl_rst_n = 1'b1;
      end
    join
    access_after_reset(2, 32'h0055_0005, 32'h0, "ctl reset in a read");
    port_expect(2, REG_ID, 32'hFFFF_FFFF, PORT_ID_VALUE);

    // Ingress disabled: the deskew lets go of a locked port without a loss
    // of frame, and locks again once enabled
    wait_port_status(0, 32'h1F);
    port_read(0, REG_CNT_LOF, data);
    port_write(0, REG_CTRL, 32'h2);
    port_expect(0, REG_CTRL, 32'h3, 32'h2);
    port_expect(0, REG_STATUS, 32'h1F, 32'h0F);
    port_write(0, REG_CTRL, 32'h3);
    wait_port_status(0, 32'h1F);
    port_expect(0, REG_CNT_LOF, 32'hFFFF, 32'h0);
    port_write(0, REG_IRQ_STATUS, 32'hF);

    // Loss of frame raises the interrupt through both enables
    port_write(0, REG_IRQ_ENABLE, 32'h1);
    u_axi.write(TOP_IRQ_ENABLE, 32'h1);
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h0);
    source_mute[0][1] = 1'b1;
    #6000.0;
    source_mute[0][1] = 1'b0;
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h1);
    u_axi.expect_read(TOP_IRQ_STATUS, 32'hFF, 32'h01);
    if (!irq) begin
      fail("irq low with an enabled loss of frame");
    end
    port_write(0, REG_IRQ_STATUS, 32'h1);
    port_expect(0, REG_IRQ_STATUS, 32'h1, 32'h0);
    /*verilator unroll_disable*/
    repeat (8) begin
      ctl_align();
    end
    if (irq) begin
      fail("irq still high after the status was cleared");
    end
    port_read(0, REG_CNT_LOF, data);
    if (data[15:0] == 16'd0) begin
      fail("loss of frame not counted");
    end
    port_expect(0, REG_CNT_LOF, 32'hFFFF, 32'h0);

    check_test_capture();
    check_test_mode();
  endtask

  // With test_mode high every clock root takes scan_clk, which stays low
  // here, so the transmit lanes must hold their last words. The mode is
  // entered and left while the core and control clocks are low, so that no
  // extra edge reaches them.
  task automatic check_test_mode();
    logic [PORTS-1:0][3:0][63:0] held;
    logic [PORTS-1:0]            moved;
    @(negedge ctl_clk);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    #5.0;
    held = tx_data;
    #100.0;
    if (tx_data != held) begin
      fail("transmit lanes moved in test mode with scan_clk low");
    end
    @(negedge ctl_clk);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;

    // Every port transmits again at once
    moved = '0;
    /*verilator unroll_disable*/
    repeat (8) begin
      @(negedge tx_clk[0]);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        moved[p] = moved[p] | (tx_data[p] != held[p]);
      end
    end
    if (moved != '1) begin
      fail($sformatf("transmit lanes of ports %b stayed still after test mode", ~moved));
    end
    u_axi.expect_read(TOP_ID, 32'hFFFF_FFFF, TOP_ID_VALUE);
  endtask

  // In test mode every clock root follows scan_clk and the synchronized
  // resets are held inactive (specification, section 9). Port 0's lane
  // resets are asserted and released with test_mode high; three scan_clk
  // pulses at the tester's 10 ns then carry the release through each lane's
  // reset synchronizer, so that no lane is reset when test_mode falls and
  // every lane is still in frame at once after it. A lane root that did not
  // follow scan_clk would leave its synchronizer in reset and put the lane
  // back to hunting as the mode ends.
  task automatic check_test_capture();
    logic [31:0] data;
    wait_port_status(0, 32'h1F);
    @(negedge ctl_clk);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    #2.0;
    rx_rst_n[0] = '0;
    #2.0;
    rx_rst_n[0] = '1;
    #2.0;
    /*verilator unroll_disable*/
    repeat (3) begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
    @(negedge ctl_clk);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;
    port_read(0, REG_STATUS, data);
    if (data[3:0] != 4'hF) begin
      fail($sformatf("lanes of port 0 left frame after a lane reset released in test mode (STATUS %h)", data));
    end
  endtask

  task automatic wait_port_irq(input int port, input logic [31:0] mask);
    logic [31:0] data;
    data = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 100 && (data & mask) == '0; i++) begin
      port_read(port, REG_IRQ_STATUS, data);
      if ((data & mask) == '0) begin
        #200.0;
      end
    end
    if ((data & mask) == '0) begin
      fail($sformatf("port %0d never raised IRQ_STATUS %h (reads %h)", port, mask, data));
    end
  endtask

  task automatic wait_port_status(input int port, input logic [31:0] mask);
    logic [31:0] data;
    data = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 100 && (data & mask) != mask; i++) begin
      #500.0;
      port_read(port, REG_STATUS, data);
    end
    if ((data & mask) != mask) begin
      fail($sformatf("port %0d never reached status %h (reads %h)", port, mask, data));
    end
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  localparam string KEYSTREAM_FILE = "tests/cases/keystream.hex";
  localparam string CRC_FILE       = "tests/cases/crc_vectors.hex";

  logic [127:0] keystream_reference [FRAME_BLOCKS];
  logic [31:0]  crc_reference       [96];

  // The frame builder and checker share the keystream and CRC functions, so
  // both are held to the reference model's own vectors before any traffic.
  task automatic check_vectors();
    int file;
    int count;

    file = $fopen(KEYSTREAM_FILE, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", KEYSTREAM_FILE));
    end else begin
      $fclose(file);
      /*verilator unroll_disable*/
      for (int b = 0; b < FRAME_BLOCKS; b++) begin
        keystream_reference[b] = 'x;
      end
      $readmemh(KEYSTREAM_FILE, keystream_reference);
      /*verilator unroll_disable*/
      for (int b = 0; b < FRAME_BLOCKS; b++) begin
        if (keystream_reference[b] !== keystream[b]) begin
          fail($sformatf("keystream block %0d differs from the reference model", b));
          break;
        end
      end
    end

    file = $fopen(CRC_FILE, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", CRC_FILE));
    end else begin
      $fclose(file);
      /*verilator unroll_disable*/
      for (int i = 0; i < 96; i++) begin
        crc_reference[i] = 'x;
      end
      $readmemh(CRC_FILE, crc_reference);
      count = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 96; i++) begin
        if ($isunknown(crc_reference[i])) begin
          break;
        end
        count++;
        if (i < 64 && crc8(crc_reference[i][29:16]) != crc_reference[i][7:0]) begin
          fail($sformatf("CRC-8 vector %0d (%h) differs from the reference model", i, crc_reference[i]));
        end
        if (i >= 64 && crc5(crc_reference[i][23:16]) != crc_reference[i][4:0]) begin
          fail($sformatf("CRC-5 vector %0d (%h) differs from the reference model", i, crc_reference[i]));
        end
      end
      if (count != 96) begin
        fail($sformatf("%s holds %0d vectors, 96 expected", CRC_FILE, count));
      end
    end
  endtask

  localparam string MODEL_WORDS_FILE = "tests/cases/expected_clients.hex";

  task automatic load_model_case();
    string name;
    int    file;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      name = $sformatf("tests/cases/ingress_lane%0d.hex", l);
      file = $fopen(name, "r");
      if (file == 0) begin
        fail($sformatf("%s cannot be read", name));
      end else begin
        $fclose(file);
        $readmemh(name, model_lanes, l * MODEL_LANE_WORDS, (l + 1) * MODEL_LANE_WORDS - 1);
      end
    end
    file = $fopen(MODEL_WORDS_FILE, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be read", MODEL_WORDS_FILE));
    end else begin
      $fclose(file);
      $readmemh(MODEL_WORDS_FILE, model_words);
    end
  endtask

  `include "tsi_tb_interface.svh"
  `include "tsi_tb_ingress_disable.svh"
  `include "tsi_tb_tx_reset_fill.svh"
  `include "tsi_tb_egress_reenable.svh"
  `include "tsi_tb_trim_settle.svh"
  `include "tsi_tb_lap.svh"
  `include "tsi_tb_start.svh"

  // Bench state as at the start of a run, every clock nominal
  function automatic void clear_bench();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      source_run[p]        = 1'b0;
      source_page[p]       = 1'b0;
      source_cm_fault[p]   = '0;
      source_cnd_fault[p]  = '0;
      source_np_flip[p]    = 0;
      source_fas_fault[p]  = '0;
      source_mfas_fault[p] = '0;
      source_lane_words[p] = 0;
      source_mf_count[p]   = 0;
      source_cp_now[p]     = 0;
      sink_loose[p]        = 1'b0;
      bank_loose[p]        = 1'b0;
      sink_restart[p]      = 1'b0;
      sink_blocks[p]       = 0;
      sink_frames[p]       = 0;
      sink_frame_faults[p] = 0;
      sink_page_now[p]     = 0;
      sink_mf_count[p]     = 0;
      tag_port[p]          = p;
      source_replay[p]     = 1'b0;
      rx_half_ns[p]        = LINE_PERIOD_NS / 2.0;
      tx_half_ns[p]        = LINE_PERIOD_NS / 2.0;
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        stream_words[p][c]     = 0;
        stream_skips[p][c]     = 0;
        stream_skip_most[p][c] = 0;
        stream_zeros[p][c]     = 0;
        stream_tag[p][c]       = '0;
        stream_first[p][c]     = '0;
        if (p == 0) begin
          model_first[c]   = 0;
          model_cm[c]      = 0;
          model_checked[c] = 0;
        end
      end
      set_lane_skew(p, 0);
    end
    clear_plan();
  endfunction

  // The short tests in sequence, each from its own start-up. Between two
  // tests the design is held in reset for longer than a frame, so that every
  // sink loses its alignment while loose and hunts afresh, as at time 0.
  task automatic run_transients();
    string names [5] = '{"ingress_disable", "tx_reset_fill", "egress_reenable", "trim_settle", "lap"};
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      if (i > 0) begin
        set_loose(1'b1);
        core_rst_n = 1'b0;
        ctl_rst_n  = 1'b0;
        rx_rst_n   = '0;
        tx_rst_n   = '0;
        #3000.0;
      end
      clear_bench();
      test_began = $realtime;
      note($sformatf("transients: %s", names[i]));
      case (names[i])
        "ingress_disable": run_ingress_disable();
        "tx_reset_fill":   run_tx_reset_fill();
        "egress_reenable": run_egress_reenable();
        "trim_settle":     run_trim_settle();
        default:           run_lap();
      endcase
    end
  endtask

  // A test that follows another in one run starts from reset, as between
  // the transients, and with the edge grid of time 0
  task automatic restart_bench(input string name);
    edge_grid_ns = 0.5;
    set_loose(1'b1);
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    rx_rst_n   = '0;
    tx_rst_n   = '0;
    #3000.0;
    clear_bench();
    test_began = $realtime;
    note($sformatf("%s: %s", test_name, name));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("FIGURE lost_words %0d", lost_words);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.5 || period_ns > 2.0) begin
      period_ns = CORE_PERIOD_NS;
    end
    core_half_ns = period_ns / 2.0;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));

    clear_bench();
    build_keystream();
    check_vectors();

    case (test_name)
      "workload":        run_workload();
      "resets":          run_resets();
      "resets_together": run_resets_together();
      "page_switch":     run_page_switch();
      "conflict":        run_conflict();
      "capacity":        run_capacity();
      "recurrence":      run_recurrence();
      "errors":          run_errors();
      "txrate":          run_txrate();
      "axi": begin
        run_axi();
        restart_bench("regions");
        run_starts(1'b0);
      end
      "interface":       run_interface();
      // The top's bench holds twelve runs at most, so there the clients
      // started live follow the interface run, after a reset
      "interface_live_start": begin
        run_interface();
        restart_bench("live_start");
        run_starts(1'b1);
      end
      "ingress_disable": run_ingress_disable();
      "tx_reset_fill":   run_tx_reset_fill();
      "egress_reenable": run_egress_reenable();
      "trim_settle":     run_trim_settle();
      "lap":             run_lap();
      "transients":      run_transients();
      "regions":         run_starts(1'b0);
      "live_start":      run_starts(1'b1);
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_sweep();
    note($sformatf("run ends after %0d core cycles", core_cycles));
    finish_run();
  end

  // Watchdog, restarted by each test of a sequence
  initial begin
    #(WATCHDOG_US * 1000.0);
    while ($realtime < test_began + WATCHDOG_US * 1000.0) begin
      #(test_began + WATCHDOG_US * 1000.0 - $realtime);
    end
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, WATCHDOG_US));
    finish_run();
  end

endmodule
