// ============================================================================
// tsi_tb_sink.sv: far-end OTU4 receiver and client stream checker
// ============================================================================

module tsi_tb_sink
  import tsi_tb_pkg::*;
(
  input  int               port,
  input  logic             tx_clk,
  input  logic [3:0][63:0] tx_data
);

  // ==========================================================================
  // Lane alignment state
  // ==========================================================================

  logic         lane_aligned [LANES] = '{default: 1'b0};
  logic         lane_half    [LANES];
  logic [63:0]  lane_upper   [LANES];
  logic [7:0]   lane_mfas    [LANES];
  int           lane_index   [LANES];

  // ==========================================================================
  // Frame slots, four frames deep
  // ==========================================================================

  logic [127:0] slot_data  [4][FRAME_BLOCKS];
  logic [7:0]   slot_mfas  [4];
  logic         slot_open  [4] = '{default: 1'b0};
  int           slot_count [4];

  // ==========================================================================
  // Multiframe and GMP state
  // ==========================================================================

  logic         have_last = 1'b0;
  logic [7:0]   last_mfas;
  logic         mf_open   = 1'b0;
  int           mf_frames;
  logic         demap_on  = 1'b0;
  logic         page;
  logic         np_first;
  logic         np_steady;
  logic         np_known  = 1'b0;
  logic         np_last;
  int           subslot;
  logic [13:0]  record_cm   [SUBSLOTS];
  logic         record_seen [SUBSLOTS] = '{default: 1'b0};
  logic         cm_known    [SUBSLOTS] = '{default: 1'b0};
  logic [13:0]  cm_current  [SUBSLOTS];
  logic [13:0]  deficit     [SUBSLOTS];
  logic [13:0]  acc         [SUBSLOTS];

  // ==========================================================================
  // Stream state per egress client
  // ==========================================================================

  logic         stream_started [SUBSLOTS] = '{default: 1'b0};
  logic         stream_seen    [SUBSLOTS] = '{default: 1'b0};
  logic [31:0]  stream_last    [SUBSLOTS];
  logic [31:0]  stream_highest [SUBSLOTS];

  // ==========================================================================
  // Client word check
  // ==========================================================================

  function automatic void check_client_word(input logic [15:0] entry, input logic [127:0] word);
    int          client;
    int          bank;
    logic [15:0] tag;
    logic [31:0] seq;
    logic        loose;

    client = int'(entry[5:0]);
    bank   = int'(entry[14:12]);
    tag    = client_tag(tag_port[bank], int'(entry[11:6]));
    loose  = sink_loose[port] || bank_loose[bank];

    // A new source for this client starts a new stream
    if (stream_tag[port][client] != tag) begin
      stream_tag[port][client] = tag;
      stream_started[client]   = 1'b0;
      stream_seen[client]      = 1'b0;
    end

    if (word == '0) begin
      stream_zeros[port][client]++;
      return;
    end
    // Line errors reach the bank until the ingress declares loss of frame,
    // so garbage is tolerated while the source is disturbed.
    if (!word_is_consistent(word)) begin
      if (!loose) begin
        fail($sformatf("port %0d client %0d: corrupt word %h", port, client, word));
      end
      return;
    end
    if (word[127:112] != tag) begin
      fail($sformatf("port %0d client %0d: word of %h where %h was routed", port, client, word[127:112], tag));
      return;
    end

    seq = word[111:80];
    if (tag_port[bank] == 10 && model_cm[int'(entry[11:6])] > 0 && seq < 32'(2 * model_cm[int'(entry[11:6])])) begin
      if (word != model_words[model_first[int'(entry[11:6])] + int'(seq)]) begin
        fail($sformatf("port %0d client %0d: word %h differs from the reference model", port, client, word));
      end
      model_checked[int'(entry[11:6])]++;
    end
    if (!stream_seen[client]) begin
      stream_first[port][client] = seq;
    end
    if (stream_seen[client] && seq <= stream_highest[client]) begin
      fail($sformatf("port %0d client %0d: stale or repeated word %0d after %0d", port, client, seq,
                     stream_highest[client]));
    end else if (stream_started[client] && seq != stream_last[client] + 1) begin
      stream_skips[port][client]++;
      if (longint'(seq - stream_last[client] - 1) > stream_skip_most[port][client]) begin
        stream_skip_most[port][client] = longint'(seq - stream_last[client] - 1);
      end
      if (!loose) begin
        lost_words += longint'(seq - stream_last[client] - 1);
        fail($sformatf("port %0d client %0d: lost %0d words after %0d (%0d words and %0d replacements so far, Cm %0d)", port,
                       client, seq - stream_last[client] - 1, stream_last[client], stream_words[port][client],
                       stream_zeros[port][client], cm_current[client]));
      end
    end
    if (!stream_seen[client] || seq > stream_highest[client]) begin
      stream_highest[client] = seq;
    end
    stream_started[client] = 1'b1;
    stream_seen[client]    = 1'b1;
    stream_last[client]    = seq;
    stream_words[port][client]++;
  endfunction

  // ==========================================================================
  // Multiframe start
  // ==========================================================================

  function automatic void start_multiframe(input logic cp, input logic contiguous);
    int server;

    // A client is demapped when its record of the previous multiframe arrived
    demap_on = 1'b1;
    if (contiguous && np_known && np_steady && cp != np_last) begin
      fail($sformatf("port %0d: page %0d used after %0d was announced", port, cp, np_last));
    end
    page = cp;
    /*verilator unroll_disable*/
    for (int c = 0; c < SUBSLOTS; c++) begin
      server        = sink_n[port][c] * SUBSLOT_WORDS;
      cm_current[c]  = record_cm[c];
      cm_known[c]    = record_seen[c];
      record_seen[c] = 1'b0;
      acc[c]         = '0;
      deficit[c]     = 14'(server) - cm_current[c];
      if (cm_known[c] && server > 0 && int'(cm_current[c]) > server - 1) begin
        fail($sformatf("port %0d client %0d: Cm %0d above P - 1", port, c, cm_current[c]));
      end
    end
    if (sink_restart[port]) begin
      sink_restart[port] = 1'b0;
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS; c++) begin
        stream_started[c] = 1'b0;
      end
    end
    subslot   = 0;
    mf_open   = 1'b1;
    mf_frames = 0;
    np_known  = 1'b0;
    sink_page_now[port] = int'(cp);
    sink_mf_count[port]++;
  endfunction

  // ==========================================================================
  // Frame check and demapping
  // ==========================================================================

  function automatic void process_frame(input int slot);
    logic [7:0]   mfas;
    int           frame_in_mf;
    logic         contiguous;
    logic [127:0] word;
    logic [127:0] clear;
    logic [15:0]  entry;
    int           row;
    int           record;
    int           client;
    logic         judge;

    mfas        = slot_mfas[slot];
    frame_in_mf = int'(mfas[3:0]);
    contiguous  = have_last && (mfas == last_mfas + 8'd1);
    have_last   = 1'b1;
    last_mfas   = mfas;
    sink_frames[port]++;
    sink_blocks[port] += FRAME_BLOCKS;

    if (frame_in_mf == 0) begin
      start_multiframe(slot_data[slot][0][85], contiguous);
    end else if (!contiguous) begin
      mf_open  = 1'b0;
      demap_on = 1'b0;
    end
    if (mf_open) begin
      mf_frames++;
    end

    // A reset of this port's transmit side can cut a frame short, so only
    // its JC records are taken while the port is not expected to run.
    judge = !sink_loose[port];
    if (!judge) begin
      demap_on = 1'b0;
    end

    /*verilator unroll_disable*/
    for (int b = 0; b < FRAME_BLOCKS; b++) begin
      word = slot_data[slot][b];

      // Overhead
      if (is_overhead(b)) begin
        row    = b / ROW_WORDS;
        record = frame_in_mf * ROWS + row;
        if (judge && (word[87:86] != 2'(row) || word[95:88] != mfas || word[48:0] != '0)) begin
          fail($sformatf("port %0d: bad overhead %h in frame %0d", port, word, mfas));
        end
        if (judge && (word[69:62] != crc8(word[83:70]) || word[53:49] != crc5(word[61:54]))) begin
          fail($sformatf("port %0d: JC record %0d sent with a bad CRC", port, record));
        end
        if (record < SUBSLOTS && word[69:62] == crc8(word[83:70])) begin
          record_cm[record]   = word[83:70];
          record_seen[record] = 1'b1;
        end else if (judge && record >= SUBSLOTS && word[83:49] != '0) begin
          fail($sformatf("port %0d: JC record %0d of no client is not zero", port, record));
        end
        if (row == 0 && judge) begin
          if (mf_open && word[85] != page) begin
            fail($sformatf("port %0d: page changed inside a multiframe", port));
          end
          if (frame_in_mf == 0) begin
            np_first  = word[84];
            np_steady = 1'b1;
          end else if (word[84] != np_first) begin
            np_steady = 1'b0;
          end
          if (frame_in_mf == MF_FRAMES - 1 && mf_open) begin
            if (!np_steady) begin
              fail($sformatf("port %0d: NP not the same in all frames", port));
            end
            np_known = 1'b1;
            np_last  = np_first;
          end
        end else if (judge && row != 0 && word[85:84] != 2'b00) begin
          fail($sformatf("port %0d: page bits set in row %0d", port, row));
        end
        continue;
      end

      if (!judge) begin
        continue;
      end
      clear = word ^ keystream[b];

      // FEC area
      if (is_fec(b)) begin
        if (clear != '0) begin
          fail($sformatf("port %0d: FEC word %0d not zero", port, b));
        end
        continue;
      end

      // Payload
      if (mf_open) begin
        entry = sink_calendar[port][page][subslot];
        if (entry[15]) begin
          client = int'(entry[5:0]);
          if (demap_on && cm_known[client]) begin
            if (acc[client] >= deficit[client]) begin
              acc[client] = acc[client] - deficit[client];
              check_client_word(entry, clear);
            end else begin
              acc[client] = acc[client] + cm_current[client];
              if (clear != '0) begin
                fail($sformatf("port %0d client %0d: stuff word not zero", port, client));
              end
            end
          end
        end else if (demap_on && clear != '0) begin
          fail($sformatf("port %0d: unused sub-slot %0d not zero", port, subslot));
        end
        subslot = (subslot == SUBSLOTS - 1) ? 0 : subslot + 1;
      end
    end
  endfunction

  // ==========================================================================
  // Block store
  // ==========================================================================

  function automatic void store_block(input logic [7:0] mfas, input int block, input logic [127:0] word);
    int slot;
    slot = int'(mfas[1:0]);
    if (!slot_open[slot] || slot_mfas[slot] != mfas) begin
      slot_open[slot]  = 1'b1;
      slot_mfas[slot]  = mfas;
      slot_count[slot] = 0;
    end
    slot_data[slot][block] = word;
    slot_count[slot]++;
    if (slot_count[slot] == FRAME_BLOCKS) begin
      slot_open[slot] = 1'b0;
      process_frame(slot);
    end
  endfunction

  function automatic void lose_alignment(input int lane, input string reason);
    lane_aligned[lane] = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      slot_open[s] = 1'b0;
    end
    if (!sink_loose[port]) begin
      sink_frame_faults[port]++;
      fail($sformatf("port %0d lane %0d: %s", port, lane, reason));
    end
  endfunction

  // ==========================================================================
  // Lane words
  // ==========================================================================

  // Sampled on the falling edge, half a clock after the port launched them
  always @(negedge tx_clk) begin
    logic [63:0]  word;
    logic [127:0] block;
    logic [1:0]   row;
    int           index;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      word = tx_data[l];

      // Hunt
      if (!lane_aligned[l]) begin
        if (word[63:32] == FAS) begin
          row = word[23:22];
          if (2'(word[31:24] - 8'(row)) != 2'(l)) begin
            if (!sink_loose[port]) begin
              fail($sformatf("port %0d: lane %0d carries the marker of lane %0d", port, l,
                             2'(word[31:24] - 8'(row))));
            end
          end else begin
            lane_aligned[l] = 1'b1;
            lane_half[l]    = 1'b1;
            lane_upper[l]   = word;
            lane_mfas[l]    = word[31:24];
            lane_index[l]   = (ROW_WORDS * int'(row)) / 4;
          end
        end
        continue;
      end

      // Aligned
      if (!lane_half[l]) begin
        lane_upper[l] = word;
        lane_half[l]  = 1'b1;
        continue;
      end
      lane_half[l] = 1'b0;
      block        = {lane_upper[l], word};
      index        = 4 * lane_index[l] + (l + 4 - int'(lane_mfas[l][1:0])) % 4;
      if (is_overhead(index) && (block[127:96] != FAS || block[95:88] != lane_mfas[l])) begin
        lose_alignment(l, $sformatf("overhead missing at block %0d of frame %0h", index, lane_mfas[l]));
        continue;
      end
      store_block(lane_mfas[l], index, block);
      if (lane_index[l] == LANE_WORDS / 2 - 1) begin
        lane_index[l] = 0;
        lane_mfas[l]  = lane_mfas[l] + 8'd1;
      end else begin
        lane_index[l]++;
      end
    end
  end

endmodule
