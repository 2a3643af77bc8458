// ============================================================================
// tsi_tb_pkg.sv: testbench constants, frame helpers and shared state
// ============================================================================

package tsi_tb_pkg;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LINE_PERIOD_NS = 2.2895870;   // 436.76 MHz lane clock
  localparam real OTU4_PERIOD_NS = 2.2895990;   // 436.7577 MHz, exact OTU4 lane rate
  localparam real RX_PPM         = 20.0;
  localparam real RESET_NS       = 50.0;        // minimum length of every reset
  localparam real MAX_SKEW_NS    = 100.0;

  // ==========================================================================
  // Frame and GMP
  // ==========================================================================

  localparam int          PORTS          = 8;
  localparam int          LANES          = 4;
  localparam int          SUBSLOTS       = tsi_pkg::PORT_CLIENTS;   // CLIENTS of the design
  localparam int          JC_RECORDS     = 64;
  localparam int          ROWS           = 4;
  localparam int          ROW_WORDS      = 255;
  localparam int          FRAME_BLOCKS   = 1020;
  localparam int          FEC_FIRST_WORD = 239;
  localparam int          MF_FRAMES      = 16;
  localparam int          MF_PAYLOAD     = 15232;
  localparam int          SUBSLOT_WORDS  = MF_PAYLOAD / SUBSLOTS;
  localparam int          LANE_WORDS     = 510;     // lane words of one lane in one frame
  localparam int          MF_CYCLES      = 18683;   // core cycles of one multiframe at the line rate
  localparam int          BANK_WORDS     = 384;
  localparam logic [31:0] FAS            = 32'hF6F6_2828;
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam logic [7:0]  CRC8_POLY      = 8'h07;
  localparam logic [4:0]  CRC5_POLY      = 5'h05;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] PORT_STRIDE     = 16'h1000;
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_CNT_CM_CRC  = 12'h014;
  localparam logic [11:0] REG_CNT_CND_CRC = 12'h018;
  localparam logic [11:0] REG_CNT_LOF     = 12'h01C;
  localparam logic [11:0] REG_CNT_REPLACE = 12'h020;
  localparam logic [11:0] REG_CNT_CONFLICT= 12'h024;
  localparam logic [11:0] REG_CNT_OVERFLOW= 12'h028;
  localparam logic [11:0] REG_ICAL        = 12'h400;
  localparam logic [11:0] REG_ECAL        = 12'h600;
  localparam logic [11:0] REG_IREGION     = 12'h800;
  localparam logic [11:0] REG_ICLIENT     = 12'h900;
  localparam logic [11:0] REG_EREGION     = 12'hA00;
  localparam logic [11:0] REG_ECLIENT     = 12'hB00;
  localparam logic [11:0] REG_ICM         = 12'hC00;

  localparam logic [15:0] TOP_ID          = 16'h8000;
  localparam logic [15:0] TOP_PACE_NUM    = 16'h8004;
  localparam logic [15:0] TOP_PACE_DEN    = 16'h8008;
  localparam logic [15:0] TOP_TRIM        = 16'h800C;
  localparam logic [15:0] TOP_PAGE        = 16'h8010;
  localparam logic [15:0] TOP_CONFLICTS   = 16'h8014;
  localparam logic [15:0] TOP_IRQ_STATUS  = 16'h8018;
  localparam logic [15:0] TOP_IRQ_ENABLE  = 16'h801C;
  localparam logic [15:0] TOP_TRIM_STATUS = 16'h8020;

  localparam logic [31:0] PORT_ID_VALUE   = 32'h7451_0001;
  localparam logic [31:0] TOP_ID_VALUE    = 32'h7451_7000;
  localparam int          PACE_NUM_RESET  = 10919;
  localparam int          PACE_DEN_RESET  = 12500;
  localparam int          TRIM_MAX        = 8;
  localparam int          TRIM_INTERVAL   = 4096;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_DECERR  = 3;
  localparam int RESP_ABORTED = -1;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // Clocks: half periods and first-edge phases in ns
  real core_half_ns              = 0.5;
  real edge_grid_ns              = 0.5;
  real rx_half_ns   [PORTS]      = '{default: 1.1447935};
  real rx_phase_ns  [PORTS][LANES] = '{default: '{default: 0.3}};
  real tx_half_ns   [PORTS]      = '{default: 1.1447935};
  real tx_phase_ns  [PORTS]      = '{default: 0.7};
  real tx_edge_ns   [PORTS];                        // exact time of the next transmit edge

  // Edges are kept as absolute times, so rounding each one to the time
  // precision or to the edge grid adds jitter but never moves the mean
  // frequency. A coarse grid puts lane and transmit edges on core edges,
  // which cuts the simulator's time steps about twentyfold.
  function automatic real on_grid(input real edge_ns);
    if (edge_grid_ns <= 0.0) begin
      return edge_ns;
    end
    return real'(longint'(edge_ns / edge_grid_ns)) * edge_grid_ns;
  endfunction

  // Far-end transmitters: calendar pages, clients and line impairments
  logic [6:0]  source_calendar [PORTS][2][SUBSLOTS];   // {valid, client}
  int          source_n        [PORTS][SUBSLOTS];
  int          source_cm       [PORTS][SUBSLOTS];
  logic        source_page     [PORTS];                // page to announce next
  logic [63:0] source_cm_fault [PORTS];                // one-shot: corrupt Cm of these records
  logic [63:0] source_cnd_fault[PORTS];                // one-shot: corrupt sigma CnD of these records
  int          source_np_flip  [PORTS];                // one-shot: NP inverted in this many frames of the next multiframe
  logic [15:0] source_fas_fault[PORTS];                // one bit a frame from bit 0: FAS corrupted on every lane
  logic [15:0] source_mfas_fault[PORTS];               // one bit a frame from bit 0: MFAS inverted in every row
  logic        source_run      [PORTS];
  int          source_first_mfas [PORTS];
  int          source_skew_bits  [PORTS][LANES];       // logical lane delay in serial bits
  int          source_permute    [PORTS][LANES];       // physical lane of each logical lane
  int          source_slip_delay [PORTS][LANES];       // lane clocks from slip request to effect
  logic        source_mute       [PORTS][LANES];       // lane sends noise
  int          source_bit_jump   [PORTS][LANES];       // one-shot: word boundary moves by these bits
  longint      source_lane_words [PORTS];
  int          source_cp_now     [PORTS];
  int          source_mf_count   [PORTS];

  // Far-end receivers: egress calendar pages and client sizes
  logic [15:0] sink_calendar [PORTS][2][SUBSLOTS];     // as ECAL
  int          sink_n        [PORTS][SUBSLOTS];
  logic        sink_loose    [PORTS];                  // frame loss expected on this port
  logic        bank_loose    [PORTS];                  // streams from this bank may break
  logic        sink_restart  [PORTS];                  // one-shot: forget stream history
  longint      sink_blocks   [PORTS];                  // blocks in checked frames
  longint      sink_frames   [PORTS];
  int          sink_frame_faults [PORTS];              // alignment lost while strict
  int          sink_page_now [PORTS];
  int          sink_mf_count [PORTS];
  longint      stream_words  [PORTS][SUBSLOTS];        // client words delivered
  longint      stream_zeros  [PORTS][SUBSLOTS];        // replacement words at data positions
  logic [15:0] stream_tag    [PORTS][SUBSLOTS];
  longint      stream_skips  [PORTS][SUBSLOTS];        // forward jumps in a stream
  longint      stream_skip_most [PORTS][SUBSLOTS];     // words passed over by the longest jump
  int          tag_port      [PORTS];                  // port number carried in the tags of this bank

  // Reference model case
  localparam int MODEL_LANE_WORDS = 16320;
  localparam int MODEL_WORDS      = 24700;
  logic        source_replay [PORTS];                  // lanes start with the model's stream
  logic [63:0] model_lanes   [LANES * MODEL_LANE_WORDS];   // lane l from l * MODEL_LANE_WORDS
  logic [127:0] model_words  [MODEL_WORDS];
  int          model_first   [SUBSLOTS];               // index of the client's first word
  int          model_cm      [SUBSLOTS];
  int          model_checked [SUBSLOTS];
  logic [31:0] stream_first  [PORTS][SUBSLOTS];

  // Results
  int     bench_errors   = 0;
  longint lost_words     = 0;
  int     message_budget = 100;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(string text);
    bench_errors++;
    if (message_budget > 0) begin
      message_budget--;
      $display("%0t ERROR %s", $time, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0t %s", $time, text);
  endfunction

  // ==========================================================================
  // CRC and keystream
  // ==========================================================================

  function automatic logic [7:0] crc8(input logic [13:0] value);
    logic [7:0] crc;
    logic       feedback;
    crc = '0;
    /*verilator unroll_disable*/
    for (int i = 13; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [7:0] value);
    logic [4:0] crc;
    logic       feedback;
    crc = '0;
    /*verilator unroll_disable*/
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[4] ^ value[i];
      crc      = {crc[3:0], 1'b0} ^ (feedback ? CRC5_POLY : 5'h00);
    end
    return crc;
  endfunction

  logic [127:0] keystream [FRAME_BLOCKS];

  function automatic void build_keystream();
    logic [15:0]  state;
    logic [127:0] block;
    state = SCRAMBLER_SEED;
    /*verilator unroll_disable*/
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      /*verilator unroll_disable*/
      for (int i = 127; i >= 0; i--) begin
        block[i] = state[15];
        state    = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
      end
      keystream[b] = block;
    end
  endfunction

  // ==========================================================================
  // Overhead and client words
  // ==========================================================================

  function automatic logic [127:0] overhead_word(input logic [7:0] mfas, input int row, input logic cp,
                                                 input logic np, input logic [13:0] cm, input logic [7:0] cnd);
    logic [127:0] word;
    word          = '0;
    word[127:96]  = FAS;
    word[95:88]   = mfas;
    word[87:86]   = row[1:0];
    word[85]      = (row == 0) ? cp : 1'b0;
    word[84]      = (row == 0) ? np : 1'b0;
    word[83:70]   = cm;
    word[69:62]   = crc8(cm);
    word[61:54]   = cnd;
    word[53:49]   = crc5(cnd);
    return word;
  endfunction

  // Port 10 gives the reference model's own tag, 16'hCA00 | client
  function automatic logic [15:0] client_tag(input int port, input int client);
    return 16'hC000 | 16'(port << 8) | 16'(client);
  endfunction

  function automatic logic [127:0] client_word(input logic [15:0] tag, input logic [31:0] seq);
    return {tag, seq, ~seq, seq, tag};
  endfunction

  function automatic logic word_is_consistent(input logic [127:0] word);
    return word == client_word(word[127:112], word[111:80]);
  endfunction

  function automatic logic is_overhead(input int block);
    return (block % ROW_WORDS) == 0;
  endfunction

  function automatic logic is_fec(input int block);
    return (block % ROW_WORDS) >= FEC_FIRST_WORD;
  endfunction

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  function automatic logic [15:0] port_reg(input int port, input logic [11:0] offset);
    return PORT_STRIDE * 16'(port) + 16'(offset);
  endfunction

  function automatic logic [11:0] ical_reg(input int page, input int slot);
    return REG_ICAL + 12'(page * 256 + slot * 4);
  endfunction

  function automatic logic [11:0] ecal_reg(input int page, input int slot);
    return REG_ECAL + 12'(page * 256 + slot * 4);
  endfunction

  function automatic logic [11:0] client_reg(input logic [11:0] base, input int client);
    return base + 12'(client * 4);
  endfunction

endpackage
