// ============================================================================
// egress_framer.sv: egress frame counters and overhead insertion
// ============================================================================

module egress_framer
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          eg_slot,
  input  logic          eg_frame,
  input  logic [7:0]    eg_mfas,
  input  logic          eg_page,
  input  logic          eg_next_page,

  output logic [5:0]    calendar_subslot,
  output logic          calendar_page,

  output logic          slot_payload,
  output logic          slot_jc,
  output logic [5:0]    slot_record,
  output logic          slot_epoch,

  input  logic          jc_valid,
  input  logic [13:0]   jc_cm,
  input  logic [7:0]    jc_cnd,

  output logic          scramble_valid,
  output logic          scramble_sof,
  output logic          scramble_oh,
  input  logic [127:0]  keystream,

  input  logic          word_take,
  input  logic [127:0]  rr_data,

  output logic          tx_valid,
  output logic [127:0]  tx_word,
  output logic          tx_sof,
  output logic [7:0]    tx_mfas
);

  // ==========================================================================
  // JC record check codes
  // ==========================================================================

  function automatic logic [7:0][13:0] crc8_masks();
    logic [7:0][13:0] crc;
    logic [13:0]      feedback;
    crc = '0;
    for (int i = 13; i >= 0; i--) begin
      feedback    = crc[7];
      feedback[i] = ~feedback[i];
      for (int k = 7; k > 0; k--) begin
        crc[k] = crc[k-1] ^ (CRC8_POLY[k] ? feedback : 14'd0);
      end
      crc[0] = CRC8_POLY[0] ? feedback : 14'd0;
    end
    return crc;
  endfunction

  function automatic logic [4:0][7:0] crc5_masks();
    logic [4:0][7:0] crc;
    logic [7:0]      feedback;
    crc = '0;
    for (int i = 7; i >= 0; i--) begin
      feedback    = crc[4];
      feedback[i] = ~feedback[i];
      for (int k = 4; k > 0; k--) begin
        crc[k] = crc[k-1] ^ (CRC5_POLY[k] ? feedback : 8'd0);
      end
      crc[0] = CRC5_POLY[0] ? feedback : 8'd0;
    end
    return crc;
  endfunction

  localparam logic [7:0][13:0] CRC8_MASK = crc8_masks();
  localparam logic [4:0][7:0]  CRC5_MASK = crc5_masks();

  // ==========================================================================
  // Position counters, cycle 0
  // ==========================================================================

  logic         frame_seen;
  logic         mf_seen;
  logic [7:0]   word_count;
  logic [1:0]   row_count;
  logic [7:0]   mfas;
  logic         page;
  logic         next_page;
  logic [5:0]   subslot_count;

  logic         mf_start;
  logic [7:0]   word_now;
  logic [1:0]   row_now;
  logic [7:0]   mfas_now;
  logic         page_now;
  logic [5:0]   subslot_now;
  logic         is_oh;
  logic         is_payload;
  logic         is_aligned;
  logic         is_mapped;

  assign mf_start    = eg_frame & (eg_mfas[3:0] == 4'd0);
  assign word_now    = eg_frame ? 8'd0 : word_count;
  assign row_now     = eg_frame ? 2'd0 : row_count;
  assign mfas_now    = eg_frame ? eg_mfas : mfas;
  assign page_now    = mf_start ? eg_page : page;
  assign subslot_now = mf_start ? 6'd0 : subslot_count;
  assign is_oh       = word_now == 8'd0;
  assign is_payload  = ~is_oh & (word_now < 8'(FEC_FIRST_WORD));
  assign is_aligned  = frame_seen | eg_frame;
  assign is_mapped   = mf_seen | mf_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen    <= 1'b0;
      mf_seen       <= 1'b0;
      word_count    <= 8'd0;
      row_count     <= 2'd0;
      mfas          <= 8'd0;
      page          <= 1'b0;
      next_page     <= 1'b0;
      subslot_count <= 6'd0;
    end else if (eg_slot) begin
      frame_seen <= is_aligned;
      mf_seen    <= is_mapped;
      mfas       <= mfas_now;
      page       <= page_now;
      if (eg_frame) begin
        next_page <= eg_next_page;
      end

      if (word_now == 8'(ROW_WORDS - 1)) begin
        word_count <= 8'd0;
        row_count  <= row_now + 2'd1;
      end else begin
        word_count <= word_now + 8'd1;
        row_count  <= row_now;
      end

      if (is_payload) begin
        subslot_count <= (subslot_now == 6'(CLIENTS - 1)) ? 6'd0 : subslot_now + 6'd1;
      end else begin
        subslot_count <= subslot_now;
      end
    end
  end

  // ==========================================================================
  // Slot line, cycles 1 to 11
  // ==========================================================================

  logic         line_valid   [1:11];
  logic         line_sof     [1:11];
  logic         line_oh      [1:11];
  logic [1:0]   line_row     [1:10];
  logic         line_payload [1:3];
  logic         line_jc      [1:3];
  logic [5:0]   line_record  [1:3];
  logic         line_epoch   [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 11; k++) begin
        line_valid[k] <= 1'b0;
      end
      for (int k = 1; k <= 3; k++) begin
        line_payload[k] <= 1'b0;
        line_jc[k]      <= 1'b0;
      end
    end else begin
      line_valid[1]   <= eg_slot & is_aligned;
      line_payload[1] <= eg_slot & is_mapped & is_payload;
      line_jc[1]      <= eg_slot & is_mapped & is_oh & ({1'b0, mfas_now[3:0], row_now} < 7'(CLIENTS));
      for (int k = 2; k <= 11; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
      for (int k = 2; k <= 3; k++) begin
        line_payload[k] <= line_payload[k-1];
        line_jc[k]      <= line_jc[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_sof[1]      <= eg_frame;
    line_oh[1]       <= is_oh;
    line_row[1]      <= row_now;
    line_record[1]   <= {mfas_now[3:0], row_now};
    line_epoch[1]    <= mfas_now[4];
    calendar_subslot <= subslot_now;
    calendar_page    <= page_now;
    for (int k = 2; k <= 11; k++) begin
      line_sof[k] <= line_sof[k-1];
      line_oh[k]  <= line_oh[k-1];
    end
    for (int k = 2; k <= 10; k++) begin
      line_row[k] <= line_row[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      line_record[k] <= line_record[k-1];
      line_epoch[k]  <= line_epoch[k-1];
    end
  end

  assign slot_payload   = line_payload[3];
  assign slot_jc        = line_jc[3];
  assign slot_record    = line_record[3];
  assign slot_epoch     = line_epoch[3];
  assign scramble_valid = line_valid[10];
  assign scramble_sof   = line_sof[10];
  assign scramble_oh    = line_oh[10];

  // ==========================================================================
  // Overhead word, cycles 9 and 10
  // ==========================================================================

  logic [13:0]  record_cm;
  logic [7:0]   record_crc8;
  logic [7:0]   record_cnd;
  logic [4:0]   record_crc5;
  logic [13:0]  cm_code;
  logic [7:0]   cnd_code;

  assign cm_code  = jc_valid ? jc_cm : 14'd0;
  assign cnd_code = jc_valid ? jc_cnd : 8'd0;

  always_ff @(posedge clk) begin
    record_cm  <= cm_code;
    record_cnd <= cnd_code;
    for (int k = 0; k < 8; k++) begin
      record_crc8[k] <= ^(cm_code & CRC8_MASK[k]);
    end
    for (int k = 0; k < 5; k++) begin
      record_crc5[k] <= ^(cnd_code & CRC5_MASK[k]);
    end
  end

  // The per-frame fields are read from the head counters: the line is far
  // shorter than the gap between the last overhead word of a frame and the
  // next frame start, so they still hold this frame's values here
  logic         oh_active;
  logic [46:0]  oh_fields;
  logic         row_zero;

  assign row_zero = line_row[10] == 2'd0;

  always_ff @(posedge clk) begin
    oh_active <= line_valid[10] & line_oh[10];
    oh_fields <= {mfas, line_row[10], page & row_zero, next_page & row_zero,
                  record_cm, record_crc8, record_cnd, record_crc5};
  end

  // ==========================================================================
  // Output word, cycle 11
  // ==========================================================================

  logic [127:0] oh_word;
  logic [127:0] data_word;

  assign oh_word   = oh_active ? {FAS, oh_fields, 49'd0} : 128'd0;
  assign data_word = word_take ? rr_data : 128'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sof   <= 1'b0;
    end else begin
      tx_valid <= line_valid[11];
      tx_sof   <= line_valid[11] & line_sof[11];
    end
  end

  always_ff @(posedge clk) begin
    tx_word <= (data_word | oh_word) ^ keystream;
    tx_mfas <= mfas;
  end

endmodule
