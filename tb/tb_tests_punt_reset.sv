// ============================================================================
// tb_tests_punt_reset.sv : punt frame read across a core reset
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv. Its checks are
// named and planted like those of tb_tests_errlog.sv (+PLANT_ERRLOG=<check>
// or all).

  // ==========================================================================
  // Punt words as the host must read them
  // ==========================================================================

  static function automatic int unsigned punt_status_word(int length);
    return (32'h1 << 31) | (length << 11) | length;
  endfunction

  // Whole punt of a discovery frame, reason NONE
  static function automatic int unsigned punt_header_word(int port, int length);
    return (32'h1 << 31) | (port << 25) | (length << 11) | length;
  endfunction

  static function automatic int unsigned punt_data_word(const ref bytes_t data, input int index);
    int unsigned word;
    word = 0;
    for (int k = 0; k < 4; k++)
      if (4 * index + k < data.size()) word[8*k +: 8] = data[4 * index + k];
    return word;
  endfunction

  // One named check per data word, naming the first wrong byte. The wrong
  // words of a frame are also counted, because the log prints only the
  // first 40 errors of a run.
  static int punt_wrong_words;
  static int punt_first_wrong_byte;

  static function automatic void punt_words_check(string name, string what, const ref bytes_t data,
                                                  input int first, const ref int unsigned values[$]);
    int unsigned want;
    int          index;
    int          wrong;
    string       detail;
    for (int i = 0; i < values.size(); i++) begin
      index = first + i;
      want = punt_data_word(data, index);
      wrong = -1;
      for (int k = 0; k < 4 && wrong < 0; k++)
        if (values[i][8*k +: 8] != want[8*k +: 8]) wrong = k;
      if (wrong < 0)
        detail = $sformatf("%s, data word %0d (bytes %0d to %0d)", what, index, 4 * index, 4 * index + 3);
      else if (4 * index + wrong >= data.size())
        detail = $sformatf("%s, data word %0d, byte %0d past the captured length reads %02h,", what,
                           index, 4 * index + wrong, values[i][8*wrong +: 8]);
      else
        detail = $sformatf("%s, data word %0d, byte %0d reads %02h, %02h sent,", what, index,
                           4 * index + wrong, values[i][8*wrong +: 8], want[8*wrong +: 8]);
      expect_value($sformatf("%s_word%0d", name, index), values[i], want, detail);
      if (wrong >= 0) begin
        if (punt_wrong_words == 0) punt_first_wrong_byte = 4 * index + wrong;
        punt_wrong_words++;
      end
    end
  endfunction

  static function automatic void punt_words_note(string what, int words);
    if (punt_wrong_words == 0)
      note($sformatf("%s: all %0d data words as sent", what, words));
    else
      note($sformatf("%s: %0d of %0d data words wrong, the first wrong byte is byte %0d", what,
                     punt_wrong_words, words, punt_first_wrong_byte));
    punt_wrong_words = 0;
  endfunction

  // The frame's punt decision leaves the scoreboard once the frame is read
  static function automatic void punt_taken(string name, tb_frame frame);
    bit found;
    found = punt_expect[frame.port].size() > 0 && punt_expect[frame.port][0].id == frame.id;
    expect_value({name, "_decision"}, found, 1,
                 $sformatf("a punt decision of frame id %0d at the head of port %0d", frame.id, frame.port));
    if (found) begin
      void'(punt_expect[frame.port].pop_front());
      punts_read[frame.port]++;
    end
  endfunction

  // ==========================================================================
  // Core reset between two reads of one punt
  // ==========================================================================

  static task automatic punt_core_reset(string what);
    bit ok;
    int hold_ns;
    wr(R_RESET_REQ, 1 << RST_CORE);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 1 << RST_CORE, 200.0, {"core in reset, ", what}, ok);
    bng_core_reset();
    model_restore_registers();
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 8; r++) drop_seen[d][p][r] = 0;
    hold_ns = rand_range(1000, 5000);
    wait_us(real'(hold_ns) / 1000.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 0, 200.0, {"core released, ", what}, ok);
    note($sformatf("%s: core held in reset %0.3f us after RESET_STATUS showed it", what,
                   real'(hold_ns) / 1000.0));
  endtask

  static task automatic punt_reset_case(int port, int length, int split, int second_length);
    key_t        key;
    tb_frame     first, second;
    int unsigned values[$];
    int unsigned value;
    int          words, second_words;
    string       name, what;

    punt_wrong_words = 0;
    name = $sformatf("len%0d", length);
    what = $sformatf("port %0d, %0d-byte punt split after %0d data words", port, length, split);
    words = (length + 3) / 4;
    second_words = (second_length + 3) / 4;

    // PADI, then a PADR queued behind it
    key = random_key();
    key.session_id = 0;
    first = new_frame(port);
    first.data = discovery_frame(key, 8'h09, length);
    second = new_frame(port);
    second.data = discovery_frame(key, 8'h19, second_length);
    phy_send(first);
    phy_send(second);
    drain(100.0);
    wait_us(5.0);
    expect_register({name, "_status"}, R_PUNT_STATUS, "PUNT_STATUS", punt_status_word(length),
                    {"with two punts queued, ", what});

    // Header and the first data words
    rd_burst(R_PUNT_DATA, 1 + split, values);
    expect_value({name, "_first_header"}, values[0], punt_header_word(port, length),
                 {"the header word of the first punt, ", what, ","});
    void'(values.pop_front());
    punt_words_check({name, "_first"}, {"first punt, ", what}, first.data, 0, values);

    punt_core_reset(what);

    // Rest of the frame
    rd_burst(R_PUNT_DATA, words - split, values);
    punt_words_check({name, "_first"}, {"first punt, ", what}, first.data, split, values);
    punt_words_note({"first punt, ", what}, words);
    punt_taken({name, "_first"}, first);

    // Next punt whole
    what = $sformatf("port %0d, %0d-byte punt queued behind the %0d-byte one", port, second_length,
                     length);
    expect_register({name, "_second_status"}, R_PUNT_STATUS, "PUNT_STATUS",
                    punt_status_word(second_length), {"after the first punt, ", what});
    rd_burst(R_PUNT_DATA, 1 + second_words, values);
    expect_value({name, "_second_header"}, values[0], punt_header_word(port, second_length),
                 {"the header word of the second punt, ", what, ","});
    void'(values.pop_front());
    punt_words_check({name, "_second"}, {"second punt, ", what}, second.data, 0, values);
    punt_words_note({"second punt, ", what}, second_words);
    punt_taken({name, "_second"}, second);

    // Queue empty
    rd(R_PUNT_STATUS, value);
    expect_value({name, "_empty_status"}, value[31], 0,
                 $sformatf("PUNT_STATUS bit 31 after both punts of %0d and %0d bytes, PUNT_STATUS %08h,",
                           length, second_length, value));
    expect_register({name, "_empty_data"}, R_PUNT_DATA, "PUNT_DATA", 0, "with the punt queue empty");
  endtask

  // A core reset alone leaves the link unit and the host unit running
  // (specification, section 15.3), and the queue position of a punt is
  // kept between transactions (interface, section 4.6). A punt frame whose
  // read a core reset splits must therefore come out whole, followed by the
  // punt queued behind it. The splits fall after the header alone and on
  // both halves of a 64-bit punt buffer word.
  static task automatic test_core_reset_punt_read();
    int lengths[4]        = '{351, 438, 576, 200};
    int splits[4]         = '{83, 50, 143, 0};
    int second_lengths[4] = '{170, 97, 260, 64};

    errlog_start();
    bring_up(0);
    if (link_dead) return;

    for (int c = 0; c < 4; c++)
      punt_reset_case(rand_range(0, PORTS - 1), lengths[c], splits[c], second_lengths[c]);

    drain(100.0);
    errlog_summary();
    final_checks(1, 0);
  endtask
