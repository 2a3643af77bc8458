// ============================================================================
// egress_timing.sv: common egress slot pace, frames and page
// ============================================================================

module egress_timing (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_rst_n,

  input  logic [15:0]     pace_num,
  input  logic [15:0]     pace_den,
  input  logic [2:0]      trim_port,
  input  logic            trim_enable,
  input  logic [6:0]      trim_target,
  input  logic            page_arm_toggle,
  input  logic            page_arm_value,

  input  logic [7:0][6:0] eg_tx_fill,
  input  logic [7:0]      eg_tx_run,

  output logic            eg_slot,
  output logic            eg_frame,
  output logic [7:0]      eg_mfas,
  output logic            eg_page,
  output logic            eg_next_page,

  output logic            page_armed,
  output logic [2:0]      trim_port_used,
  output logic            trim_held,
  output logic [4:0]      trim
);

  localparam int                FRAME_LAST    = 1019;
  localparam logic signed [7:0] TRIM_UP_LIMIT = 8'sd8;
  localparam logic signed [7:0] TRIM_DN_LIMIT = -8'sd8;

  // ==========================================================================
  // Fill and run inputs
  // ==========================================================================

  logic [7:0][6:0] fill_q;
  logic [7:0]      run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      run_q  <= '0;
    end else begin
      fill_q <= eg_tx_fill;
      run_q  <= eg_tx_run;
    end
  end

  // ==========================================================================
  // Trim port selection
  // ==========================================================================

  // Falls back to the lowest-numbered running port while the configured one
  // is stopped, and returns to it once it runs again.
  logic [2:0] lowest_running;
  logic [2:0] port_next;
  logic [6:0] fill_used;

  always_comb begin
    lowest_running = trim_port;
    for (int port = 7; port >= 0; port--) begin
      if (run_q[port]) begin
        lowest_running = 3'(port);
      end
    end
    port_next = run_q[trim_port] ? trim_port : lowest_running;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_port_used <= '0;
      trim_held      <= 1'b1;
      fill_used      <= '0;
    end else begin
      trim_port_used <= port_next;
      trim_held      <= !run_q[trim_port_used];
      fill_used      <= fill_q[trim_port_used];
    end
  end

  // ==========================================================================
  // Lowest fill of the interval
  // ==========================================================================

  // Words reach a tx buffer in pairs and its read pointer crosses a
  // synchronizer, so a single sample of the fill spreads over about four
  // words. The lowest fill of an interval varies by about one word.
  logic [11:0] interval;
  logic        interval_end;
  logic [6:0]  fill_low;

  assign interval_end = (interval == 12'hFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
      fill_low <= '1;
    end else begin
      interval <= interval + 12'd1;
      if (trim_held || interval_end) begin
        fill_low <= '1;
      end else if (fill_used < fill_low) begin
        fill_low <= fill_used;
      end
    end
  end

  // ==========================================================================
  // Trim
  // ==========================================================================

  // The trim is set to half the fill error, rounded down, and not stepped
  // by its sign. The fill already integrates the pace, so a stepped trim
  // would form an undamped double integrator.
  logic signed [8:0] fill_error;
  logic signed [7:0] trim_wanted;

  assign fill_error  = $signed({2'd0, trim_target}) - $signed({2'd0, fill_low});
  assign trim_wanted = fill_error[8:1];

  // A fill_low of all ones holds no running sample of this interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim <= '0;
    end else if (!trim_enable) begin
      trim <= '0;
    end else if (interval_end && !trim_held && fill_low != '1) begin
      if (trim_wanted > TRIM_UP_LIMIT) begin
        trim <= TRIM_UP_LIMIT[4:0];
      end else if (trim_wanted < TRIM_DN_LIMIT) begin
        trim <= TRIM_DN_LIMIT[4:0];
      end else begin
        trim <= trim_wanted[4:0];
      end
    end
  end

  // ==========================================================================
  // Slot pace
  // ==========================================================================

  // Both candidate sums are formed in parallel from a registered step and a
  // registered step-minus-denominator, to keep the add out of series with
  // the compare.
  logic signed [18:0] trim_wide;
  logic signed [18:0] step;
  logic signed [18:0] step_less_den;
  logic signed [18:0] sum_keep;
  logic signed [18:0] sum_wrap;
  logic signed [18:0] accumulator;
  logic               slot;

  assign trim_wide = $signed({{14{trim[4]}}, trim});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step          <= '0;
      step_less_den <= '0;
    end else begin
      step          <= $signed({3'd0, pace_num}) + trim_wide;
      step_less_den <= $signed({3'd0, pace_num}) + trim_wide - $signed({3'd0, pace_den});
    end
  end

  assign sum_keep = accumulator + step;
  assign sum_wrap = accumulator + step_less_den;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      slot        <= 1'b0;
    end else if (!sum_wrap[18]) begin
      accumulator <= sum_wrap;
      slot        <= 1'b1;
    end else begin
      accumulator <= sum_keep;
      slot        <= 1'b0;
    end
  end

  // ==========================================================================
  // Frame count and page
  // ==========================================================================

  logic [9:0] block;
  logic [7:0] mfas;
  logic       arm_seen;
  logic       arm_toggle_q;
  logic       armed_page;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      arm_toggle_q <= 1'b0;
      arm_seen     <= 1'b0;
    end else begin
      arm_toggle_q <= page_arm_toggle;
      arm_seen     <= arm_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block        <= '0;
      mfas         <= '0;
      eg_slot      <= 1'b0;
      eg_frame     <= 1'b0;
      eg_mfas      <= '0;
      eg_page      <= 1'b0;
      eg_next_page <= 1'b0;
      page_armed   <= 1'b0;
      armed_page   <= 1'b0;
    end else begin
      eg_slot  <= slot;
      eg_frame <= slot && (block == '0);

      if (slot) begin
        block <= (block == 10'(FRAME_LAST)) ? '0 : block + 10'd1;
      end

      if (slot && block == '0) begin
        eg_mfas <= mfas;
        mfas    <= mfas + 8'd1;
        if (mfas[3:0] == 4'd0) begin
          eg_page      <= eg_next_page;
          eg_next_page <= page_armed ? armed_page : eg_next_page;
          page_armed   <= 1'b0;
        end
      end

      // An arm landing on a multiframe start waits for the next one
      if (arm_toggle_q != arm_seen) begin
        page_armed <= 1'b1;
        armed_page <= page_arm_value;
      end
    end
  end

endmodule
