// ============================================================================
// ingress_calendar.sv: two-page sub-slot to client table
// ============================================================================

module ingress_calendar
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   payload_valid,
  input  logic [CLIENT_BITS-1:0] payload_subslot,
  input  logic                   payload_page,
  input  logic [WORD_BITS-1:0]   payload_word,
  output logic                   slot_valid,
  output logic [CLIENT_BITS-1:0] slot_client,
  output logic [WORD_BITS-1:0]   slot_word,
  input  logic                   reg_wr,
  input  logic [11:2]            reg_addr,
  input  logic [CLIENT_BITS:0]   reg_wdata,
  output logic [31:0]            reg_rdata
);

  localparam int ENTRY_BITS = CLIENT_BITS + 1;

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  logic [1:0][63:0][ENTRY_BITS-1:0] entries;
  logic                             table_hit;
  logic [ENTRY_BITS-1:0]            table_wdata;

  assign table_hit   = reg_addr[11:9] == 3'b010 && 7'(reg_addr[7:2]) < 7'(CLIENTS);
  assign table_wdata = rst_n ? reg_wdata : '0;

  // One gated clock per entry replaces the load muxes. Reset opens every gate
  // and loads zeros, so all entries start invalid.
  for (genvar page = 0; page < 2; page++) begin : g_page
    for (genvar slot = 0; slot < 64; slot++) begin : g_slot
      if (slot < CLIENTS) begin : g_entry
        logic                  entry_clk;
        logic                  entry_write;
        logic [ENTRY_BITS-1:0] value;

        assign entry_write = reg_wr && table_hit && reg_addr[8] == 1'(page) && reg_addr[7:2] == 6'(slot);

        tsi_clock_gate u_gate (
          .clk     (clk),
          .enable  (entry_write | !rst_n),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= table_wdata;
        end

        assign entries[page][slot] = value;
      end else begin : g_unused
        assign entries[page][slot] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  assign reg_rdata = table_hit ? {25'd0, entries[reg_addr[8]][reg_addr[7:2]]} : 32'd0;

  // --------------------------------------------------------------------------
  // Lookup stage 1
  // --------------------------------------------------------------------------

  logic [3:0][ENTRY_BITS-1:0] group_entry;
  logic                       group_valid;
  logic                       group_page;
  logic                       group_high;
  logic [WORD_BITS-1:0]       group_word;
  logic                       group_word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= payload_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_page <= payload_page;
    group_high <= payload_subslot[5];
    for (int page = 0; page < 2; page++) begin
      for (int half = 0; half < 2; half++) begin
        group_entry[page*2+half] <= entries[page][{1'(half), payload_subslot[4:0]}];
      end
    end
  end

  tsi_clock_gate u_group_word_gate (
    .clk     (clk),
    .enable  (payload_valid),
    .scan_en (scan_en),
    .gclk    (group_word_clk)
  );

  always_ff @(posedge group_word_clk) begin
    group_word <= payload_word;
  end

  // --------------------------------------------------------------------------
  // Lookup stage 2
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] entry;
  logic                  slot_word_clk;

  assign entry = group_entry[{group_page, group_high}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= group_valid & entry[CLIENT_BITS] & (7'(entry[CLIENT_BITS-1:0]) < 7'(CLIENTS));
    end
  end

  always_ff @(posedge clk) begin
    slot_client <= entry[CLIENT_BITS-1:0];
  end

  tsi_clock_gate u_slot_word_gate (
    .clk     (clk),
    .enable  (group_valid),
    .scan_en (scan_en),
    .gclk    (slot_word_clk)
  );

  always_ff @(posedge slot_word_clk) begin
    slot_word <= group_word;
  end

endmodule
