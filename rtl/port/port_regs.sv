// ============================================================================
// port_regs.sv: port register file and config bus slave
// ============================================================================

module port_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         irq,

  output logic         reg_wr,
  output logic         reg_rd,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  ingress_rdata,
  input  logic [31:0]  egress_rdata,

  output logic         ingress_enable,
  output logic         egress_enable,

  input  logic [3:0]   lane_in_frame,
  input  logic         rx_locked,
  input  logic         mf_aligned,
  input  logic         ingress_page,
  input  logic         eg_tx_run,

  input  logic         lof_event,
  input  logic         cm_crc_event,
  input  logic         cnd_crc_event,
  input  logic         replace_event,
  input  logic         conflict_event,
  input  logic         overflow_event,
  input  logic         tx_error_event
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS   = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE   = 8'h10;
  localparam logic [7:0] ADDR_CNT_CM_CRC   = 8'h14;
  localparam logic [7:0] ADDR_CNT_CND_CRC  = 8'h18;
  localparam logic [7:0] ADDR_CNT_LOF      = 8'h1C;
  localparam logic [7:0] ADDR_CNT_REPLACE  = 8'h20;
  localparam logic [7:0] ADDR_CNT_CONFLICT = 8'h24;
  localparam logic [7:0] ADDR_CNT_OVERFLOW = 8'h28;

  localparam logic [31:0] PORT_ID          = 32'h7451_0001;
  localparam int          COUNTERS         = 6;

  // ==========================================================================
  // Internal bus, cycle 1 after the pins
  // ==========================================================================

  logic        own;
  logic        own_write;
  logic        own_read;
  logic [7:0]  offset;

  assign reg_wr    = cfg_req & cfg_we;
  assign reg_rd    = cfg_req & ~cfg_we;
  assign reg_addr  = cfg_addr;
  assign reg_wdata = cfg_wdata;

  assign own       = cfg_addr[11:8] == 4'h0;
  assign own_write = reg_wr & own;
  assign own_read  = reg_rd & own;
  assign offset    = {cfg_addr[7:2], 2'b00};

  // ==========================================================================
  // Control and interrupts
  // ==========================================================================

  logic [1:0]  control;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;

  assign irq_set = {tx_error_event, overflow_event, cm_crc_event, lof_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control    <= 2'b11;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq        <= 1'b0;
    end else begin
      if (own_write & (offset == ADDR_CTRL)) begin
        control <= cfg_wdata[1:0];
      end

      if (own_write & (offset == ADDR_IRQ_ENABLE)) begin
        irq_enable <= cfg_wdata[3:0];
      end

      // A new event wins over a clear in the same cycle
      if (own_write & (offset == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~cfg_wdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  assign ingress_enable = control[0];
  assign egress_enable  = control[1];

  // ==========================================================================
  // Event counters, saturating, clear on read
  // ==========================================================================

  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0][7:0]   count_offset;
  logic [COUNTERS-1:0][15:0]  count;

  assign count_event  = {overflow_event, conflict_event, replace_event, lof_event, cnd_crc_event, cm_crc_event};
  assign count_offset = {ADDR_CNT_OVERFLOW, ADDR_CNT_CONFLICT, ADDR_CNT_REPLACE,
                         ADDR_CNT_LOF, ADDR_CNT_CND_CRC, ADDR_CNT_CM_CRC};

  // An event in the cycle of the read is kept for the next read
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        count[i] <= 16'd0;
      end else if (own_read & (offset == count_offset[i])) begin
        count[i] <= {15'd0, count_event[i]};
      end else if (count_event[i] & (count[i] != 16'hFFFF)) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] own_value;
  logic [31:0] own_rdata;
  logic        read_pending;
  logic        ack_pending;

  always_comb begin
    own_value = 32'd0;
    case (offset)
      ADDR_ID:         own_value = PORT_ID;
      ADDR_CTRL:       own_value = {30'd0, control};
      ADDR_STATUS:     own_value = {24'd0, eg_tx_run, ingress_page, mf_aligned, rx_locked, lane_in_frame};
      ADDR_IRQ_STATUS: own_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: own_value = {28'd0, irq_enable};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (offset == count_offset[i]) begin
            own_value = {16'd0, count[i]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_rdata    <= 32'd0;
      read_pending <= 1'b0;
      ack_pending  <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_rdata    <= 32'd0;
    end else begin
      own_rdata    <= own_read ? own_value : 32'd0;
      read_pending <= reg_rd;
      ack_pending  <= cfg_req;
      cfg_ack      <= ack_pending;
      cfg_rdata    <= read_pending ? (own_rdata | ingress_rdata | egress_rdata) : 32'd0;
    end
  end

endmodule
