// ============================================================================
// request_crossbar.sv: bank arbitration of egress read requests
// ============================================================================

module request_crossbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count_rst_n,

  input  logic [7:0]           rq_valid,
  input  logic [7:0]           rq_data,
  input  logic [7:0][2:0]      rq_bank,
  input  logic [7:0][5:0]      rq_client,
  input  logic [7:0][8:0]      rq_addr,

  output logic [7:0]           read_valid,
  output logic [7:0]           read_data,
  output logic [7:0][5:0]      read_client,
  output logic [7:0][8:0]      read_addr,

  output logic [7:0]           column_valid,
  output logic [7:0]           column_error,
  output logic [7:0][7:0]      column_select,

  output logic [31:0]          conflict_count
);

  localparam int PORTS = 8;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [7:0]      request_valid;
  logic [7:0]      request_data;
  logic [7:0][2:0] request_bank;
  logic [7:0][5:0] request_client;
  logic [7:0][8:0] request_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data   <= rq_data;
    request_bank   <= rq_bank;
    request_client <= rq_client;
    request_addr   <= rq_addr;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // hit[bank][port], lowest port first
  logic [7:0][7:0] hit;
  logic [7:0][7:0] grant;

  always_comb begin
    for (int bank = 0; bank < PORTS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        hit[bank][port] = request_valid[port] && (request_bank[port] == bank[2:0]);
      end
      grant[bank] = hit[bank] & ~(hit[bank] - 8'd1);
    end
  end

  // Bank side
  always_comb begin
    for (int bank = 0; bank < PORTS; bank++) begin
      read_valid[bank]  = |hit[bank];
      read_data[bank]   = 1'b0;
      read_client[bank] = '0;
      read_addr[bank]   = '0;
      for (int port = 0; port < PORTS; port++) begin
        read_data[bank]   = read_data[bank]   | (grant[bank][port] & request_data[port]);
        read_client[bank] = read_client[bank] | ({6{grant[bank][port]}} & request_client[port]);
        read_addr[bank]   = read_addr[bank]   | ({9{grant[bank][port]}} & request_addr[port]);
      end
    end
  end

  // Column side
  logic [7:0]      served;
  logic [7:0]      lost;
  logic [7:0][7:0] select;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      served[port] = 1'b0;
      for (int bank = 0; bank < PORTS; bank++) begin
        select[port][bank] = grant[bank][port];
        served[port]       = served[port] | grant[bank][port];
      end
      lost[port] = request_valid[port] && !served[port];
    end
  end

  // ==========================================================================
  // Column pipeline
  // ==========================================================================

  logic [7:0]      stage_valid;
  logic [7:0]      stage_error;
  logic [7:0][7:0] stage_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_error   <= '0;
      stage_select  <= '0;
      column_valid  <= '0;
      column_error  <= '0;
      column_select <= '0;
    end else begin
      stage_valid   <= request_valid;
      stage_error   <= lost;
      stage_select  <= select;
      column_valid  <= stage_valid;
      column_error  <= stage_error;
      column_select <= stage_select;
    end
  end

  // ==========================================================================
  // Conflict count
  // ==========================================================================

  // Free running and wrapping. The register file reports the difference
  // since its last read, so nothing crosses back to clear it.
  logic [3:0] losers;
  logic [3:0] losers_next;

  always_comb begin
    losers_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      losers_next = losers_next + {3'd0, stage_error[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      losers         <= '0;
      conflict_count <= '0;
    end else begin
      losers         <= losers_next;
      conflict_count <= conflict_count + {28'd0, losers};
    end
  end

endmodule
