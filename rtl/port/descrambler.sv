// ============================================================================
// descrambler.sv: frame-synchronous descrambler and block position
// ============================================================================

module descrambler
  import tsi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 rx_valid,
  input  logic [WORD_BITS-1:0] rx_word,
  input  logic                 rx_sof,
  input  logic                 rx_locked,
  output logic                 block_valid,
  output logic [WORD_BITS-1:0] block_word,
  output logic [1:0]           block_row,
  output logic                 block_overhead,
  output logic                 block_payload,
  output logic                 block_locked
);

  // --------------------------------------------------------------------------
  // Keystream masks
  // --------------------------------------------------------------------------

  // Each keystream bit, and each state bit after one block, is an XOR of seed
  // bits. The masks are worked out at elaboration, which turns every bit into a
  // balanced XOR tree of at most 16 inputs instead of a 128-step chain.
  typedef logic [WORD_BITS-1:0][15:0] key_masks_t;
  typedef logic [15:0][15:0]          step_masks_t;

  function automatic key_masks_t key_masks();
    logic [15:0][15:0] state;
    logic [15:0]       feedback;
    key_masks_t        masks;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      state[bit_index] = 16'(1) << bit_index;
    end
    for (int step = 0; step < WORD_BITS; step++) begin
      masks[WORD_BITS-1-step] = state[15];
      feedback = state[15] ^ state[11] ^ state[2] ^ state[0];
      for (int bit_index = 15; bit_index > 0; bit_index--) begin
        state[bit_index] = state[bit_index-1];
      end
      state[0] = feedback;
    end
    return masks;
  endfunction

  function automatic step_masks_t step_masks();
    logic [15:0][15:0] state;
    logic [15:0]       feedback;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      state[bit_index] = 16'(1) << bit_index;
    end
    for (int step = 0; step < WORD_BITS; step++) begin
      feedback = state[15] ^ state[11] ^ state[2] ^ state[0];
      for (int bit_index = 15; bit_index > 0; bit_index--) begin
        state[bit_index] = state[bit_index-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam key_masks_t  KEY_MASK  = key_masks();
  localparam step_masks_t STEP_MASK = step_masks();

  localparam logic [7:0] LAST_COLUMN = 8'(ROW_WORDS - 1);
  localparam logic [7:0] LAST_DATA   = 8'(FEC_FIRST_WORD - 1);

  // --------------------------------------------------------------------------
  // Block position
  // --------------------------------------------------------------------------

  logic       framed;
  logic [7:0] column;
  logic [1:0] row;
  logic [7:0] current_column;
  logic [1:0] current_row;
  logic       accept;

  assign accept         = rx_valid & rx_locked & (rx_sof | framed);
  assign current_column = rx_sof ? 8'd0 : column;
  assign current_row    = rx_sof ? 2'd0 : row;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_locked) begin
      framed <= 1'b0;
    end else if (rx_valid && rx_sof) begin
      framed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 8'd0;
      row    <= 2'd0;
    end else if (accept) begin
      if (current_column == LAST_COLUMN) begin
        column <= 8'd0;
        row    <= current_row + 2'd1;
      end else begin
        column <= current_column + 8'd1;
        row    <= current_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Keystream
  // --------------------------------------------------------------------------

  logic [15:0]          state;
  logic [15:0]          current_state;
  logic [15:0]          next_state;
  logic [WORD_BITS-1:0] keystream;

  assign current_state = rx_sof ? SCRAMBLER_SEED : state;

  always_comb begin
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      keystream[bit_index] = ^(current_state & KEY_MASK[bit_index]);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      next_state[bit_index] = ^(current_state & STEP_MASK[bit_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCRAMBLER_SEED;
    end else if (accept) begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic word_clk;
  logic overhead;

  assign overhead = current_column == 8'd0;

  tsi_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    block_word <= overhead ? rx_word : rx_word ^ keystream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid    <= 1'b0;
      block_row      <= 2'd0;
      block_overhead <= 1'b0;
      block_payload  <= 1'b0;
      block_locked   <= 1'b0;
    end else begin
      block_valid    <= accept;
      block_row      <= current_row;
      block_overhead <= overhead;
      block_payload  <= !overhead && current_column <= LAST_DATA;
      block_locked   <= rx_locked;
    end
  end

endmodule
