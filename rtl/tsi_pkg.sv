// ============================================================================
// tsi_pkg.sv: shared constants of the switch
// ============================================================================

package tsi_pkg;

  // Words and frame
  localparam int WORD_BITS       = 128;
  localparam int LANE_BITS       = 64;
  localparam int LANES           = 4;
  localparam int ROWS            = 4;
  localparam int ROW_WORDS       = 255;
  localparam int FRAME_WORDS     = ROWS * ROW_WORDS;
  localparam int FEC_FIRST_WORD  = 239;
  localparam int PAYLOAD_ROW     = 238;
  localparam int MF_FRAMES       = 16;
  localparam int MF_PAYLOAD      = 15232;

  // Overhead fields
  localparam logic [31:0] FAS    = 32'hF6F6_2828;
  localparam logic [7:0]  CRC8_POLY = 8'h07;
  localparam logic [4:0]  CRC5_POLY = 5'h05;
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;

  // Clients, banks and pointers
  localparam int PORT_CLIENTS    = 32;
  localparam int CLIENT_BITS     = 6;
  localparam int MAX_CLIENTS     = 64;
  localparam int BANK_WORDS      = 384;
  localparam int BANK_ADDR_BITS  = 9;
  localparam int PTR_BITS        = 10;
  localparam int BANK_PAIRS      = 3;
  localparam int PORTS           = 8;

  // Fixed latencies at the partition pins
  localparam int RR_LATENCY      = 4;
  localparam int CFG_LATENCY     = 3;

  // Lane buffers
  localparam int LANE_DEPTH      = 64;
  localparam int TX_START_FILL   = 32;

  // Egress pace
  localparam logic [15:0] PACE_NUM_RESET = 16'd10919;
  localparam logic [15:0] PACE_DEN_RESET = 16'd12500;
  localparam int TRIM_INTERVAL   = 4096;
  localparam int TRIM_MAX        = 8;

endpackage
