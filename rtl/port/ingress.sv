// ============================================================================
// ingress.sv: ingress core path from blocks to bank writes
// ============================================================================

module ingress
  import tsi_pkg::*;
#(
  parameter int CLIENTS = tsi_pkg::PORT_CLIENTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         rx_valid,
  input  logic [127:0] rx_word,
  input  logic         rx_sof,
  input  logic         rx_locked,
  input  logic         reg_wr,
  input  logic         reg_rd,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         bw_valid,
  output logic [5:0]   bw_client,
  output logic [8:0]   bw_addr,
  output logic [9:0]   bw_wptr,
  output logic [127:0] bw_data,
  output logic         bw_down,
  output logic         mf_aligned,
  output logic         ingress_page,
  output logic         cm_crc_event,
  output logic         cnd_crc_event
);

  // --------------------------------------------------------------------------
  // Descrambler
  // --------------------------------------------------------------------------

  logic                 block_valid;
  logic [WORD_BITS-1:0] block_word;
  logic [1:0]           block_row;
  logic                 block_overhead;
  logic                 block_payload;
  logic                 block_locked;

  descrambler u_descrambler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_word        (rx_word),
    .rx_sof         (rx_sof),
    .rx_locked      (rx_locked),
    .block_valid    (block_valid),
    .block_word     (block_word),
    .block_row      (block_row),
    .block_overhead (block_overhead),
    .block_payload  (block_payload),
    .block_locked   (block_locked)
  );

  // --------------------------------------------------------------------------
  // Framer
  // --------------------------------------------------------------------------

  logic                   payload_valid;
  logic [CLIENT_BITS-1:0] payload_subslot;
  logic                   mf_start;
  logic                   running;
  logic                   jc_write;
  logic [CLIENT_BITS-1:0] jc_client;
  logic [13:0]            jc_cm;

  ingress_framer #(
    .CLIENTS (CLIENTS)
  ) u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .block_valid     (block_valid),
    .block_mfas      (block_word[95:88]),
    .block_next_page (block_word[84]),
    .block_record    (block_word[83:49]),
    .block_row       (block_row),
    .block_overhead  (block_overhead),
    .block_payload   (block_payload),
    .block_locked    (block_locked),
    .payload_valid   (payload_valid),
    .payload_subslot (payload_subslot),
    .payload_page    (ingress_page),
    .mf_start        (mf_start),
    .mf_aligned      (mf_aligned),
    .running         (running),
    .jc_write        (jc_write),
    .jc_client       (jc_client),
    .jc_cm           (jc_cm),
    .cm_crc_event    (cm_crc_event),
    .cnd_crc_event   (cnd_crc_event)
  );

  // --------------------------------------------------------------------------
  // Calendar
  // --------------------------------------------------------------------------

  logic                   slot_valid;
  logic [CLIENT_BITS-1:0] slot_client;
  logic [WORD_BITS-1:0]   slot_word;
  logic [31:0]            calendar_rdata;

  ingress_calendar #(
    .CLIENTS (CLIENTS)
  ) u_calendar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .payload_valid   (payload_valid),
    .payload_subslot (payload_subslot),
    .payload_page    (ingress_page),
    .payload_word    (block_word),
    .slot_valid      (slot_valid),
    .slot_client     (slot_client),
    .slot_word       (slot_word),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr[11:2]),
    .reg_wdata       (reg_wdata[6:0]),
    .reg_rdata       (calendar_rdata)
  );

  // --------------------------------------------------------------------------
  // Demapper
  // --------------------------------------------------------------------------

  logic [8:0]             region_last;
  logic                   data_valid;
  logic [CLIENT_BITS-1:0] data_client;
  logic [8:0]             data_offset;
  logic [PTR_BITS-1:0]    data_wptr;
  logic [WORD_BITS-1:0]   data_word;
  logic [31:0]            demapper_rdata;

  demapper #(
    .CLIENTS (CLIENTS)
  ) u_demapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_valid  (slot_valid),
    .slot_client (slot_client),
    .slot_word   (slot_word),
    .mf_start    (mf_start),
    .mf_aligned  (mf_aligned),
    .running     (running),
    .jc_write    (jc_write),
    .jc_client   (jc_client),
    .jc_cm       (jc_cm),
    .region_last (region_last),
    .data_valid  (data_valid),
    .data_client (data_client),
    .data_offset (data_offset),
    .data_wptr   (data_wptr),
    .data_word   (data_word),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr[11:2]),
    .reg_wdata   (reg_wdata[6:0]),
    .reg_rdata   (demapper_rdata)
  );

  // --------------------------------------------------------------------------
  // Bank writer
  // --------------------------------------------------------------------------

  logic [31:0] region_rdata;

  bank_writer #(
    .CLIENTS (CLIENTS)
  ) u_bank_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .running       (running),
    .lookup_valid  (slot_valid),
    .lookup_client (slot_client),
    .region_last   (region_last),
    .data_valid    (data_valid),
    .data_client   (data_client),
    .data_offset   (data_offset),
    .data_wptr     (data_wptr),
    .data_word     (data_word),
    .bw_valid      (bw_valid),
    .bw_client     (bw_client),
    .bw_addr       (bw_addr),
    .bw_wptr       (bw_wptr),
    .bw_data       (bw_data),
    .bw_down       (bw_down),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr[11:2]),
    .reg_wdata     ({reg_wdata[24:16], reg_wdata[8:0]}),
    .reg_rdata     (region_rdata)
  );

  // --------------------------------------------------------------------------
  // Register read data
  // --------------------------------------------------------------------------

  logic [15:0] unused_register_bits;

  assign unused_register_bits = {reg_addr[1:0], reg_wdata[31:25], reg_wdata[15:9]};

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_rd) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= calendar_rdata | demapper_rdata | region_rdata;
    end
  end

endmodule
