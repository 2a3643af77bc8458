// ============================================================================
// egress.sv: egress calendar, mapper, framer and scrambler
// ============================================================================

module egress #(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          enable,

  input  logic          eg_slot,
  input  logic          eg_frame,
  input  logic [7:0]    eg_mfas,
  input  logic          eg_page,
  input  logic          eg_next_page,

  output logic          rq_valid,
  output logic          rq_data,
  output logic [2:0]    rq_bank,
  output logic [5:0]    rq_client,
  output logic [8:0]    rq_addr,

  input  logic          rr_valid,
  input  logic          rr_error,
  input  logic          rr_down,
  input  logic [9:0]    rr_wptr,
  input  logic [127:0]  rr_data,

  output logic          tx_valid,
  output logic [127:0]  tx_word,
  output logic          tx_sof,
  output logic [7:0]    tx_mfas,

  input  logic          reg_wr,
  input  logic          reg_rd,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  output logic          replace_event,
  output logic          conflict_event,
  output logic          overflow_event
);

  logic [5:0]    calendar_subslot;
  logic          calendar_page;
  logic          slot_payload;
  logic          slot_jc;
  logic [5:0]    slot_record;
  logic          slot_epoch;
  logic          entry_valid;
  logic [2:0]    entry_bank;
  logic [5:0]    entry_source;
  logic [5:0]    entry_client;
  logic          jc_valid;
  logic [13:0]   jc_cm;
  logic [7:0]    jc_cnd;
  logic          word_take;
  logic          scramble_valid;
  logic          scramble_sof;
  logic          scramble_oh;
  logic [127:0]  keystream;
  logic [31:0]   calendar_rdata;
  logic [31:0]   mapper_rdata;

  egress_framer #(
    .CLIENTS (CLIENTS)
  ) u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .eg_slot          (eg_slot),
    .eg_frame         (eg_frame),
    .eg_mfas          (eg_mfas),
    .eg_page          (eg_page),
    .eg_next_page     (eg_next_page),
    .calendar_subslot (calendar_subslot),
    .calendar_page    (calendar_page),
    .slot_payload     (slot_payload),
    .slot_jc          (slot_jc),
    .slot_record      (slot_record),
    .slot_epoch       (slot_epoch),
    .jc_valid         (jc_valid),
    .jc_cm            (jc_cm),
    .jc_cnd           (jc_cnd),
    .scramble_valid   (scramble_valid),
    .scramble_sof     (scramble_sof),
    .scramble_oh      (scramble_oh),
    .keystream        (keystream),
    .word_take        (word_take),
    .rr_data          (rr_data),
    .tx_valid         (tx_valid),
    .tx_word          (tx_word),
    .tx_sof           (tx_sof),
    .tx_mfas          (tx_mfas)
  );

  egress_calendar #(
    .CLIENTS (CLIENTS)
  ) u_calendar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .subslot      (calendar_subslot),
    .page         (calendar_page),
    .entry_valid  (entry_valid),
    .entry_bank   (entry_bank),
    .entry_source (entry_source),
    .entry_client (entry_client),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (calendar_rdata)
  );

  mapper #(
    .CLIENTS (CLIENTS)
  ) u_mapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .slot_payload   (slot_payload),
    .slot_jc        (slot_jc),
    .slot_record    (slot_record),
    .slot_epoch     (slot_epoch),
    .entry_valid    (entry_valid),
    .entry_bank     (entry_bank),
    .entry_source   (entry_source),
    .entry_client   (entry_client),
    .rq_valid       (rq_valid),
    .rq_data        (rq_data),
    .rq_bank        (rq_bank),
    .rq_client      (rq_client),
    .rq_addr        (rq_addr),
    .rr_valid       (rr_valid),
    .rr_error       (rr_error),
    .rr_down        (rr_down),
    .rr_wptr        (rr_wptr),
    .word_take      (word_take),
    .jc_valid       (jc_valid),
    .jc_cm          (jc_cm),
    .jc_cnd         (jc_cnd),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (mapper_rdata),
    .replace_event  (replace_event),
    .conflict_event (conflict_event),
    .overflow_event (overflow_event)
  );

  scrambler u_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (scramble_valid),
    .sof       (scramble_sof),
    .oh        (scramble_oh),
    .keystream (keystream)
  );

  // Each unit answers zero outside its own addresses
  assign reg_rdata = calendar_rdata | mapper_rdata;

endmodule
