// ============================================================================
// tb_tests_checks.sv : counting, flow-control and closing checks
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv. The first part
// uses only the pins and the register bus and builds for the netlist as
// well. The tests of the second part reach into the RTL and the bench
// hierarchy.

  // ==========================================================================
  // Sizes from the specification
  // ==========================================================================

  localparam int R_PUNT_FRAME_RATE = 16'h1042;
  localparam int R_PUNT_BYTE_BURST = 16'h1043;
  localparam int R_PUNT_BYTE_RATE  = 16'h1044;

  // Punt buffer of 512 words of 64 bits, one header word per punt
  localparam int PUNT_BUFFER_WORDS = 512;

  // Waiting frames of one port with a device that honours XOFF
  localparam int WAITING_LIMIT = 59;

  // ==========================================================================
  // Drops that meet at the drop counters
  // ==========================================================================

  // A frame whose outer TPID is 0x0800 is MALFORMED (specification,
  // section 3), so every one of them is an upstream drop
  static function automatic tb_frame malformed_frame(int port, int length);
    tb_frame frame;
    frame = new_frame(port);
    frame.data = tagged_frame(random_key(), 16'h8864, length);
    frame.data[12] = 8'h08;
    frame.data[13] = 8'h00;
    frame.data = frame.data[0:length-5];
    append_fcs(frame.data);
    return frame;
  endfunction

  static task automatic drops_on_port(int port, int frames);
    fork
      for (int i = 0; i < frames; i++) phy_send(malformed_frame(port, 64));
      ds_traffic(port, 2 * frames, 1, 60, 100, 0.0);
    join
  endtask

  // Upstream MALFORMED drops at 64-byte line rate on every port while
  // downstream frames of unknown sessions are dropped as FETCH_MISS, so that
  // the two directions offer drop counts in the same cycles. The link sends
  // the short downstream frames about twice as fast as a port sends 64-byte
  // frames, so twice as many keep the two bursts about equally long. The
  // drop counters of the end-of-test check must then hold every one of
  // them (interface, section 4.17).
  static task automatic drops_meet(int frames);
    note($sformatf("upstream and downstream drops, %0d and %0d frames on every port", frames,
                   2 * frames));
    fork
      drops_on_port(0, frames);
      drops_on_port(1, frames);
      drops_on_port(2, frames);
      drops_on_port(3, frames);
      drops_on_port(4, frames);
      drops_on_port(5, frames);
      drops_on_port(6, frames);
      drops_on_port(7, frames);
    join
  endtask

  // ==========================================================================
  // Punt buffer and table errors
  // ==========================================================================

  // Punts that do not fit the punt buffer whole count in PUNT_FULL of their
  // port and raise PUNT_DROP (specification, section 12.2). The host reads
  // nothing, so the frames stay in the buffer, and the check comes after the
  // end-of-test check because reading them back would cost milliseconds of
  // host bus time.
  static task automatic punt_full_check(int port, int length, int extra);
    int unsigned value;
    int words, fit;
    tb_frame frame;

    rd(R_PUNT_STATUS, value);
    if (value[31]) begin
      fail($sformatf("punt buffer not empty before its fill check, PUNT_STATUS %08h", value));
      return;
    end

    // Policer wide open, so that only the buffer refuses. A k of 0 refills
    // the buckets to their bursts at the next tick, which the model's
    // configuration call matches.
    wr(R_PUNT_FRAME_BURST, 1024);
    wr(R_PUNT_BYTE_BURST, 65535);
    wr(R_PUNT_FRAME_RATE, 1024);
    wr(R_PUNT_BYTE_RATE, 65535);
    bng_config_punt(1024, 0, 1024, 65535, 0, 65535);
    wait_us(50.0);

    rd(R_PORT_BASE + 16 * port + PC_PUNT_FULL, value);
    if (value != host_port_seen[port][PC_PUNT_FULL])
      fail($sformatf("port %0d PUNT_FULL %0d before the fill, %0d at the end-of-test check", port,
                     value, host_port_seen[port][PC_PUNT_FULL]));
    wr(R_PORT_BASE + 16 * port + PC_PUNT_FULL, 0);
    wr(R_IRQ_STATUS, 1 << IRQ_PUNT_DROP);

    // PPP control frames, punted whole
    words = 1 + (length + 7) / 8;
    fit = PUNT_BUFFER_WORDS / words;
    for (int i = 0; i < fit + extra; i++) begin
      frame = new_frame(port);
      frame.data = session_frame(random_key(), length, 16'hC021);
      phy_send(frame);
    end
    wait_us(real'(fit + extra) * real'(length + 20) * 0.008 + 20.0);

    rd(R_PORT_BASE + 16 * port + PC_PUNT_FULL, value);
    note($sformatf("port %0d: %0d punts of %0d bytes (%0d words each) into %0d words, PUNT_FULL %0d",
                   port, fit + extra, length, words, PUNT_BUFFER_WORDS, value));
    if (value != extra)
      fail($sformatf("port %0d PUNT_FULL %0d after %0d whole punts of %0d bytes, %0d fit the punt buffer",
                     port, value, fit + extra, length, fit));
    rd(R_IRQ_STATUS, value);
    if (!value[IRQ_PUNT_DROP])
      fail($sformatf("IRQ_STATUS %08h without PUNT_DROP after a full punt buffer", value));
    rd(R_PUNT_STATUS, value);
    if (!value[31] || int'(value[10:0]) != length || int'(value[21:11]) != length)
      fail($sformatf("PUNT_STATUS %08h after the fill, the head is a whole punt of %0d bytes",
                     value, length));
  endtask

  // An uncorrectable entry is refused, invalidated, logged and counted, and
  // raises ECC_UNCORRECTABLE (specification, section 8.3). The CI form of
  // the control-word test runs it after its end-of-test check.
  static task automatic uncorrectable_check(int index);
    bit [127:0]  word;
    longint      low, high;
    int unsigned value;
    int          kind, slot_number, session;
    int          location;

    location = sessions[index].location;
    rd(R_ECC_UNCORR, value);
    if (value != 0) fail($sformatf("ECC_UNCORRECTABLE counts %0d before the planted error", value));
    wr(R_IRQ_STATUS, 1 << IRQ_ECC_UNCORRECTABLE);

    // Two bits of the entry flipped
    table_raw_read(location, word);
    bng_table_raw_read(location, low, high);
    if (word != {high, low})
      fail($sformatf("raw read of slot %04h %032h, model %032h", location, word, {high, low}));
    word[40] = ~word[40];
    word[77] = ~word[77];
    table_raw_write(location, word);

    phy_send(session_frame_for(sessions[index].iface, index, 100, 0));
    wait_us(30.0);
    bng_maintenance_run();

    rd(R_IRQ_STATUS, value);
    if (!value[IRQ_ECC_UNCORRECTABLE])
      fail($sformatf("IRQ_STATUS %08h without ECC_UNCORRECTABLE after a lookup of slot %04h",
                     value, location));
    rd(R_ECC_UNCORR, value);
    if (value != 1) fail($sformatf("ECC_UNCORRECTABLE counts %0d after one planted error", value));
    rd(R_ERRLOG_POP, value);
    if (!bng_error_pop(kind, slot_number, session)) fail("model logged no error");
    else if (!value[31] || int'(value[30:28]) != kind || int'(value[12:0]) != slot_number ||
             int'(value[25:13]) != session)
      fail($sformatf("error log %08h, model kind %0d slot %04h session %0d", value, kind,
                     slot_number, session));
    table_raw_read(location, word);
    bng_table_raw_read(location, low, high);
    if (word != {high, low})
      fail($sformatf("slot %04h after the invalidation %032h, model %032h", location, word,
                     {high, low}));
  endtask

  static task automatic test_punt_buffer_full();
    bring_up(0);
    set_sessions(8);
    drain(100.0);
    final_checks(1, 2);
    punt_full_check(0, 1518, 2);
  endtask

`ifndef TB_NETLIST

  // ==========================================================================
  // Forwarding device that ignores downstream XOFF
  // ==========================================================================

  // The device model honours XOFF after its reaction time and fails a run
  // in which it does not. Forcing both of its XOFF views to zero makes it
  // ignore XOFF, which the specification allows only as a fault of the
  // device (section 14.5).
  static task automatic device_ignores_xoff(bit on);
    if (on) begin
      force tb_top.fd.xoff_effective = 8'h00;
      force tb_top.fd.xoff_latest = 8'h00;
    end else begin
      release tb_top.fd.xoff_effective;
      release tb_top.fd.xoff_latest;
    end
  endtask

  static task automatic device_idle(int port);
    while (fd_queue[port].size() > 0 || fd_sending_port == port) wait_us(0.5);
  endtask

  // ==========================================================================
  // Full descriptor queue
  // ==========================================================================

  localparam int QUEUE_PORT = 1;

  static bit     queue_watch;
  static longint queue_drops;

  static task automatic watch_queue_drops();
    queue_drops = 0;
    while (queue_watch) begin
      @(posedge tb_top.dut.core_clk);
      if (tb_top.dut.ev_queue_dropped[QUEUE_PORT]) queue_drops++;
    end
  endtask

  // A device that ignores XOFF sends a port's shortest frames back to back.
  // They take two TX buffer words each, so about 160 are accepted before
  // the buffer refuses at 320 words, while the core domain holds at most 94
  // descriptors of the port (queue and credit). The descriptor queue is
  // therefore full before the TX buffer refuses. Every frame lost on the way
  // must count once, in TX_BUFFER_DROPS of the port (specification, section
  // 2.2, and the interface's port counters), and none of them in
  // TX_UNPAIRED.
  //
  // A frame whose descriptor the queue drops keeps its sequence number, so
  // the decisions of the port skip numbers, which the scoreboard accepts
  // only with the port's loss allowed. Every frame it then finds lost is
  // expected in TX_BUFFER_DROPS by the end-of-test check.
  static task automatic test_ds_queue_full_count(int flood_frames);
    longint      lost, drops, unpaired;
    int unsigned value;

    bring_up(1);
    set_sessions(16);
    for (int p = 0; p < PORTS; p++) pattern_index[p] = 0;
    ds_overflow_ok[QUEUE_PORT] = 1;
    ds_loss_ok[QUEUE_PORT] = 1;

    queue_watch = 1;
    fork
      watch_queue_drops();
    join_none

    device_ignores_xoff(1);
    for (int i = 0; i < flood_frames && !link_dead; i++) fd_send(pattern_frame(QUEUE_PORT, 1, 1));
    device_idle(QUEUE_PORT);
    port_settle(QUEUE_PORT, 400.0);
    rd(R_LINK_STATUS, value);
    note($sformatf("port %0d settled, LINK_STATUS %08h", QUEUE_PORT, value));

    // Frames with decisions pass the lost ones in the scoreboard. The
    // frames left without a descriptor count as waiting until then, so the
    // port's XOFF can stay set, and the device still ignores it.
    for (int i = 0; i < 40 && !link_dead; i++) fd_send(pattern_frame(QUEUE_PORT, 1, 1));
    device_idle(QUEUE_PORT);
    device_ignores_xoff(0);
    drain(300.0);
    queue_watch = 0;
    ds_loss_ok[QUEUE_PORT] = 0;
    ds_overflowed[QUEUE_PORT] = ds_lost[QUEUE_PORT];
    final_checks(1, 4);

    lost = ds_lost[QUEUE_PORT];
    drops = host_port_seen[QUEUE_PORT][PC_TX_BUFFER_DROPS];
    unpaired = host_port_seen[QUEUE_PORT][PC_TX_UNPAIRED];
    note($sformatf("port %0d: %0d frames lost, %0d descriptors dropped by the full queue, TX_BUFFER_DROPS %0d, TX_UNPAIRED %0d",
                   QUEUE_PORT, lost, queue_drops, drops, unpaired));
    if (queue_drops == 0)
      fail($sformatf("port %0d descriptor queue dropped nothing, the case did not happen", QUEUE_PORT));
    if (drops + unpaired != lost)
      fail($sformatf("port %0d lost %0d frames, TX_BUFFER_DROPS %0d and TX_UNPAIRED %0d count %0d, each must count once",
                     QUEUE_PORT, lost, drops, unpaired, drops + unpaired));
    if (unpaired != 0)
      fail($sformatf("port %0d TX_UNPAIRED %0d for frames whose descriptors the full queue dropped",
                     QUEUE_PORT, unpaired));
  endtask

  // The frames whose descriptors the full queue dropped must leave the TX
  // buffer with no later frame of the port, so its XOFF falls after the
  // burst and a device that honours XOFF goes on sending to the port
  // (specification, section 14.5).
  static task automatic test_ds_queue_full_release(int flood_frames, int later_frames);
    int unsigned value;

    bring_up(1);
    set_sessions(16);
    for (int p = 0; p < PORTS; p++) pattern_index[p] = 0;
    ds_overflow_ok[QUEUE_PORT] = 1;
    ds_loss_ok[QUEUE_PORT] = 1;

    queue_watch = 1;
    fork
      watch_queue_drops();
    join_none

    device_ignores_xoff(1);
    for (int i = 0; i < flood_frames && !link_dead; i++) fd_send(pattern_frame(QUEUE_PORT, 1, 1));
    device_idle(QUEUE_PORT);
    device_ignores_xoff(0);
    port_settle(QUEUE_PORT, 400.0);
    queue_watch = 0;
    ds_loss_ok[QUEUE_PORT] = 0;

    rd(R_LINK_STATUS, value);
    note($sformatf("port %0d settled after %0d descriptors dropped by the full queue, LINK_STATUS %08h",
                   QUEUE_PORT, queue_drops, value));
    if (queue_drops == 0)
      fail($sformatf("port %0d descriptor queue dropped nothing, the case did not happen", QUEUE_PORT));
    if (value[16 + QUEUE_PORT])
      fail($sformatf("port %0d still sends XOFF after its burst, LINK_STATUS %08h", QUEUE_PORT, value));

    // Sent by a device that honours XOFF, so none of them may be lost. With
    // XOFF still set the device would take none of them and fd_send would
    // wait forever, so they are sent only once XOFF is clear.
    if (!value[16 + QUEUE_PORT])
      for (int i = 0; i < later_frames && !link_dead; i++) fd_send(pattern_frame(QUEUE_PORT, 40, 1));
    drain(300.0);
    ds_overflowed[QUEUE_PORT] = ds_lost[QUEUE_PORT];
    final_checks(1, 4);
    unpaired_check();
  endtask

  // ==========================================================================
  // Refused frame with a bad CRC
  // ==========================================================================

  // A frame refused at its first word is counted once in TX_BUFFER_DROPS,
  // and a refused frame that then fails its CRC-32 is also counted as
  // failed in LINK_CRC_ERRORS (specification, section 2.2). The port's TX
  // reset makes the buffer refuse every frame, and the device ignores the
  // XOFF that the reset sends. Bad frames alternate with good ones, so
  // good_frames must be at least bad_frames.
  static task automatic test_ds_refused_bad_crc(int good_frames, int bad_frames);
    localparam int PORT = 6;
    tb_frame frame;
    bit      ok;
    int unsigned crc_before, crc_after;

    bring_up(1);
    set_sessions(16);
    for (int p = 0; p < PORTS; p++) pattern_index[p] = 0;
    for (int i = 0; i < 10; i++) port_last[PORT][i] = 0;
    ds_overflow_ok[PORT] = 1;
    port_counters_take(PORT);
    rd(R_LINK_CRC_ERRORS, crc_before);

    wr(R_RESET_REQ, 1 << (TX_RESET_BIT_0 + PORT));
    wait_reg(R_RESET_STATUS, 1 << (TX_RESET_BIT_0 + PORT), 1 << (TX_RESET_BIT_0 + PORT), 200.0,
             "port TX in reset", ok);
    device_ignores_xoff(1);
    for (int i = 0; i < good_frames + bad_frames; i++) begin
      frame = pattern_frame(PORT, 40, 1);
      frame.bad_crc = i % 2 == 1 && i < 2 * bad_frames;
      fd_send(frame);
    end
    device_idle(PORT);
    wait_us(2.0);
    device_ignores_xoff(0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << (TX_RESET_BIT_0 + PORT), 0, 200.0, "port TX released", ok);
    wait_us(5.0);

    port_counters_take(PORT);
    rd(R_LINK_CRC_ERRORS, crc_after);
    note($sformatf("port %0d in TX reset: %0d good and %0d bad frames sent, TX_BUFFER_DROPS %0d, TX_UNPAIRED %0d, LINK_CRC_ERRORS %0d",
                   PORT, good_frames, bad_frames, port_delta[PORT][PC_TX_BUFFER_DROPS],
                   port_delta[PORT][PC_TX_UNPAIRED], crc_after - crc_before));
    if (port_delta[PORT][PC_TX_BUFFER_DROPS] != good_frames + bad_frames)
      fail($sformatf("port %0d TX_BUFFER_DROPS %0d for %0d frames refused in its TX reset, %0d of them with a bad CRC-32",
                     PORT, port_delta[PORT][PC_TX_BUFFER_DROPS], good_frames + bad_frames, bad_frames));
    if (crc_after - crc_before != bad_frames)
      fail($sformatf("LINK_CRC_ERRORS counts %0d for %0d refused frames with a bad CRC-32",
                     crc_after - crc_before, bad_frames));
    if (port_delta[PORT][PC_TX_UNPAIRED] != 0)
      fail($sformatf("port %0d TX_UNPAIRED %0d after refused frames", PORT,
                     port_delta[PORT][PC_TX_UNPAIRED]));

    // The scoreboard never held the bad frames, and the end-of-test check
    // counts refusals from the frames that it passed, so the refused bad
    // frames are added to both counts
    ds_lost[PORT] += bad_frames;
    ds_overflowed[PORT] += bad_frames;

    // Frames after the release pass the refused ones in the scoreboard
    for (int i = 0; i < 20 && !link_dead; i++) fd_send(pattern_frame(PORT, 40, 1));
    drain(300.0);
    final_checks(1, 4);
    unpaired_check();
  endtask

  // ==========================================================================
  // Upstream XOFF and punts
  // ==========================================================================

  // The aggregator starts no upstream frame for a port whose upstream XOFF
  // bit is set, punts and drops included, and serves the port's frames in
  // order once the bit clears (specification, sections 2.1 and 13.6)
  static task automatic test_up_xoff_punt();
    localparam int PORT = 2;
    int unsigned value;
    int          index;
    key_t        key;
    tb_frame     frame;
    longint      on_link;

    bring_up(0);
    set_sessions(8);
    index = port_sessions[PORT][0];

    fd_up_xoff = 8'h1 << PORT;
    wait_us(5.0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    on_link = up_received[PORT];

    // Discovery, PPP control, a miss and a session frame
    key = random_key();
    key.session_id = 0;
    frame = new_frame(PORT);
    frame.data = discovery_frame(key, 8'h09, 64);
    phy_send(frame);
    frame = new_frame(PORT);
    frame.data = session_frame(sessions[index].key, 200, 16'hC021);
    phy_send(frame);
    frame = new_frame(PORT);
    frame.data = session_frame(random_key(), 300, 16'h0021);
    phy_send(frame);
    phy_send(session_frame_for(PORT, index, 120, 0));
    wait_us(40.0);

    rd(R_PUNT_STATUS, value);
    if (value[31])
      fail($sformatf("port %0d punt copied while its upstream XOFF bit is set, PUNT_STATUS %08h",
                     PORT, value));
    rd(R_IRQ_STATUS, value);
    if (value[IRQ_PUNT_READY] || value[IRQ_PUNT_DROP])
      fail($sformatf("IRQ_STATUS %08h shows a punt of a port held by XOFF", value));
    if (up_received[PORT] != on_link)
      fail($sformatf("port %0d sent %0d frames on the link while held by XOFF", PORT,
                     up_received[PORT] - on_link));

    // Released, everything goes in order
    fd_up_xoff = 0;
    wait_us(20.0);
    rd(R_PUNT_STATUS, value);
    if (!value[31]) fail($sformatf("no punt after the XOFF bit cleared, PUNT_STATUS %08h", value));
    read_punts(8);
    drain(200.0);
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // Waiting frames of one port
  // ==========================================================================

  localparam int WAIT_PORT = 5;

  static bit watch_waiting_on;
  static int waiting_max;
  static int waiting_reported_max;

  // Frames committed in the TX buffer less header words taken, each counted
  // in its own clock, sampled at every link RX edge. The writer's own count
  // lags by the started count's crossing and is noted beside it.
  static task automatic watch_waiting();
    int waiting;
    int reported;
    while (watch_waiting_on) begin
      @(posedge tb_top.dut.link_rx_sclk);
      waiting = int'(10'(tb_top.dut.g_port[WAIT_PORT].port.tx_writer.committed -
                         tb_top.dut.g_port[WAIT_PORT].port.started_count));
      reported = int'(tb_top.dut.g_port[WAIT_PORT].port.tx_writer.waiting);
      if (waiting > waiting_max) waiting_max = waiting;
      if (reported > waiting_reported_max) waiting_reported_max = reported;
    end
  endtask

  // Worst case of section 14.5: the port is busy with a maximum frame, the
  // device sends it frames with a 1-byte payload back to back and honours
  // XOFF only after its full reaction time. The waiting frames must stay at
  // or below 59, and nothing may be dropped.
  static task automatic test_ds_waiting_frames(int rounds, int flood_frames);
    int round_max;
    tb_frame frame;

    bring_up(1);
    set_sessions(16);
    for (int p = 0; p < PORTS; p++) pattern_index[p] = 0;
    waiting_max = 0;
    waiting_reported_max = 0;
    watch_waiting_on = 1;
    fork
      watch_waiting();
    join_none

    for (int round = 0; round < rounds && !link_dead; round++) begin
      round_max = waiting_max;
      waiting_max = 0;
      frame = make_ds_frame(WAIT_PORT, 1492, 0);
      fd_send(frame);
      for (int i = 0; i < flood_frames; i++) fd_send(pattern_frame(WAIT_PORT, 1, 1));
      port_settle(WAIT_PORT, 400.0);
      note($sformatf("round %0d: at most %0d frames of port %0d waiting", round + 1, waiting_max,
                     WAIT_PORT));
      if (round_max > waiting_max) waiting_max = round_max;
    end
    watch_waiting_on = 0;

    drain(300.0);
    final_checks(1, 4);
    note($sformatf("port %0d: at most %0d frames waiting, the writer's count at most %0d, limit %0d",
                   WAIT_PORT, waiting_max, waiting_reported_max, WAITING_LIMIT));
    if (waiting_max > WAITING_LIMIT)
      fail($sformatf("port %0d had %0d frames waiting, the specification bounds them at %0d",
                     WAIT_PORT, waiting_max, WAITING_LIMIT));
    if (waiting_max < 8)
      fail($sformatf("port %0d had at most %0d frames waiting, the frame-level XOFF was never reached",
                     WAIT_PORT, waiting_max));
    if (ds_lost[WAIT_PORT] != 0)
      fail($sformatf("port %0d lost %0d frames with a device that honours XOFF", WAIT_PORT,
                     ds_lost[WAIT_PORT]));
  endtask

`endif
