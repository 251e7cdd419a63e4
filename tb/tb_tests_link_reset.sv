// ============================================================================
// tb_tests_link_reset.sv : link status and link words across resets
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv, so its tasks are
// static methods beside the other tests. Its checks are named and planted
// like those of tb_tests_errlog.sv (+PLANT_ERRLOG=<check> or all).

  // ==========================================================================
  // Core reset and the link events
  // ==========================================================================

  // The link runs on through a core reset (specification section 15.3). The
  // link registers of the host unit keep showing it, the engine sends no
  // training, and neither LINK_DOWN nor LINK_UP is raised, because the link
  // never leaves the aligned state (interface sections 4.2, 4.3 and 4.5).
  static task automatic test_core_reset_link_events();
    bit          ok;
    int unsigned value;
    longint      trainings;

    errlog_start();
    bring_up(0);
    if (link_dead) return;
    set_sessions(8);
    expect_register("realigns_before", R_LINK_REALIGNS, "LINK_REALIGNS", 0, "after the first alignment");
    trainings = fd_training_seen;
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Core held in reset
    wr(R_RESET_REQ, 1 << RST_CORE);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 1 << RST_CORE, 200.0, "core in reset", ok);
    bng_core_reset();
    model_restore_registers();
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 8; r++) drop_seen[d][p][r] = 0;
    rd(R_STATUS, value);
    expect_value("status_link_up_in_reset", value[16], 1,
                 $sformatf("STATUS bit 16 (link up) with the core in reset, STATUS %08h,", value));
    expect_register("link_status_in_reset", R_LINK_STATUS, "LINK_STATUS", 32'h0000_0003, "with the core in reset");
    expect_irq("link_down_in_reset", IRQ_LINK_DOWN, 0, "with the core in reset");
    wait_us(5.0);

    // Release
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 0, 200.0, "core released", ok);
    wait_us(10.0);
    expect_irq("link_down_after_reset", IRQ_LINK_DOWN, 0, "after a core reset");
    expect_irq("link_up_after_reset", IRQ_LINK_UP, 0, "after a core reset");
    expect_irq("reset_done", IRQ_RESET_DONE, 1, "after a core reset");
    expect_register("link_status_after_reset", R_LINK_STATUS, "LINK_STATUS", 32'h0000_0003, "after a core reset");
    rd(R_STATUS, value);
    expect_value("status_link_up_after_reset", value[16], 1,
                 $sformatf("STATUS bit 16 (link up) after a core reset, STATUS %08h,", value));
    expect_register("realigns_after", R_LINK_REALIGNS, "LINK_REALIGNS", 0, "after a core reset");
    expect_value("no_training", fd_training_seen - trainings, 0,
                 "the count of training words that the forwarding device received through the core reset");
    expect_value("device_aligned", fd_rx_aligned && fd_peer_aligned, 1,
                 "the forwarding device's view of the link, aligned both ways,");

    // Traffic both ways over the same alignment
    fork
      up_traffic_all(traffic(4, 64, 600), 8'hFF);
      ds_traffic_all(4, 1, 600, 0, 0.0, 8'hFF);
    join
    drain(200.0);
    errlog_summary();
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // Link TX reset at the end of a frame
  // ==========================================================================

  // The link TX domain finishes the link frame it is sending, then holds the
  // lanes and the forwarded clock low (specification section 15.3), so the
  // forwarding device receives whole words, and every control word up to
  // the stop passes its CRC-8 (sections 5.7 and 13.2). The requests sweep
  // across the end of one long frame on the link, 0.4 us apart, from frames
  // still to start to idle words after the frame.
  localparam int     SWEEP_STEPS    = 10;
  localparam longint SWEEP_STEP_PS  = 400_000;
  localparam longint SWEEP_FIRST_PS = -1_800_000;

  static task automatic wait_clock_stop(longint stops, string check, string what);
    longint deadline;
    deadline = now_ps() + 20_000_000;
    while (fd_clock_stops == stops && now_ps() < deadline) #(10_000);
    expect_value(check, fd_clock_stops != stops, 1, what);
  endtask

  // Release, realignment and frames over the new alignment
  static task automatic link_tx_release(int port, string what);
    bit ok;
    wait_reg(R_RESET_STATUS, 1 << RST_LINK_TX, 1 << RST_LINK_TX, 100.0, {"link TX in reset, ", what}, ok);
    wait_us(2.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << RST_LINK_TX, 0, 200.0, {"link TX released, ", what}, ok);
    wait_reg(R_STATUS, 32'h0001_0000, 32'h0001_0000, 1200.0, {"link back, ", what}, ok);
    up_traffic(port, traffic(2, 64, 1518));
    drain(200.0);
  endtask

  static function automatic void stop_note(string what);
    string verdict;
    verdict = "";
    if (!fd_stop_last_ok) verdict = " failing its CRC-8";
    note($sformatf("%s: lanes low %0d link words after the last closing control word, %0d bits into a word, last word %016h%s",
                   what, fd_stop_words_after_eof, fd_stop_partial_bits, fd_stop_last_word, verdict));
  endfunction

  static function automatic void stop_checks(string suffix);
    expect_value({"word_boundary", suffix}, fd_stop_partial_bits, 0,
                 "the bits of a link word sent when the lanes and forwarded clock went low,");
    expect_value({"last_word_crc", suffix}, fd_stop_last_ok, 1,
                 $sformatf("the CRC-8 result of the last link word %016h before the lanes went low,",
                           fd_stop_last_word));
  endfunction

  static task automatic test_link_tx_reset_word_boundary();
    int      index;
    int      port;
    int      received;
    tb_frame frame;
    longint  pushed, latency_ps, delay_ps, offset_ps, request_wait;
    longint  stops, lost_before, errors_before, deadline;

    errlog_start();
    bring_up(1);
    if (link_dead) return;
    port = rand_range(0, PORTS - 1);
    check_ports = 8'h01 | (8'h01 << port);
    add_session(random_key(), port, index);
    errors_before = tb_top.fd.cw_errors;
    for (int p = 0; p < PORTS; p++) link_loss_ok[p] = 1;

    // From a frame's push to the PHY to its last word on the link
    received = int'(up_received[port]);
    pushed = now_ps();
    phy_send(session_frame_for(port, index, 1518, 0));
    deadline = now_ps() + 100_000_000;
    while (up_received[port] == received && now_ps() < deadline) #(5_000);
    latency_ps = tb_top.fd.frame_last_time - pushed;
    drain(100.0);

    // From a request on an idle link to the stop of the forwarded clock
    stops = fd_clock_stops;
    pushed = now_ps();
    wr(R_RESET_REQ, 1 << RST_LINK_TX);
    wait_clock_stop(stops, "idle_stop", "a stop of the forwarded clock after a request on an idle link");
    delay_ps = fd_stop_time - pushed;
    stop_note("idle link");
    stop_checks("_idle");
    link_tx_release(port, "idle link");
    note($sformatf("port %0d: %0.3f us from a push to the end of a 1,518-byte link frame, %0.3f us from a request to the stop",
                   port, real'(latency_ps) / 1.0e6, real'(delay_ps) / 1.0e6));

    // Requests across the end of the frame
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      string what;
      offset_ps = SWEEP_FIRST_PS + step * SWEEP_STEP_PS;
      what = $sformatf("step %0d, request placed %0.1f us from the frame end", step, real'(offset_ps) / 1.0e6);
      frame = session_frame_for(port, index, 1518, 0);
      request_wait = 1_000_000 + latency_ps + offset_ps - delay_ps;
      if (request_wait < 0) request_wait = 0;
      stops = fd_clock_stops;
      lost_before = up_lost[port];
      fork
        begin
          #(1_000_000);
          phy_send(frame);
        end
        begin
          #(request_wait);
          wr(R_RESET_REQ, 1 << RST_LINK_TX);
        end
      join
      wait_clock_stop(stops, $sformatf("stop_seen_%0d", step), {"a stop of the forwarded clock, ", what});
      stop_note(what);
      stop_checks($sformatf("_%0d", step));
      link_tx_release(port, what);
      expect_value($sformatf("frames_lost_%0d", step), up_lost[port] - lost_before > 1, 0,
                   $sformatf("more than one frame lost (%0d) at the reset,", up_lost[port] - lost_before));
    end

    for (int p = 0; p < PORTS; p++) link_loss_ok[p] = 0;
    expect_value("device_cw_errors", tb_top.fd.cw_errors - errors_before, 0,
                 "the control word errors counted by the forwarding device");
    note($sformatf("%0d frames of port %0d lost to the resets", up_lost[port], port));
    errlog_summary();
    final_checks(1, 1);
  endtask
