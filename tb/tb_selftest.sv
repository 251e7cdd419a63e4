// ============================================================================
// tb_selftest.sv : link model looped back onto itself
// ============================================================================

`timescale 1ps / 1ps

// The forwarding-device model's transmitter drives its own receiver. The
// run checks alignment, framing, CRCs and the hunt after a bad control word
// against the reference model, so the bench's link model is trusted before
// it is pointed at the engine.
module tb_selftest;

  import tb_pkg::*;

  wire        clk;
  wire [15:0] data;

  tb_link_fd fd (
    .tx_clk  (clk),
    .tx_data (data),
    .rx_clk  (clk),
    .rx_data (data)
  );

  // ==========================================================================
  // Lane order at the pins
  // ==========================================================================

  // Every lane must show its TRAIN_A and TRAIN_B nibbles bit 4l first
  bit [63:0] lane_bits [16];
  int        lane_order_seen;

  initial begin
    lane_order_seen = 0;
    forever begin
      @(clk);
      #(800);
      for (int l = 0; l < 16; l++) lane_bits[l] = {lane_bits[l][62:0], data[l] === 1'b1};
    end
  end

  function automatic bit lane_shows_training(int lane);
    bit [7:0] expected;
    for (int b = 0; b < 4; b++) begin
      expected[7 - b] = TRAIN_A[4 * lane + b];
      expected[3 - b] = TRAIN_B[4 * lane + b];
    end
    for (int shift = 0; shift < 56; shift++)
      if (lane_bits[lane][shift +: 8] == expected) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_frames(tb_frame sent[$]);
    bytes_t expected;
    bytes_t got;
    longint header;
    int     at;
    foreach (sent[i]) begin
      if (fd_loop_frames.size() == 0) begin
        fail($sformatf("frame %0d of %0d bytes never came back", i, sent[i].data.size()));
        continue;
      end
      got = fd_loop_frames.pop_front();
      header = 0;
      header[63:60] = 4'h2;
      header[59:57] = sent[i].port[2:0];
      header[56:44] = sent[i].session[12:0];
      header[43]    = sent[i].ipv6;
      header[42:32] = sent[i].data.size();
      header[31:29] = sent[i].priority_code[2:0];
      expected.delete();
      for (int k = 0; k < 8; k++) expected.push_back(header[8*k +: 8]);
      foreach (sent[i].data[k]) expected.push_back(sent[i].data[k]);
      plant(expected);
      at = first_difference(got, expected);
      if (at >= 0)
        fail($sformatf("frame %0d byte %0d is %s, sent %s (%0d and %0d bytes)", i, at,
                       hex_bytes(got, at, 8), hex_bytes(expected, at, 8), got.size(),
                       expected.size()));
    end
  endtask

  function automatic tb_frame loop_frame(int port, int length);
    tb_frame frame;
    frame = new;
    frame.port = port;
    frame.session = rand_range(0, 8191);
    frame.ipv6 = rand_range(0, 1);
    frame.priority_code = rand_range(0, 7);
    frame.data = random_payload(length);
    return frame;
  endfunction

  // Control words of the bench against the model's builder
  task automatic check_control_words();
    longint ours;
    longint model_word;
    int     cw_type, sof, eof, eof_bytes, crc, xoff, aligned, burst;
    for (int i = 0; i < 200; i++) begin
      cw_type = rand_range(0, 1);
      sof = rand_range(0, 1);
      eof = rand_range(0, 1);
      eof_bytes = rand_range(0, 7);
      crc = int'(rand64());
      xoff = rand_range(0, 255);
      aligned = rand_range(0, 1);
      burst = rand_range(0, 32);
      ours = fd.control_word(cw_type, sof, eof, eof_bytes, crc, xoff, aligned, burst);
      model_word = bng_control_word(cw_type, sof, eof, eof_bytes, crc, xoff, aligned, burst);
      if (ours != model_word)
        fail($sformatf("control word %016h, model builds %016h", ours, model_word));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    longint  seed;
    tb_frame sent[$];
    tb_frame frame;
    longint  deadline;
    int      kept;
    int      delivered;

    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
    if (!$value$plusargs("PLANT_BYTE=%d", plant_byte)) plant_byte = -1;
    verbose = $test$plusargs("VERBOSE");
    seed_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    test_name = "selftest";
    $display("TEST selftest seed %0d", seed);

    fd_loopback = 1;
    board_reset_n = 1;
    fd_ppm = 45.0;
    fd_react_ns = 0;
    for (int l = 0; l < 16; l++) begin
      fd_in_skew_bits[l] = rand_range(0, 5);
      fd_out_skew_ps[l] = 0;
    end

    check_control_words();

    // Alignment against its own training blocks
    deadline = now_ps() + 200_000_000;
    while (!(fd_rx_aligned && fd_peer_aligned) && now_ps() < deadline) #(100_000);
    if (!(fd_rx_aligned && fd_peer_aligned)) fail("link model did not align to itself");
    note($sformatf("aligned at %0.1f us", real'(now_ps()) / 1.0e6));

    // Frames of every size class
    for (int i = 0; i < 40; i++) begin
      frame = loop_frame(i % 8, i < 8 ? i + 1 : rand_range(1, 1492));
      sent.push_back(frame);
      fd_queue[frame.port].push_back(frame);
    end
    #(40_000_000);
    expect_frames(sent);
    sent.delete();

    // A corrupted control word, the frames the model's receiver keeps
    fd_expect_disturb = 1;
    for (int p = 0; p < PORTS; p++) ds_pending[p].delete();
    fd_ref_arm = 1;
    #(100_000);
    for (int i = 0; i < 24; i++) begin
      frame = loop_frame(i % 8, rand_range(200, 1492));
      sent.push_back(frame);
      fd_queue[frame.port].push_back(frame);
    end
    #(2_000_000);
    fd_corrupt_cw = 1;
    #(40_000_000);
    fd_ref_arm = 0;
    fd_ref_active = 0;
    begin
      kept = 0;
      for (int p = 0; p < PORTS; p++)
        foreach (ds_pending[p][i]) if (!ds_pending[p][i].optional) kept++;
      delivered = fd_loop_frames.size();
      if (kept != delivered || kept >= sent.size() || kept == 0)
        fail($sformatf("after a bad control word the model keeps %0d of %0d frames, the link model %0d",
                       kept, sent.size(), delivered));
      else note($sformatf("bad control word cost %0d of %0d frames, as in the model", sent.size() - kept,
                          sent.size()));
    end
    fd_loop_frames.delete();
    fd_expect_disturb = 0;

    // Lane order at the pins after a forced retraining. The stop of the
    // aligned link is checked for whole words.
    fd_stop_clock = 1;
    #(100_000);
    fd_stop_clock = 0;
    if (fd_clock_stops != 1 || fd_stop_partial_bits != 0 || !fd_stop_last_ok)
      fail($sformatf("clock stop of the aligned link: %0d stops checked, %0d bits of a word, last word %016h",
                     fd_clock_stops, fd_stop_partial_bits, fd_stop_last_word));
    #(250_000);
    for (int l = 0; l < 16; l++)
      if (!lane_shows_training(l))
        fail($sformatf("lane %0d does not carry its training nibbles bit 4l first", l));

    // Lanes skewed by up to eight unit intervals, then retrained. The skew
    // changes while the clock is stopped, so the words before the stop
    // still arrive whole.
    fd_stop_clock = 1;
    #(100_000);
    for (int l = 0; l < 16; l++) fd_out_skew_ps[l] = (l % 9) * 1667 + 200;
    fd_stop_clock = 0;
    deadline = now_ps() + 200_000_000;
    #(1_000_000);
    while (!(fd_rx_aligned && fd_peer_aligned) && now_ps() < deadline) #(100_000);
    if (!(fd_rx_aligned && fd_peer_aligned))
      fail("link model did not align to itself with lanes skewed by up to eight unit intervals");
    else begin
      note($sformatf("aligned with lanes skewed by up to eight unit intervals at %0.1f us",
                     real'(now_ps()) / 1.0e6));
      sent.delete();
      for (int i = 0; i < 16; i++) begin
        frame = loop_frame(i % 8, rand_range(1, 1492));
        sent.push_back(frame);
        fd_queue[frame.port].push_back(frame);
      end
      #(30_000_000);
      expect_frames(sent);
      sent.delete();
    end

    $display("TEST selftest %s%s", fail_count == 0 ? "PASS" : "FAIL",
             fail_count == 0 ? "" : {": ", first_failure});
    $display("SUMMARY test=selftest seed=%0d result=%s errors=%0d sim_us=%0d", seed,
             fail_count == 0 ? "PASS" : "FAIL", fail_count, now_ps() / 1_000_000);
    $finish;
  end

endmodule
