// ============================================================================
// tb_tests_errlog.sv : error log overflow and table maintenance tests
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv, so its tasks are
// static methods beside the other tests and use the same host procedures.

  // ==========================================================================
  // Sizes and slots
  // ==========================================================================

  localparam int ERRLOG_DEPTH   = 512;
  localparam int SLOT_CYCLES    = 16;
  localparam int CORE_PERIOD_PS = 10_667;

  // Sessions of these tests sit at or above this slot, so the scanner meets
  // none of them while it passes the low slots that the tests plant
  localparam int FAR_SLOT = 1024;

  // Low slots: bank 0, buckets 0 to 4, slot 0
  localparam int SLOT_FILLER    = 0;
  localparam int SLOT_SCRUB     = 2;
  localparam int SLOT_BROKEN    = 4;
  localparam int SLOT_REPAIR    = 6;
  localparam int SLOT_DUPLICATE = 8;

  // ==========================================================================
  // Checks and their planted faults
  // ==========================================================================

  // +PLANT_ERRLOG=<check> inverts bit 0 of that check's expected value, and
  // +PLANT_ERRLOG=all of every check. A planted check that passes is
  // reported, since every one of them must fail.
  static string plant_errlog;
  static int    errlog_checks;
  static bit    plant_now;
  static int    plants_caught;
  static int    plants_missed;

  static function automatic void errlog_start();
    if (!$value$plusargs("PLANT_ERRLOG=%s", plant_errlog)) plant_errlog = "";
    errlog_checks = 0;
    plants_caught = 0;
    plants_missed = 0;
  endfunction

  static function automatic bit planting(string check);
    errlog_checks++;
    plant_now = plant_errlog == check || plant_errlog == "all";
    return plant_now;
  endfunction

  static function automatic longint planted(string check, longint want);
    return planting(check) ? want ^ 1 : want;
  endfunction

  static function automatic void judge(string check, bit bad);
    if (!plant_now) return;
    if (bad) begin
      plants_caught++;
    end else begin
      plants_missed++;
      note($sformatf("[%s] planted fault not caught", check));
    end
  endfunction

  static function automatic void errlog_summary();
    if (plant_errlog == "")
      note($sformatf("%0d checks made", errlog_checks));
    else
      note($sformatf("%0d checks made, planted faults caught %0d, not caught %0d", errlog_checks,
                     plants_caught, plants_missed));
  endfunction

  static function automatic void expect_value(string check, longint got, longint want, string what);
    want = planted(check, want);
    if (got != want) fail($sformatf("[%s] %s is %0h, %0h expected", check, what, got, want));
    judge(check, got != want);
  endfunction

  static task automatic expect_register(string check, int address, string name, int unsigned want,
                                        string what);
    int unsigned value;
    rd(address, value);
    want = int'(planted(check, want));
    if (value != want) fail($sformatf("[%s] %s reads %08h %s, %08h expected", check, name, value, what, want));
    judge(check, value != want);
  endtask

  static task automatic expect_irq(string check, int bit_index, bit want, string what);
    int unsigned value;
    rd(R_IRQ_STATUS, value);
    want = bit'(planted(check, want));
    if (value[bit_index] != want)
      fail($sformatf("[%s] IRQ_STATUS %08h %s, bit %0d expected %0b", check, value, what, bit_index, want));
    judge(check, value[bit_index] != want);
  endtask

  static task automatic expect_slot(string check, int location, bit [127:0] want, string what);
    bit [127:0] word;
    longint     low, high;
    table_raw_read(location, word);
    bng_table_raw_read(location, low, high);
    want[0] = bit'(planted(check, want[0]));
    if (word != want)
      fail($sformatf("[%s] slot %04h holds %032h %s, %032h expected", check, location, word, what, want));
    else if (word != {high, low})
      fail($sformatf("[%s] slot %04h holds %032h, model %032h", check, location, word, {high, low}));
    judge(check, word != want);
  endtask

  // Map word through TABLE_READ, against the word expected and the model
  static task automatic expect_map(string check, int session, int want, string what);
    int unsigned value;
    wr(16'h1006, session);
    table_command(2, value);
    rd(R_TBL_MAP, value);
    want = int'(planted(check, want));
    if ((value & 32'h7FFF) != unsigned'(want))
      fail($sformatf("[%s] map of session %0d reads %04h %s, %04h expected", check, session, value,
                     what, want));
    else if ((value & 32'h7FFF) != unsigned'(bng_map_read(session)))
      fail($sformatf("[%s] map of session %0d reads %04h, model %04h", check, session, value,
                     bng_map_read(session)));
    judge(check, (value & 32'h7FFF) != unsigned'(want));
  endtask

  // ==========================================================================
  // Sessions and planted words
  // ==========================================================================

  static function automatic key_t far_key();
    key_t key;
    do key = random_key();
    while (int'(bucket_of(0, key_bits(key))) * 2 < FAR_SLOT);
    return key;
  endfunction

  // A session whose key hashes to bucket in bank 0, so an insert into an
  // empty table places it at slot 2 * bucket
  static function automatic key_t bucket_key(int bucket);
    int buckets[4];
    buckets[0] = bucket;
    for (int b = 1; b < 4; b++) buckets[b] = rand_range(512, 1023);
    return key_with_buckets(buckets);
  endfunction

  static task automatic add_far_sessions(int count, output int first);
    int index;
    first = sessions.size();
    for (int i = 0; i < count; i++) begin
      add_session(far_key(), i % PORTS, index);
      if (index < 0) fail("insert of a session into an almost empty table failed");
      else if (sessions[index].location < FAR_SLOT)
        fail($sformatf("session %0d placed at slot %04h, the test needs it at %04h or above",
                       sessions[index].session, sessions[index].location, FAR_SLOT));
    end
  endtask

  static function automatic bit [127:0] session_word(int index);
    return entry_word(sessions[index].key, sessions[index].session, sessions[index].iface,
                      sessions[index].vrf);
  endfunction

  static function automatic int bad_parity_map(int location);
    return map_word(location) ^ 32'h4000;
  endfunction

  // Downstream frames of one session on its own port, or spread over the
  // ports where the fetch fails before the port is compared. The frames of
  // the last call are kept for their decisions.
  static tb_frame fetched[$];

  static task automatic fetch_frames(int index, int count, bit spread = 0, int payload = 0);
    tb_frame frame;
    fetched.delete();
    for (int i = 0; i < count; i++) begin
      frame = make_ds_frame(spread ? i % PORTS : sessions[index].iface,
                            payload > 0 ? payload : rand_range(20, 120), 0);
      frame.session = sessions[index].session;
      fetched.push_back(frame);
      fd_send(frame);
    end
  endtask

  // Decisions of the frames of the last fetch_frames call
  static function automatic void fetch_decisions_check(string check, int forward, int reason, string what);
    int wrong;
    int first_wrong;
    wrong = 0;
    first_wrong = -1;
    foreach (fetched[i])
      if (fetched[i].decided_action != forward || fetched[i].decided_reason != reason) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    if (first_wrong >= 0)
      note($sformatf("[%s] frame id %0d decided forward %0d reason %0d", check, fetched[first_wrong].id,
                     fetched[first_wrong].decided_action, fetched[first_wrong].decided_reason));
    expect_value(check, wrong, 0, $sformatf("the count of the %0d frames %s not decided forward %0d reason %0d",
                                            fetched.size(), what, forward, reason));
  endfunction

  // Upstream frames of one session, then the maintenance run that its
  // queued requests start
  static task automatic lookup_frames(int index, int count);
    for (int i = 0; i < count; i++) phy_send(session_frame_for(sessions[index].iface, index, 100, 0));
    drain(100.0);
    wait_us(20.0);
    bng_maintenance_run();
  endtask

  // ==========================================================================
  // Scanner
  // ==========================================================================

  // Runs the scanner until it has passed location, then stops it and steps
  // the model over the same slots
  static task automatic scan_past(int location, int interval = SLOT_CYCLES);
    int unsigned position;
    int          start;
    longint      begun, deadline;
    rd(R_SCAN_POSITION, position);
    start = int'(position[12:0]);
    begun = now_ps();
    deadline = begun + 2_000_000_000;
    wr(R_SCAN_INTERVAL, interval);
    do rd(R_SCAN_POSITION, position);
    while (((int'(position[12:0]) - start) & 8191) <= ((location - start) & 8191) && now_ps() < deadline);
    wr(R_SCAN_INTERVAL, 0);
    if (now_ps() >= deadline)
      fail($sformatf("the scanner stayed at slot %04h for 2 ms on its way past %04h", position[12:0], location));
    model_scan_follow(start, begun);
  endtask

  // Steps the model to the engine's scanner position. Whole passes are not
  // seen in the position, so they are taken from the time the scanner ran.
  static task automatic model_scan_follow(int start, longint begun);
    int unsigned position;
    int          steps, passes, estimate, slot_number, session, reported;
    rd(R_SCAN_POSITION, position);
    steps = (int'(position[12:0]) - start) & 8191;
    estimate = int'((now_ps() - begun) / (SLOT_CYCLES * CORE_PERIOD_PS));
    passes = (estimate - steps + 4096) / 8192;
    if (passes < 0) passes = 0;
    steps += 8192 * passes;
    reported = 0;
    for (int i = 0; i < steps; i++) if (bng_scanner_step(slot_number, session) == 2) reported++;
    note($sformatf("scanner from slot %04h to %04h, %0d slots, %0d idle reports in the model", start,
                   position[12:0], steps, reported));
  endtask

  // Idle reports of the engine against the model's, in order. The loop ends
  // on a flag rather than a break, because a Verilator build of the break
  // form lost the count of reports taken before it.
  static task automatic idle_reports_check(string check);
    int unsigned value;
    int          session, model_ok, count;
    bit          done;
    count = 0;
    done = 0;
    expect_irq(check, IRQ_IDLE_REPORT, 1, "before the idle reports are read");
    while (!done) begin
      rd(R_IDLE_POP, value);
      model_ok = bng_idle_pop(session);
      if (!value[31] && !model_ok) begin
        done = 1;
      end else if (!value[31] || !model_ok || int'(value[12:0]) != session) begin
        fail($sformatf("[%s] idle report %0d reads %08h, model %0s session %0d", check, count, value,
                       model_ok ? "reports" : "has no report,", session));
        done = 1;
      end else begin
        count++;
      end
    end
    note($sformatf("%0d idle reports read", count));
    expect_value(check, count > 0, 1, "an idle report seen");
  endtask

  // ==========================================================================
  // Error log entries
  // ==========================================================================

  typedef struct {
    int kind;
    int session;
    int location;
  } log_entry_t;

  static function automatic log_entry_t log_entry(int kind, int session, int location);
    log_entry_t entry;
    entry.kind = kind;
    entry.session = session;
    entry.location = location;
    return entry;
  endfunction

  static function automatic int unsigned log_word(log_entry_t entry);
    return {1'b1, 3'(entry.kind), 2'b00, 13'(entry.session), 13'(entry.location)};
  endfunction

  // Words popped by the engine against the entries expected, and the model's
  // log against the same entries
  static function automatic void log_words_check(string check, int unsigned words[$],
                                                 log_entry_t wanted[$], int first);
    int kind, slot_number, session;
    int unsigned want;
    bit engine_ok, model_ok, plant;
    engine_ok = 1;
    model_ok = 1;
    plant = planting(check);
    foreach (wanted[i]) begin
      want = log_word(wanted[i]) ^ (i == 0 && plant ? 32'h1 : 32'h0);
      if (engine_ok && (i >= words.size() || words[i] != want)) begin
        fail($sformatf("[%s] error log entry %0d reads %08h, %08h expected (kind %0d, session %0d, slot %04h)",
                       check, first + i, i < words.size() ? words[i] : 32'h0, want,
                       wanted[i].kind, wanted[i].session, wanted[i].location));
        engine_ok = 0;
      end
      if (!bng_error_pop(kind, slot_number, session)) kind = -1;
      if (model_ok && (kind != wanted[i].kind || session != wanted[i].session ||
                       slot_number != wanted[i].location)) begin
        fail($sformatf("[%s] model error log entry %0d is kind %0d session %0d slot %04h, the test expects kind %0d session %0d slot %04h",
                       check, first + i, kind, session, slot_number, wanted[i].kind, wanted[i].session,
                       wanted[i].location));
        model_ok = 0;
      end
    end
    for (int i = wanted.size(); i < words.size() && engine_ok; i++)
      if (words[i] != 0) begin
        fail($sformatf("[%s] error log entry %0d reads %08h, the log should be empty", check, first + i,
                       words[i]));
        engine_ok = 0;
      end
    plant_now = plant;
    judge(check, !engine_ok);
  endfunction

  // ==========================================================================
  // Error log overflow
  // ==========================================================================

  // The log is filled by the map parity errors of one session's fetches and
  // one scanner invalidation. More parity errors are then lost and counted
  // in ERRLOG_OVERFLOWS, while a queued invalidation, a scanner invalidation,
  // a duplicate removal and a map repair are held back and a scrub is made
  // (specification section 8.3, interface section 5.3). After pops the
  // held-back actions are found again: the invalidation by the next lookup,
  // the others by the scanner's next pass, which runs while the rest of the
  // log is read.
  static task automatic test_error_log_overflow(int lost_count);
    int          first, broken, damaged, twin, repaired;
    int          status;
    int          start;
    int unsigned value;
    int unsigned words[$];
    bit [127:0]  damaged_word;
    bit [127:0]  twin_word;
    bit [127:0]  filler;
    bit [127:0]  uncorrectable;
    bit [127:0]  correctable;
    log_entry_t  wanted[$];
    longint      begun;

    errlog_start();
    bring_up(0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Sessions of the test
    add_far_sessions(6, first);
    broken = first;
    damaged = first + 1;
    twin = first + 2;
    table_insert(bucket_key(SLOT_REPAIR / 2), next_session_index++, 4, 5, status);
    repaired = sessions.size() - 1;
    if (status != ST_OK || sessions[repaired].location != SLOT_REPAIR) begin
      fail($sformatf("session for the map repair: status %0d, slot %04h, slot %04h expected", status,
                     sessions[repaired].location, SLOT_REPAIR));
      return;
    end
    note($sformatf("sessions: map parity %0d at %04h, damaged %0d at %04h, duplicate of %0d at %04h, repair %0d at %04h",
                   sessions[broken].session, sessions[broken].location, sessions[damaged].session,
                   sessions[damaged].location, sessions[twin].session, sessions[twin].location,
                   sessions[repaired].session, sessions[repaired].location));

    // Map word failing parity
    table_map_write(sessions[broken].session, bad_parity_map(sessions[broken].location));
    wr(16'h1006, sessions[broken].session);
    table_command(2, value);
    expect_value("read_bad_map", value[18:16], ST_NOT_FOUND, "TABLE_READ status of a map word failing parity");

    // Log filled but one word
    fetch_frames(broken, ERRLOG_DEPTH - 1, 1);
    drain(300.0);
    expect_register("fill_map_errors", R_MAP_ERRORS, "MAP_ERRORS", ERRLOG_DEPTH - 1, "after the fill");
    expect_register("fill_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", 0, "with one word of the log free");
    expect_irq("fill_map_error", IRQ_MAP_ERROR, 1, "after map parity errors");
    expect_irq("fill_nonempty", IRQ_ERRLOG_NONEMPTY, 1, "with entries in the log");
    wr(R_MAP_ERRORS, 0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Scanner with one word free
    filler = 128'h3;
    correctable = 128'h1;
    uncorrectable = 128'h5 << 100;
    table_raw_write(SLOT_FILLER, filler);
    table_raw_write(SLOT_SCRUB, correctable);
    table_raw_write(SLOT_BROKEN, uncorrectable);
    twin_word = session_word(twin);
    table_raw_write(SLOT_DUPLICATE, twin_word);
    table_map_write(sessions[repaired].session, 0);
    scan_past(SLOT_DUPLICATE);
    expect_slot("last_word_invalidation", SLOT_FILLER, 0, "after a scanner pass with one word of the log free");
    expect_slot("full_scrub", SLOT_SCRUB, 0, "after a scanner pass with the log full");
    expect_slot("full_invalidation", SLOT_BROKEN, uncorrectable, "after a scanner pass with the log full");
    expect_slot("full_duplicate", SLOT_DUPLICATE, twin_word, "after a scanner pass with the log full");
    expect_map("full_repair", sessions[repaired].session, 0, "after a scanner pass with the log full");
    expect_register("full_corrected", R_ECC_CORRECTED, "ECC_CORRECTED", 1, "after a scrub with the log full");
    expect_register("full_uncorrectable", R_ECC_UNCORR, "ECC_UNCORRECTABLE", 1,
                    "after a scanner pass that filled the log");
    expect_register("full_repairs", R_REPAIRS, "REPAIRS", 0, "after a scanner pass with the log full");
    expect_register("full_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", 0, "after held-back actions");
    expect_irq("full_irq_repair", IRQ_REPAIR, 0, "after held-back repairs");
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Parity errors with the log full
    fetch_frames(broken, lost_count, 1);
    drain(200.0);
    note($sformatf("%0d map parity errors with the log full", lost_count));
    expect_register("lost_map_errors", R_MAP_ERRORS, "MAP_ERRORS", lost_count, "after the fetches with the log full");
    expect_register("lost_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", lost_count,
                    "after the fetches with the log full");
    expect_register("lost_overflows_read", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", lost_count,
                    "read a second time");
    expect_irq("lost_map_error", IRQ_MAP_ERROR, 1, "after map parity errors with the log full");

    // Queued invalidation held back
    table_raw_read(sessions[damaged].location, damaged_word);
    damaged_word[40] = ~damaged_word[40];
    damaged_word[77] = ~damaged_word[77];
    table_raw_write(sessions[damaged].location, damaged_word);
    lookup_frames(damaged, 1);
    expect_slot("held_invalidation", sessions[damaged].location, damaged_word, "after a lookup with the log full");
    expect_register("held_uncorrectable", R_ECC_UNCORR, "ECC_UNCORRECTABLE", 1,
                    "after an uncorrectable lookup with the log full");
    expect_irq("held_irq_uncorrectable", IRQ_ECC_UNCORRECTABLE, 0, "after a held-back invalidation");
    expect_register("held_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", lost_count,
                    "after a held-back invalidation");

    // First pops, invalidation found
    rd_burst(R_ERRLOG_POP, 16, words);
    wanted.delete();
    for (int i = 0; i < 16; i++) wanted.push_back(log_entry(2, sessions[broken].session, 0));
    log_words_check("pops_first", words, wanted, 0);
    lookup_frames(damaged, 1);
    expect_slot("found_invalidation", sessions[damaged].location, 0, "after a lookup with room in the log");
    expect_register("found_uncorrectable", R_ECC_UNCORR, "ECC_UNCORRECTABLE", 2,
                    "after an uncorrectable lookup with room in the log");
    expect_register("pops_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", lost_count,
                    "after pops and a logged invalidation");

    // Rest of the log, next pass
    rd(R_SCAN_POSITION, value);
    start = int'(value[12:0]);
    begun = now_ps();
    wr(R_SCAN_INTERVAL, SLOT_CYCLES);
    rd_burst(R_ERRLOG_POP, ERRLOG_DEPTH - 16 + 1, words);
    wr(R_SCAN_INTERVAL, 0);
    wanted.delete();
    for (int i = 16; i < ERRLOG_DEPTH - 1; i++) wanted.push_back(log_entry(2, sessions[broken].session, 0));
    wanted.push_back(log_entry(1, 0, SLOT_FILLER));
    wanted.push_back(log_entry(1, 0, sessions[damaged].location));
    log_words_check("pops_rest", words, wanted, 16);
    model_scan_follow(start, begun);

    // Scanner entries in pass order
    begin
      log_entry_t scanned[$];
      scanned.push_back(log_entry(3, sessions[broken].session, sessions[broken].location));
      scanned.push_back(log_entry(1, 0, SLOT_BROKEN));
      scanned.push_back(log_entry(3, sessions[repaired].session, SLOT_REPAIR));
      scanned.push_back(log_entry(4, sessions[twin].session, SLOT_DUPLICATE));
      scanned.sort() with ((item.location - start) & 8191);
      wanted = scanned;
    end
    words.delete();
    for (int i = 0; i <= wanted.size(); i++) begin
      rd(R_ERRLOG_POP, value);
      words.push_back(value);
    end
    log_words_check("found_by_scanner", words, wanted, ERRLOG_DEPTH + 1);

    // Actions of the next pass
    expect_slot("found_scanner_invalidation", SLOT_BROKEN, 0, "after the next scanner pass");
    expect_slot("found_duplicate", SLOT_DUPLICATE, 0, "after the next scanner pass");
    expect_map("found_repair", sessions[repaired].session, map_word(SLOT_REPAIR), "after the next scanner pass");
    expect_map("found_parity_repair", sessions[broken].session, map_word(sessions[broken].location),
               "after the next scanner pass");
    expect_register("found_uncorrectable_total", R_ECC_UNCORR, "ECC_UNCORRECTABLE", 3, "after three invalidations");
    expect_register("found_repairs", R_REPAIRS, "REPAIRS", 3, "after two map repairs and a duplicate removal");
    expect_irq("found_irq_repair", IRQ_REPAIR, 1, "after the repairs");
    expect_register("found_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", lost_count,
                    "after every held-back action was made");

    // Empty log and RC counters
    wr(R_IRQ_STATUS, 1 << IRQ_ERRLOG_NONEMPTY);
    expect_irq("empty_nonempty", IRQ_ERRLOG_NONEMPTY, 0, "with the log empty");
    wr(R_ERRLOG_OVERFLOWS, 32'hFFFF_FFFF);
    expect_register("cleared_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", 0, "after a write of all ones");
    wr(R_MAP_ERRORS, 32'h0000_0005);
    expect_register("cleared_map_errors", R_MAP_ERRORS, "MAP_ERRORS", 0, "after a write of 5");

    // Repaired sessions both ways
    for (int i = 0; i < 4; i++) begin
      fetch_frames(broken, 1);
      fetch_frames(repaired, 1);
      phy_send(session_frame_for(sessions[broken].iface, broken, 100, 0));
      phy_send(session_frame_for(sessions[repaired].iface, repaired, 100, 0));
    end
    drain(200.0);
    expect_register("resumed_map_errors", R_MAP_ERRORS, "MAP_ERRORS", 0, "after fetches of the repaired map");
    idle_reports_check("idle_reports");
    errlog_summary();
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // Log capacity for map parity entries
  // ==========================================================================

  // The log holds 512 entries of any kind, and a fetch's map parity entry is
  // lost only while it is full (specification section 8.3, interface
  // section 4.13). Of 514 map parity errors into the empty log, which is not
  // read until the end, 512 are logged and 2 are lost and counted.
  static task automatic test_error_log_parity_fill();
    int          first;
    int unsigned words[$];
    log_entry_t  wanted[$];

    errlog_start();
    bring_up(0);
    add_far_sessions(2, first);
    table_map_write(sessions[first].session, bad_parity_map(sessions[first].location));
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_irq("capacity_empty", IRQ_ERRLOG_NONEMPTY, 0, "before the fetches");

    fetch_frames(first, ERRLOG_DEPTH + 2, 1, 1);
    drain(300.0);
    fetch_decisions_check("capacity_fetch_miss", 0, RSN_FETCH_MISS, "of a session whose map word fails parity");
    expect_register("capacity_map_errors", R_MAP_ERRORS, "MAP_ERRORS", ERRLOG_DEPTH + 2, "after 514 map parity errors");
    expect_register("capacity_overflows", R_ERRLOG_OVERFLOWS, "ERRLOG_OVERFLOWS", 2,
                    "after 514 map parity errors into the empty log");
    expect_irq("capacity_map_error", IRQ_MAP_ERROR, 1, "after the map parity errors");
    expect_irq("capacity_nonempty", IRQ_ERRLOG_NONEMPTY, 1, "with the log holding entries");

    // The whole log and one word past it
    rd_burst(R_ERRLOG_POP, ERRLOG_DEPTH + 1, words);
    for (int i = 0; i < ERRLOG_DEPTH; i++) wanted.push_back(log_entry(2, sessions[first].session, 0));
    log_words_check("capacity_entries", words, wanted, 0);
    wr(R_IRQ_STATUS, 1 << IRQ_ERRLOG_NONEMPTY);
    expect_irq("capacity_emptied", IRQ_ERRLOG_NONEMPTY, 0, "after the log was read out");
    errlog_summary();
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // ECC errors found by fetches
  // ==========================================================================

  // A fetch corrects a single error in flight, forwards the frame and queues
  // a scrub of the slot it read. It drops the frame of an uncorrectable slot
  // as FETCH_MISS and queues its invalidation, which writes the all-zero
  // word, clears the age mark, logs kind 1 and counts (specification
  // sections 4.2, 8.3 and 9.4). The age mark is seen through the scanner
  // after the entry is written back raw, because a raw write keeps the mark
  // (section 9.3) and a valid entry without a mark is reported idle.
  localparam int SLOT_FETCH = 12;

  static task automatic fetch_scrub_check(int index, int bit_index, string suffix);
    bit [127:0] clean_word;
    bit [127:0] word;
    clean_word = session_word(index);
    word = clean_word;
    word[bit_index] = ~word[bit_index];
    table_raw_write(sessions[index].location, word);
    fetch_frames(index, 2);
    drain(100.0);
    wait_us(20.0);
    bng_maintenance_run();
    fetch_decisions_check({"fetch_forwarded", suffix}, 1, RSN_NONE,
                          $sformatf("of a slot with bit %0d flipped", bit_index));
    expect_slot({"fetch_scrub", suffix}, sessions[index].location, clean_word,
                $sformatf("after fetches of it with bit %0d flipped", bit_index));
  endtask

  static task automatic test_fetch_ecc_errors();
    int          first, corrected, check_bit, damaged;
    int          status;
    int          kind, slot_number, session;
    int unsigned value;
    bit [127:0]  word;

    errlog_start();
    bring_up(0);
    add_far_sessions(2, first);
    corrected = first;
    check_bit = first + 1;
    table_insert(bucket_key(SLOT_FETCH / 2), next_session_index++, 3, 7, status);
    damaged = sessions.size() - 1;
    if (status != ST_OK || sessions[damaged].location != SLOT_FETCH) begin
      fail($sformatf("session for the double error: status %0d, slot %04h, slot %04h expected", status,
                     sessions[damaged].location, SLOT_FETCH));
      return;
    end
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Single errors, a data bit and a check bit, scrubs queued
    fetch_scrub_check(corrected, 50, "");
    fetch_scrub_check(check_bit, 124, "_check_bit");
    expect_register("fetch_corrected", R_ECC_CORRECTED, "ECC_CORRECTED", 2, "after fetches of two correctable slots");
    expect_irq("fetch_irq_corrected", IRQ_ECC_CORRECTED, 1, "after fetches of correctable slots");

    // Double error, invalidation queued
    word = session_word(damaged);
    word[40] = ~word[40];
    word[77] = ~word[77];
    table_raw_write(SLOT_FETCH, word);
    fetch_frames(damaged, 2);
    drain(100.0);
    wait_us(20.0);
    bng_maintenance_run();
    fetch_decisions_check("fetch_dropped", 0, RSN_FETCH_MISS, "of an uncorrectable slot");
    expect_slot("fetch_invalidation", SLOT_FETCH, 0, "after fetches of an uncorrectable slot");
    expect_register("fetch_uncorrectable", R_ECC_UNCORR, "ECC_UNCORRECTABLE", 1,
                    "after fetches of an uncorrectable slot");
    expect_irq("fetch_irq_uncorrectable", IRQ_ECC_UNCORRECTABLE, 1, "after a fetch of an uncorrectable slot");
    rd(R_ERRLOG_POP, value);
    if (!bng_error_pop(kind, slot_number, session)) kind = -1;
    expect_value("fetch_log", value, log_word(log_entry(1, 0, SLOT_FETCH)),
                 "the error log entry after fetches of an uncorrectable slot");
    expect_value("fetch_model_log", {kind, slot_number}, {32'd1, 32'(SLOT_FETCH)},
                 "the model's kind and slot");
    expect_register("fetch_log_once", R_ERRLOG_POP, "ERRLOG_POP", 0, "after the one entry of the invalidation");

    // Age mark of the invalidated slot, through the scanner
    expect_value("fetch_model_age", bng_age_mark(SLOT_FETCH), 0, "the model's age mark of the invalidated slot");
    table_raw_write(SLOT_FETCH, session_word(damaged));
    scan_past(SLOT_FETCH);
    idle_reports_check("fetch_age_cleared");

    // Scrubbed sessions both ways
    fetch_frames(corrected, 2);
    phy_send(session_frame_for(sessions[corrected].iface, corrected, 100, 0));
    phy_send(session_frame_for(sessions[check_bit].iface, check_bit, 100, 0));
    drain(100.0);
    errlog_summary();
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // Table commands, relocation and scanner repairs
  // ==========================================================================

  // Entry written raw with its map word and known to the bench, so that its
  // frames are checked
  static task automatic plant_session(key_t key, int iface, int location, output int index);
    session_t entry;
    entry.key = key;
    entry.session = next_session_index++;
    entry.iface = iface;
    entry.vrf = 0;
    entry.present = 1;
    entry.location = location;
    plant_entry(key, entry.session, iface, location);
    sessions.push_back(entry);
    index = sessions.size() - 1;
    port_sessions[iface].push_back(index);
  endtask

  static function automatic int slot_of(int bank, int bucket, int slot);
    return bank * 2048 + bucket * 2 + slot;
  endfunction

  static task automatic command_status(string check, int op, int want, string what);
    int unsigned word;
    table_command(op, word);
    expect_value(check, word[18:16], want, what);
  endtask

  // Commands that find nothing or refuse, a read through the map, a delete
  static task automatic command_checks(int present, int spare);
    key_t        absent;
    int          status;
    bit          ok;
    int unsigned word;
    int unsigned values[$];
    bit [127:0]  stored;
    longint      low, high;

    // Unused code and absent keys
    wr(R_TBL_OP, 7);
    wait_reg(R_TBL_STATUS, 32'h8000_0000, 0, 20.0, "TBL_OP 7", ok);
    rd(R_TBL_STATUS, word);
    expect_value("bad_argument", word[18:16] <= ST_NOT_FOUND, 0,
                 $sformatf("a status of OK to NOT_FOUND in TBL_STATUS %08h after TBL_OP 7", word));
    absent = far_key();
    load_key(absent, 0, 0, 0);
    command_status("find_absent", 6, ST_NOT_FOUND, "TABLE_FIND status of an absent key");
    table_delete(absent, status);
    expect_value("delete_absent", status, ST_NOT_FOUND, "TABLE_DELETE status of an absent key");

    // DUPLICATE ahead of SESSION_USED
    table_insert(sessions[present].key, sessions[present].session, sessions[present].iface, 1, status);
    expect_value("duplicate_first", status, ST_DUPLICATE, "insert status of a present key on its own session");

    // Map word failing parity
    table_map_write(spare, 32'h4000);
    table_insert(far_key(), spare, 0, 1, status);
    expect_value("parity_session_used", status, ST_SESSION_USED, "insert status on a map word failing parity");
    wr(16'h1006, spare);
    command_status("read_parity", 2, ST_NOT_FOUND, "TABLE_READ status of a map word failing parity");
    table_map_write(spare, 0);

    // Read of a present session
    wr(16'h1006, sessions[present].session);
    command_status("read_present", 2, ST_OK, "TABLE_READ status of a present session");
    rd_burst(R_TBL_DATA0, 4, values);
    bng_table_raw_read(sessions[present].location, low, high);
    stored = {values[3], values[2], values[1], values[0]};
    expect_value("read_word_low", stored[63:0], low, "TBL_DATA1 and TBL_DATA0 after TABLE_READ");
    expect_value("read_word_high", stored[127:64], high, "TBL_DATA3 and TBL_DATA2 after TABLE_READ");
    expect_register("read_map", R_TBL_MAP, "TBL_MAP", map_word(sessions[present].location),
                    "after TABLE_READ of a present session");

    // Delete of a present key
    table_delete(sessions[present].key, status);
    expect_value("delete_present", status, ST_OK, "TABLE_DELETE status of a present key");
    expect_slot("delete_slot", sessions[present].location, 0, "after the delete");
    wr(16'h1006, sessions[present].session);
    command_status("delete_read", 2, ST_NOT_FOUND, "TABLE_READ status after the delete");
    expect_map("delete_map", sessions[present].session, 0, "after the delete");
  endtask

  // Every candidate of a new key is taken, one by an uncorrectable word, and
  // the only free slots are reached through a key whose other buckets hold
  // six keys with free buckets of their own. The breadth-first search of
  // specification section 9.1 then ends with two moves, and the damaged
  // candidate is neither free nor moved.
  static task automatic two_move_insert();
    int          buckets[4];
    int          index;
    int          status;
    int          moves;
    int unsigned word;
    key_t        key, shared, child;
    int          shared_index, first_child;
    bit [127:0]  damaged;
    int          damaged_slot;

    for (int b = 0; b < 4; b++) buckets[b] = 600 + b;
    key = key_with_buckets(buckets);
    damaged_slot = slot_of(2, buckets[2], 1);
    damaged = 128'h3 << 60;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 2; s++) begin
        if (b == 3 && s == 1) continue;
        if (slot_of(b, buckets[b], s) == damaged_slot) table_raw_write(damaged_slot, damaged);
        else plant_session(key_xor(key, shared_offset(4'b1111, 4'b0000)), b, slot_of(b, buckets[b], s),
                           index);
      end
    do shared = key_xor(key, shared_offset(4'b1000, 4'b0111));
    while (int'(bucket_of(0, key_bits(shared))) < 100);
    plant_session(shared, 3, slot_of(3, buckets[3], 1), shared_index);
    first_child = sessions.size();
    for (int b = 0; b < 3; b++)
      for (int s = 0; s < 2; s++) begin
        child = key_xor(shared, shared_offset(4'(1 << b), 4'b1111 & ~4'(1 << b)));
        plant_session(child, 4 + b, slot_of(b, int'(bucket_of(b, key_bits(shared))), s), index);
      end

    table_insert(key, next_session_index++, 5, 3, status);
    rd(R_TBL_STATUS, word);
    moves = int'(word[22:20]);
    expect_value("two_moves_status", status, ST_OK, "status of the insert");
    expect_value("two_moves", moves, 2, "moves of the insert");
    expect_slot("two_moves_damaged", damaged_slot, damaged, "after the insert, an uncorrectable candidate");
    expect_map("two_moves_shared", sessions[shared_index].session,
               bng_map_read(sessions[shared_index].session), "after the insert");
    expect_map("two_moves_child", sessions[first_child].session,
               bng_map_read(sessions[first_child].session), "after the insert");
    table_find_check(key);
    table_find_check(shared);
    table_find_check(sessions[first_child].key);

    // The damaged word is cleared before traffic, so that no lookup queues it
    table_raw_write(damaged_slot, 0);
    foreach (sessions[i])
      if (i >= shared_index) begin
        phy_send(session_frame_for(sessions[i].iface, i, 80, 0));
        fetch_frames(i, 1);
      end
    drain(200.0);
  endtask

  // Scanner over valid entries: one with a single error whose map names an
  // empty slot, one whose map names another session's slot (specification
  // section 9.5). Both are scrubbed or repaired, logged and reported idle.
  static task automatic scanner_repairs();
    int          corrected, misnamed, owner;
    bit [127:0]  clean;
    bit [127:0]  word;
    int unsigned words[$];
    log_entry_t  wanted[$];

    plant_session(random_key(), 1, 10, corrected);
    clean = session_word(corrected);
    word = clean;
    word[70] = ~word[70];
    table_raw_write(10, word);
    table_map_write(sessions[corrected].session, map_word(12));
    plant_session(random_key(), 2, 16, owner);
    plant_session(random_key(), 2, 14, misnamed);
    table_map_write(sessions[misnamed].session, map_word(16));

    // 1 acts as 16
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    scan_past(16, 1);
    expect_slot("scan_scrub_valid", 10, clean, "after the scanner passed a valid entry with one error");
    expect_register("scan_corrected", R_ECC_CORRECTED, "ECC_CORRECTED", 1, "after the scanner scrubbed a valid entry");
    expect_map("scan_repair_empty", sessions[corrected].session, map_word(10), "after the scanner passed its entry");
    expect_map("scan_repair_other", sessions[misnamed].session, map_word(14), "after the scanner passed its entry");
    expect_map("scan_owner_kept", sessions[owner].session, map_word(16), "after the scanner passed its entry");
    expect_register("scan_repairs", R_REPAIRS, "REPAIRS", 2, "after two map repairs");
    expect_irq("scan_irq_repair", IRQ_REPAIR, 1, "after map repairs");
    rd_burst(R_ERRLOG_POP, 3, words);
    wanted.push_back(log_entry(3, sessions[corrected].session, 10));
    wanted.push_back(log_entry(3, sessions[misnamed].session, 14));
    log_words_check("scan_log", words, wanted, 0);
    idle_reports_check("scan_idle");
  endtask

  static task automatic test_table_repairs_and_moves();
    int first;
    errlog_start();
    bring_up(0);
    add_far_sessions(2, first);
    command_checks(first, next_session_index++);
    scanner_repairs();
    two_move_insert();
    errlog_summary();
    final_checks(1, 2);
  endtask

  // ==========================================================================
  // TABLE_READ of a map word that is not usable
  // ==========================================================================

  // TABLE_READ returns the stored map word in TBL_MAP whether or not it is
  // valid and passes parity, so that the host can see a damaged word before
  // it clears it (specification section 9.3, interface section 4.12)
  static task automatic test_table_read_bad_map();
    int targets[$];
    int words[$];
    errlog_start();
    host_start();

    // Words failing parity with the valid bit clear and set, then invalid
    // words with good parity
    targets = '{7400, 6063, 40, 40, 40, 40};
    words = '{32'h1480, 32'h4A95, 32'h4000, map_word(1234) ^ 32'h4000, (map_word(77) & 32'h5FFF) ^ 32'h4000,
              32'h0000};
    foreach (words[i]) begin
      table_map_write(targets[i], words[i]);
      wr(16'h1006, targets[i]);
      command_status($sformatf("bad_map_status_%0d", i), 2, ST_NOT_FOUND,
                     $sformatf("TABLE_READ status of session %0d with the map word %04h", targets[i], words[i]));
      expect_register($sformatf("bad_map_word_%0d", i), R_TBL_MAP, "TBL_MAP", words[i],
                      $sformatf("after TABLE_READ of session %0d with the map word %04h", targets[i], words[i]));
    end
    errlog_summary();
  endtask
