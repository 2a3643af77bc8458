// ============================================================================
// egress_calendar.sv: paged egress calendar, two-stage lookup
// ============================================================================

module egress_calendar #(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:0]   subslot,
  input  logic         page,

  output logic         entry_valid,
  output logic [2:0]   entry_bank,
  output logic [5:0]   entry_source,
  output logic [5:0]   entry_client,

  input  logic         reg_wr,
  input  logic         reg_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Table, one clock gate per entry
  // ==========================================================================

  logic [15:0]        write_data;
  logic               table_write;
  logic [127:0][15:0] entry;

  // Entries load zeros while in reset, through the same clock gates
  assign write_data  = reg_wdata[15:0] & {16{rst_n}};
  assign table_write = reg_wr & (reg_addr[11:9] == 3'b011);

  for (genvar i = 0; i < 128; i++) begin : g_entry
    if ((i % 64) < CLIENTS) begin : g_used
      logic        entry_select;
      logic        entry_clk;
      logic [15:0] entry_value;

      assign entry_select = (table_write & (reg_addr[8:2] == 7'(i))) | ~rst_n;

      tsi_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_select),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= write_data;
      end

      assign entry[i] = entry_value;
    end else begin : g_unused
      assign entry[i] = '0;
    end
  end

  // ==========================================================================
  // Lookup, cycles 1 and 2
  // ==========================================================================

  logic [3:0][15:0]   candidate;
  logic [1:0]         group;
  logic [15:0]        selected;

  // Stage 1 picks one entry in each quarter {page, subslot[5]}
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      candidate[g] <= entry[{2'(g), subslot[4:0]}];
    end
    group <= {page, subslot[5]};
  end

  assign selected = candidate[group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= selected[15];
    end
  end

  always_ff @(posedge clk) begin
    entry_bank   <= selected[14:12];
    entry_source <= selected[11:6];
    entry_client <= selected[5:0];
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (reg_rd & (reg_addr[11:9] == 3'b011)) begin
      reg_rdata <= {16'd0, entry[reg_addr[8:2]]};
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
