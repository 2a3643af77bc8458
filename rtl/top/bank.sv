// ============================================================================
// bank.sv: one ingress port's word store and pointer table
// ============================================================================

module bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bw_valid,
  input  logic [5:0]   bw_client,
  input  logic [8:0]   bw_addr,
  input  logic [9:0]   bw_wptr,
  input  logic [127:0] bw_data,
  input  logic         bw_down,

  input  logic         read_valid,
  input  logic         read_data,
  input  logic [5:0]   read_client,
  input  logic [8:0]   read_addr,

  output logic [127:0] out_data,
  output logic [9:0]   out_wptr,
  output logic         out_down
);

  localparam int PAIRS   = 3;
  localparam int ENTRIES    = tsi_pkg::PORT_CLIENTS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ==========================================================================
  // Write input register
  // ==========================================================================

  logic         write_gclk;
  logic         write_valid_q;
  logic         write_down_q;
  logic [5:0]   write_client_q;
  logic [8:0]   write_addr_q;
  logic [9:0]   write_wptr_q;
  logic [127:0] write_data_q;

  tsi_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (bw_valid),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_down_q  <= 1'b1;
    end else begin
      write_valid_q <= bw_valid;
      write_down_q  <= bw_down;
    end
  end

  always_ff @(posedge write_gclk) begin
    write_client_q <= bw_client;
    write_addr_q   <= bw_addr;
    write_wptr_q   <= bw_wptr;
    write_data_q   <= bw_data;
  end

  // ==========================================================================
  // Word store
  // ==========================================================================

  logic                    read_valid_q;
  logic                    read_data_q;
  logic [1:0]              read_pair_q;
  logic [5:0]              read_client_q;
  logic [PAIRS-1:0][127:0] pair_rdata;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic write_enable;
    logic read_enable;

    assign write_enable = write_valid_q && !write_down_q && (write_addr_q[8:7] == pair[1:0]);
    assign read_enable  = read_valid && read_data && (read_addr[8:7] == pair[1:0]);

    tsi_ram_128x64 u_left (
      .wclk  (clk),
      .wen   (write_enable),
      .waddr (write_addr_q[6:0]),
      .wdata (write_data_q[127:64]),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_addr[6:0]),
      .rdata (pair_rdata[pair][127:64])
    );

    tsi_ram_128x64 u_right (
      .wclk  (clk),
      .wen   (write_enable),
      .waddr (write_addr_q[6:0]),
      .wdata (write_data_q[63:0]),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_addr[6:0]),
      .rdata (pair_rdata[pair][63:0])
    );
  end

  // ==========================================================================
  // Pointer table
  // ==========================================================================

  // Written one cycle after the word store and read one cycle after its read,
  // so a query in the same pin cycle as a write still sees the old pointer.
  logic         table_write_q;
  logic         table_down_q;
  logic [5:0]   table_client_q;
  logic [9:0]   table_wptr_q;
  logic [9:0]   entry_wptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_q <= 1'b0;
      table_down_q  <= 1'b1;
    end else begin
      table_write_q <= write_valid_q && !write_down_q;
      table_down_q  <= write_down_q;
    end
  end

  always_ff @(posedge clk) begin
    table_client_q <= write_client_q;
    table_wptr_q   <= write_wptr_q;
  end

  assign entry_wptr_next = rst_n ? table_wptr_q : 10'd0;

  logic [9:0]        entry_wptr [ENTRIES];
  logic [ENTRIES-1:0] entry_down;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       entry_write;
    logic       entry_gclk;
    logic [9:0] wptr_q;

    assign entry_write = table_write_q && (table_client_q == entry[5:0]);

    tsi_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      wptr_q <= entry_wptr_next;
    end

    assign entry_wptr[entry] = wptr_q;

    always_ff @(posedge clk) begin
      if (!rst_n || table_down_q) begin
        entry_down[entry] <= 1'b1;
      end else if (entry_write) begin
        entry_down[entry] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read request register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q   <= read_data;
    read_pair_q   <= read_addr[8:7];
    read_client_q <= read_client;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic         out_gclk;
  logic [127:0] word;

  always_comb begin
    case ({read_data_q, read_pair_q})
      3'b100:  word = pair_rdata[0];
      3'b101:  word = pair_rdata[1];
      3'b110:  word = pair_rdata[2];
      default: word = '0;
    endcase
  end

  tsi_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (read_valid_q),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= word;
    out_wptr <= entry_wptr[read_client_q[INDEX_BITS-1:0]];
    out_down <= entry_down[read_client_q[INDEX_BITS-1:0]];
  end

endmodule
