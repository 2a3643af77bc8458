// ============================================================================
// ingress_framer.sv: multiframe alignment, JC records and page
// ============================================================================

module ingress_framer
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   block_valid,
  input  logic [7:0]             block_mfas,
  input  logic                   block_next_page,
  input  logic [83:49]           block_record,
  input  logic [1:0]             block_row,
  input  logic                   block_overhead,
  input  logic                   block_payload,
  input  logic                   block_locked,
  output logic                   payload_valid,
  output logic [CLIENT_BITS-1:0] payload_subslot,
  output logic                   payload_page,
  output logic                   mf_start,
  output logic                   mf_aligned,
  output logic                   running,
  output logic                   jc_write,
  output logic [CLIENT_BITS-1:0] jc_client,
  output logic [13:0]            jc_cm,
  output logic                   cm_crc_event,
  output logic                   cnd_crc_event
);

  localparam logic [CLIENT_BITS-1:0] LAST_SUBSLOT = CLIENT_BITS'(CLIENTS - 1);

  // --------------------------------------------------------------------------
  // Overhead fields
  // --------------------------------------------------------------------------

  logic        overhead;
  logic        first_overhead;
  logic [7:0]  received_mfas;
  logic        next_page_bit;
  logic [13:0] record_cm;
  logic [7:0]  record_crc8;
  logic [7:0]  record_cnd;
  logic [4:0]  record_crc5;

  assign overhead       = block_valid & block_overhead;
  assign first_overhead = overhead & (block_row == 2'd0);
  assign received_mfas  = block_mfas;
  assign next_page_bit  = block_next_page;
  assign record_cm      = block_record[83:70];
  assign record_crc8    = block_record[69:62];
  assign record_cnd     = block_record[61:54];
  assign record_crc5    = block_record[53:49];

  // --------------------------------------------------------------------------
  // MFAS sequence
  // --------------------------------------------------------------------------

  // Sync is taken on two frames in a row with consecutive MFAS and lost on two
  // consecutive mismatches. In sync the frame number runs on its own, so a
  // single corrupted MFAS neither moves the multiframe nor drops the sync.
  logic       sync;
  logic       miss;
  logic       have_previous;
  logic [7:0] previous_mfas;
  logic [7:0] expected_mfas;
  logic [3:0] frame_in_mf;
  logic       sync_next;
  logic       miss_next;
  logic [7:0] frame_mfas;
  logic       start_now;

  always_comb begin
    sync_next  = sync;
    miss_next  = miss;
    frame_mfas = sync ? expected_mfas : received_mfas;
    if (sync) begin
      if (received_mfas == expected_mfas) begin
        miss_next = 1'b0;
      end else if (miss) begin
        sync_next = 1'b0;
      end else begin
        miss_next = 1'b1;
      end
    end else if (have_previous && received_mfas == previous_mfas + 8'd1) begin
      sync_next = 1'b1;
      miss_next = 1'b0;
    end
  end

  assign start_now = first_overhead & sync_next & (frame_mfas[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !block_locked) begin
      sync          <= 1'b0;
      miss          <= 1'b0;
      have_previous <= 1'b0;
      previous_mfas <= 8'd0;
      expected_mfas <= 8'd0;
      frame_in_mf   <= 4'd0;
    end else if (first_overhead) begin
      sync          <= sync_next;
      miss          <= miss_next;
      have_previous <= 1'b1;
      previous_mfas <= received_mfas;
      expected_mfas <= frame_mfas + 8'd1;
      frame_in_mf   <= frame_mfas[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Alignment state
  // --------------------------------------------------------------------------

  logic aligned_now;

  always_comb begin
    aligned_now = mf_aligned;
    if (first_overhead && !sync_next) begin
      aligned_now = 1'b0;
    end else if (start_now) begin
      aligned_now = 1'b1;
    end
  end

  // Demapping starts only at a multiframe start, so that every client begins
  // its GMP period with acc = 0.
  always_ff @(posedge clk) begin
    if (!rst_n || !block_locked) begin
      mf_aligned <= 1'b0;
      running    <= 1'b0;
    end else begin
      mf_aligned <= aligned_now;
      if (!aligned_now || !enable) begin
        running <= 1'b0;
      end else if (start_now) begin
        running <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_start <= 1'b0;
    end else begin
      mf_start <= start_now;
    end
  end

  // --------------------------------------------------------------------------
  // Sub-slot counter
  // --------------------------------------------------------------------------

  assign payload_valid = block_valid & block_payload & running;

  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      payload_subslot <= '0;
    end else if (block_valid && block_payload) begin
      if (payload_subslot == LAST_SUBSLOT) begin
        payload_subslot <= '0;
      end else begin
        payload_subslot <= payload_subslot + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Calendar page
  // --------------------------------------------------------------------------

  // A tie of eight keeps the page, so one flipped NP copy never switches it.
  // The vote of a partly seen multiframe is not used.
  logic [4:0] next_page_votes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_page    <= 1'b0;
      next_page_votes <= 5'd0;
    end else if (start_now) begin
      if (mf_aligned && next_page_votes >= 5'd9) begin
        payload_page <= 1'b1;
      end else if (mf_aligned && next_page_votes <= 5'd7) begin
        payload_page <= 1'b0;
      end
      next_page_votes <= {4'd0, next_page_bit};
    end else if (first_overhead) begin
      next_page_votes <= next_page_votes + {4'd0, next_page_bit};
    end
  end

  // --------------------------------------------------------------------------
  // JC record checks
  // --------------------------------------------------------------------------

  function automatic logic [7:0] crc8(input logic [13:0] value);
    logic [7:0] crc;
    crc = 8'd0;
    for (int bit_index = 13; bit_index >= 0; bit_index--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ value[bit_index]) ? CRC8_POLY : 8'd0);
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [7:0] value);
    logic [4:0] crc;
    crc = 5'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ value[bit_index]) ? CRC5_POLY : 5'd0);
    end
    return crc;
  endfunction

  logic [5:0] record_index;
  logic       record_used;
  logic       crc8_good;
  logic       crc5_good;

  assign record_index = {(block_row == 2'd0) ? frame_mfas[3:0] : frame_in_mf, block_row};
  assign record_used  = overhead & aligned_now & (7'(record_index) < 7'(CLIENTS));
  assign crc8_good    = crc8(record_cm) == record_crc8;
  assign crc5_good    = crc5(record_cnd) == record_crc5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_crc_event  <= 1'b0;
      cnd_crc_event <= 1'b0;
    end else begin
      cm_crc_event  <= record_used & !crc8_good;
      cnd_crc_event <= record_used & !crc5_good;
    end
  end

  // --------------------------------------------------------------------------
  // JC commit
  // --------------------------------------------------------------------------

  // A good record is held until the next overhead word before it is written.
  // Record 0 arrives ahead of the first words of its own multiframe, and
  // client 0 must still load the Cm of the previous record there.
  logic                   pending;
  logic [CLIENT_BITS-1:0] pending_client;
  logic [13:0]            pending_cm;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_locked) begin
      pending  <= 1'b0;
      jc_write <= 1'b0;
    end else if (overhead) begin
      pending  <= record_used & crc8_good;
      jc_write <= pending & aligned_now;
    end else begin
      jc_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overhead) begin
      pending_client <= record_index;
      pending_cm     <= record_cm;
      jc_client      <= pending_client;
      jc_cm          <= pending_cm;
    end
  end

endmodule
