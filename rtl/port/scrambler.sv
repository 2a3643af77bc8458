// ============================================================================
// scrambler.sv: frame-synchronous keystream, 128 bits per block
// ============================================================================

module scrambler
  import tsi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          valid,
  input  logic          sof,
  input  logic          oh,

  output logic [127:0]  keystream
);

  // ==========================================================================
  // Keystream and state masks
  // ==========================================================================

  // Each keystream bit and each state bit after 128 shifts, as the set of
  // state bits at the start of the block that are XORed into it
  function automatic logic [127:0][15:0] key_masks();
    logic [15:0][15:0]  symbol;
    logic [127:0][15:0] key;
    for (int k = 0; k < 16; k++) begin
      symbol[k] = 16'(1) << k;
    end
    for (int i = 0; i < 128; i++) begin
      key[127-i] = symbol[15];
      symbol     = {symbol[14:0], symbol[15] ^ symbol[11] ^ symbol[2] ^ symbol[0]};
    end
    return key;
  endfunction

  function automatic logic [15:0][15:0] advance_masks();
    logic [15:0][15:0] symbol;
    for (int k = 0; k < 16; k++) begin
      symbol[k] = 16'(1) << k;
    end
    for (int i = 0; i < 128; i++) begin
      symbol = {symbol[14:0], symbol[15] ^ symbol[11] ^ symbol[2] ^ symbol[0]};
    end
    return symbol;
  endfunction

  localparam logic [127:0][15:0] KEY_MASK     = key_masks();
  localparam logic [15:0][15:0]  ADVANCE_MASK = advance_masks();

  // ==========================================================================
  // Generator
  // ==========================================================================

  logic [15:0]  state;
  logic [15:0]  state_start;
  logic [15:0]  state_next;
  logic [127:0] key;

  assign state_start = sof ? SCRAMBLER_SEED : state;

  for (genvar b = 0; b < 128; b++) begin : g_key
    assign key[b] = ^(state_start & KEY_MASK[b]);
  end

  for (genvar k = 0; k < 16; k++) begin : g_state
    assign state_next[k] = ^(state_start & ADVANCE_MASK[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCRAMBLER_SEED;
    end else if (valid) begin
      state <= state_next;
    end
  end

  // Overhead words go out in clear, but the state still steps over them
  always_ff @(posedge clk) begin
    keystream <= (valid & ~oh) ? key : 128'd0;
  end

endmodule
