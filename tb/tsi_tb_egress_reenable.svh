// ============================================================================
// tsi_tb_egress_reenable.svh: egress disabled and enabled again inside an MF
// ============================================================================

  // ==========================================================================
  // egress_reenable
  // ==========================================================================

  // Port 1 feeds three clients to port 0. The sink checks every stuff
  // position of the announced Cm for zero and every data word for order.
  task automatic run_egress_reenable();
    int     mark;
    int     delay;
    int     gap;
    longint released;

    set_line_rates();
    set_lane_skew(1, 2000);
    add_ingress_client(1, 2, 8, random_cm(8, 70, 90), 40);
    add_ingress_client(1, 5, 4, random_cm(4, 70, 90), 28);
    add_ingress_client(1, 9, 1, random_cm(1, 70, 90), 20);
    add_egress_client(0, 16, 1, 2);
    add_egress_client(0, 17, 1, 5);
    add_egress_client(0, 18, 1, 9);
    void'(place_ingress(1, 0, 2, -1, 0));
    void'(place_ingress(1, 0, 5, -1, 0));
    void'(place_ingress(1, 0, 9, -1, 0));
    void'(place_egress(0, 0, 16, 1, 2, -1, 3));
    void'(place_egress(0, 0, 17, 1, 5, -1, 0));
    void'(place_egress(0, 0, 18, 1, 9, -1, 0));
    start_up(8'b0000_0010);
    bring_up(2'b01);

    // The sink counts an MF at the end of its first frame, so both writes
    // land well inside one egress MF
    mark = sink_mf_count[0];
    while (sink_mf_count[0] == mark) begin
      #100.0;
    end
    delay = int'($urandom_range(MF_CYCLES - 6000));
    gap   = 300 + int'($urandom_range(3000));
    #(real'(delay) * period_ns);

    // The region fills while disabled, so the words after the re-enable may
    // skip ahead once, but never go back
    bank_loose[1] = 1'b1;
    port_write(0, REG_CTRL, 32'h1);
    released = core_cycles;
    #(real'(gap) * period_ns);
    port_write(0, REG_CTRL, 32'h3);
    note($sformatf("egress disabled %0d cycles after the MF seen, enabled again %0d cycles later", delay,
                   core_cycles - released));

    // The rest of that MF and one whole MF more
    mark = sink_mf_count[0];
    while (sink_mf_count[0] < mark + 2) begin
      #200.0;
    end
    bank_loose[1] = 1'b0;
    snapshot();
    wait_multiframes(0.5);
    check_alive(8'b0000_0001, "after the egress re-enable");
    check_port_health(0, 1'b0);
  endtask
