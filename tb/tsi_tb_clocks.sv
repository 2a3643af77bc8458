// ============================================================================
// tsi_tb_clocks.sv: core, control, lane and transmit clocks
// ============================================================================

module tsi_tb_clocks
  import tsi_tb_pkg::*;
(
  output logic                     core_clk,
  output logic                     ctl_clk,
  output logic [PORTS-1:0][3:0]    rx_clk,
  output logic [PORTS-1:0]         tx_clk
);

  // ==========================================================================
  // Core and control
  // ==========================================================================

  initial begin
    real edge_ns;
    core_clk = 1'b0;
    ctl_clk  = 1'b0;
    edge_ns  = 1.0;
    forever begin
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        ctl_clk = ~ctl_clk;
      end
      edge_ns = edge_ns + core_half_ns;
    end
  end

  // ==========================================================================
  // Lane clocks
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      initial begin
        real edge_ns;
        rx_clk[p][l] = 1'b0;
        #0.001;
        edge_ns = 2.0 + rx_phase_ns[p][l];
        forever begin
          #(on_grid(edge_ns) - $realtime);
          rx_clk[p][l] = ~rx_clk[p][l];
          edge_ns = edge_ns + rx_half_ns[p];
        end
      end
    end

    initial begin
      real edge_ns;
      tx_clk[p] = 1'b0;
      #0.001;
      edge_ns = 2.0 + tx_phase_ns[p];
      forever begin
        #(on_grid(edge_ns) - $realtime);
        tx_clk[p] = ~tx_clk[p];
        edge_ns = edge_ns + tx_half_ns[p];
        tx_edge_ns[p] = edge_ns;
      end
    end
  end

endmodule
