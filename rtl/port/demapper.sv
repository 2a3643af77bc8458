// ============================================================================
// demapper.sv: GMP demapper with one-cycle sigma-delta
// ============================================================================

module demapper
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slot_valid,
  input  logic [CLIENT_BITS-1:0] slot_client,
  input  logic [WORD_BITS-1:0]   slot_word,
  input  logic                   mf_start,
  input  logic                   mf_aligned,
  input  logic                   running,
  input  logic                   jc_write,
  input  logic [CLIENT_BITS-1:0] jc_client,
  input  logic [13:0]            jc_cm,
  input  logic [8:0]             region_last,
  output logic                   data_valid,
  output logic [CLIENT_BITS-1:0] data_client,
  output logic [8:0]             data_offset,
  output logic [PTR_BITS-1:0]    data_wptr,
  output logic [WORD_BITS-1:0]   data_word,
  input  logic                   reg_wr,
  input  logic [11:2]            reg_addr,
  input  logic [6:0]             reg_wdata,
  output logic [31:0]            reg_rdata
);

  localparam int SLOT_WORDS = MF_PAYLOAD / CLIENTS;

  typedef struct packed {
    logic [PTR_BITS-1:0] wp;
    logic                active;
    logic [13:0]         cm;
    logic [13:0]         d;
    logic [13:0]         acc;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // Per-client flop state read beside the context, in the same two steps
  typedef struct packed {
    logic [13:0] cm_next;
    logic        cm_valid;
    logic [6:0]  slots;
    logic        seen;
    logic        context_valid;
  } client_t;

  // --------------------------------------------------------------------------
  // Client tables
  // --------------------------------------------------------------------------

  logic [63:0][6:0]  slots_table;
  logic [63:0][13:0] cm_next_table;
  logic [63:0]       cm_valid;
  logic [63:0]       seen;
  logic [63:0]       context_valid;
  logic              slots_hit;
  logic              cm_hit;
  logic [6:0]        slots_wdata;
  logic [13:0]       cm_wdata;

  assign slots_hit   = reg_addr[11:8] == 4'h9 && 7'(reg_addr[7:2]) < 7'(CLIENTS);
  assign cm_hit      = reg_addr[11:8] == 4'hC && 7'(reg_addr[7:2]) < 7'(CLIENTS);
  assign slots_wdata = rst_n ? reg_wdata : 7'd0;
  assign cm_wdata    = rst_n ? jc_cm : 14'd0;

  // One gated clock per entry; reset opens the gates and loads zeros
  for (genvar client = 0; client < 64; client++) begin : g_client
    if (client < CLIENTS) begin : g_used
      logic        slots_clk;
      logic        cm_clk;
      logic [6:0]  slots_value;
      logic [13:0] cm_value;

      tsi_clock_gate u_slots_gate (
        .clk     (clk),
        .enable  ((reg_wr && slots_hit && reg_addr[7:2] == 6'(client)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (slots_clk)
      );

      tsi_clock_gate u_cm_gate (
        .clk     (clk),
        .enable  ((jc_write && jc_client == 6'(client)) || !rst_n),
        .scan_en (scan_en),
        .gclk    (cm_clk)
      );

      always_ff @(posedge slots_clk) begin
        slots_value <= slots_wdata;
      end

      always_ff @(posedge cm_clk) begin
        cm_value <= cm_wdata;
      end

      assign slots_table[client]   = slots_value;
      assign cm_next_table[client] = cm_value;
    end else begin : g_unused
      assign slots_table[client]   = 7'd0;
      assign cm_next_table[client] = 14'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'd0;
    if (slots_hit) begin
      reg_rdata[6:0] = slots_table[reg_addr[7:2]];
    end
    if (cm_hit) begin
      reg_rdata[14:0] = {cm_valid[reg_addr[7:2]], cm_next_table[reg_addr[7:2]]};
    end
  end

  // --------------------------------------------------------------------------
  // Context memory
  // --------------------------------------------------------------------------

  logic                   x_valid;
  logic                   x_commit;
  logic [CLIENT_BITS-1:0] x_client;
  context_t               x_context;
  logic [63:0]            read_data;
  logic [63-CONTEXT_BITS:0] unused_read_bits;

  // A result is written back only while the bank writer takes its word.
  // Words caught in the pipeline when the ingress stops are dropped there,
  // and a pointer step kept for them would leave stale words in the region.
  assign x_commit = x_valid & running;

  // Written straight from the loop result; a read on the same edge as the
  // write returns an undefined word, so that case is always forwarded.
  tsi_ram_64x64 u_context (
    .wclk  (clk),
    .wen   (x_commit),
    .waddr (x_client),
    .wdata ({(64 - CONTEXT_BITS)'(0), x_context}),
    .rclk  (clk),
    .ren   (slot_valid),
    .raddr (slot_client),
    .rdata (read_data)
  );

  assign unused_read_bits = read_data[63:CONTEXT_BITS];

  // --------------------------------------------------------------------------
  // Flop state
  // --------------------------------------------------------------------------

  // seen marks the clients already loaded in this multiframe. It replaces an
  // epoch bit, which would miss the reload of a client that left the calendar
  // for an even number of multiframes.
  always_ff @(posedge clk) begin
    if (!rst_n || mf_start) begin
      seen <= '0;
    end else if (x_commit) begin
      seen[x_client] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (x_commit) begin
      context_valid[x_client] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mf_aligned) begin
      cm_valid <= '0;
    end else if (jc_write) begin
      cm_valid[jc_client] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: context read
  // --------------------------------------------------------------------------

  logic [63:0][23:0]      client_state;
  logic                   r1_valid;
  logic [CLIENT_BITS-1:0] r1_client;
  logic [1:0][23:0]       r1_half;
  logic [WORD_BITS-1:0]   r1_word;
  logic                   stage1_clk;

  always_comb begin
    for (int client = 0; client < 64; client++) begin
      client_state[client] = client < CLIENTS ? {cm_next_table[client], cm_valid[client], slots_table[client],
                                                 seen[client], context_valid[client]} : 24'd0;
    end
  end

  tsi_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= slot_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    r1_client  <= slot_client;
    r1_half[0] <= client_state[{1'b0, slot_client[4:0]}];
    r1_half[1] <= client_state[{1'b1, slot_client[4:0]}];
    r1_word    <= slot_word;
  end

  // --------------------------------------------------------------------------
  // Stage 2: forwarding decode and reload values
  // --------------------------------------------------------------------------

  client_t                r1_state;
  context_t               memory_context;
  logic                   hit_loop;
  logic                   hit_x;
  logic                   hit_x2;
  logic                   x2_valid;
  logic [CLIENT_BITS-1:0] x2_client;
  context_t               x2_context;
  logic                   r2_valid;
  logic [CLIENT_BITS-1:0] r2_client;
  logic [13:0]            server_words;

  assign r1_state       = r1_half[r1_client[5]];
  assign memory_context = r1_state.context_valid ? read_data[CONTEXT_BITS-1:0] : '0;
  assign hit_loop       = r2_valid && r2_client == r1_client;
  assign hit_x          = x_valid && x_client == r1_client;
  assign hit_x2         = x2_valid && x2_client == r1_client;
  assign server_words   = 14'(r1_state.slots * SLOT_WORDS);

  logic                 r2_first;
  logic                 r2_forward;
  context_t             r2_context;
  logic [13:0]          r2_cm_next;
  logic [13:0]          r2_server_words;
  logic                 r2_cm_valid;
  logic [WORD_BITS-1:0] r2_word;
  logic                 stage2_clk;

  tsi_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (r1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  // Results two and three cycles old are final, so they are merged here and
  // only the result of the previous cycle is left for the loop's own mux.
  always_ff @(posedge stage2_clk) begin
    r2_client       <= r1_client;
    r2_forward      <= hit_loop;
    r2_first        <= !(r1_state.seen || hit_loop || hit_x || hit_x2);
    r2_context      <= hit_x ? x_context : hit_x2 ? x2_context : memory_context;
    r2_cm_next      <= r1_state.cm_next;
    r2_server_words <= server_words;
    r2_cm_valid     <= r1_state.cm_valid;
    r2_word         <= r1_word;
  end

  // --------------------------------------------------------------------------
  // Stage 3: sigma-delta loop
  // --------------------------------------------------------------------------

  typedef struct packed {
    context_t next;
    logic     data;
  } step_t;

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] wp, input logic [8:0] last);
    return wp[8:0] == last ? {!wp[9], 9'd0} : {wp[9], wp[8:0] + 9'd1};
  endfunction

  function automatic step_t step(input context_t state, input logic [8:0] last);
    step_t result;
    logic  enough;
    enough          = state.acc >= state.d;
    result.next     = state;
    result.data     = state.active & enough;
    result.next.acc = enough ? state.acc - state.d : state.acc + state.cm;

    if (result.data) begin
      result.next.wp = advance(state.wp, last);
    end
    return result;
  endfunction

  // The step is built twice, once on the previous result and once on the
  // staged context, and the forwarding select comes last. This keeps the
  // select's fanout tree out of the loop path.
  step_t       forwarded_step;
  step_t       staged_step;
  step_t       first_step;
  step_t       next_step;
  logic [14:0] first_d;
  logic        first_data;

  assign forwarded_step = step(x_context, region_last);
  assign staged_step    = step(r2_context, region_last);

  // Reload values do not depend on the forwarded context, so the subtraction
  // sits beside the loop. A received Cm above P would wrap D, and the client
  // then takes no data in that multiframe.
  assign first_d    = {1'b0, r2_server_words} - {1'b0, r2_cm_next};
  assign first_data = r2_cm_valid & (r2_server_words == r2_cm_next);

  always_comb begin
    first_step.data        = first_data;
    first_step.next.acc    = first_data ? 14'd0 : r2_cm_next;
    first_step.next.d      = first_d[13:0];
    first_step.next.cm     = r2_cm_next;
    first_step.next.active = r2_cm_valid & !first_d[14];
    first_step.next.wp     = first_data ? advance(r2_context.wp, region_last) : r2_context.wp;
  end

  assign next_step = r2_forward ? forwarded_step : r2_first ? first_step : staged_step;

  logic                 x_data;
  logic [8:0]           x_offset;
  logic [WORD_BITS-1:0] x_word;
  logic                 stage3_clk;

  tsi_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (r2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= r2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    x_client  <= r2_client;
    x_data    <= next_step.data;
    x_offset  <= r2_forward ? x_context.wp[8:0] : r2_context.wp[8:0];
    x_context <= next_step.next;
    x_word    <= r2_word;
  end

  // --------------------------------------------------------------------------
  // Write-back copy
  // --------------------------------------------------------------------------

  logic stage4_clk;

  tsi_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (x_valid),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x_valid;
    end
  end

  always_ff @(posedge stage4_clk) begin
    x2_client  <= x_client;
    x2_context <= x_context;
  end

  // --------------------------------------------------------------------------
  // Bank write request
  // --------------------------------------------------------------------------

  assign data_valid  = x_valid & x_data;
  assign data_client = x_client;
  assign data_offset = x_offset;
  assign data_wptr   = x_context.wp;
  assign data_word   = x_word;

endmodule
