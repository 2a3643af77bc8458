// ============================================================================
// deskew.sv: lane deskew and block reassembly
// ============================================================================

module deskew
  import tsi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [3:0]       lane_in_frame,
  input  logic [3:0]       rd_ready,
  output logic [3:0]       rd_en,
  input  logic [3:0][63:0] rd_data,
  output logic             rx_valid,
  output logic [127:0]     rx_word,
  output logic             rx_sof,
  output logic             rx_locked,
  output logic             lof_event
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    TRACK   = 2'd1,
    ALIGNED = 2'd2
  } lane_state_t;

  localparam logic [8:0]  LAST_POS      = 9'd509;
  localparam logic [8:0]  LATE_POS      = 9'd374;
  localparam logic [9:0]  LAST_BLOCK    = 10'd1019;
  localparam logic [10:0] HOLD_LIMIT    = 11'd2047;
  localparam logic [4:0]  STARVE_LIMIT  = 5'd31;
  localparam logic [2:0]  MISS_LIMIT    = 3'd4;

  // Lane word after the overhead word, by row (lane-block 0, 63, 127, 191)
  function automatic logic [8:0] after_oh(input logic [1:0] row);
    case (row)
      2'd0:    after_oh = 9'd1;
      2'd1:    after_oh = 9'd127;
      2'd2:    after_oh = 9'd255;
      default: after_oh = 9'd383;
    endcase
  endfunction

  // ==========================================================================
  // Restart
  // ==========================================================================

  logic        restart;
  logic        clear;
  logic        running;
  logic        hold_expired;
  logic        bad_map;
  logic        oh_lost;
  logic        starved;
  logic        frame_leave;
  logic        frame_lost;

  assign frame_leave = (lane_in_frame != 4'hF) | oh_lost | starved;

  // A disable, an expired hold or a bad lane map restarts the deskew but is
  // no loss of frame, so only frame_lost raises the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart    <= 1'b1;
      frame_lost <= 1'b0;
    end else begin
      restart    <= ~enable | frame_leave | hold_expired | bad_map;
      frame_lost <= frame_leave;
    end
  end

  assign clear = ~rst_n | restart;

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  logic [3:0]       fetched;
  logic [3:0][2:0]  count;
  logic [3:0]       space;
  logic [3:0]       push;
  logic [3:0]       pop;

  for (genvar p = 0; p < 4; p++) begin : g_read
    assign space[p] = (count[p] < 3'd3) | ((count[p] == 3'd3) & ~fetched[p]);
    assign rd_en[p] = rd_ready[p] & space[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      fetched <= rd_en;
    end
  end

  // ==========================================================================
  // Lane markers and position
  // ==========================================================================

  lane_state_t [3:0]       lane_state;
  logic        [3:0][8:0]  pos;
  logic        [3:0][7:0]  frame;
  logic        [3:0][1:0]  logical;
  logic        [3:0]       word_fas;
  logic        [3:0]       at_target;
  logic        [7:0]       target;
  logic                    target_valid;

  for (genvar p = 0; p < 4; p++) begin : g_marker
    assign word_fas[p]  = (rd_data[p][63:32] == FAS);
    assign at_target[p] = target_valid & (pos[p] == 9'd0) & (frame[p] == target);
    assign push[p]      = fetched[p] & ((lane_state[p] == ALIGNED) | ((lane_state[p] == TRACK) & at_target[p]));
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (clear) begin
        lane_state[p] <= SEARCH;
      end else if (fetched[p]) begin
        case (lane_state[p])

          SEARCH: begin
            if (word_fas[p]) begin
              lane_state[p] <= TRACK;
              frame[p]      <= rd_data[p][31:24];
              logical[p]    <= rd_data[p][25:24] - rd_data[p][23:22];
              pos[p]        <= after_oh(rd_data[p][23:22]);
            end
          end

          TRACK: begin
            if (at_target[p]) begin
              lane_state[p] <= ALIGNED;
            end else if (pos[p] == LAST_POS) begin
              pos[p]   <= 9'd0;
              frame[p] <= frame[p] + 8'd1;
            end else begin
              pos[p] <= pos[p] + 9'd1;
            end
          end

          default: begin
          end

        endcase
      end
    end
  end

  // ==========================================================================
  // Common target frame
  // ==========================================================================

  // Lanes lie within about 128 words of lane 0 (skew plus unread backlog), so
  // the target frame is the first whose start no lane can have passed
  logic        all_track;
  logic [10:0] hold_timer;

  assign all_track = (lane_state[0] == TRACK) & (lane_state[1] == TRACK)
                   & (lane_state[2] == TRACK) & (lane_state[3] == TRACK);

  always_ff @(posedge clk) begin
    if (clear) begin
      target_valid <= 1'b0;
    end else if (all_track & ~target_valid) begin
      target_valid <= 1'b1;
      target       <= frame[0] + ((pos[0] >= LATE_POS) ? 8'd2 : 8'd1);
    end
  end

  // Hold timer
  always_ff @(posedge clk) begin
    if (clear | ~target_valid | running) begin
      hold_timer <= '0;
    end else begin
      hold_timer <= hold_timer + 11'd1;
    end
  end

  assign hold_expired = (hold_timer == HOLD_LIMIT);

  // ==========================================================================
  // Release
  // ==========================================================================

  logic all_aligned;
  logic distinct;

  assign all_aligned = (lane_state[0] == ALIGNED) & (lane_state[1] == ALIGNED)
                     & (lane_state[2] == ALIGNED) & (lane_state[3] == ALIGNED);

  assign distinct = (logical[0] != logical[1]) & (logical[0] != logical[2]) & (logical[0] != logical[3])
                  & (logical[1] != logical[2]) & (logical[1] != logical[3]) & (logical[2] != logical[3]);

  assign bad_map = all_aligned & ~distinct & ~running;

  // ==========================================================================
  // Frame-order output
  // ==========================================================================

  logic [9:0] block;
  logic [1:0] lane_select;
  logic [3:0] select;
  logic [3:0] ready;
  logic       fire;
  logic       last_block;
  logic       oh_block;
  logic [1:0] next_select;

  for (genvar p = 0; p < 4; p++) begin : g_ready
    assign ready[p] = (count[p] >= 3'd2);
  end

  assign fire        = running & (|(select & ready));
  assign last_block  = (block == LAST_BLOCK);
  assign oh_block    = (block == 10'd0) | (block == 10'd255) | (block == 10'd510) | (block == 10'd765);
  assign next_select = lane_select + (last_block ? 2'd2 : 2'd1);
  assign pop         = fire ? select : 4'h0;

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
    end else if (~running & all_aligned & distinct) begin
      running     <= 1'b1;
      block       <= '0;
      lane_select <= target[1:0];
      for (int p = 0; p < 4; p++) begin
        select[p] <= (logical[p] == target[1:0]);
      end
    end else if (fire) begin
      block       <= last_block ? 10'd0 : block + 10'd1;
      lane_select <= next_select;
      for (int p = 0; p < 4; p++) begin
        select[p] <= (logical[p] == next_select);
      end
    end
  end

  // Output word
  logic gclk_word;

  tsi_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (fire),
    .scan_en (scan_en),
    .gclk    (gclk_word)
  );

  logic [3:0]             read_slot;
  logic [3:0][1:0][127:0] slot_block;
  logic [127:0]           head_block;

  always_comb begin
    head_block = '0;
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (select[p] & (read_slot[p] == slot[0])) begin
          head_block = head_block | slot_block[p][slot];
        end
      end
    end
  end

  always_ff @(posedge gclk_word) begin
    rx_word <= head_block;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rx_valid <= 1'b0;
      rx_sof   <= 1'b0;
    end else begin
      rx_valid <= fire;
      rx_sof   <= fire & (block == 10'd0);
    end
  end

  // ==========================================================================
  // Lane FIFOs
  // ==========================================================================

  // Words go to a ring of two block slots, high word at the even entry. Each
  // entry has its own clock gate, so no entry needs a data mux.
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    logic [1:0] write_at;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        gclk_entry;
      logic [63:0] word;

      tsi_clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (push[p] & (write_at == 2'(i))),
        .scan_en (scan_en),
        .gclk    (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        word <= rd_data[p];
      end
    end

    assign slot_block[p][0] = {g_entry[0].word, g_entry[1].word};
    assign slot_block[p][1] = {g_entry[2].word, g_entry[3].word};

    always_ff @(posedge clk) begin
      if (clear) begin
        count[p]     <= '0;
        write_at     <= '0;
        read_slot[p] <= 1'b0;
      end else begin
        count[p]     <= count[p] + {2'd0, push[p]} - (pop[p] ? 3'd2 : 3'd0);
        write_at     <= write_at + {1'b0, push[p]};
        read_slot[p] <= read_slot[p] ^ pop[p];
      end
    end
  end

  // ==========================================================================
  // Overhead check and lock
  // ==========================================================================

  logic            oh_check;
  logic [1:0]      oh_lane;
  logic [3:0][2:0] miss;
  logic [4:0]      starve_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      oh_check <= 1'b0;
    end else begin
      oh_check <= fire & oh_block;
      oh_lane  <= lane_select;
    end
  end

  // Each lane carries one overhead block a frame
  always_ff @(posedge clk) begin
    if (clear) begin
      miss <= '0;
    end else if (oh_check) begin
      if (rx_word[127:96] == FAS) begin
        miss[oh_lane] <= '0;
      end else begin
        miss[oh_lane] <= miss[oh_lane] + 3'd1;
      end
    end
  end

  assign oh_lost = (miss[0] == MISS_LIMIT) | (miss[1] == MISS_LIMIT)
                 | (miss[2] == MISS_LIMIT) | (miss[3] == MISS_LIMIT);

  always_ff @(posedge clk) begin
    if (clear | fire | ~running) begin
      starve_count <= '0;
    end else begin
      starve_count <= starve_count + 5'd1;
    end
  end

  assign starved = (starve_count == STARVE_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lof_event <= 1'b0;
    end else begin
      lof_event <= running & frame_lost;
    end
  end

  assign rx_locked = running;

endmodule
