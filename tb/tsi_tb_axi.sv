// ============================================================================
// tsi_tb_axi.sv: AXI4-Lite master for register access
// ============================================================================

module tsi_tb_axi
  import tsi_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 2000;
  localparam real DRIVE_NS      = 0.5;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  // Inputs change just after a rising edge and outputs are sampled at the
  // falling edge, so no decision races the port's own registers. A command
  // posted between edges also waits for the next rising edge, or the slave
  // could take it before the first falling-edge sample and see it twice.

  task automatic next_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Each channel is served by one process, and callers only post a command
  // and wait. The simulator inlines every task call, so the handshake loops
  // must exist once rather than at every register access.

  logic [15:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe_bits;
  int          write_result;
  int          write_posted    = 0;
  int          write_completed = 0;

  logic [15:0] read_address;
  logic [31:0] read_value;
  int          read_result;
  int          read_posted     = 0;
  int          read_completed  = 0;

  // Cycles that bready and rready stay low after the response is offered
  int          response_delay  = 0;

  // A background sweep shares the master with the run, one access at a time
  logic        busy            = 1'b0;

  // An access that ends just after a rising edge frees its channel there.
  // A command posted in that same step is driven at once, as the slave's
  // ready is back by the next edge, which saves a control cycle per access.
  realtime     free_at         = -1.0;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  initial begin
    logic       address_done;
    logic       data_done;
    logic       address_taken;
    logic       data_taken;
    logic       response_seen;
    logic [1:0] held_response;
    int         held;
    int         cycles;
    forever begin
      wait (write_posted != write_completed);
      if ($realtime != free_at) begin
        next_edge();
      end
      awaddr        = write_address;
      awvalid       = 1'b1;
      wdata         = write_value;
      wstrb         = write_strobe_bits;
      wvalid        = 1'b1;
      bready        = (response_delay == 0);
      address_done  = 1'b0;
      data_done     = 1'b0;
      response_seen = 1'b0;
      write_result  = RESP_ABORTED;
      cycles        = 0;
      held          = 0;
      while (!response_seen) begin
        @(negedge clk);
        if (!rst_n) begin
          break;
        end
        address_taken = awvalid && awready;
        data_taken    = wvalid && wready;
        response_seen = bvalid && bready && address_done && data_done;
        if (response_seen) begin
          write_result = int'(bresp);
        end

        // A held response must stay offered and unchanged
        if (held > 0 && (!bvalid || bresp != held_response)) begin
          fail($sformatf("AXI write response to %h changed while bready was low", write_address));
        end
        if (bvalid && !bready) begin
          held_response = bresp;
          held++;
        end
        next_edge();
        if (held >= response_delay) begin
          bready = 1'b1;
        end
        if (address_taken) begin
          awvalid      = 1'b0;
          address_done = 1'b1;
        end
        if (data_taken) begin
          wvalid    = 1'b0;
          data_done = 1'b1;
        end
        cycles++;
        if (cycles == TIMEOUT_CYCLES) begin
          fail($sformatf("AXI write to %h never answered", write_address));
          break;
        end
      end
      awvalid = 1'b0;
      wvalid  = 1'b0;
      bready  = 1'b0;
      if (response_seen) begin
        free_at = $realtime;
      end
      write_completed++;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  initial begin
    logic        address_taken;
    logic        address_done;
    logic        response_seen;
    logic [33:0] held_response;
    int          held;
    int          cycles;
    forever begin
      wait (read_posted != read_completed);
      if ($realtime != free_at) begin
        next_edge();
      end
      araddr        = read_address;
      arvalid       = 1'b1;
      rready        = (response_delay == 0);
      address_done  = 1'b0;
      response_seen = 1'b0;
      read_result   = RESP_ABORTED;
      read_value    = '0;
      cycles        = 0;
      held          = 0;
      while (!response_seen) begin
        @(negedge clk);
        if (!rst_n) begin
          break;
        end
        address_taken = arvalid && arready;
        response_seen = rvalid && rready && address_done;
        if (response_seen) begin
          read_result = int'(rresp);
          read_value  = rdata;
        end
        if (held > 0 && (!rvalid || {rresp, rdata} != held_response)) begin
          fail($sformatf("AXI read response of %h changed while rready was low", read_address));
        end
        if (rvalid && !rready) begin
          held_response = {rresp, rdata};
          held++;
        end
        next_edge();
        if (held >= response_delay) begin
          rready = 1'b1;
        end
        if (address_taken) begin
          arvalid      = 1'b0;
          address_done = 1'b1;
        end
        cycles++;
        if (cycles == TIMEOUT_CYCLES) begin
          fail($sformatf("AXI read of %h never answered", read_address));
          break;
        end
      end
      arvalid = 1'b0;
      rready  = 1'b0;
      if (response_seen) begin
        free_at = $realtime;
      end
      read_completed++;
    end
  end

  // ==========================================================================
  // Caller tasks
  // ==========================================================================

  task automatic acquire();
    while (busy) begin
      wait (!busy);
    end
    busy = 1'b1;
  endtask

  task automatic write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output int response);
    acquire();
    write_address     = address;
    write_value       = data;
    write_strobe_bits = strobe;
    write_posted++;
    wait (write_completed == write_posted);
    response = write_result;
    busy     = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int response;
    write_strobe(address, data, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI write to %h answered %0d", address, response));
    end
  endtask

  task automatic read_response(input logic [15:0] address, output logic [31:0] data, output int response);
    acquire();
    read_address = address;
    read_posted++;
    wait (read_completed == read_posted);
    data     = read_value;
    response = read_result;
    busy     = 1'b0;
  endtask

  // Both commands are posted in the same cycle
  task automatic write_and_read(input logic [15:0] address, input logic [31:0] data, output int write_response,
                                output logic [31:0] read_data, output int read_response);
    acquire();
    write_address     = address;
    write_value       = data;
    write_strobe_bits = 4'hF;
    read_address      = address;
    write_posted++;
    read_posted++;
    wait (write_completed == write_posted && read_completed == read_posted);
    write_response = write_result;
    read_data      = read_value;
    read_response  = read_result;
    busy           = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    int response;
    read_response(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI read of %h answered %0d", address, response));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

endmodule
