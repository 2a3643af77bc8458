// ============================================================================
// axi_lite_slave.sv: AXI4-Lite slave, one access at a time
// ============================================================================

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_in_reset,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [2:0]  bridge_port,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    BRIDGE,
    RESPOND
  } state_t;

  // ==========================================================================
  // Channel capture
  // ==========================================================================

  // The ready outputs come straight from flops: the 1.1 ns budgets on both
  // sides of a 2 ns cycle leave no room for a valid-to-ready path.
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_release;
  logic        read_release;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  assign write_release = s_axi_bvalid && s_axi_bready;
  assign read_release  = s_axi_rvalid && s_axi_rready;

  assign aw_full_next = aw_take || (aw_full && !write_release);
  assign w_full_next  = w_take || (w_full && !write_release);
  assign ar_full_next = ar_take || (ar_full && !read_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      ar_full       <= ar_full_next;
      s_axi_awready <= !aw_full_next;
      s_axi_wready  <= !w_full_next;
      s_axi_arready <= !ar_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // Write first when a whole write and a read are both waiting
  logic        serve_write;
  logic        serve_any;
  // The byte offset bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        to_port;
  logic        to_regs;
  logic [1:0]  error;

  assign serve_write = aw_full && w_full;
  assign serve_any   = serve_write || ar_full;
  assign addr        = serve_write ? aw_addr : ar_addr;
  assign to_port     = !addr[15];
  assign to_regs     = (addr[15:8] == 8'h80);

  always_comb begin
    if (core_in_reset) begin
      error = RESP_SLVERR;
    end else if (!to_port && !to_regs) begin
      error = RESP_DECERR;
    end else if (serve_write && w_strb != 4'hF) begin
      error = RESP_SLVERR;
    end else begin
      error = RESP_OKAY;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  state_t      state;
  logic        access_write;
  logic [1:0]  resp;
  logic [31:0] read_word;

  assign reg_wr = (state == REGISTER) && access_write;
  assign reg_rd = (state == REGISTER) && !access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_write <= 1'b0;
      bridge_start <= 1'b0;
      resp         <= RESP_OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      bridge_start <= 1'b0;
      case (state)
        IDLE: begin
          if (serve_any) begin
            access_write <= serve_write;
            if (error != RESP_OKAY) begin
              resp         <= error;
              s_axi_bvalid <= serve_write;
              s_axi_rvalid <= !serve_write;
              state        <= RESPOND;
            end else if (to_regs) begin
              state <= REGISTER;
            end else begin
              bridge_start <= 1'b1;
              state        <= BRIDGE;
            end
          end
        end

        REGISTER: begin
          resp         <= RESP_OKAY;
          s_axi_bvalid <= access_write;
          s_axi_rvalid <= !access_write;
          state        <= RESPOND;
        end

        BRIDGE: begin
          if (core_in_reset) begin
            resp         <= RESP_SLVERR;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= !access_write;
            state        <= RESPOND;
          end else if (bridge_done) begin
            resp         <= RESP_OKAY;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= !access_write;
            state        <= RESPOND;
          end
        end

        RESPOND: begin
          if (write_release || read_release) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Request and read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == IDLE && serve_any) begin
      bridge_write <= serve_write;
      bridge_port  <= addr[14:12];
      bridge_addr  <= {addr[11:2], 2'b00};
      bridge_wdata <= w_data;
      reg_addr     <= {addr[7:2], 2'b00};
      reg_wdata    <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (state == IDLE) begin
      read_word <= '0;
    end else if (state == REGISTER) begin
      read_word <= reg_rdata;
    end else if (state == BRIDGE && bridge_done && !core_in_reset) begin
      read_word <= bridge_rdata;
    end
  end

  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;
  assign s_axi_rdata = read_word;

endmodule
