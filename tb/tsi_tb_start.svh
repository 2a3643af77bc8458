// ============================================================================
// tsi_tb_start.svh: clients started at a page switch in regions of R(n)
// ============================================================================

  // ==========================================================================
  // switch_start, steady_regions and live_start
  // ==========================================================================

  // Bank REGION_BANK[i] holds clients of REGION_N[i] sub-slots in regions of
  // R(n), enough of them to fill the calendar. Port REGION_PORT[i] reads
  // them in sub-slots REGION_SHIFT[i] after the ingress ones.
  localparam int REGION_PAIRS     = 8;
  localparam int REGION_BANK  [8] = '{2, 7, 1, 4, 6, 5, 0, 3};
  localparam int REGION_PORT  [8] = '{1, 4, 3, 6, 5, 0, 2, 7};
  localparam int REGION_N     [8] = '{32, 32, 4, 4, 4, 4, 2, 2};
  localparam int REGION_SHIFT [8] = '{0, 0, 1, 2, 3, 5, 4, 6};

  // live_start: the same pairs with clients of 1 to 32 sub-slots, most of
  // them of one sub-slot in regions of R(1)
  localparam int LIVE_N       [8] = '{1, 32, 1, 2, 4, 8, 1, 2};

  // live_start checks that every client delivers from this MF after the
  // switch to the end of its run
  localparam int LIVE_ALIVE_MF    = 3;

  // Every client has Cnom = P - 4 and its far end carries half a word more,
  // the highest rate that the specification allows (section 3.3), as Cnom
  // and Cnom + 1 in turn. The egress MF in which the clients start is
  // their MF 0.
  localparam int START_BELOW_P = 4;
  localparam int START_SETTLED = 7;
  localparam int STEADY_MF     = 3;

  // Start of the far ends after an egress MF, and their first frame
  localparam real START_DELAY_NS = 200.0;
  localparam int  START_FRAME    = 8;

  logic half_words_on = 1'b0;
  int   half_cnom [PORTS][SUBSLOTS];

  // The far end takes source_cm at each of its MF starts, so a step well
  // inside its MF is announced at the next one
  task automatic carry_half_words();
    int seen [PORTS];
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = -1;
    end
    while (half_words_on) begin
      #1000.0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (source_mf_count[p] == seen[p]) begin
          continue;
        end
        seen[p] = source_mf_count[p];
        /*verilator unroll_disable*/
        for (int c = 0; c < SUBSLOTS; c++) begin
          if (half_cnom[p][c] > 0) begin
            source_cm[p][c] = half_cnom[p][c] + seen[p] % 2;
          end
        end
      end
    end
  endtask

  // Jumps in each stream since a mark and the sink's MF count at the first,
  // and the same for the start window
  longint jump_base   [PORTS][SUBSLOTS];
  int     jump_mf     [PORTS][SUBSLOTS];
  int     start_jumps [PORTS][SUBSLOTS];
  int     start_mf    [PORTS][SUBSLOTS];
  longint start_most  [PORTS][SUBSLOTS];
  logic [15:0] start_overflows [PORTS];

  function automatic void mark_jumps(input int port);
    /*verilator unroll_disable*/
    for (int e = 0; e < SUBSLOTS; e++) begin
      jump_base[port][e]        = stream_skips[port][e];
      jump_mf[port][e]          = -1;
      stream_skip_most[port][e] = 0;
    end
  endfunction

  function automatic void note_jumps(input int port);
    /*verilator unroll_disable*/
    for (int e = 0; e < SUBSLOTS; e++) begin
      if (jump_mf[port][e] < 0 && stream_skips[port][e] != jump_base[port][e]) begin
        jump_mf[port][e] = sink_mf_count[port];
      end
    end
  endfunction

  function automatic int jumps(input int port, input int client);
    return int'(stream_skips[port][client] - jump_base[port][client]);
  endfunction

  // Both ends of every client are written on page 1 only. In switch_start
  // and steady_regions every client starts first at the egress, from an
  // empty region. In live_start (live = 1) the sources write on page 1 for
  // about an MF before the egress switches, as when a connection is set up
  // by its far end first (integration notes, section 9.1), so the held
  // accesses find any fill from 0 to size, the writer lapping them.
  task automatic run_starts(input logic live);
    int               bank;
    int               port;
    int               n;
    int               count;
    int               last_mf;
    logic             snapped;
    string            start_name;
    int               first_mf [PORTS];
    logic             settled  [PORTS];
    logic             open;
    logic [PORTS-1:0] far;
    logic [31:0]      data;

    start_name = live ? "live_start" : "switch_start";
    last_mf    = live ? START_SETTLED : START_SETTLED + STEADY_MF;
    set_line_rates();
    far       = '0;
    half_cnom = '{default: '{default: 0}};
    /*verilator unroll_disable*/
    for (int i = 0; i < REGION_PAIRS; i++) begin
      bank      = REGION_BANK[i];
      port      = REGION_PORT[i];
      n         = live ? LIVE_N[i] : REGION_N[i];
      far[bank] = 1'b1;
      set_lane_skew(bank, 2720);
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS / n; c++) begin
        add_ingress_client(bank, c, n, server_words(n) - START_BELOW_P, region_words(n));
        add_egress_client(port, c, bank, c);
        half_cnom[bank][c] = target_cm[bank][c];
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS / n; c++) begin
        void'(place_ingress(bank, 1, c, -1, 0));
        void'(place_egress(port, 1, c, bank, c, -1, REGION_SHIFT[i]));
      end
    end

    start_up('0);
    bring_up(2'b10);
    far_ends = far;

    // The switch is armed just after a sink has taken frame 0 of an egress
    // MF. The far ends start with their frame 8 a fixed time later, which
    // sets the MF and row phases of every ingress against the egress, so
    // that the client starts do not depend on the seed of the run. A far
    // end that ran in an earlier test of the run goes on with its own
    // frames instead, so bank 0, whose far end the axi test runs, holds
    // the clients of two sub-slots.
    count = sink_mf_count[REGION_PORT[0]];
    while (sink_mf_count[REGION_PORT[0]] == count) begin
      @(posedge core_clk);
    end
    if (!live) begin
      u_axi.write(TOP_PAGE, 32'h8000_0001);
    end
    #(START_DELAY_NS);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      source_first_mfas[p] = START_FRAME;
      source_run[p]        = far[p];
    end
    half_words_on = 1'b1;
    fork
      carry_half_words();
    join_none

    if (!live) begin
      // The far ends announce page 1 in the MF after the egress does, about
      // half an MF later. Every client thus starts first at the egress and
      // waits in its MF 0 for the first word written.
      data = 32'h8000_0000;
      while (data[31]) begin
        #200.0;
        u_axi.read(TOP_PAGE, data);
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        source_page[p] = far[p];
      end
    end else begin
      // The far ends announce page 1 from their second MF and carry it from
      // their third. The switch is armed after the next egress MF start and
      // takes effect at the one after, so every source writes for about an
      // MF before its egress client's first position.
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        while (far[p] && source_mf_count[p] == 0) begin
          #200.0;
        end
        source_page[p] = far[p];
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        while (far[p] && source_cp_now[p] != 1) begin
          #200.0;
        end
      end
      count = sink_mf_count[REGION_PORT[0]];
      while (sink_mf_count[REGION_PORT[0]] == count) begin
        @(posedge core_clk);
      end
      u_axi.write(TOP_PAGE, 32'h8000_0001);
      data = 32'h8000_0000;
      while (data[31]) begin
        #200.0;
        u_axi.read(TOP_PAGE, data);
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < REGION_PAIRS; i++) begin
      port = REGION_PORT[i];
      while (sink_page_now[port] != 1) begin
        #200.0;
      end
      first_mf[port] = sink_mf_count[port];
      settled[port]  = 1'b0;
      port_read(port, REG_CNT_OVERFLOW, data);
      mark_jumps(port);
    end
    note($sformatf("%s: egress on page 1", live ? "live" : "regions"));

    // switch_start and live_start judge MF 0 to 6 of every client and
    // steady_regions the three MF after them
    open    = 1'b1;
    snapped = 1'b0;
    while (open) begin
      #500.0;
      open = 1'b0;
      /*verilator unroll_disable*/
      for (int i = 0; i < REGION_PAIRS; i++) begin
        port = REGION_PORT[i];
        note_jumps(port);
        if (live && i == 0 && sink_mf_count[port] == first_mf[port] + LIVE_ALIVE_MF && !snapped) begin
          snapshot();
          snapped = 1'b1;
        end
        if (!settled[port] && sink_mf_count[port] >= first_mf[port] + START_SETTLED) begin
          if (i == 0 && !live) begin
            snapshot();
          end
          port_read(port, REG_CNT_OVERFLOW, data);
          start_overflows[port] = data[15:0];
          /*verilator unroll_disable*/
          for (int c = 0; c < SUBSLOTS; c++) begin
            start_jumps[port][c] = jumps(port, c);
            start_mf[port][c]    = jump_mf[port][c] - first_mf[port];
            start_most[port][c]  = stream_skip_most[port][c];
          end
          mark_jumps(port);
          settled[port] = 1'b1;
        end
        if (sink_mf_count[port] < first_mf[port] + last_mf) begin
          open = 1'b1;
        end
      end
    end
    half_words_on = 1'b0;

    /*verilator unroll_disable*/
    for (int i = 0; i < REGION_PAIRS; i++) begin
      bank = REGION_BANK[i];
      port = REGION_PORT[i];
      n    = live ? LIVE_N[i] : REGION_N[i];
      port_read(port, REG_CNT_OVERFLOW, data);
      note($sformatf("%s: port %0d, %0d clients of %0d sub-slots from bank %0d in regions of %0d, %0d and %0d overflows in MF 0 to %0d and %0d to %0d",
                     live ? "live" : "regions", port, SUBSLOTS / n, n, bank, region_words(n),
                     start_overflows[port], data[15:0], START_SETTLED - 1, START_SETTLED, last_mf - 1));

      // switch_start and live_start: every word from each client's first
      // one on
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS / n; c++) begin
        if (start_jumps[port][c] > 0) begin
          fail($sformatf("%s: port %0d client %0d (bank %0d, %0d sub-slots, region %0d) lost words from MF %0d after its start, %0d jumps of at most %0d words",
                         start_name, port, c, bank, n, region_words(n), start_mf[port][c], start_jumps[port][c],
                         start_most[port][c]));
        end
      end
      if (start_overflows[port] != 16'd0) begin
        fail($sformatf("%s: port %0d counted %0d overflows in MF 0 to %0d after the start", start_name, port,
                       start_overflows[port], START_SETTLED - 1));
      end
      if (live) begin
        continue;
      end

      // steady_regions: from MF 7 on
      /*verilator unroll_disable*/
      for (int c = 0; c < SUBSLOTS / n; c++) begin
        count = jumps(port, c);
        if (count > 0) begin
          fail($sformatf("steady_regions: port %0d client %0d (bank %0d, %0d sub-slots, region %0d) lost words from MF %0d after its start, %0d jumps of at most %0d words",
                         port, c, bank, n, region_words(n), jump_mf[port][c] - first_mf[port], count,
                         stream_skip_most[port][c]));
        end
      end
      if (data[15:0] != 16'd0) begin
        fail($sformatf("steady_regions: port %0d counted %0d overflows in MF %0d to %0d after the start", port,
                       data[15:0], START_SETTLED, START_SETTLED + STEADY_MF - 1));
      end
    end
    check_alive('1, live ? "live_start" : "steady_regions");
  endtask
