// ============================================================================
// tb_tests_port_tx.sv : port transmit tests, padding, drain and settings
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv. Its tests decode
// the RGMII transmit pins of their port themselves and reach into the engine
// for the port TX domain reset and the reset request.

  // ==========================================================================
  // Ports and figures
  // ==========================================================================

  localparam int INJECT_PORT = 2;
  localparam int DRAIN_PORT  = 4;
  localparam int REWRAP_PORT = 3;

  // Frame on the wire after the SFD, FCS included, and its padded part
  localparam int MIN_WIRE_BYTES = 64;
  localparam int PADDED_BYTES   = 60;

  // Re-wrap header and FCS around a downstream payload
  localparam int REWRAP_BYTES = 34;

  localparam int PREAMBLE_BYTES = 8;
  localparam longint BYTE_PS    = 8_000;

  // A register write takes effect this long after the host queues it: 56
  // bits at 10 MHz behind the chip select lead
  localparam longint WRITE_LEAD_PS = 5_660_000;

  // Frames started this long after a write carry its value. It covers two
  // maximum frames (12.4 us each), one for the value and one for a second
  // value that waits for the first one's load.
  localparam longint SETTLE_PS = 30_000_000;

  localparam int IRQ_INJECT_ERROR = 12;

  // ==========================================================================
  // Transmit pins
  // ==========================================================================

  // The pins are sampled 1 ns after each TXC edge, ahead of the PHY model's
  // 2 ns, so that a frame cut short fails here by name before the PHY model
  // fails its FCS.
  localparam longint WIRE_SAMPLE_PS = 1_000;

  typedef enum int { WIRE_INJECT, WIRE_DRAIN, WIRE_REWRAP } wire_mode_t;

  static wire_mode_t wire_mode;
  static bit         wire_on;
  static bit         wire_in_frame;
  static int         wire_starts;
  static longint     wire_start_ps;
  static tb_frame    wire_frames[$];

  static task automatic wire_watch(int port);
    bit       rise_ctl;
    bit [3:0] rise_data, fall_data;
    bytes_t   received;
    longint   start_ps;

    wire_in_frame = 0;
    while (wire_on) begin
      @(posedge tb_top.rgmii_txc[port]);
      #(WIRE_SAMPLE_PS);
      rise_ctl = tb_top.rgmii_tx_ctl[port];
      rise_data = tb_top.rgmii_txd[4 * port +: 4];
      @(negedge tb_top.rgmii_txc[port]);
      #(WIRE_SAMPLE_PS);
      fall_data = tb_top.rgmii_txd[4 * port +: 4];

      if (rise_ctl) begin
        if (!wire_in_frame) begin
          wire_in_frame = 1;
          received.delete();
          start_ps = now_ps();
          wire_starts++;
          wire_start_ps = start_ps;
          wire_frame_start(port);
        end
        received.push_back({fall_data, rise_data});
      end else if (wire_in_frame) begin
        wire_in_frame = 0;
        wire_frame_end(port, received, start_ps);
      end
    end
  endtask

  static task automatic wire_start(wire_mode_t mode, int port);
    wire_mode = mode;
    wire_on = 1;
    wire_starts = 0;
    wire_frames.delete();
    fork
      wire_watch(port);
    join_none
  endtask

  static function automatic void wire_frame_start(int port);
    if (wire_mode == WIRE_DRAIN && tb_top.dut.domain_arst_n[TX_RESET_BIT_0 + port] === 1'b0)
      fail($sformatf("port %0d started a frame on rgmii_tx_ctl at %0.3f us while its TX domain is in reset",
                     port, real'(now_ps()) / 1.0e6));
  endfunction

  static function automatic void wire_frame_end(int port, const ref bytes_t received,
                                                input longint start_ps);
    tb_frame frame;
    frame = new;
    frame.port = port;
    frame.t_start = start_ps;
    frame.t_in = now_ps();
    if (received.size() < PREAMBLE_BYTES || received[PREAMBLE_BYTES - 1] != 8'hD5) begin
      fail($sformatf("port %0d sent %0d bytes on rgmii_txd without a start frame delimiter",
                     port, received.size()));
      frame.cut = 1;
    end else begin
      for (int i = PREAMBLE_BYTES; i < received.size(); i++) frame.data.push_back(received[i]);
    end
    wire_frames.push_back(frame);
    case (wire_mode)
      WIRE_INJECT: inject_wire_check(frame);
      WIRE_DRAIN:  drain_wire_check(frame);
      WIRE_REWRAP: rewrap_wire_check(frame);
      default: ;
    endcase
  endfunction

  static task automatic wire_wait(int starts, real timeout_us, string what);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us * 1.0e6);
    while (wire_starts < starts && now_ps() < deadline) #(10_000);
    if (wire_starts < starts)
      fail($sformatf("no frame on rgmii_tx_ctl within %0.0f us: %s", timeout_us, what));
  endtask

  // ==========================================================================
  // Injected frames shorter than 60 bytes
  // ==========================================================================

  static bytes_t inject_wire_expect[$];
  static int     inject_written[$];

  static function automatic void inject_wire_check(tb_frame frame);
    bytes_t want;
    bytes_t data;
    int     written;
    int     n;
    if (inject_wire_expect.size() == 0) begin
      fail($sformatf("port %0d sent a frame of %0d bytes that was never injected", frame.port,
                     frame.data.size()));
      return;
    end
    want = inject_wire_expect.pop_front();
    written = inject_written.pop_front();
    n = frame.data.size();
    if (frame.cut) return;
    if (n != want.size()) begin
      fail($sformatf("port %0d sent an injected frame of %0d bytes as %0d bytes after the SFD, %0d expected: padded with zeros to %0d bytes and the FCS appended",
                     frame.port, written, n, want.size(), PADDED_BYTES));
      return;
    end
    for (int i = 0; i < written; i++)
      if (frame.data[i] != want[i]) begin
        fail($sformatf("port %0d injected frame of %0d bytes: byte %0d sent as %02h, written %02h",
                       frame.port, written, i, frame.data[i], want[i]));
        return;
      end
    for (int i = written; i < PADDED_BYTES; i++)
      if (frame.data[i] != 8'h00) begin
        fail($sformatf("port %0d injected frame of %0d bytes: pad byte %0d is %02h, zero expected",
                       frame.port, written, i, frame.data[i]));
        return;
      end
    data = frame.data;
    if (!fcs_ok(data))
      fail($sformatf("port %0d injected frame of %0d bytes: FCS %s does not cover the %0d padded bytes",
                     frame.port, written, hex_bytes(data, n - 4, 4), PADDED_BYTES));
  endfunction

  // The port sends an injected frame as written, padded with zeros to 60
  // bytes, with the FCS appended (interface, section 4.7, and specification,
  // section 12.3). Frames of 40, 14 and 59 bytes are padded, one of 60 bytes
  // is not, and each leaves as 64 bytes after the SFD.
  static task automatic test_inject_short_frames();
    int lengths[$] = '{40, 14, 59, 60};
    bytes_t frame;
    bytes_t want;
    int unsigned value;
    int seen;
    bit ok;

    bring_up(1);
    for (int i = 0; i < 10; i++) port_last[INJECT_PORT][i] = 0;
    port_counters_take(INJECT_PORT);
    wire_start(WIRE_INJECT, INJECT_PORT);

    foreach (lengths[k]) begin
      frame.delete();
      put48(frame, 48'h02_00_5E_10_00_01 + k);
      put48(frame, gateway_mac);
      put16(frame, 16'h8863);
      pad_random(frame, lengths[k]);
      if (frame[lengths[k] - 1] == 8'h00) frame[lengths[k] - 1] = 8'hA5;

      want = frame;
      while (want.size() < PADDED_BYTES) want.push_back(8'h00);
      append_fcs(want);
      inject_wire_expect.push_back(want);
      inject_written.push_back(lengths[k]);

      wr(R_IRQ_STATUS, (1 << IRQ_INJECT_DONE) | (1 << IRQ_INJECT_ERROR));
      seen = wire_starts;
      inject(INJECT_PORT, frame);
      wire_wait(seen + 1, 50.0, $sformatf("injected frame of %0d bytes", lengths[k]));
      while (wire_in_frame) #(10_000);
      wait_us(1.0);

      rd(R_IRQ_STATUS, value);
      if (!value[IRQ_INJECT_DONE])
        fail($sformatf("IRQ_STATUS %08h without INJECT_DONE after the injected frame of %0d bytes left",
                       value, lengths[k]));
      if (value[IRQ_INJECT_ERROR])
        fail($sformatf("IRQ_STATUS %08h shows INJECT_ERROR for an INJ_END of length %0d", value,
                       lengths[k]));
      wait_reg(R_INJ_STATUS, 32'h8000_0000, 0, 20.0, "inject copy ended", ok);
      port_counters_take(INJECT_PORT);
      if (port_delta[INJECT_PORT][PC_TX_INJECTED] != 1)
        fail($sformatf("port %0d TX_INJECTED rose by %0d for one injected frame of %0d bytes",
                       INJECT_PORT, port_delta[INJECT_PORT][PC_TX_INJECTED], lengths[k]));
      if (wire_frames.size() > 0)
        note($sformatf("injected %0d bytes, %0d bytes on rgmii_txd after the SFD", lengths[k],
                       wire_frames[wire_frames.size() - 1].data.size()));
    end

    drain(100.0);
    wire_on = 0;
    if (wire_frames.size() != lengths.size())
      fail($sformatf("port %0d sent %0d frames for %0d injected", INJECT_PORT, wire_frames.size(),
                     lengths.size()));
    final_checks(1, 0);
  endtask

  // ==========================================================================
  // Port TX drain
  // ==========================================================================

  static tb_frame drain_frames[$];
  static longint  drain_wire_end[$];
  static int      drain_next;
  static int      drain_whole;
  static int      drain_required;
  static bit      drain_timeout_case;
  static longint  drain_request_ps;
  static longint  drain_assert_ps;
  static longint  drain_release_ps;
  static bit      drain_assert_in_frame;

  // Index of the test frame whose payload the frame on the wire carries, as
  // far as it got. A frame cut inside its header is taken for the next one.
  static function automatic int drain_identify(tb_frame frame);
    int available;
    available = frame.data.size() - 30;
    if (available < 8) return drain_next < drain_frames.size() ? drain_next : -1;
    foreach (drain_frames[i]) begin
      bit same;
      same = 1;
      for (int k = 0; k < drain_frames[i].data.size() && k < available && same; k++)
        if (frame.data[30 + k] != drain_frames[i].data[k]) same = 0;
      if (same) return i;
    end
    return -1;
  endfunction

  static function automatic int drain_count_before(longint limit_ps);
    int count;
    count = 0;
    foreach (drain_wire_end[i]) if (drain_wire_end[i] > 0 && drain_wire_end[i] <= limit_ps) count++;
    return count;
  endfunction

  static function automatic void drain_wire_check(tb_frame frame);
    int     index;
    int     length;
    bit     good;
    bytes_t data;
    bytes_t expected;
    string  when;
    if (frame.cut) return;
    data = frame.data;
    good = fcs_ok(data);
    index = drain_identify(frame);
    if (index < 0) begin
      fail($sformatf("port %0d sent a frame of %0d bytes that carries none of the %0d test payloads",
                     frame.port, frame.data.size(), drain_frames.size()));
      return;
    end
    frame.id = drain_frames[index].id;
    length = drain_frames[index].data.size() + REWRAP_BYTES;

    if (frame.data.size() < length) begin
      when = "with no reset asserted";
      if (drain_assert_ps > 0)
        when = $sformatf("%0.3f us after the port TX reset asserted", real'(now_ps() - drain_assert_ps) / 1.0e6);
      if (drain_assert_ps > 0 && drain_timeout_case) when = {when, " on its drain time-out"};
      fail($sformatf("port %0d frame id %0d (%0d of %0d) cut on the wire: rgmii_tx_ctl fell after %0d of %0d bytes, %s",
                     frame.port, frame.id, index + 1, drain_frames.size(), frame.data.size(), length,
                     when));
      return;
    end
    if (index < drain_next) begin
      fail($sformatf("port %0d sent frame id %0d (%0d of %0d) again after it had left whole",
                     frame.port, frame.id, index + 1, drain_frames.size()));
      return;
    end
    if (index > drain_next)
      fail($sformatf("port %0d sent frame id %0d (%0d of %0d) before frame id %0d (%0d of %0d)",
                     frame.port, frame.id, index + 1, drain_frames.size(), drain_frames[drain_next].id,
                     drain_next + 1, drain_frames.size()));
    drain_next = index + 1;
    if (data.size() != length || !good) begin
      fail($sformatf("port %0d frame id %0d: %0d bytes on the wire with FCS %s, %0d bytes and a good FCS expected",
                     frame.port, frame.id, data.size(), hex_bytes(data, data.size() - 4, 4), length));
      return;
    end
    if (ds_expect[frame.port].size() > 0) expected = ds_expect[frame.port][0].data;
    if (first_difference(data, expected) >= 0) begin
      fail($sformatf("port %0d frame id %0d differs from the model's re-wrapped frame", frame.port,
                     frame.id));
      return;
    end
    drain_wire_end[index] = frame.t_in;
    drain_whole++;
  endfunction

  static task automatic drain_watch_reset(int port);
    @(negedge tb_top.dut.domain_arst_n[TX_RESET_BIT_0 + port]);
    drain_assert_ps = now_ps();
    drain_assert_in_frame = wire_in_frame;

    // Every frame that waited in the TX buffer with its decision when the
    // request landed must have left before the reset asserts
    if (!drain_timeout_case && drain_next < drain_required) begin
      string ids;
      ids = "";
      for (int i = drain_next; i < drain_required; i++)
        ids = {ids, $sformatf(" %0d", drain_frames[i].id)};
      fail($sformatf("port %0d TX reset asserted at %0.3f us with %0d of the %0d frames that waited in its TX buffer with their decisions still unsent (ids%s); the drain sent %0d",
                     port, real'(drain_assert_ps) / 1.0e6, drain_required - drain_next,
                     drain_required, ids, drain_whole));
    end
    @(posedge tb_top.dut.domain_arst_n[TX_RESET_BIT_0 + port]);
    drain_release_ps = now_ps();
  endtask

  // Six frames of one session wait in the TX buffer and at the forwarding
  // device, held by the port's XOFF, and the port's TX reset is requested
  // while the first is on the wire. The drain sends every frame of the TX
  // buffer whose decision has arrived, then the reset asserts, and frames
  // left by a time-out stay in the buffer and are sent after the release
  // (specification, sections 15.2 and 15.3). The frames still at the device
  // are held by XOFF through the reset and are sent after the release. Every
  // frame must leave whole, once and in order, and every frame of the port
  // is sent or counted (interface, section 4.4).
  static task automatic test_tx_reset_drain(bit timeout_case);
    localparam int FRAMES = 6;
    int          p;
    int          index;
    int          payloads[$];
    int          pick;
    bit          ok;
    bit          device_idle;
    int unsigned value;
    int unsigned drain_time;
    longint      land_ps;
    longint      deadline;
    longint      frame_ps;
    longint      last_sent_ps;
    longint      lost, counted;
    tb_frame     frame;
    string       where;

    p = DRAIN_PORT;
    drain_timeout_case = timeout_case;
    drain_frames.delete();
    drain_wire_end.delete();
    drain_next = 0;
    drain_whole = 0;
    drain_required = 0;
    drain_request_ps = 0;
    drain_assert_ps = 0;
    drain_release_ps = 0;

    bring_up(1);
    add_session(random_key(), p, index);
    for (int i = 0; i < 10; i++) port_last[p][i] = 0;
    port_counters_take(p);

    // 91 core cycles (0.97 us) end the drain inside the first frame. The
    // reset value (87 us) covers every frame that the TX buffer can hold.
    drain_time = timeout_case ? 91 : 32'h2000;
    wr(R_DRAIN_TIMEOUT, drain_time);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // The first frame is the longest, so that the request lands inside it
    payloads.push_back(1400);
    while (payloads.size() < FRAMES) begin
      bit taken;
      pick = rand_range(1000, 1399);
      taken = 0;
      foreach (payloads[i]) if (payloads[i] == pick) taken = 1;
      if (!taken) payloads.push_back(pick);
    end

    // The device stops as soon as it sees the port's XOFF, so that the
    // frames beyond the XOFF level wait at the device
    fd_react_ns = 0;
    wire_start(WIRE_DRAIN, p);
    fork
      drain_watch_reset(p);
    join_none
    foreach (payloads[i]) begin
      frame = make_ds_frame(p, payloads[i], 0);
      drain_frames.push_back(frame);
      drain_wire_end.push_back(0);
      fd_queue[p].push_back(frame);
    end

    // Request landing in the first frame: 0.3 us before its end for the
    // drain, in its first half for the time-out. For the time-out the write
    // starts as the device finishes the frame, about 1 us before the frame
    // reaches the pins, so that it lands about 5 us into the frame.
    frame_ps = longint'(PREAMBLE_BYTES + payloads[0] + REWRAP_BYTES) * BYTE_PS;
    if (timeout_case) begin
      deadline = now_ps() + 100_000_000;
      while (drain_frames[0].t_in == 0 && now_ps() < deadline) #(10_000);
      if (drain_frames[0].t_in == 0) fail("the device did not send the first frame of the drain");
    end else begin
      wire_wait(1, 100.0, "first frame of the drain");
      land_ps = wire_start_ps + frame_ps - 300_000;
      if (land_ps - WRITE_LEAD_PS > now_ps()) #(land_ps - WRITE_LEAD_PS - now_ps());
    end
    fork
      begin
        @(posedge tb_top.dut.reset_control.request[TX_RESET_BIT_0 + p]);
        drain_request_ps = now_ps();

        // Frames sent whole by the device and decided by now are in the TX
        // buffer with their decisions
        last_sent_ps = 0;
        drain_required = drain_next;
        foreach (drain_frames[i])
          if (drain_frames[i].t_in > 0 && drain_frames[i].decided_action == 1) begin
            drain_required = i + 1;
            if (drain_frames[i].t_in > last_sent_ps) last_sent_ps = drain_frames[i].t_in;
          end
        device_idle = fd_sending_port != p && drain_request_ps - last_sent_ps > 1_000_000;
      end
      wr(R_RESET_REQ, 1 << (TX_RESET_BIT_0 + p));
    join

    note($sformatf("port %0d TX reset request landed %0.3f us into frame id %0d (%0.3f us on the wire), %0d frames in the TX buffer with their decisions, DRAIN_TIMEOUT %0d",
                   p, real'(drain_request_ps - wire_start_ps) / 1.0e6, drain_frames[0].id,
                   real'(frame_ps) / 1.0e6, drain_required - drain_next, drain_time));
    if (wire_starts != 1 || !wire_in_frame ||
        (timeout_case && drain_request_ps - wire_start_ps > frame_ps / 2) ||
        (!timeout_case && wire_start_ps + frame_ps - drain_request_ps < 100_000))
      fail($sformatf("the request landed %0.3f us after the start of frame %0d on the wire, outside the window of the test",
                     real'(drain_request_ps - wire_start_ps) / 1.0e6, wire_starts));
    if (!device_idle)
      fail($sformatf("the device was sending to port %0d %0.3f us before the request, the buffered frames are not certain",
                     p, real'(drain_request_ps - last_sent_ps) / 1.0e6));
    if (drain_required - drain_next < 2 && !timeout_case)
      fail($sformatf("only %0d frames waited in the TX buffer at the request, the drain has nothing to send",
                     drain_required - drain_next));

    wait_reg(R_RESET_STATUS, 1 << (TX_RESET_BIT_0 + p), 1 << (TX_RESET_BIT_0 + p), 200.0,
             "port TX in reset", ok);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << (TX_RESET_BIT_0 + p), 0, 200.0, "port TX released", ok);

    // The frames left behind go after the release
    deadline = now_ps() + 300_000_000;
    while (drain_next < FRAMES && now_ps() < deadline) wait_us(1.0);
    drain(200.0);
    wire_on = 0;
    fd_react_ns = 500;

    where = drain_assert_in_frame ? "inside a frame" : "between frames";
    note($sformatf("port %0d: request at %0.3f us, reset asserted at %0.3f us %s, released at %0.3f us; %0d of %0d frames left whole, %0d before the reset",
                   p, real'(drain_request_ps) / 1.0e6, real'(drain_assert_ps) / 1.0e6, where,
                   real'(drain_release_ps) / 1.0e6, drain_whole, FRAMES,
                   drain_count_before(drain_assert_ps)));

    // Whole frames, in order, before the reset or after the release
    if (drain_assert_ps == 0 || drain_release_ps == 0)
      fail($sformatf("port %0d TX domain reset not seen to assert and release", p));
    if (drain_whole != FRAMES)
      fail($sformatf("port %0d delivered %0d of its %0d frames whole", p, drain_whole, FRAMES));
    foreach (drain_frames[i])
      if (drain_wire_end[i] > drain_assert_ps && i < drain_required && !timeout_case)
        fail($sformatf("port %0d frame id %0d waited in the TX buffer with its decision at the request and left %0.3f us after the reset asserted",
                       p, drain_frames[i].id, real'(drain_wire_end[i] - drain_assert_ps) / 1.0e6));

    // Interrupts
    rd(R_IRQ_STATUS, value);
    if (!value[IRQ_RESET_DONE])
      fail($sformatf("IRQ_STATUS %08h without RESET_DONE after the port TX reset", value));
    if (timeout_case && !value[IRQ_DRAIN_TIMEOUT])
      fail($sformatf("IRQ_STATUS %08h without DRAIN_TIMEOUT after a drain of %0d core cycles inside a frame",
                     value, drain_time));
    if (!timeout_case && value[IRQ_DRAIN_TIMEOUT])
      fail($sformatf("IRQ_STATUS %08h shows DRAIN_TIMEOUT, the buffered frames drain well within %0d core cycles",
                     value, drain_time));

    // Every frame sent or counted
    port_counters_take(p);
    lost = FRAMES - drain_whole;
    counted = port_delta[p][PC_TX_BUFFER_DROPS] + port_delta[p][PC_TX_UNPAIRED];
    note($sformatf("port %0d counters: TX_FRAMES %0d, TX_BUFFER_DROPS %0d, TX_UNPAIRED %0d", p,
                   port_delta[p][PC_TX_FRAMES], port_delta[p][PC_TX_BUFFER_DROPS],
                   port_delta[p][PC_TX_UNPAIRED]));
    if (port_delta[p][PC_TX_FRAMES] != drain_whole)
      fail($sformatf("port %0d TX_FRAMES %0d, %0d frames left whole", p, port_delta[p][PC_TX_FRAMES],
                     drain_whole));
    if (counted != lost)
      fail($sformatf("port %0d lost %0d of its %0d frames, TX_BUFFER_DROPS and TX_UNPAIRED count %0d",
                     p, lost, FRAMES, counted));
    wr(R_DRAIN_TIMEOUT, 32'h2000);
    final_checks(1, 1);
    unpaired_check();
  endtask

  // ==========================================================================
  // Re-wrap settings changed under traffic
  // ==========================================================================

  // Values in the order they were written. A frame carries one of them
  // whole, never older than the frame before it, and the newest once it
  // starts SETTLE_PS after the last write.
  static longint rewrap_macs[$];
  static int     rewrap_tpids[$];
  static int     rewrap_mac_at;
  static int     rewrap_tpid_at;
  static longint rewrap_due_ps;
  static int     rewrap_frames;
  static int     rewrap_due_frames;
  static bit     rewrap_stop;

  static function automatic void rewrap_wire_check(tb_frame frame);
    longint mac;
    int     tpid;
    int     mac_at, tpid_at;
    string  written;
    if (frame.cut || frame.data.size() < MIN_WIRE_BYTES) return;
    mac = 0;
    for (int i = 6; i < 12; i++) mac = (mac << 8) | frame.data[i];
    tpid = (frame.data[12] << 8) | frame.data[13];
    rewrap_frames++;

    mac_at = -1;
    foreach (rewrap_macs[i]) if (rewrap_macs[i] == mac) mac_at = i;
    tpid_at = -1;
    foreach (rewrap_tpids[i]) if (rewrap_tpids[i] == tpid) tpid_at = i;
    if (mac_at < 0) begin
      written = $sformatf("%012h", rewrap_macs[0]);
      for (int i = 1; i < rewrap_macs.size(); i++) written = {written, $sformatf(", %012h", rewrap_macs[i])};
      fail($sformatf("port %0d frame at %0.3f us carries source MAC %012h, which is none of the values written (%s)",
                     frame.port, real'(frame.t_start) / 1.0e6, mac, written));
    end else if (mac_at < rewrap_mac_at) begin
      fail($sformatf("port %0d frame at %0.3f us carries source MAC %012h after a frame with the newer %012h",
                     frame.port, real'(frame.t_start) / 1.0e6, mac, rewrap_macs[rewrap_mac_at]));
    end else begin
      rewrap_mac_at = mac_at;
    end
    if (tpid_at < 0) begin
      fail($sformatf("port %0d frame at %0.3f us carries outer TPID %04h, which was never written",
                     frame.port, real'(frame.t_start) / 1.0e6, tpid));
    end else if (tpid_at < rewrap_tpid_at) begin
      fail($sformatf("port %0d frame at %0.3f us carries outer TPID %04h after a frame with the newer %04h",
                     frame.port, real'(frame.t_start) / 1.0e6, tpid, rewrap_tpids[rewrap_tpid_at]));
    end else begin
      rewrap_tpid_at = tpid_at;
    end

    if (frame.t_start >= rewrap_due_ps) begin
      rewrap_due_frames++;
      if (mac != rewrap_macs[rewrap_macs.size() - 1] || tpid != rewrap_tpids[rewrap_tpids.size() - 1])
        fail($sformatf("port %0d frame started %0.1f us after the last write carries source MAC %012h and outer TPID %04h, the values written are %012h and %04h",
                       frame.port, real'(frame.t_start - rewrap_due_ps + SETTLE_PS) / 1.0e6, mac, tpid,
                       rewrap_macs[rewrap_macs.size() - 1], rewrap_tpids[rewrap_tpids.size() - 1]));
    end
  endfunction

  static task automatic rewrap_traffic();
    while (!rewrap_stop && !link_dead) fd_send(make_ds_frame(REWRAP_PORT, 1492, 0));
  endtask

  // A unicast MAC whose two halves both differ from those of every value
  // written so far, so that a frame with half of one value shows
  static function automatic longint rewrap_new_mac();
    longint mac;
    bit     clash;
    do begin
      mac = (64'h02 << 40) | (rand64() & 64'hFF_FFFF_FFFF);
      clash = 0;
      foreach (rewrap_macs[i])
        if (mac[47:32] == rewrap_macs[i][47:32] || mac[31:0] == rewrap_macs[i][31:0]) clash = 1;
    end while (clash);
    return mac;
  endfunction

  static function automatic int rewrap_new_tpid();
    int  tpid;
    bit  clash;
    do begin
      tpid = rand_range(16'h0600, 16'hFFFF);
      clash = 0;
      foreach (rewrap_tpids[i]) if (rewrap_tpids[i] == tpid) clash = 1;
    end while (clash);
    return tpid;
  endfunction

  // Writes start 0.5 us into a frame on the wire
  static task automatic rewrap_frame_start();
    wire_wait(wire_starts + 1, 50.0, "re-wrapped frame for the settings");
    wait_us(0.5);
  endtask

  static task automatic rewrap_in_frame_check(longint start_ps, string what);
    if (!wire_in_frame || wire_start_ps > start_ps)
      fail($sformatf("port %0d %s did not land within one frame on the wire, the case did not happen",
                     REWRAP_PORT, what));
  endtask

  static task automatic rewrap_settle(string what);
    rewrap_due_ps = now_ps() + SETTLE_PS;
    wait_us(real'(SETTLE_PS) / 1.0e6 + 15.0);
    if (rewrap_mac_at != rewrap_macs.size() - 1 || rewrap_tpid_at != rewrap_tpids.size() - 1)
      fail($sformatf("port %0d still sends source MAC %012h and outer TPID %04h %0.0f us after %s",
                     REWRAP_PORT, rewrap_macs[rewrap_mac_at], rewrap_tpids[rewrap_tpid_at],
                     real'(SETTLE_PS) / 1.0e6 + 15.0, what));
  endtask

  // GW_MAC_HI and then OUTER_TPID in one burst while a frame is on the wire,
  // the low half having been written before. The values count as written
  // from the start of the burst, since a frame may carry them at once.
  static task automatic rewrap_pair_write(longint mac);
    int          tpid;
    int unsigned values[$];
    longint      start_ps;
    tpid = rewrap_new_tpid();
    rewrap_due_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    rewrap_macs.push_back(mac);
    rewrap_tpids.push_back(tpid);
    rewrap_frame_start();
    start_ps = wire_start_ps;
    values.push_back(mac[47:32]);
    values.push_back(tpid);
    wr_burst(R_GW_MAC_HI, values);
    rewrap_in_frame_check(start_ps, "GW_MAC_HI and OUTER_TPID burst");
    bng_config_gateway_mac(mac);
    bng_config_outer_tpid(tpid);
  endtask

  // Two bursts of GW_MAC_LO and GW_MAC_HI, both GW_MAC_HI words inside one
  // frame. The first burst is timed from the frame before, whose successor
  // starts one frame time after it, so that its GW_MAC_HI lands 0.5 us into
  // the next frame and the second one 9 us later.
  static task automatic rewrap_double_write();
    int unsigned values[$];
    longint      first_end_ps;
    longint      frame_ps;
    rewrap_due_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 2; i++) rewrap_macs.push_back(rewrap_new_mac());
    frame_ps = longint'(PREAMBLE_BYTES + 1492 + REWRAP_BYTES + 12) * BYTE_PS;
    rewrap_frame_start();
    #(wire_start_ps + frame_ps + 500_000 - 88 * 100_000 - 100_000 - now_ps());
    for (int i = rewrap_macs.size() - 2; i < rewrap_macs.size(); i++) begin
      values.delete();
      values.push_back(rewrap_macs[i][31:0]);
      values.push_back(rewrap_macs[i][47:32]);
      wr_burst(R_GW_MAC_LO, values);
      if (i == rewrap_macs.size() - 2) first_end_ps = now_ps();
    end
    rewrap_in_frame_check(first_end_ps - 200_000, "pair of GW_MAC_HI writes");
    note($sformatf("port %0d: GW_MAC_HI written %0.3f and %0.3f us into one frame", REWRAP_PORT,
                   real'(first_end_ps - 150_000 - wire_start_ps) / 1.0e6,
                   real'(now_ps() - 150_000 - wire_start_ps) / 1.0e6));
    bng_config_gateway_mac(rewrap_macs[rewrap_macs.size() - 1]);
  endtask

  // The re-wrap settings of the interface (section 4.10) change while port
  // 3 sends maximum frames back to back. Every frame carries one whole
  // source MAC and one outer TPID of those written, never an older one after
  // a newer one, and the newest once it starts 30 us after the last write.
  // The configuration guard checks the held copy at the same time (Clock and
  // Reset Plan, section 5).
  static task automatic test_rewrap_config_burst();
    int     index;
    longint mac;
    int     loads_before;

    bring_up(1);
    add_session(random_key(), REWRAP_PORT, index);
    rewrap_macs.delete();
    rewrap_tpids.delete();
    rewrap_macs.push_back(gateway_mac);
    rewrap_tpids.push_back(16'h88A8);
    rewrap_mac_at = 0;
    rewrap_tpid_at = 0;
    rewrap_due_ps = 0;
    rewrap_frames = 0;
    rewrap_due_frames = 0;
    loads_before = tb_top.config_guard.loads;

    rewrap_settings_open[REWRAP_PORT] = 1;
    wire_start(WIRE_REWRAP, REWRAP_PORT);
    rewrap_stop = 0;
    fork
      rewrap_traffic();
    join_none
    wire_wait(2, 100.0, "re-wrapped traffic");

    // GW_MAC_LO alone changes nothing at the port
    mac = rewrap_new_mac();
    rewrap_frame_start();
    wr(R_GW_MAC_LO, mac[31:0]);
    rewrap_settle("a write of GW_MAC_LO alone");

    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        mac = rewrap_new_mac();
        wr(R_GW_MAC_LO, mac[31:0]);
      end
      rewrap_pair_write(mac);
      rewrap_settle($sformatf("GW_MAC_HI and OUTER_TPID written in round %0d", round + 1));
    end

    rewrap_double_write();
    rewrap_settle("two GW_MAC_HI writes in one frame");

    rewrap_stop = 1;
    drain(200.0);
    wire_on = 0;
    rewrap_settings_open[REWRAP_PORT] = 0;
    gateway_mac = rewrap_macs[rewrap_macs.size() - 1];
    note($sformatf("port %0d: %0d frames checked, %0d of them due to carry the newest values, %0d source MACs and %0d outer TPIDs in use, %0d loads seen by the configuration guard",
                   REWRAP_PORT, rewrap_frames, rewrap_due_frames, rewrap_macs.size(),
                   rewrap_tpids.size(), tb_top.config_guard.loads - loads_before));
    if (rewrap_due_frames < 4)
      fail($sformatf("port %0d sent only %0d frames after the settings had settled", REWRAP_PORT,
                     rewrap_due_frames));
    final_checks(1, 1);
  endtask
