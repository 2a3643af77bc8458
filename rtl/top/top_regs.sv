// ============================================================================
// top_regs.sv: top register file on ctl_clk
// ============================================================================

module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic [15:0] pace_num,
  output logic [15:0] pace_den,
  output logic [2:0]  trim_port,
  output logic        trim_enable,
  output logic [6:0]  trim_target,
  output logic        page_arm_toggle,
  output logic        page_arm_value,

  input  logic        eg_page,
  input  logic        eg_next_page,
  input  logic        page_armed,
  input  logic [31:0] conflict_count,
  input  logic [7:0]  port_irq,
  input  logic [2:0]  trim_port_used,
  input  logic        trim_held,
  input  logic [4:0]  trim,

  output logic        irq
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_PACE_NUM    = 8'h04;
  localparam logic [7:0]  ADDR_PACE_DEN    = 8'h08;
  localparam logic [7:0]  ADDR_TRIM        = 8'h0C;
  localparam logic [7:0]  ADDR_PAGE        = 8'h10;
  localparam logic [7:0]  ADDR_CONFLICTS   = 8'h14;
  localparam logic [7:0]  ADDR_IRQ_STATUS  = 8'h18;
  localparam logic [7:0]  ADDR_IRQ_ENABLE  = 8'h1C;
  localparam logic [7:0]  ADDR_TRIM_STATUS = 8'h20;

  localparam logic [31:0] ID_VALUE         = 32'h7451_7000;
  localparam logic [6:0]  TRIM_TARGET_RESET = 7'd32;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Read by core_clk logic as static values. ctl_clk is core_clk divided by
  // two and phase aligned, so these paths are timed as synchronous.
  logic [7:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_num    <= tsi_pkg::PACE_NUM_RESET;
      pace_den    <= tsi_pkg::PACE_DEN_RESET;
      trim_port   <= '0;
      trim_enable <= 1'b1;
      trim_target <= TRIM_TARGET_RESET;
      irq_enable  <= '0;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_PACE_NUM:   pace_num    <= reg_wdata[15:0];
        ADDR_PACE_DEN:   pace_den    <= reg_wdata[15:0];
        ADDR_IRQ_ENABLE: irq_enable  <= reg_wdata[7:0];
        ADDR_TRIM: begin
          trim_port   <= reg_wdata[2:0];
          trim_enable <= reg_wdata[8];
          trim_target <= reg_wdata[22:16];
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Page arm and conflict count
  // ==========================================================================

  // Reset with the core side as well, so that a core reset alone cannot leave
  // a stale arm toggle or count base behind. The count is sampled first to
  // give the subtraction a whole ctl_clk cycle.
  logic [31:0] conflict_sample;
  logic [31:0] conflict_base;
  logic [31:0] conflicts;

  assign conflicts = conflict_sample - conflict_base;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      page_arm_toggle <= 1'b0;
      page_arm_value  <= 1'b0;
      conflict_sample <= '0;
      conflict_base   <= '0;
    end else begin
      conflict_sample <= conflict_count;
      if (reg_wr && reg_addr == ADDR_PAGE && reg_wdata[31]) begin
        page_arm_toggle <= !page_arm_toggle;
        page_arm_value  <= reg_wdata[0];
      end
      if (reg_rd && reg_addr == ADDR_CONFLICTS) begin
        conflict_base <= conflict_sample;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      ADDR_ID:          reg_rdata = ID_VALUE;
      ADDR_PACE_NUM:    reg_rdata = {16'd0, pace_num};
      ADDR_PACE_DEN:    reg_rdata = {16'd0, pace_den};
      ADDR_TRIM:        reg_rdata = {9'd0, trim_target, 7'd0, trim_enable, 5'd0, trim_port};
      ADDR_PAGE:        reg_rdata = {page_armed, 29'd0, eg_next_page, eg_page};
      ADDR_CONFLICTS:   reg_rdata = conflicts;
      ADDR_IRQ_STATUS:  reg_rdata = {24'd0, port_irq};
      ADDR_IRQ_ENABLE:  reg_rdata = {24'd0, irq_enable};
      ADDR_TRIM_STATUS: reg_rdata = {15'd0, trim, 3'd0, trim_held, 5'd0, trim_port_used};
      default:          reg_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(port_irq & irq_enable);
    end
  end

endmodule
