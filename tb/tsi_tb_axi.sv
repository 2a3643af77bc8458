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

  // ==========================================================================
  // Write channel
  // ==========================================================================

  initial begin
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken;
    logic response_seen;
    int   cycles;
    forever begin
      wait (write_posted != write_completed);
      next_edge();
      awaddr        = write_address;
      awvalid       = 1'b1;
      wdata         = write_value;
      wstrb         = write_strobe_bits;
      wvalid        = 1'b1;
      bready        = 1'b1;
      address_done  = 1'b0;
      data_done     = 1'b0;
      response_seen = 1'b0;
      write_result  = RESP_ABORTED;
      cycles        = 0;
      while (!response_seen) begin
        @(negedge clk);
        if (!rst_n) begin
          break;
        end
        address_taken = awvalid && awready;
        data_taken    = wvalid && wready;
        response_seen = bvalid && address_done && data_done;
        if (response_seen) begin
          write_result = int'(bresp);
        end
        next_edge();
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
      write_completed++;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  initial begin
    logic address_taken;
    logic address_done;
    logic response_seen;
    int   cycles;
    forever begin
      wait (read_posted != read_completed);
      next_edge();
      araddr        = read_address;
      arvalid       = 1'b1;
      rready        = 1'b1;
      address_done  = 1'b0;
      response_seen = 1'b0;
      read_result   = RESP_ABORTED;
      read_value    = '0;
      cycles        = 0;
      while (!response_seen) begin
        @(negedge clk);
        if (!rst_n) begin
          break;
        end
        address_taken = arvalid && arready;
        response_seen = rvalid && address_done;
        if (response_seen) begin
          read_result = int'(rresp);
          read_value  = rdata;
        end
        next_edge();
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
      read_completed++;
    end
  end

  // ==========================================================================
  // Caller tasks
  // ==========================================================================

  task automatic write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output int response);
    write_address     = address;
    write_value       = data;
    write_strobe_bits = strobe;
    write_posted++;
    wait (write_completed == write_posted);
    response = write_result;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int response;
    write_strobe(address, data, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI write to %h answered %0d", address, response));
    end
  endtask

  task automatic read_response(input logic [15:0] address, output logic [31:0] data, output int response);
    read_address = address;
    read_posted++;
    wait (read_completed == read_posted);
    data     = read_value;
    response = read_result;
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
