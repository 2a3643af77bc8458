// ============================================================================
// bank_writer.sv: client regions and bank write registers
// ============================================================================

module bank_writer
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   running,
  input  logic                   lookup_valid,
  input  logic [CLIENT_BITS-1:0] lookup_client,
  output logic [8:0]             region_last,
  input  logic                   data_valid,
  input  logic [CLIENT_BITS-1:0] data_client,
  input  logic [8:0]             data_offset,
  input  logic [PTR_BITS-1:0]    data_wptr,
  input  logic [WORD_BITS-1:0]   data_word,
  output logic                   bw_valid,
  output logic [CLIENT_BITS-1:0] bw_client,
  output logic [8:0]             bw_addr,
  output logic [PTR_BITS-1:0]    bw_wptr,
  output logic [WORD_BITS-1:0]   bw_data,
  output logic                   bw_down,
  input  logic                   reg_wr,
  input  logic [11:2]            reg_addr,
  input  logic [17:0]            reg_wdata,
  output logic [31:0]            reg_rdata
);

  // --------------------------------------------------------------------------
  // Region table
  // --------------------------------------------------------------------------

  logic [63:0][17:0] regions;
  logic              region_hit;
  logic [17:0]       region_wdata;

  assign region_hit   = reg_addr[11:8] == 4'h8 && 7'(reg_addr[7:2]) < 7'(CLIENTS);
  assign region_wdata = rst_n ? reg_wdata : 18'd0;

  // One gated clock per entry; reset opens the gates and loads zeros
  for (genvar client = 0; client < 64; client++) begin : g_client
    if (client < CLIENTS) begin : g_used
      logic        region_clk;
      logic [17:0] value;

      tsi_clock_gate u_gate (
        .clk     (clk),
        .enable  ((reg_wr && region_hit && reg_addr[7:2] == 6'(client)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (region_clk)
      );

      always_ff @(posedge region_clk) begin
        value <= region_wdata;
      end

      assign regions[client] = value;
    end else begin : g_unused
      assign regions[client] = 18'd0;
    end
  end

  logic [17:0] read_region;

  assign read_region = regions[reg_addr[7:2]];
  assign reg_rdata   = region_hit ? {7'd0, read_region[17:9], 7'd0, read_region[8:0]} : 32'd0;

  // --------------------------------------------------------------------------
  // Region lookup
  // --------------------------------------------------------------------------

  // Two steps beside the context read, so that the size is ready for the
  // pointer wrap in the demapper's loop stage.
  logic                   half_valid;
  logic                   half_high;
  logic [1:0][17:0]       half_region;
  logic                   lookup_clk;
  logic [17:0]            region;
  logic [8:0]             region_base;
  logic [8:0]             base;
  logic                   base_valid;
  logic                   region_clk;
  logic                   base_clk;

  tsi_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    half_high      <= lookup_client[5];
    half_region[0] <= regions[{1'b0, lookup_client[4:0]}];
    half_region[1] <= regions[{1'b1, lookup_client[4:0]}];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      half_valid <= lookup_valid;
      base_valid <= half_valid;
    end
  end

  assign region = half_region[half_high];

  tsi_clock_gate u_region_gate (
    .clk     (clk),
    .enable  (half_valid),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_last <= region[17:9] - 9'd1;
    region_base <= region[8:0];
  end

  tsi_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (base_valid),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= region_base;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic write;
  logic output_clk;

  assign write = data_valid & running;

  tsi_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_valid <= 1'b0;
      bw_down  <= 1'b1;
    end else begin
      bw_valid <= write;
      bw_down  <= !running;
    end
  end

  always_ff @(posedge output_clk) begin
    bw_client <= data_client;
    bw_addr   <= base + data_offset;
    bw_wptr   <= data_wptr;
    bw_data   <= data_word;
  end

endmodule
