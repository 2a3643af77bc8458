// ============================================================================
// tsi_tb_source.sv: far-end OTU4 transmitter and SerDes of one port
// ============================================================================

module tsi_tb_source
  import tsi_tb_pkg::*;
(
  input  int               port,
  input  logic [3:0]       rx_clk,
  input  logic [3:0]       rx_slip,
  output logic [3:0][63:0] rx_data
);

  // ==========================================================================
  // Frame builder state
  // ==========================================================================

  logic [7:0]   mfas;
  logic         page_current;
  logic         page_announced;
  int           subslot;
  logic [13:0]  acc          [SUBSLOTS];
  logic [13:0]  deficit      [SUBSLOTS];
  logic [13:0]  cm_current   [SUBSLOTS];
  logic [13:0]  cm_announced [SUBSLOTS];
  logic [7:0]   cnd_announced[SUBSLOTS];
  logic [31:0]  sequence_number [SUBSLOTS];
  logic [63:0]  cm_fault_now;
  logic [63:0]  cnd_fault_now;
  int           np_flips_now;
  logic         fas_fault_now;
  logic         mfas_fault_now;
  logic         started = 1'b0;

  logic [63:0]  lane_queue [LANES][$];

  // ==========================================================================
  // SerDes state per physical lane
  // ==========================================================================

  int           logical_of   [LANES];
  logic [63:0]  current_word [LANES];
  int           bit_offset   [LANES];
  logic [7:0]   slip_pipe    [LANES];

  // ==========================================================================
  // Multiframe start
  // ==========================================================================

  function automatic void start_multiframe();
    int server;
    page_current   = page_announced;
    page_announced = source_page[port];
    /*verilator unroll_disable*/
    for (int c = 0; c < SUBSLOTS; c++) begin
      server = source_n[port][c] * SUBSLOT_WORDS;

      // A record that failed its CRC leaves the receiver on the old Cm, so
      // the transmitter keeps it too and the two stay in step.
      if (!cm_fault_now[c]) begin
        cm_current[c] = cm_announced[c];
      end
      deficit[c] = 14'(server) - cm_current[c];
      acc[c]     = '0;

      cm_announced[c]  = (source_n[port][c] > 0) ? 14'(source_cm[port][c]) : 14'd0;
      cnd_announced[c] = (source_n[port][c] > 0) ? 8'(source_mf_count[port] * 37 + c) : 8'd0;
    end
    cm_fault_now            = source_cm_fault[port];
    cnd_fault_now           = source_cnd_fault[port];
    np_flips_now            = source_np_flip[port];
    source_cm_fault[port]   = '0;
    source_cnd_fault[port]  = '0;
    source_np_flip[port]    = 0;
    subslot                 = 0;
    source_cp_now[port]     = int'(page_current);
    source_mf_count[port]++;
  endfunction

  // ==========================================================================
  // One frame into the lane queues
  // ==========================================================================

  function automatic void build_frame();
    int           frame_in_mf;
    int           row;
    int           column;
    int           record;
    int           client;
    logic         np_bit;
    logic [6:0]   entry;
    logic [127:0] word;

    // The model's two multiframes follow frame EF, and the frames after
    // them carry its clients on without a break.
    if (source_replay[port] && mfas == 8'hF0) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        /*verilator unroll_disable*/
        for (int w = 0; w < MODEL_LANE_WORDS; w++) begin
          lane_queue[l].push_back(model_lanes[l * MODEL_LANE_WORDS + w]);
        end
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        cm_announced[c]    = 14'(source_cm[port][c]);
        sequence_number[c] = 32'(2 * source_cm[port][c]);
      end
      source_replay[port] = 1'b0;
      mfas                = 8'h10;
      return;
    end

    frame_in_mf = int'(mfas[3:0]);
    if (frame_in_mf == 0) begin
      start_multiframe();
    end
    fas_fault_now           = source_fas_fault[port][0];
    mfas_fault_now          = source_mfas_fault[port][0];
    source_fas_fault[port]  = source_fas_fault[port] >> 1;
    source_mfas_fault[port] = source_mfas_fault[port] >> 1;

    /*verilator unroll_disable*/
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      row    = b / ROW_WORDS;
      column = b % ROW_WORDS;

      // Overhead
      if (column == 0) begin
        record = frame_in_mf * ROWS + row;
        np_bit = page_announced;
        if (row == 0 && frame_in_mf < np_flips_now) begin
          np_bit = ~np_bit;
        end
        if (record < SUBSLOTS) begin
          word = overhead_word(mfas, row, page_current, np_bit, cm_announced[record], cnd_announced[record]);
        end else begin
          word = overhead_word(mfas, row, page_current, np_bit, 14'd0, 8'd0);
        end
        if (cm_fault_now[record]) begin
          word[75] = ~word[75];
        end
        if (cnd_fault_now[record]) begin
          word[58] = ~word[58];
        end
        if (fas_fault_now) begin
          word[100] = ~word[100];
        end
        if (mfas_fault_now) begin
          word[95:88] = ~word[95:88];
        end

      // FEC area
      end else if (column >= FEC_FIRST_WORD) begin
        word = keystream[b];

      // Payload
      end else begin
        word  = '0;
        entry = source_calendar[port][page_current][subslot];
        if (entry[6]) begin
          client = int'(entry[5:0]);
          if (acc[client] >= deficit[client]) begin
            acc[client] = acc[client] - deficit[client];
            word        = client_word(client_tag(tag_port[port], client), sequence_number[client]);
            sequence_number[client]++;
          end else begin
            acc[client] = acc[client] + cm_current[client];
          end
        end
        word    = word ^ keystream[b];
        subslot = (subslot == SUBSLOTS - 1) ? 0 : subslot + 1;
      end

      // Lane rotation
      lane_queue[(b + int'(mfas)) % LANES].push_back(word[127:64]);
      lane_queue[(b + int'(mfas)) % LANES].push_back(word[63:0]);
    end
    mfas = mfas + 8'd1;
  endfunction

  // ==========================================================================
  // Start of transmission
  // ==========================================================================

  function automatic void start_source();
    int delay_bits;
    mfas           = source_replay[port] ? 8'hE8 : 8'(source_first_mfas[port]);
    page_current   = source_page[port];
    page_announced = source_page[port];
    subslot        = 0;
    cm_fault_now   = '0;
    cnd_fault_now  = '0;
    np_flips_now   = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < SUBSLOTS; c++) begin
      acc[c]             = '0;
      deficit[c]         = 14'h3FFF;
      cm_current[c]      = '0;
      cm_announced[c]    = '0;
      cnd_announced[c]   = '0;
      sequence_number[c] = 32'(c * 1000);
    end

    // Skew as whole lane words of noise ahead of the frames
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      delay_bits = source_skew_bits[port][l];
      /*verilator unroll_disable*/
      for (int w = 0; w < delay_bits / 64; w++) begin
        lane_queue[l].push_back({$urandom, $urandom});
      end
      logical_of[source_permute[port][l]] = l;
    end

    // The remainder of the skew becomes the initial word boundary
    /*verilator unroll_disable*/
    for (int pl = 0; pl < LANES; pl++) begin
      bit_offset[pl]   = source_skew_bits[port][logical_of[pl]] % 64;
      current_word[pl] = {$urandom, $urandom};
      slip_pipe[pl]    = '0;
    end
    started = 1'b1;
  endfunction

  // ==========================================================================
  // SerDes per physical lane
  // ==========================================================================

  // Data is driven on the falling edge, half a lane clock from the
  // receiver's sampling edge.
  for (genvar pl = 0; pl < LANES; pl++) begin : g_serdes
    always @(negedge rx_clk[pl]) begin
      int           lane;
      logic [127:0] window;
      if (!source_run[port]) begin
        rx_data[pl] <= {$urandom, $urandom};
      end else begin
        if (!started) begin
          start_source();
        end
        lane = logical_of[pl];
        while (lane_queue[lane].size() < 4) begin
          build_frame();
        end

        // Deserialized word at the current boundary
        window = {current_word[pl], lane_queue[lane][0]};
        window = window << bit_offset[pl];
        if (source_mute[port][lane]) begin
          rx_data[pl] <= {$urandom, $urandom};
        end else begin
          rx_data[pl] <= window[127:64];
          source_lane_words[port]++;
        end
        current_word[pl] = lane_queue[lane].pop_front();

        // Bit slip, and a new boundary after a loss of signal
        slip_pipe[pl] = {slip_pipe[pl][6:0], rx_slip[pl]};
        if (slip_pipe[pl][source_slip_delay[port][lane] - 1]) begin
          bit_offset[pl]++;
        end
        bit_offset[pl] += source_bit_jump[port][lane];
        source_bit_jump[port][lane] = 0;
        if (bit_offset[pl] >= 64) begin
          bit_offset[pl]   = bit_offset[pl] - 64;
          current_word[pl] = lane_queue[lane].pop_front();
        end
      end
    end
  end

endmodule
