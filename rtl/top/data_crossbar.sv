// ============================================================================
// data_crossbar.sv: bank outputs to egress column registers
// ============================================================================

module data_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0][127:0]     bank_data,
  input  logic [7:0][9:0]       bank_wptr,
  input  logic [7:0]            bank_down,

  input  logic [7:0]            column_valid,
  input  logic [7:0]            column_error,
  input  logic [7:0][7:0]       column_select,

  output logic [7:0]            rr_valid,
  output logic [7:0]            rr_error,
  output logic [7:0]            rr_down,
  output logic [7:0][9:0]       rr_wptr,
  output logic [7:0][127:0]     rr_data
);

  localparam int PORTS = 8;

  // ==========================================================================
  // Flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= '0;
      rr_error <= '0;
    end else begin
      rr_valid <= column_valid;
      rr_error <= column_error;
    end
  end

  // ==========================================================================
  // Column select and register
  // ==========================================================================

  // A losing column has no select bit set, so its word, pointer and flag
  // come out as zero.
  for (genvar column = 0; column < PORTS; column++) begin : g_column
    logic         gclk;
    logic [127:0] data;
    logic [9:0]   wptr;
    logic         down;
    logic [127:0] data_q;
    logic [9:0]   wptr_q;
    logic         down_q;

    always_comb begin
      data = '0;
      wptr = '0;
      down = 1'b0;
      for (int bank = 0; bank < PORTS; bank++) begin
        data = data | ({128{column_select[column][bank]}} & bank_data[bank]);
        wptr = wptr | ({10{column_select[column][bank]}} & bank_wptr[bank]);
        down = down | (column_select[column][bank] & bank_down[bank]);
      end
    end

    tsi_clock_gate u_gate (
      .clk     (clk),
      .enable  (column_valid[column]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= data;
      wptr_q <= wptr;
      down_q <= down;
    end

    assign rr_data[column] = data_q;
    assign rr_wptr[column] = wptr_q;
    assign rr_down[column] = down_q;
  end

endmodule
