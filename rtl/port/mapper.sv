// ============================================================================
// mapper.sv: GMP mapper with one-cycle sigma-delta
// ============================================================================

module mapper
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         slot_payload,
  input  logic         slot_jc,
  input  logic [5:0]   slot_record,
  input  logic         slot_epoch,
  input  logic         entry_valid,
  input  logic [2:0]   entry_bank,
  input  logic [5:0]   entry_source,
  input  logic [5:0]   entry_client,

  output logic         rq_valid,
  output logic         rq_data,
  output logic [2:0]   rq_bank,
  output logic [5:0]   rq_client,
  output logic [8:0]   rq_addr,

  input  logic         rr_valid,
  input  logic         rr_error,
  input  logic         rr_down,
  input  logic [9:0]   rr_wptr,
  output logic         word_take,

  output logic         jc_valid,
  output logic [13:0]  jc_cm,
  output logic [7:0]   jc_cnd,

  input  logic         reg_wr,
  input  logic         reg_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata,

  output logic         replace_event,
  output logic         conflict_event,
  output logic         overflow_event
);

  localparam int SLOT_WORDS = MF_PAYLOAD / CLIENTS;

  // Held accesses before a start. Twelve slots take at least nine cycles,
  // so last_wp is current when the start is decided.
  localparam logic [3:0] START_ACCESSES = 4'd12;

  typedef struct packed {
    logic        crossed;
    logic        filled;
    logic        seen;
    logic        deep;
    logic [3:0]  held;
    logic        running;
    logic [9:0]  rp;
    logic        epoch;
    logic [13:0] cm;
    logic [13:0] d;
    logic [13:0] acc;
  } context_t;

  typedef struct packed {
    logic        valid;
    logic        down;
    logic [9:0]  last_wp;
    logic [13:0] cm_next;
    logic [13:0] cnom;
    logic [6:0]  n;
    logic [8:0]  size;
    logic [8:0]  base;
  } client_t;

  // ==========================================================================
  // Per-client tables
  // ==========================================================================

  logic [38:0]        write_data;
  logic               region_write;
  logic               client_write;
  logic [13:0]        cm_write;
  logic [9:0]         wp_write;
  logic               down_write;
  logic [63:0][17:0]  region;
  logic [63:0][20:0]  setting;
  logic [63:0][13:0]  cm_next;
  logic [63:0][9:0]   last_wp;
  logic [63:0]        down;
  logic [63:0]        context_valid;
  client_t [63:0]     client_word;

  logic               jc_load;
  logic [5:0]         jc_client;
  logic               return_load;
  logic [5:0]         return_client;

  // Tables load zeros while in reset, through the same clock gates
  assign write_data   = {reg_wdata[29:16], reg_wdata[6:0], reg_wdata[24:16], reg_wdata[8:0]} & {39{rst_n}};
  assign region_write = reg_wr & (reg_addr[11:8] == 4'hA);
  assign client_write = reg_wr & (reg_addr[11:8] == 4'hB);
  assign cm_write     = jc_cm & {14{rst_n}};
  assign wp_write     = rr_wptr & {10{rst_n}};
  assign down_write   = rr_down | ~rst_n;

  for (genvar c = 0; c < 64; c++) begin : g_client
    if (c < CLIENTS) begin : g_used
      logic        region_select;
      logic        client_select;
      logic        cm_select;
      logic        return_select;
      logic        region_clk;
      logic        setting_clk;
      logic        cm_clk;
      logic        return_clk;
      logic [17:0] region_value;
      logic [20:0] setting_value;
      logic [13:0] cm_value;
      logic [9:0]  wp_value;
      logic        down_value;

      assign region_select = (region_write & (reg_addr[7:2] == 6'(c))) | ~rst_n;
      assign client_select = (client_write & (reg_addr[7:2] == 6'(c))) | ~rst_n;
      assign cm_select     = (jc_load & (jc_client == 6'(c))) | ~rst_n;
      assign return_select = (return_load & (return_client == 6'(c))) | ~rst_n;

      tsi_clock_gate u_region_gate (
        .clk     (clk),
        .enable  (region_select),
        .scan_en (scan_en),
        .gclk    (region_clk)
      );

      tsi_clock_gate u_setting_gate (
        .clk     (clk),
        .enable  (client_select),
        .scan_en (scan_en),
        .gclk    (setting_clk)
      );

      tsi_clock_gate u_cm_gate (
        .clk     (clk),
        .enable  (cm_select),
        .scan_en (scan_en),
        .gclk    (cm_clk)
      );

      tsi_clock_gate u_return_gate (
        .clk     (clk),
        .enable  (return_select),
        .scan_en (scan_en),
        .gclk    (return_clk)
      );

      always_ff @(posedge region_clk) begin
        region_value <= write_data[17:0];
      end

      always_ff @(posedge setting_clk) begin
        setting_value <= write_data[38:18];
      end

      always_ff @(posedge cm_clk) begin
        cm_value <= cm_write;
      end

      always_ff @(posedge return_clk) begin
        wp_value   <= wp_write;
        down_value <= down_write;
      end

      assign region[c]  = region_value;
      assign setting[c] = setting_value;
      assign cm_next[c] = cm_value;
      assign last_wp[c] = wp_value;
      assign down[c]    = down_value;
    end else begin : g_unused
      assign region[c]        = '0;
      assign setting[c]       = '0;
      assign cm_next[c]       = '0;
      assign last_wp[c]       = '0;
      assign down[c]          = 1'b1;
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_word
    assign client_word[c] = '{
      valid:   context_valid[c],
      down:    down[c],
      last_wp: last_wp[c],
      cm_next: cm_next[c],
      cnom:    setting[c][20:7],
      n:       setting[c][6:0],
      size:    region[c][17:9],
      base:    region[c][8:0]
    };
  end

  // ==========================================================================
  // Access, cycle 3
  // ==========================================================================

  logic               access_word;
  logic               access_live;
  logic               access_valid;
  logic [5:0]         access_client;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        context_read;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               fetch_valid;
  logic               fetch_word;
  logic               fetch_live;
  logic [5:0]         fetch_client;
  logic               fetch_epoch;
  logic [2:0]         fetch_bank;
  logic [5:0]         fetch_source;
  client_t [1:0]      fetch_half;

  logic               result_valid;
  logic [5:0]         result_client;
  context_t           result_state;

  // The JC record slot of client j is a context access too. It applies the
  // multiframe start to a client not yet seen in this multiframe, so client 0
  // (whose record comes before its first word) and clients left out of the
  // calendar for whole multiframes never see a stale epoch.
  // A disabled egress still steps the sigma-delta at every payload position,
  // so the data positions follow the announced Cm again after the re-enable.
  assign access_word   = slot_payload & entry_valid & ({1'b0, entry_client} < 7'(CLIENTS));
  assign access_live   = access_word & enable;
  assign access_valid  = access_word | slot_jc;
  assign access_client = slot_jc ? slot_record : entry_client;

  tsi_ram_64x64 u_context (
    .wclk  (clk),
    .wen   (result_valid),
    .waddr (result_client),
    .wdata ({2'd0, result_state}),
    .rclk  (clk),
    .ren   (access_valid),
    .raddr (access_client),
    .rdata (context_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word  <= 1'b0;
      fetch_live  <= 1'b0;
    end else begin
      fetch_valid <= access_valid;
      fetch_word  <= access_word;
      fetch_live  <= access_live;
    end
  end

  // First half of the 64:1 client read
  always_ff @(posedge clk) begin
    fetch_client  <= access_client;
    fetch_epoch   <= slot_epoch;
    fetch_bank    <= entry_bank;
    fetch_source  <= entry_source;
    fetch_half[0] <= client_word[{1'b0, access_client[4:0]}];
    fetch_half[1] <= client_word[{1'b1, access_client[4:0]}];
  end

  // ==========================================================================
  // Fetch, cycle 4
  // ==========================================================================

  client_t            fetch_entry;
  logic [13:0]        fetch_p;
  logic [8:0]         fetch_room;
  logic [7:0]         fetch_set_point;
  logic [9:0]         fetch_behind;
  logic [9:0]         fetch_resync;
  logic [4:0]         fetch_margin;
  logic [9:0]         fetch_near;
  logic [9:0]         fetch_near_less;
  logic [9:0]         fetch_limit;
  context_t           fetch_context;
  logic               hit_step;
  logic               hit_result;
  logic               hit_result2;

  logic               step_valid;
  logic               step_word;
  logic               step_live;
  logic [5:0]         step_client;
  logic               step_epoch;
  logic [2:0]         step_bank;
  logic [5:0]         step_source;
  logic [8:0]         step_base;
  logic [8:0]         step_size;
  logic [8:0]         step_size_last;
  logic [7:0]         step_set_point;
  logic [13:0]        step_p;
  logic [13:0]        step_cnom;
  logic [13:0]        step_cm_next;
  logic [9:0]         step_last_wp;
  logic               step_down;
  logic [9:0]         step_resync;
  logic [9:0]         step_limit;
  context_t           step_context;
  logic [3:0]         step_select;

  logic               result2_valid;
  logic [5:0]         result2_client;
  context_t           result2_state;
  context_t           result3_state;

  assign fetch_entry     = fetch_half[fetch_client[5]];
  assign fetch_p         = 14'(fetch_entry.n * SLOT_WORDS);

  // Set point (size - M) / 2, in the middle of the fills that take no lap
  assign fetch_room      = fetch_entry.size - {4'd0, fetch_margin};
  assign fetch_set_point = fetch_room[8:1];

  // Resync point at the set point behind the last write pointer, lap-aware
  assign fetch_behind = {1'b0, fetch_entry.last_wp[8:0]} - {2'b00, fetch_set_point};

  always_comb begin
    if (fetch_behind[9]) begin
      fetch_resync = {~fetch_entry.last_wp[9], fetch_entry.last_wp[8:0] + fetch_entry.size - {1'b0, fetch_set_point}};
    end else begin
      fetch_resync = {fetch_entry.last_wp[9], fetch_behind[8:0]};
    end
  end

  // Lap margin M = (P >> 9) + 2 covers the words that the writer can add
  // while last_wp is in flight, which grows with the client's rate and with
  // the row gaps in which it makes no request. A fill above size - M is
  // taken as a lap. The limit is the read pointer at that fill,
  // last_wp - size + M, lap-aware.
  assign fetch_margin    = 5'(fetch_p[13:9]) + 5'd2;
  assign fetch_near      = {1'b0, fetch_entry.last_wp[8:0]} + {5'd0, fetch_margin};
  assign fetch_near_less = fetch_near - {1'b0, fetch_entry.size};

  always_comb begin
    if (fetch_near_less[9]) begin
      fetch_limit = {~fetch_entry.last_wp[9], fetch_near[8:0]};
    end else begin
      fetch_limit = {fetch_entry.last_wp[9], fetch_near_less[8:0]};
    end
  end

  // An uninitialised context reads as zero and is flagged as first of its multiframe
  always_comb begin
    fetch_context = context_t'(context_read[61:0]);
    if (!fetch_entry.valid) begin
      fetch_context       = '0;
      fetch_context.epoch = ~fetch_epoch;
    end
  end

  // Forwarding select for the next cycle, newest result first
  assign hit_step    = step_valid & (step_client == fetch_client);
  assign hit_result  = result_valid & (result_client == fetch_client);
  assign hit_result2 = result2_valid & (result2_client == fetch_client);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_word  <= 1'b0;
      step_live  <= 1'b0;
    end else begin
      step_valid <= fetch_valid;
      step_word  <= fetch_word;
      step_live  <= fetch_live;
    end
  end

  always_ff @(posedge clk) begin
    step_client    <= fetch_client;
    step_epoch     <= fetch_epoch;
    step_bank      <= fetch_bank;
    step_source    <= fetch_source;
    step_base      <= fetch_entry.base;
    step_size      <= fetch_entry.size;
    step_size_last <= fetch_entry.size - 9'd1;
    step_set_point <= fetch_set_point;
    step_p         <= fetch_p;
    step_cnom      <= fetch_entry.cnom;
    step_cm_next   <= fetch_entry.cm_next;
    step_last_wp   <= fetch_entry.last_wp;
    step_down      <= fetch_entry.down | ~fetch_live;
    step_resync    <= fetch_resync;
    step_limit     <= fetch_limit;
    step_context   <= fetch_context;
    step_select[0] <= hit_step;
    step_select[1] <= ~hit_step & hit_result;
    step_select[2] <= ~hit_step & ~hit_result & hit_result2;
    step_select[3] <= ~hit_step & ~hit_result & ~hit_result2;
  end

  // ==========================================================================
  // Step, cycle 5
  // ==========================================================================

  context_t           state;
  logic               first;
  logic               above;
  logic [13:0]        acc_less;
  logic [13:0]        acc_more;
  logic [13:0]        first_d;
  logic               first_data;
  logic [13:0]        first_acc;
  logic               data;
  logic               empty;
  logic               outside;
  logic               crowded;
  logic               over;
  logic               ahead;
  logic               recentre;
  logic               start;
  logic               advance;
  logic [9:0]         rp_next;
  context_t           state_next;

  assign state = (step_select[0] ? result_state  : '0)
               | (step_select[1] ? result2_state : '0)
               | (step_select[2] ? result3_state : '0)
               | (step_select[3] ? step_context  : '0);

  assign first = state.epoch ^ step_epoch;

  // Sigma-delta on the stored state
  assign above    = state.acc >= state.d;
  assign acc_less = state.acc - state.d;
  assign acc_more = state.acc + state.cm;

  // First position of the multiframe starts from acc = 0 with the new Cm
  assign first_d    = step_p - step_cm_next;
  assign first_data = first_d == 14'd0;
  assign first_acc  = (step_word & ~first_data) ? step_cm_next : 14'd0;

  assign data = step_word & (first ? first_data : above);

  // Read pointer. A fill outside 0..size - M resyncs the pointer and sends
  // a replacement word in that position.
  assign empty   = state.rp == step_last_wp;
  assign outside = (state.rp[9] ^ step_last_wp[9]) ? (step_last_wp[8:0] > state.rp[8:0])
                                                   : (step_last_wp[8:0] < state.rp[8:0]);
  assign crowded = (state.rp[9] ^ step_limit[9]) ? (step_limit[8:0] < state.rp[8:0])
                                                 : (step_limit[8:0] > state.rp[8:0]);
  assign over    = outside | crowded;
  assign advance = data & state.running & ~step_down & ~empty & ~over;

  // A client that is not running holds its accesses, each with a request,
  // until its source is up and the fill has reached the set point. It then
  // starts with the read pointer where it is if the fill has just risen to
  // the set point, at the previous access and not the one before it. A
  // fill that stood at or above the set point longer, as when the source
  // writes while the client is held and laps the held pointer, or a fill
  // outside 0..size - M recentres the pointer to the set point instead.
  // The tests use the earlier accesses, which keeps the compares out of
  // this select.
  assign ahead    = (state.rp[9] ^ step_resync[9]) ? (step_resync[8:0] > state.rp[8:0])
                                                   : (step_resync[8:0] < state.rp[8:0]);
  assign start    = step_live & ~state.running & state.held[3] & state.held[2] & ~step_down
                  & (state.filled | state.deep);
  assign recentre = (over & state.running) | (start & (state.deep | ~state.crossed));

  always_comb begin
    if (recentre) begin
      rp_next = step_resync;
    end else if (advance) begin
      if (state.rp[8:0] == step_size_last) begin
        rp_next = {~state.rp[9], 9'd0};
      end else begin
        rp_next = {state.rp[9], state.rp[8:0] + 9'd1};
      end
    end else begin
      rp_next = state.rp;
    end
  end

  // Disabled positions stop the client, and so does an MF without a
  // position, checked at its record slot
  always_comb begin
    state_next.crossed = ~ahead & ~state.filled;
    state_next.filled  = ~ahead;
    state_next.seen    = step_live;
    state_next.deep    = over;
    state_next.held    = state.held;
    state_next.running = state.running | start;
    if (step_live) begin
      if (~state.running & (state.held != START_ACCESSES)) begin
        state_next.held = state.held + 4'd1;
      end
    end else if (step_word | ~state.seen) begin
      state_next.held    = 4'd0;
      state_next.running = 1'b0;
    end

    state_next.rp    = rp_next;
    state_next.epoch = step_epoch;
    if (first) begin
      state_next.cm  = step_cm_next;
      state_next.d   = first_d;
      state_next.acc = first_acc;
    end else begin
      state_next.cm  = state.cm;
      state_next.d   = state.d;
      if (step_word) begin
        state_next.acc = above ? acc_less : acc_more;
      end else begin
        state_next.acc = state.acc;
      end
    end
  end

  // ==========================================================================
  // Results, write back and requests, cycle 6
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result2_valid  <= 1'b0;
      rq_valid       <= 1'b0;
      rq_data        <= 1'b0;
      replace_event  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      result_valid   <= step_valid;
      result2_valid  <= result_valid;
      rq_valid       <= step_valid & step_live;
      rq_data        <= step_valid & advance;
      replace_event  <= step_valid & step_live & data & ~advance;
      overflow_event <= step_valid & over & state.running;
    end
  end

  always_ff @(posedge clk) begin
    result_client  <= step_client;
    result_state   <= state_next;
    result2_client <= result_client;
    result2_state  <= result_state;
    result3_state  <= result2_state;
    rq_bank        <= step_bank;
    rq_client      <= step_source;
    rq_addr        <= step_base + state.rp[8:0];
  end

  // Context valid flags follow the SRAM writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (result_valid) begin
      context_valid[result_client] <= 1'b1;
    end
  end

  // ==========================================================================
  // Returns, cycles 7 to 11
  // ==========================================================================

  logic               issue_valid [7:11];
  logic               issue_data  [7:11];
  logic [5:0]         issue_client [7:11];
  logic [5:0]         result_egress;

  always_ff @(posedge clk) begin
    result_egress <= step_client;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 7; k <= 11; k++) begin
        issue_valid[k] <= 1'b0;
        issue_data[k]  <= 1'b0;
      end
    end else begin
      issue_valid[7] <= rq_valid;
      issue_data[7]  <= rq_data;
      for (int k = 8; k <= 11; k++) begin
        issue_valid[k] <= issue_valid[k-1];
        issue_data[k]  <= issue_data[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_client[7] <= result_egress;
    for (int k = 8; k <= 11; k++) begin
      issue_client[k] <= issue_client[k-1];
    end
  end

  assign word_take     = issue_data[11] & rr_valid & ~rr_error;
  assign return_load   = issue_valid[11] & rr_valid & ~rr_error;
  assign return_client = issue_client[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_event <= 1'b0;
    end else begin
      conflict_event <= rr_valid & rr_error;
    end
  end

  // ==========================================================================
  // Cm for the next multiframe, cycles 6 to 9
  // ==========================================================================

  logic               record_valid;
  logic [5:0]         record_client;
  logic [9:0]         record_last_wp;
  logic [8:0]         record_size;
  logic [7:0]         record_set_point;
  logic [13:0]        record_cnom;
  logic [13:0]        record_p;
  logic [9:0]         record_fill;
  logic [13:0]        record_cm;

  logic               fill_valid;
  logic [5:0]         fill_client;
  logic [9:0]         fill_value;
  logic [7:0]         fill_set_point;
  logic [13:0]        fill_cnom;
  logic [13:0]        fill_p;
  logic [13:0]        fill_cm;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        fill_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]        fill_target;

  logic               target_valid;
  logic [5:0]         target_client;
  logic [16:0]        target_value;
  logic [13:0]        target_limit;
  logic [7:0]         target_cnd;
  logic [13:0]        target_cm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      fill_valid   <= 1'b0;
      target_valid <= 1'b0;
      jc_valid     <= 1'b0;
    end else begin
      record_valid <= step_valid & ~step_word;
      fill_valid   <= record_valid;
      target_valid <= fill_valid;
      jc_valid     <= target_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_client    <= step_client;
    record_last_wp   <= step_last_wp;
    record_size      <= step_size;
    record_set_point <= step_set_point;
    record_cnom      <= step_cnom;
    record_p         <= step_p;
  end

  // Fill from the pointers after this access, lap-aware, and the Cm of this
  // MF. A client that is not running reads as at its set point with Cnom.
  always_comb begin
    if (!result_state.running) begin
      record_fill = {2'b00, record_set_point};
      record_cm   = record_cnom;
    end else if (record_last_wp[9] == result_state.rp[9]) begin
      record_fill = {1'b0, record_last_wp[8:0]} - {1'b0, result_state.rp[8:0]};
      record_cm   = result_state.cm;
    end else begin
      record_fill = {1'b0, record_last_wp[8:0]} + {1'b0, record_size} - {1'b0, result_state.rp[8:0]};
      record_cm   = result_state.cm;
    end
  end

  always_ff @(posedge clk) begin
    fill_client    <= record_client;
    fill_value     <= record_fill;
    fill_set_point <= record_set_point;
    fill_cnom      <= record_cnom;
    fill_p         <= record_p;
    fill_cm        <= record_cm;
  end

  // Cnom + ((fill - set - (Cm - Cnom)) >>> 1), summed at double weight so
  // that the shift comes last. The Cm term takes out the words that this
  // MF's Cm still moves before the next one applies, so the loop does not
  // overshoot after a start or a recentring.
  assign fill_sum    = {2'b00, fill_cnom, 1'b0} + {3'd0, fill_cnom} + {7'd0, fill_value}
                     - {9'd0, fill_set_point} - {3'd0, fill_cm};
  assign fill_target = {fill_sum[16], fill_sum[16:1]};

  always_ff @(posedge clk) begin
    target_client <= fill_client;
    target_value  <= fill_target;
    target_limit  <= (fill_p == 14'd0) ? 14'd0 : fill_p - 14'd1;
    target_cnd    <= (fill_value > 10'd255) ? 8'd255 : fill_value[7:0];
  end

  // Clamp to 0 .. P-1
  always_comb begin
    if (target_value[16]) begin
      target_cm = 14'd0;
    end else if (target_value[15:0] > {2'b00, target_limit}) begin
      target_cm = target_limit;
    end else begin
      target_cm = target_value[13:0];
    end
  end

  always_ff @(posedge clk) begin
    jc_client <= target_client;
    jc_cm     <= target_cm;
    jc_cnd    <= target_cnd;
  end

  assign jc_load = jc_valid;

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [5:0]         read_client;
  logic [31:0]        read_value;

  assign read_client = reg_addr[7:2];

  always_comb begin
    read_value = 32'd0;
    if (reg_addr[11:8] == 4'hA) begin
      read_value = {7'd0, region[read_client][17:9], 7'd0, region[read_client][8:0]};
    end else if (reg_addr[11:8] == 4'hB) begin
      read_value = {2'd0, setting[read_client][20:7], 9'd0, setting[read_client][6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= reg_rd ? read_value : 32'd0;
    end
  end

endmodule
