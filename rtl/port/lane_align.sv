// ============================================================================
// lane_align.sv: lane frame search, bit slip and sync
// ============================================================================

module lane_align
  import tsi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rx_data,
  output logic        rx_slip,
  output logic        in_frame,
  output logic        wr_valid,
  output logic [63:0] wr_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef enum logic [2:0] {
    HUNT    = 3'd0,
    SLIP    = 3'd1,
    WAIT    = 3'd2,
    PRESYNC = 3'd3,
    SYNC    = 3'd4
  } align_state_t;

  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [2:0] MISS_LIMIT    = 3'd4;

  // Lane words from one overhead word to the next, less one, by row of the first
  function automatic logic [9:0] oh_spacing(input logic [1:0] row);
    case (row)
      2'd0:    oh_spacing = 10'd635;
      2'd1:    oh_spacing = 10'd637;
      2'd2:    oh_spacing = 10'd637;
      default: oh_spacing = 10'd127;
    endcase
  endfunction

  // ==========================================================================
  // Input register and search window
  // ==========================================================================

  logic [63:0]  data_in;
  logic [63:0]  data_prev;
  logic         live_in;
  logic         live_prev;
  logic [127:0] window;

  align_state_t state;

  always_ff @(posedge clk) begin
    data_in   <= rx_data;
    data_prev <= data_in;
  end

  // Words taken while slipping or settling never reach the hunt result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_in   <= 1'b0;
      live_prev <= 1'b0;
    end else begin
      live_in   <= (state == HUNT);
      live_prev <= live_in & (state == HUNT);
    end
  end

  assign window = {data_prev, data_in};

  // ==========================================================================
  // FAS match at every bit offset
  // ==========================================================================

  logic [63:0] hits;
  logic        hits_live;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      hits[k] <= (window[127-k -: 32] == FAS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits_live <= 1'b0;
    end else begin
      hits_live <= live_in & live_prev & (state == HUNT);
    end
  end

  // ==========================================================================
  // Offset encode
  // ==========================================================================

  // A window holds one FAS, so an OR of the hit indices is the offset
  logic [5:0] offset_code;
  logic [5:0] hunt_offset;
  logic       hunt_found;

  always_comb begin
    offset_code = '0;
    for (int k = 0; k < 64; k++) begin
      if (hits[k]) begin
        offset_code = offset_code | 6'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    hunt_offset <= offset_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_found <= 1'b0;
    end else begin
      hunt_found <= hits_live & (|hits) & (state == HUNT);
    end
  end

  // ==========================================================================
  // Overhead check on the aligned word
  // ==========================================================================

  logic       fas_here;
  logic [1:0] row_here;

  assign fas_here = (data_prev[63:32] == FAS);
  assign row_here = data_prev[23:22];

  // ==========================================================================
  // Alignment state
  // ==========================================================================

  logic [5:0] slip_count;
  logic       slip_gap;
  logic [3:0] settle_count;
  logic [9:0] word_count;
  logic [1:0] next_row;
  logic [2:0] miss_count;
  logic       oh_due;
  logic       oh_good;

  assign oh_due  = (word_count == 10'd0);
  assign oh_good = fas_here & (row_here == next_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= HUNT;
      rx_slip      <= 1'b0;
      slip_count   <= '0;
      slip_gap     <= 1'b0;
      settle_count <= '0;
      word_count   <= '0;
      next_row     <= '0;
      miss_count   <= '0;
    end else begin
      rx_slip <= 1'b0;

      case (state)

        // Search at every offset
        HUNT: begin
          if (live_prev & fas_here) begin
            state      <= PRESYNC;
            word_count <= oh_spacing(row_here);
            next_row   <= row_here + 2'd1;
          end else if (hunt_found & (hunt_offset != 6'd0)) begin
            state      <= SLIP;
            slip_count <= hunt_offset;
            slip_gap   <= 1'b0;
          end
        end

        // One slip pulse every second cycle
        SLIP: begin
          if (!slip_gap) begin
            rx_slip    <= 1'b1;
            slip_count <= slip_count - 6'd1;
            slip_gap   <= 1'b1;
          end else begin
            slip_gap <= 1'b0;
            if (slip_count == 6'd0) begin
              state        <= WAIT;
              settle_count <= SETTLE_CYCLES - 4'd1;
            end
          end
        end

        // Let the SerDes apply the last slip
        WAIT: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd0) begin
            state <= HUNT;
          end
        end

        // Second FAS confirms the lane
        PRESYNC: begin
          word_count <= word_count - 10'd1;
          if (oh_due) begin
            if (oh_good) begin
              state      <= SYNC;
              word_count <= oh_spacing(next_row);
              next_row   <= next_row + 2'd1;
              miss_count <= '0;
            end else begin
              state <= HUNT;
            end
          end
        end

        // In frame, row kept by count
        SYNC: begin
          word_count <= word_count - 10'd1;
          if (oh_due) begin
            word_count <= oh_spacing(next_row);
            next_row   <= next_row + 2'd1;
            if (oh_good) begin
              miss_count <= '0;
            end else if (miss_count == MISS_LIMIT - 3'd1) begin
              state <= HUNT;
            end else begin
              miss_count <= miss_count + 3'd1;
            end
          end
        end

        default: begin
          state <= HUNT;
        end

      endcase
    end
  end

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  logic entering_sync;
  logic leaving_sync;

  assign entering_sync = (state == PRESYNC) & oh_due & oh_good;
  assign leaving_sync  = (state == SYNC) & oh_due & ~oh_good & (miss_count == MISS_LIMIT - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= entering_sync | ((state == SYNC) & ~leaving_sync);
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= data_prev;
  end

  // Flop output, since the flag crosses to the core clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= (state == SYNC);
    end
  end

endmodule
