// ============================================================================
// tb_tests.sv : named tests, host procedures and end-of-test checks
// ============================================================================

`timescale 1ps / 1ps

package tb_test_pkg;

  import tb_pkg::*;
  import tb_mdio_pkg::*;
  import tb_flash_pkg::*;

// Tests are static methods of one class, so the simulator compiles each of
// them once instead of copying every host procedure into every caller.
class tb_env;

  // ==========================================================================
  // Sessions known to the bench
  // ==========================================================================

  typedef struct {
    key_t key;
    int   session;
    int   iface;
    int   vrf;
    bit   present;
    int   location;
  } session_t;

  static session_t sessions[$];
  static int       port_sessions[PORTS][$];
  static int       next_session_index;

  // Drop counters last read, the engine's counters clear on read
  static int       drop_seen[2][PORTS][8];
  static longint   host_port_seen[PORTS][10];

  static longint   started_ps;
  static bit       link_checks_on;

  // ==========================================================================
  // Register access
  // ==========================================================================

  static task automatic spi(bit [7:0] command, int address, int count, ref int unsigned data[$]);
    spi_request request;
    request = new;
    request.command = command;
    request.address = address;
    request.count = count;
    request.data = data;
    request.done = 0;
    spi_requests.push_back(request);
    while (!request.done) #(20_000);
    data = request.data;
  endtask

  static task automatic wr(int address, int unsigned value);
    int unsigned data[$];
    data.push_back(value);
    spi(8'h02, address, 0, data);
  endtask

  static task automatic rd(int address, output int unsigned value);
    int unsigned data[$];
    spi(8'h03, address, 1, data);
    value = data[0];
  endtask

  static task automatic wr_burst(int address, int unsigned values[$]);
    spi(8'h02, address, 0, values);
  endtask

  static task automatic rd_burst(int address, int count, output int unsigned values[$]);
    int unsigned data[$];
    spi(8'h03, address, count, data);
    values = data;
  endtask

  static task automatic wait_us(real us);
    #(longint'(us * 1.0e6));
  endtask

  static task automatic wait_reg(int address, int unsigned mask, int unsigned value, real timeout_us,
                          string what, output bit ok);
    int unsigned read_value;
    longint deadline;
    deadline = now_ps() + longint'(timeout_us * 1.0e6);
    ok = 0;
    while (now_ps() < deadline) begin
      rd(address, read_value);
      if ((read_value & mask) == value) begin
        ok = 1;
        return;
      end
      wait_us(2.0);
    end
    fail($sformatf("%s: register %04h reads %08h, waited %0.0f us for %08h under mask %08h", what,
                   address, read_value, timeout_us, value, mask));
  endtask

  // ==========================================================================
  // Keys
  // ==========================================================================

  static function automatic bit [88:0] key_bits(key_t key);
    return {key.key_type[0], key.session_id[15:0], key.outer_vid[11:0], key.inner_vid[11:0],
            key.mac[47:0]};
  endfunction

  static function automatic key_t key_from_bits(bit [88:0] value);
    key_t key;
    key.key_type   = int'(value[88]);
    key.session_id = int'(value[87:72]);
    key.outer_vid  = int'(value[71:60]);
    key.inner_vid  = int'(value[59:48]);
    key.mac        = longint'(value[47:0]);
    return key;
  endfunction

  static function automatic key_t random_key();
    key_t key;
    key.key_type   = 0;
    key.session_id = rand_range(1, 65534);
    key.outer_vid  = rand_range(2, 4000);
    key.inner_vid  = rand_range(2, 4000);
    key.mac        = (64'h02 << 40) | (rand64() & 64'hFF_FFFF_FFFF);
    return key;
  endfunction

  static function automatic string key_text(key_t key);
    return $sformatf("{sid %04h vid %0d/%0d mac %012h}", key.session_id, key.outer_vid,
                     key.inner_vid, key.mac);
  endfunction

  // Bucket of a key in one bank, the project's H3 hash
  static function automatic bit [9:0] bucket_of(int bank, bit [88:0] value);
    return bng_hash_pkg::bucket_hash(bank[1:0], value);
  endfunction

  // Random key offset d with h_b(d) = 0 for every bank in shared and
  // h_b(d) != 0 for every bank in differ. The hash is linear, so the key
  // base ^ d then shares exactly those buckets with base.
  static function automatic bit [88:0] shared_offset(bit [3:0] shared, bit [3:0] differ);
    bit [39:0] pivot_vector [40];
    bit [88:0] pivot_combo  [40];
    bit        pivot_used   [40];
    bit [88:0] basis [$];
    bit [39:0] column;
    bit [88:0] combo;
    bit [88:0] offset;
    bit        stored;
    bit        good;

    for (int i = 0; i < 40; i++) pivot_used[i] = 0;
    for (int i = 0; i < 88; i++) begin
      bit [88:0] unit;
      unit = 89'd1 << i;
      column = 0;
      for (int b = 0; b < 4; b++) if (shared[b]) column[10*b +: 10] = bucket_of(b, unit);
      combo = unit;
      stored = 0;
      for (int p = 39; p >= 0 && !stored; p--) begin
        if (column[p]) begin
          if (pivot_used[p]) begin
            column = column ^ pivot_vector[p];
            combo = combo ^ pivot_combo[p];
          end else begin
            pivot_used[p] = 1;
            pivot_vector[p] = column;
            pivot_combo[p] = combo;
            stored = 1;
          end
        end
      end
      if (!stored) basis.push_back(combo);
    end

    for (int attempt = 0; attempt < 1000; attempt++) begin
      offset = 0;
      foreach (basis[i]) if (rand64() & 1) offset = offset ^ basis[i];
      if (offset == 0) continue;
      good = 1;
      for (int b = 0; b < 4; b++) begin
        if (shared[b] && bucket_of(b, offset) != 0) good = 0;
        if (differ[b] && bucket_of(b, offset) == 0) good = 0;
      end
      if (good) return offset;
    end
    fail("no key offset found for the bucket pattern");
    return 0;
  endfunction

  static function automatic key_t key_xor(key_t base, bit [88:0] offset);
    return key_from_bits(key_bits(base) ^ offset);
  endfunction

  // Twenty keys that fill every candidate bucket of base, each with free
  // buckets of its own, in insertion order. Inserting base then relocates.
  static function automatic void relocation_set(key_t base, ref key_t keys[$]);
    key_t x1, z1, v1;
    keys.delete();
    keys.push_back(key_xor(base, shared_offset(4'b0001, 4'b1110)));
    keys.push_back(key_xor(base, shared_offset(4'b0001, 4'b1110)));

    x1 = key_xor(base, shared_offset(4'b0010, 4'b1101));
    keys.push_back(key_xor(x1, shared_offset(4'b0001, 4'b1110)));
    keys.push_back(key_xor(x1, shared_offset(4'b0001, 4'b1110)));
    keys.push_back(x1);
    keys.push_back(key_xor(x1, shared_offset(4'b0011, 4'b1100)));

    z1 = key_xor(base, shared_offset(4'b0100, 4'b1011));
    for (int i = 0; i < 4; i++) keys.push_back(key_xor(z1, shared_offset(4'b0011, 4'b1100)));
    keys.push_back(z1);
    keys.push_back(key_xor(z1, shared_offset(4'b0111, 4'b1000)));

    v1 = key_xor(base, shared_offset(4'b1000, 4'b0111));
    for (int i = 0; i < 6; i++) keys.push_back(key_xor(v1, shared_offset(4'b0111, 4'b1000)));
    keys.push_back(v1);
    keys.push_back(key_xor(v1, shared_offset(4'b1111, 4'b0000)));
  endfunction

  // ==========================================================================
  // Table commands
  // ==========================================================================

  // The specification bounds no command, so a long one is noted and only one
  // that runs past 2 ms fails
  static task automatic table_command(int op, output int unsigned status);
    bit ok;
    longint start;
    start = now_ps();
    wr(R_TBL_OP, op);
    wait_reg(R_TBL_STATUS, 32'h8000_0000, 0, 2000.0, "table command", ok);
    rd(R_TBL_STATUS, status);
    if (now_ps() - start > 100_000_000)
      note($sformatf("table command %0d took %0.1f us", op, real'(now_ps() - start) / 1.0e6));
  endtask

  static task automatic load_key(key_t key, int session, int iface, int vrf);
    int unsigned values[$];
    values.push_back(key.mac[31:0]);
    values.push_back(key.mac[47:32]);
    values.push_back((key.outer_vid << 16) | key.inner_vid);
    values.push_back((key.key_type << 16) | key.session_id);
    values.push_back((vrf << 20) | (iface << 16) | session);
    wr_burst(R_TBL_MAC_LO, values);
  endtask

  // Insert on the engine and in the model and compare the results
  static task automatic table_insert(key_t key, int session, int iface, int vrf, output int status);
    int unsigned word;
    int          model_location, model_moves, model_status;
    int          location, moves;
    session_t    entry;

    load_key(key, session, iface, vrf);
    table_command(0, word);
    status = int'(word[18:16]);
    moves = int'(word[22:20]);
    location = int'(word[12:0]);
    model_status = bng_table_insert(key.key_type, key.session_id, key.outer_vid, key.inner_vid,
                                    key.mac, session, iface, vrf, model_location, model_moves);
    if (status != model_status)
      fail($sformatf("insert %s session %0d: status %0d, model %0d", key_text(key), session, status,
                     model_status));
    else if (status == ST_OK && (location != model_location || moves != model_moves))
      fail($sformatf("insert %s session %0d: location %04h after %0d moves, model %04h after %0d",
                     key_text(key), session, location, moves, model_location, model_moves));
    debug($sformatf("insert session %0d status %0d location %04h moves %0d", session, status,
                    location, moves));
    if (status == ST_OK) begin
      entry.key = key;
      entry.session = session;
      entry.iface = iface;
      entry.vrf = vrf;
      entry.present = 1;
      entry.location = location;
      sessions.push_back(entry);
      port_sessions[iface].push_back(sessions.size() - 1);
    end
  endtask

  static task automatic table_delete(key_t key, output int status);
    int unsigned word;
    int model_status;
    load_key(key, 0, 0, 0);
    table_command(1, word);
    status = int'(word[18:16]);
    model_status = bng_table_delete(key.key_type, key.session_id, key.outer_vid, key.inner_vid,
                                    key.mac);
    if (status != model_status)
      fail($sformatf("delete %s: status %0d, model %0d", key_text(key), status, model_status));
    foreach (sessions[i])
      if (sessions[i].present && key_bits(sessions[i].key) == key_bits(key) && status == ST_OK)
        sessions[i].present = 0;
  endtask

  // Location of a key on the engine (TABLE_FIND) against the model's lookup
  static task automatic table_find_check(key_t key);
    int unsigned word;
    int model_session, model_iface, model_vrf, model_location, model_hit;
    load_key(key, 0, 0, 0);
    table_command(6, word);
    model_hit = bng_table_lookup(key.key_type, key.session_id, key.outer_vid, key.inner_vid,
                                 key.mac, -1, model_session, model_iface, model_vrf,
                                 model_location);
    if ((word[18:16] == ST_OK) != (model_hit != 0))
      fail($sformatf("find %s: status %0d, model hit %0d", key_text(key), word[18:16], model_hit));
    else if (model_hit != 0 && int'(word[12:0]) != model_location)
      fail($sformatf("find %s: location %04h, model %04h", key_text(key), word[12:0],
                     model_location));
  endtask

  static task automatic table_raw_read(int location, output bit [127:0] value);
    int unsigned word;
    int unsigned values[$];
    wr(R_TBL_LOC, location);
    table_command(4, word);
    rd_burst(R_TBL_DATA0, 4, values);
    value = {values[3], values[2], values[1], values[0]};
  endtask

  static task automatic table_raw_write(int location, bit [127:0] value);
    int unsigned word;
    int unsigned values[$];
    wr(R_TBL_LOC, location);
    values.push_back(value[31:0]);
    values.push_back(value[63:32]);
    values.push_back(value[95:64]);
    values.push_back(value[127:96]);
    wr_burst(R_TBL_DATA0, values);
    table_command(3, word);
    bng_table_raw_write(location, longint'(value[63:0]), longint'(value[127:64]));
  endtask

  static task automatic table_map_write(int session, int map_word);
    int unsigned word;
    wr(16'h1006, session);
    wr(R_TBL_DATA0, map_word);
    table_command(5, word);
    bng_map_write(session, map_word);
  endtask

  static task automatic add_session(key_t key, int iface, output int index);
    int status;
    int session;
    session = next_session_index;
    next_session_index++;
    table_insert(key, session, iface, rand_range(0, 4095), status);
    index = status == ST_OK ? sessions.size() - 1 : -1;
  endtask

  // ==========================================================================
  // Policers
  // ==========================================================================

  static task automatic policer_access(int unsigned control, output int unsigned data0,
                                output int unsigned data1);
    bit ok;
    wr(R_POL_CTRL, control);
    wait_reg(R_POL_STATUS, 32'h8000_0000, 0, 50.0, "policer access", ok);
    rd(R_POL_DATA0, data0);
    rd(R_POL_DATA1, data1);
  endtask

  static task automatic policer_profile(int direction, int index, int burst, int k, int m);
    int unsigned data0, data1;
    int unsigned values[$];
    values.push_back(burst);
    values.push_back((k << 16) | m);
    wr_burst(R_POL_DATA0, values);
    policer_access((1 << 18) | (1 << 17) | (direction << 16) | index, data0, data1);
    bng_policer_profile(direction, index, burst, k > 10 ? 10 : k, m);
  endtask

  static task automatic policer_state(int direction, int session, int tokens, int timestamp, int profile);
    int unsigned data0, data1;
    int unsigned values[$];
    values.push_back((timestamp << 16) | tokens);
    values.push_back(profile);
    wr_burst(R_POL_DATA0, values);
    policer_access((1 << 18) | (direction << 16) | session, data0, data1);
    bng_policer_state(direction, session, tokens, timestamp, profile);
  endtask

  // Read back a state and compare with the model's word
  static task automatic policer_state_check(int direction, int session);
    int unsigned data0, data1;
    longint model_word;
    longint engine_word;
    policer_access((direction << 16) | session, data0, data1);
    engine_word = (longint'(data0[15:0]) << 20) | (longint'(data0[27:16]) << 8) | data1[7:0];
    model_word = bng_policer_state_read(direction, session);
    if (engine_word != model_word)
      fail($sformatf("policer state dir %0d session %0d: engine %09h, model %09h", direction,
                     session, engine_word, model_word));
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  static function automatic void expected_record(int direction, int session, output longint packets,
                                          output longint bytes);
    int     model_packets;
    longint model_bytes;
    bng_counter_read(direction, session, model_packets, model_bytes);
    packets = longint'(unsigned'(model_packets));
    bytes = model_bytes;
    if (count_offset_packets[direction].exists(session))
      packets = (packets + count_offset_packets[direction][session]) & 64'hFFFF_FFFF;
    if (count_offset_bytes[direction].exists(session))
      bytes = (bytes + count_offset_bytes[direction][session]) & 64'hFF_FFFF_FFFF;
  endfunction

  static task automatic counter_op(int direction, int session, int op, output longint packets,
                            output longint bytes);
    bit ok;
    int unsigned values[$];
    wr(R_CNT_CTRL, (op << 18) | (direction << 16) | session);
    wait_reg(R_CNT_STATUS, 32'h8000_0000, 0, 50.0, "counter access", ok);
    rd_burst(R_CNT_PACKETS, 3, values);
    packets = values[0];
    bytes = (longint'(values[2][7:0]) << 32) | values[1];
  endtask

  // Read while frames of the session may still be counted: the value must lie
  // between the model's counts before the request and after the answer
  static task automatic counter_check_live(int direction, int session);
    longint packets, bytes, low_packets, low_bytes, high_packets, high_bytes;
    expected_record(direction, session, low_packets, low_bytes);
    counter_op(direction, session, 1, packets, bytes);
    expected_record(direction, session, high_packets, high_bytes);
    if (packets < low_packets || packets > high_packets || bytes < low_bytes || bytes > high_bytes)
      fail($sformatf("counter dir %0d session %0d read in traffic: %0d packets %0d bytes, model from %0d and %0d to %0d and %0d",
                     direction, session, packets, bytes, low_packets, low_bytes, high_packets, high_bytes));
  endtask

  static task automatic counter_check(int direction, int session);
    longint packets, bytes, want_packets, want_bytes;
    counter_op(direction, session, 1, packets, bytes);
    expected_record(direction, session, want_packets, want_bytes);
    if (packets != want_packets || bytes != want_bytes)
      fail($sformatf("counter dir %0d session %0d: engine %0d packets %0d bytes, model %0d and %0d",
                     direction, session, packets, bytes, want_packets, want_bytes));
  endtask

  // Every record in the SRAM model against the model
  static task automatic sram_check();
    longint packets, bytes;
    bit [35:0] word0, word1;
    int bad;
    bad = 0;
    for (int direction = 0; direction < 2; direction++)
      for (int session = 0; session < 8192; session++) begin
        expected_record(direction, session, packets, bytes);
        word0 = bytes[35:0];
        word1 = {packets[31:0], bytes[39:36]};
        if (sram_memory[(direction << 14) | (session << 1)] != word0 ||
            sram_memory[(direction << 14) | (session << 1) | 1] != word1) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("SRAM record dir %0d session %0d holds %09h %09h, model %09h %09h",
                           direction, session,
                           sram_memory[(direction << 14) | (session << 1) | 1],
                           sram_memory[(direction << 14) | (session << 1)], word1, word0));
        end
      end
    if (bad > 4) fail($sformatf("%0d SRAM records differ from the model", bad));
  endtask

  static task automatic sram_preload(int direction, int session, longint packets, longint bytes);
    sram_memory[(direction << 14) | (session << 1)] = bytes[35:0];
    sram_memory[(direction << 14) | (session << 1) | 1] = {packets[31:0], bytes[39:36]};
    count_offset_packets[direction][session] = packets;
    count_offset_bytes[direction][session] = bytes;
  endtask

  // Drop counters of the used reasons against the model
  static task automatic drop_check();
    int reason;
    int unsigned got;
    int unsigned values[$];
    int model_value;
    int reasons[2][$];
    reasons[0] = '{RSN_POLICED, RSN_PUNT_LIMIT, RSN_MALFORMED};
    reasons[1] = '{RSN_POLICED, RSN_FETCH_MISS};
    for (int direction = 0; direction < 2; direction++)
      for (int port = 0; port < PORTS; port++) begin
        if (!check_ports[port]) continue;
        rd_burst(R_DROP_BASE + 64 * direction + 8 * port + 2, 5, values);
        foreach (reasons[direction][i]) begin
          reason = reasons[direction][i];
          got = values[reason - 2];
          model_value = bng_drop_count(direction, port, reason);
          if (got != unsigned'(model_value - drop_seen[direction][port][reason]))
            fail($sformatf("drop counter dir %0d port %0d reason %0d reads %0d, model %0d",
                           direction, port, reason, got,
                           model_value - drop_seen[direction][port][reason]));
        end
        for (int reason = 2; reason < 7; reason++)
          drop_seen[direction][port][reason] = bng_drop_count(direction, port, reason);
      end
  endtask

  // Port counters of the host unit against the bench's own counts
  static task automatic port_counter_check(int port, bit exact_rx);
    int unsigned values[$];
    rd_burst(R_PORT_BASE + 16 * port, 10, values);
    for (int i = 0; i < 10; i++) host_port_seen[port][i] += values[i];
    if (exact_rx && host_port_seen[port][PC_RX_GOOD] != up_good[port])
      fail($sformatf("port %0d RX_GOOD %0d, sent %0d good frames", port,
                     host_port_seen[port][PC_RX_GOOD], up_good[port]));
    if (host_port_seen[port][PC_RX_ERRORS] != up_rx_errors[port])
      fail($sformatf("port %0d RX_ERRORS %0d, sent %0d", port, host_port_seen[port][PC_RX_ERRORS],
                     up_rx_errors[port]));
    if (host_port_seen[port][PC_RX_LENGTH_ERRORS] != up_len_errors[port])
      fail($sformatf("port %0d RX_LENGTH_ERRORS %0d, sent %0d", port,
                     host_port_seen[port][PC_RX_LENGTH_ERRORS], up_len_errors[port]));
    if (host_port_seen[port][PC_TX_FRAMES] != ds_received[port])
      fail($sformatf("port %0d TX_FRAMES %0d, received %0d", port,
                     host_port_seen[port][PC_TX_FRAMES], ds_received[port]));
    if (host_port_seen[port][PC_TX_INJECTED] != inj_received[port])
      fail($sformatf("port %0d TX_INJECTED %0d, received %0d", port,
                     host_port_seen[port][PC_TX_INJECTED], inj_received[port]));
    if (host_port_seen[port][PC_PUNT_FULL] != punts_skipped[port])
      fail($sformatf("port %0d PUNT_FULL %0d, %0d punts missing at the host", port,
                     host_port_seen[port][PC_PUNT_FULL], punts_skipped[port]));
    if (host_port_seen[port][PC_RX_OVERFLOW] != up_overflowed[port])
      fail($sformatf("port %0d RX_OVERFLOW %0d, %0d frames went without a number", port,
                     host_port_seen[port][PC_RX_OVERFLOW], up_overflowed[port]));
    if (exact_rx && host_port_seen[port][PC_TX_BUFFER_DROPS] != ds_overflowed[port])
      fail($sformatf("port %0d TX_BUFFER_DROPS %0d, %0d frames went without a number", port,
                     host_port_seen[port][PC_TX_BUFFER_DROPS], ds_overflowed[port]));
  endtask

  // ==========================================================================
  // Punts
  // ==========================================================================

  static task automatic read_punts(int limit);
    int unsigned status;
    int unsigned values[$];
    bytes_t data;
    int captured, original, port, reason, words;
    for (int n = 0; n < limit; n++) begin
      rd(R_PUNT_STATUS, status);
      if (!status[31]) return;
      captured = int'(status[10:0]);
      words = (captured + 3) / 4;
      rd_burst(R_PUNT_DATA, 1 + words, values);
      if (!values[0][31]) begin
        fail($sformatf("punt header word %08h without its valid bit", values[0]));
        return;
      end
      reason = int'(values[0][30:28]);
      port = int'(values[0][27:25]);
      original = int'(values[0][21:11]);
      if (int'(values[0][10:0]) != captured || original != int'(status[21:11]))
        fail($sformatf("punt header %08h against PUNT_STATUS %08h", values[0], status));
      if (values[0][24:22] != 0) fail($sformatf("punt header reserved bits, %08h", values[0]));
      data.delete();
      for (int i = 0; i < captured; i++) data.push_back(values[1 + i / 4][8 * (i % 4) +: 8]);
      if (captured % 4 != 0 && (values[words] >> (8 * (captured % 4))) != 0)
        fail($sformatf("punt data past the captured length reads %08h", values[words]));
      sb_punt(port, reason, original, data);
    end
  endtask

  // ==========================================================================
  // Injection
  // ==========================================================================

  static task automatic inject(int port, const ref bytes_t frame);
    int unsigned values[$];
    int unsigned word;
    bit ok;
    tb_expect expect_item;
    for (int i = 0; i < frame.size(); i += 4) begin
      word = 0;
      for (int k = 0; k < 4 && i + k < frame.size(); k++) word[8*k +: 8] = frame[i + k];
      values.push_back(word);
    end
    wait_reg(R_INJ_STATUS, 32'h8000_0000, 0, 500.0, "inject idle", ok);
    wr_burst(R_INJ_DATA, values);
    expect_item = new;
    expect_item.data = frame;
    while (expect_item.data.size() < 60) expect_item.data.push_back(0);
    append_fcs(expect_item.data);
    expect_item.port = port;
    expect_item.id = next_id++;
    inj_expect[port].push_back(expect_item);
    wr(R_INJ_END, (port << 16) | frame.size());
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  typedef struct {
    int count;
    int length_min;
    int length_max;
    int gap;
    int punt_percent;
    int bad_percent;
    int miss_percent;
    int ipv6_percent;
  } traffic_t;

  static function automatic traffic_t traffic(int count, int length_min, int length_max);
    traffic_t t;
    t.count = count;
    t.length_min = length_min;
    t.length_max = length_max;
    t.gap = 12;
    t.punt_percent = 0;
    t.bad_percent = 0;
    t.miss_percent = 0;
    t.ipv6_percent = 20;
    return t;
  endfunction

  static function automatic tb_frame new_frame(int port);
    tb_frame frame;
    frame = new;
    frame.id = next_id++;
    frame.port = port;
    return frame;
  endfunction

  static function automatic tb_frame session_frame_for(int port, int index, int length, bit ipv6);
    tb_frame frame;
    frame = new_frame(port);
    frame.data = session_frame(sessions[index].key, length, ipv6 ? 16'h0057 : 16'h0021);
    if (sessions[index].iface == port) begin
      frame.session = sessions[index].session;
      frame.session_known = 1;
    end
    return frame;
  endfunction

  static function automatic tb_frame make_up_frame(int port, traffic_t t);
    tb_frame frame;
    int      pick;
    int      length;
    key_t    key;
    length = rand_range(t.length_min, t.length_max);
    pick = rand_range(0, 99);
    frame = new_frame(port);
    frame.gap = t.gap;

    if (pick < t.bad_percent) begin
      key = random_key();
      case (rand_range(0, 4))
        0: begin
          frame.data = session_frame(key, length, 16'h0021);
          frame.data[length - 1] = frame.data[length - 1] ^ 8'h01;
          frame.mac_ok = 0;
        end
        1: begin
          frame.data = session_frame(key, length, 16'h0021);
          frame.error_at = rand_range(0, length - 1);
          frame.mac_ok = 0;
        end
        2: begin
          frame.data = session_frame(key, rand_range(34, 63), 16'h0021);
          frame.mac_ok = 0;
        end
        3: begin
          frame.data = session_frame(key, rand_range(1527, 1540), 16'h0021);
          frame.mac_ok = 0;
        end
        default: begin
          frame.data = tagged_frame(key, 16'h8864, length);
          frame.data[12] = 8'h08;
          frame.data[13] = 8'h00;
          frame.data = frame.data[0:length-5];
          append_fcs(frame.data);
        end
      endcase
      return frame;
    end

    if (pick < t.bad_percent + t.punt_percent) begin
      key = port_sessions[port].size() > 0 ?
            sessions[port_sessions[port][rand_range(0, port_sessions[port].size() - 1)]].key :
            random_key();
      case (rand_range(0, 3))
        0: frame.data = discovery_frame(key, 8'h09, length > 300 ? 300 : length);
        1: frame.data = session_frame(key, length, 16'hC021);
        2: frame.data = tagged_frame(key, 16'h0806, length);
        default: frame.data = tagged_frame(key, 16'h0800, length);
      endcase
      return frame;
    end

    if (pick < t.bad_percent + t.punt_percent + t.miss_percent ||
        port_sessions[port].size() == 0) begin
      frame.data = session_frame(random_key(), length, 16'h0021);
      return frame;
    end

    return session_frame_for(port, port_sessions[port][rand_range(0, port_sessions[port].size() - 1)],
                             length, rand_range(0, 99) < t.ipv6_percent);
  endfunction

  static task automatic phy_send(tb_frame frame);
    while (phy_queue[frame.port].size() >= 4) #(8_000);
    phy_queue[frame.port].push_back(frame);
  endtask

  static task automatic up_traffic(int port, traffic_t t);
    for (int i = 0; i < t.count; i++) phy_send(make_up_frame(port, t));
  endtask

  static task automatic up_traffic_all(traffic_t t, bit [7:0] ports);
    job_traffic = t;
    all_ports(J_UP, ports);
  endtask

  static function automatic tb_frame make_ds_frame(int port, int payload_length, bit unknown);
    tb_frame frame;
    frame = new_frame(port);
    frame.data = random_payload(payload_length);
    frame.ipv6 = rand_range(0, 3) == 0;
    frame.priority_code = rand_range(0, 7);
    if (unknown || port_sessions[port].size() == 0)
      frame.session = rand_range(0, 8191);
    else
      frame.session = sessions[port_sessions[port][rand_range(0, port_sessions[port].size() - 1)]].session;
    return frame;
  endfunction

  // Frames for the link are dropped by the bench once the link has failed
  // to come up, so a test still ends and reports its other checks
  static bit link_dead;

  static task automatic fd_send(tb_frame frame);
    if (link_dead) return;
    while (fd_queue[frame.port].size() >= 3) #(10_000);
    fd_queue[frame.port].push_back(frame);
  endtask

  // Where downstream frames may be dropped, a decision is matched to its
  // frame by length, ipv6 and priority, so no two of the last 64 frames of a
  // port may share all three
  static bit ds_distinct;
  static int ds_recent [PORTS][$];

  static function automatic void make_distinct(tb_frame frame, int payload_min, int payload_max);
    int fields;
    bit taken;
    do begin
      fields = frame.data.size() * 16 + (frame.ipv6 ? 8 : 0) + frame.priority_code;
      taken = 0;
      foreach (ds_recent[frame.port][i]) if (ds_recent[frame.port][i] == fields) taken = 1;
      if (taken) begin
        frame.data = random_payload(rand_range(payload_min, payload_max));
        frame.ipv6 = rand_range(0, 3) == 0;
        frame.priority_code = rand_range(0, 7);
      end
    end while (taken);
    ds_recent[frame.port].push_back(fields);
    if (ds_recent[frame.port].size() > 256) void'(ds_recent[frame.port].pop_front());
  endfunction

  // The same for upstream session frames, told apart by length and session
  static bit up_distinct;
  static int up_recent [PORTS][$];

  static function automatic tb_frame make_up_distinct(int port, traffic_t t);
    tb_frame frame;
    int      fields;
    bit      taken;
    do begin
      frame = make_up_frame(port, t);
      fields = frame.data.size() * 8192 + (frame.session_known ? frame.session : 8191);
      taken = 0;
      foreach (up_recent[port][i]) if (up_recent[port][i] == fields) taken = 1;
    end while (taken);
    up_recent[port].push_back(fields);
    if (up_recent[port].size() > 256) void'(up_recent[port].pop_front());
    return frame;
  endfunction

  static task automatic ds_traffic(int port, int count, int payload_min, int payload_max,
                            int unknown_percent, real gap_us);
    tb_frame frame;
    for (int i = 0; i < count; i++) begin
      frame = make_ds_frame(port, rand_range(payload_min, payload_max),
                            rand_range(0, 99) < unknown_percent);
      if (ds_distinct) make_distinct(frame, payload_min, payload_max);
      fd_send(frame);
      if (gap_us > 0.0) wait_us(gap_us);
    end
  endtask

  static task automatic ds_traffic_all(int count, int payload_min, int payload_max, int unknown_percent,
                                real gap_us, bit [7:0] ports);
    job_count = count;
    job_min = payload_min;
    job_max = payload_max;
    job_percent = unknown_percent;
    job_gap_us = gap_us;
    all_ports(J_DS, ports);
  endtask

  // ==========================================================================
  // Jobs run on every port at once
  // ==========================================================================

  localparam int J_UP     = 0;
  localparam int J_DS     = 1;
  localparam int J_DS_ERR = 2;
  localparam int J_SAME   = 3;
  localparam int J_CYCLE  = 4;
  localparam int J_BUSY   = 5;
  localparam int J_MIXED  = 6;
  localparam int J_FULL   = 7;

  static traffic_t job_traffic;
  static int       job_count;
  static int       job_min;
  static int       job_max;
  static int       job_percent;
  static real      job_gap_us;
  static int       job_index;
  static int       job_busy[PORTS];
  static bit       stop_traffic;
  static longint   job_end_ps;

  static task automatic port_job(int job, int port);
    tb_frame frame;
    case (job)
      J_UP: up_traffic(port, job_traffic);
      J_DS: ds_traffic(port, job_count, job_min, job_max, job_percent, job_gap_us);
      J_DS_ERR:
        for (int i = 0; i < job_count; i++) begin
          frame = make_ds_frame(port, rand_range(job_min, job_max), rand_range(0, 9) == 0);
          if (rand_range(0, 9) == 0) frame.bad_crc = 1;
          fd_send(frame);
        end
      J_SAME:
        for (int i = 0; i < job_count; i++) phy_send(session_frame_for(port, job_index, 64, i % 5 == 0));
      J_CYCLE:
        for (int i = 0; i < job_count; i++)
          if (port_sessions[port].size() > 0)
            phy_send(session_frame_for(port, port_sessions[port][i % port_sessions[port].size()], 64, 0));
      J_BUSY:
        while (!stop_traffic) phy_send(session_frame_for(port, job_busy[port], 64, 0));
      J_MIXED:
        fork
          while (!stop_traffic) begin
            phy_send(up_distinct ? make_up_distinct(port, job_traffic) : make_up_frame(port, job_traffic));
            wait_us(0.5);
          end
          while (!stop_traffic) begin
            frame = make_ds_frame(port, rand_range(1, 600), 0);
            if (ds_distinct) make_distinct(frame, 1, 600);
            fd_send(frame);
            wait_us(1.5);
          end
        join
      J_FULL:
        fork
          while (now_ps() < job_end_ps) phy_send(make_up_frame(port, full_sizes(job_traffic)));
          while (now_ps() < job_end_ps) fd_send(make_ds_frame(port, full_payload(), 0));
        join
      default: ;
    endcase
  endtask

  static task automatic all_ports(int job, bit [7:0] ports);
    fork
      if (ports[0]) port_job(job, 0);
      if (ports[1]) port_job(job, 1);
      if (ports[2]) port_job(job, 2);
      if (ports[3]) port_job(job, 3);
      if (ports[4]) port_job(job, 4);
      if (ports[5]) port_job(job, 5);
      if (ports[6]) port_job(job, 6);
      if (ports[7]) port_job(job, 7);
    join
  endtask

  // ==========================================================================
  // Start of a test
  // ==========================================================================

  static task automatic board_reset();
    board_reset_n = 0;
    scoreboard_clear();
    sessions.delete();
    for (int p = 0; p < PORTS; p++) port_sessions[p].delete();
    next_session_index = 16;
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 8; r++) drop_seen[d][p][r] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 10; i++) host_port_seen[p][i] = 0;

    // Model at its board reset state with the engine's register reset values
    bng_reset();
    model_restore_registers();
    sram_scramble();
    wait_us(2.0);
    board_reset_n = 1;
  endtask

  static function automatic void model_restore_registers();
    bng_config_punt(16, 6, 4, 4096, 4, 92);
    bng_config_gateway_mac(gateway_mac);
    bng_config_outer_tpid(16'h88A8);
    bng_config_snap_length(128);
    snap_length = 128;
  endfunction

  // Set for a run whose third skew group lags by one more lane word, four
  // unit intervals at 600 Mb/s
  localparam int LANE_WORD_PS = 6_667;
  static bit lane_skew_word;

  // Clocks, skews and drifts of the board for this seed
  static function automatic void board_setup(bit drift);
    int skew_groups[3];
    int forced_skew;
    for (int p = 0; p < PORTS; p++) begin
      phy_ppm[p] = drift ? real'(rand_range(-100, 100)) : 0.0;
      phy_stop[p] = 0;
    end
    if (drift) begin
      phy_ppm[0] = 100.0;
      phy_ppm[1] = -100.0;
    end
    fd_ppm = drift ? real'(rand_range(-100, 100)) : 0.0;
    // Three skew groups towards the engine keep the count of distinct event
    // times low, which sets the simulation speed
    skew_groups[0] = rand_range(0, 300);
    skew_groups[1] = rand_range(450, 900);
    skew_groups[2] = rand_range(1000, 1450);
    if (lane_skew_word) skew_groups[2] += LANE_WORD_PS;
    for (int l = 0; l < 16; l++) begin
      fd_in_skew_bits[l] = rand_range(0, 3) == 0 ? rand_range(1, 5) : 0;
      fd_out_skew_ps[l] = skew_groups[rand_range(0, 2)];
      if ($test$plusargs("NO_LANE_SKEW")) begin
        fd_in_skew_bits[l] = 0;
        fd_out_skew_ps[l] = 0;
      end
      if ($value$plusargs("LANE_SKEW_PS=%d", forced_skew)) fd_out_skew_ps[l] = forced_skew;
    end
    fd_up_xoff = 0;
    fd_stop_clock = 0;
    fd_corrupt_cw = 0;
    fd_expect_disturb = 0;
  endfunction

  // Board reset, clearing, PHYs, link and base configuration
  static bit skew_fixed;

  static task automatic bring_up(bit drift);
    int dirty;
    int unsigned reset_status, link_status;
    int unsigned value;
    bit ok;
    longint link_start;
    link_dead = 0;
    link_disturbed = 0;
    fd_bad_crc_sent = 0;
    fd_bad_cw_sent = 0;

    if (!skew_fixed) board_setup(drift);
    board_reset();
    wait_us(20.0);

    rd(R_ID, value);
    if (value != 32'h4342_4E47) fail($sformatf("ID reads %08h", value));
    rd(R_VERSION, value);
    if (value != 32'h0001_0000) fail($sformatf("VERSION reads %08h", value));
    rd(R_PHY_CTRL, value);
    if (value != 1) fail($sformatf("PHY_CTRL reads %08h after the board reset", value));
    wr(R_PHY_CTRL, 0);

    // Clearing of the table and of the counter records
    wait_reg(R_RESET_STATUS, 32'h0000_0009, 0, 400.0, "table and record clearing", ok);
    if (!ok) return;
    begin
      dirty = 0;
      for (int i = 0; i < 32768; i++) if (sram_memory[i] != 0) dirty++;
      if (dirty > 0)
        fail($sformatf("%0d SRAM words not cleared when RESET_STATUS shows the clearing done at %0.1f us, after %0d SRAM accesses",
                       dirty, real'(now_ps()) / 1.0e6, sram_accesses));
    end

    // Base configuration, mirrored in the model
    wr(R_GW_MAC_LO, gateway_mac[31:0]);
    wr(R_GW_MAC_HI, gateway_mac[47:32]);
    policer_profile(0, 0, 65535, 0, 65535);
    policer_profile(1, 0, 65535, 0, 65535);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // Receive clocks present and the link aligned both ways
    wait_reg(R_RESET_STATUS, 32'h0000_FF00, 0, 200.0, "receive clocks present", ok);
    link_start = now_ps();
    wait_reg(R_STATUS, 32'h0001_0000, 32'h0001_0000, 1000.0, "link up", ok);
    if (!ok) begin
      rd(R_RESET_STATUS, reset_status);
      rd(R_LINK_STATUS, link_status);
      note($sformatf("link did not come up: RESET_STATUS %08h LINK_STATUS %08h, forwarding device aligned %0b peer %0b",
                     reset_status, link_status, fd_rx_aligned, fd_peer_aligned));
      link_dead = 1;
      return;
    end
    if (!fd_rx_aligned || !fd_peer_aligned)
      fail("engine reports the link up but the forwarding device is not aligned both ways");
    fd_link_up_time = now_ps();
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    rd(R_LINK_REALIGNS, value);
    note($sformatf("link up at %0.1f us", real'(now_ps()) / 1.0e6));
    link_checks_on = 1;
  endtask

  // ==========================================================================
  // End of a test
  // ==========================================================================

  static task automatic drain(real timeout_us);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us * 1.0e6);
    while (now_ps() < deadline) begin
      if (outstanding(0) == 0) break;
      wait_us(2.0);
    end
    wait_us(5.0);
    void'(outstanding(1));
  endtask

  // Ports whose counters are read at the end. The host bus reads them at
  // about 40 us a port, so the short runs read two.
  static bit [7:0] check_ports = 8'hFF;

  static task automatic final_checks(bit exact_rx, int counter_sessions);
    int checked;
    int unsigned value;
    if (check_ports != 8'hFF && counter_sessions > 1) counter_sessions = 1;
    read_punts(64);

    // Punts decided but never buffered are the punt buffer's drops
    for (int p = 0; p < PORTS; p++) begin
      punts_skipped[p] += punt_expect[p].size();
      punt_expect[p].delete();
    end
    for (int p = 0; p < PORTS; p++) if (check_ports[p]) port_counter_check(p, exact_rx);
    drop_check();
    checked = 0;
    foreach (sessions[i]) begin
      if (checked >= counter_sessions) break;
      counter_check(0, sessions[i].session);
      counter_check(1, sessions[i].session);
      checked++;
    end
    wait_us(5.0);
    sram_check();

    // Link errors against those the forwarding device made, unless the link
    // was disturbed on purpose
    if (!link_disturbed) begin
      rd(R_LINK_CRC_ERRORS, value);
      if (value != fd_bad_crc_sent)
        fail($sformatf("LINK_CRC_ERRORS counts %0d, %0d frames were sent with a bad CRC-32", value,
                       fd_bad_crc_sent));
      rd(R_LINK_CW_ERRORS, value);
      if (value != fd_bad_cw_sent)
        fail($sformatf("LINK_CW_ERRORS counts %0d, %0d control words were corrupted", value,
                       fd_bad_cw_sent));
      fd_bad_crc_sent = 0;
      fd_bad_cw_sent = 0;
    end
  endtask

  // Set by tests that stop the link clock or reset a link domain
  static bit link_disturbed;

  static task automatic set_sessions(int count);
    int index;
    for (int i = 0; i < count; i++) add_session(random_key(), i % PORTS, index);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Mixed traffic both ways on all ports with drifting clocks and lane skew
  static task automatic test_basic(int frames, bit errors, bit punts);
    traffic_t t;
    bring_up(1);
    set_sessions(24);
    t = traffic(frames, 64, 1518);
    if (errors) t.bad_percent = 8;
    if (punts) begin
      t.punt_percent = 2;
      t.miss_percent = 2;
    end
    fork
      up_traffic_all(t, 8'hFF);
      ds_traffic_all(frames / 2, 1, 1492, punts ? 5 : 0, 0.5, 8'hFF);
    join
    drain(300.0);
    final_checks(!errors, 8);
  endtask

  // Stages of the lookup pipeline against the specification's limits, on
  // which the hold bounds of every run depend
  static task automatic test_table_stages();
    wait_us(1.0);
    note($sformatf("map read stage %0d, bank read stage %0d, response stage %0d", stage_map_read,
                   stage_bank_read, stage_response));
    if (stage_map_read != 1)
      fail($sformatf("the fetch reads the map in stage %0d, the specification places it in stage 1",
                     stage_map_read));
    if (stage_bank_read > 8)
      fail($sformatf("the bank read is in stage %0d, the specification allows 8", stage_bank_read));
    if (stage_response > 12)
      fail($sformatf("lookup results leave in stage %0d, the specification allows 12", stage_response));
  endtask

  // Lanes towards the engine skewed by whole unit intervals and words
  static task automatic test_link_lane_skew();
    int skews[4];
    skews[0] = 0;
    skews[1] = 1900;
    skews[2] = 4 * 1667 + 600;
    skews[3] = 8 * 1667 + 300;
    board_setup(1);
    for (int l = 0; l < 16; l++) fd_out_skew_ps[l] = skews[l % 4];
    skew_fixed = 1;
    bring_up(1);
    skew_fixed = 0;
    set_sessions(8);
    fork
      up_traffic_all(traffic(20, 64, 1518), 8'hFF);
      ds_traffic_all(20, 1, 1492, 0, 0.0, 8'hFF);
    join
    drain(300.0);
    final_checks(1, 2);
  endtask

  // Short frames, stalls on both link directions, bad frames, one control word error
  static task automatic test_ci_stalls();
    traffic_t t;
    bring_up(1);
    set_sessions(16);
    t = traffic(150, 64, 128);

    // Short downstream frames at link rate may fill the downstream
    // descriptor FIFO, whose drops must be counted in TX_BUFFER_DROPS
    for (int p = 0; p < PORTS; p++) ds_overflow_ok[p] = 1;
    ds_distinct = 1;
    fork
      up_traffic_all(t, 8'hFF);
      ds_traffic_all(150, 1, 94, 0, 0.0, 8'hFF);
      begin
        wait_us(20.0);
        fd_up_xoff = 8'b0000_0101;
        wait_us(12.0);
        fd_up_xoff = 8'b1010_0000;
        wait_us(12.0);
        fd_up_xoff = 0;
      end
    join
    drops_meet(60);
    drain(300.0);
    final_checks(1, 4);
  endtask

  // Frames the MAC and the parser must drop, frames the link must drop
  static task automatic test_ci_errors();
    traffic_t t;
    tb_frame  frame;
    int unsigned value;
    bring_up(1);
    set_sessions(16);
    t = traffic(60, 64, 300);
    t.bad_percent = 30;
    t.punt_percent = 5;
    job_count = 40;
    job_min = 1;
    job_max = 600;
    fork
      up_traffic_all(t, 8'hFF);
      all_ports(J_DS_ERR, 8'hFF);
      begin
        wait_us(30.0);
        fd_ref_arm = 1;
        wait_us(1.0);
        fd_corrupt_cw = 2;
      end
    join
    fd_ref_arm = 0;
    fd_ref_active = 0;
    drain(300.0);
    final_checks(0, 4);

    // Punt buffer filled by one port, counted in that port's PUNT_FULL
    punt_full_check(3, 1518, 2);
  endtask

  // Every candidate bucket of a key filled, then lookups of all keys
  static task automatic test_fill_buckets(int frames_each);
    key_t base;
    key_t keys[$];
    int   status;
    int   index;
    int   full_indices[$];
    tb_frame frame;
    bring_up(0);

    // Eight keys with all four buckets in common, a ninth finds the table full
    base = random_key();
    for (int i = 0; i < 8; i++) begin
      add_session(i == 0 ? base : key_xor(base, shared_offset(4'b1111, 4'b0000)), i, index);
      if (index < 0) fail("insert into an empty bucket set failed");
      else full_indices.push_back(index);
    end
    table_insert(key_xor(base, shared_offset(4'b1111, 4'b0000)), next_session_index++, 0, 1,
                 status);
    if (status != ST_TABLE_FULL) fail($sformatf("ninth key in eight full slots gave status %0d", status));

    // Twenty keys fill the candidates of a second key, which then relocates
    base = random_key();
    relocation_set(base, keys);
    foreach (keys[i]) add_session(keys[i], i % PORTS, index);
    add_session(base, 3, index);
    if (sessions.size() == 0 || sessions[sessions.size() - 1].location == 0) ;

    // Duplicate and used session index
    table_insert(base, next_session_index++, 3, 0, status);
    if (status != ST_DUPLICATE) fail($sformatf("duplicate insert gave status %0d", status));
    table_insert(random_key(), sessions[0].session, 0, 0, status);
    if (status != ST_SESSION_USED) fail($sformatf("insert on a used session gave status %0d", status));

    // Lookups and fetches of every key
    foreach (sessions[i]) table_find_check(sessions[i].key);
    for (int n = 0; n < frames_each; n++)
      foreach (sessions[i]) begin
        phy_send(session_frame_for(sessions[i].iface, i, rand_range(64, 256), 0));
        frame = make_ds_frame(sessions[i].iface, rand_range(1, 200), 0);
        frame.session = sessions[i].session;
        fd_send(frame);
      end
    drain(300.0);
    final_checks(1, 4);
  endtask

  // One session's key at 64-byte line rate on all eight ports
  static task automatic test_same_session(int frames, bit with_inserts);
    int      index;
    key_t    key;
    key_t    blockers[$];
    int      status;
    tb_frame frame;
    bring_up(1);
    key = random_key();
    add_session(key, 0, index);
    wr(R_SCAN_INTERVAL, 16);
    for (int i = 0; i < 6; i++) blockers.push_back(key_xor(key, shared_offset(4'b1111, 4'b0000)));

    job_count = frames;
    job_index = index;

    // Short downstream frames at link rate fill the descriptor FIFO of port 0
    // before its TX buffer reaches XOFF. The frames dropped then must be
    // counted in TX_BUFFER_DROPS.
    ds_overflow_ok[0] = 1;
    fork
      all_ports(J_SAME, 8'hFF);
      begin
        for (int i = 0; i < frames; i++) begin
          frame = make_ds_frame(0, rand_range(1, 30), 0);
          make_distinct(frame, 1, 30);
          fd_send(frame);
        end
      end
      if (with_inserts) begin
        wait_us(20.0);
        foreach (blockers[i]) table_insert(blockers[i], 100 + i, 1, 0, status);
        foreach (blockers[i]) table_delete(blockers[i], status);
      end
    join
    drain(400.0);
    wr(R_SCAN_INTERVAL, 0);
    final_checks(1, 2);
    check_no_table_errors();
  endtask

  static task automatic check_no_table_errors();
    int unsigned value;
    rd(R_ECC_UNCORR, value);
    if (value != 0) fail($sformatf("ECC_UNCORRECTABLE counts %0d with no planted error", value));
    rd(R_ECC_CORRECTED, value);
    if (value != 0) fail($sformatf("ECC_CORRECTED counts %0d with no planted error", value));
    rd(R_ERRLOG_POP, value);
    if (value[31]) fail($sformatf("error log holds %08h with no planted error", value));
    rd(R_ERRLOG_OVERFLOWS, value);
    if (value != 0) fail($sformatf("ERRLOG_OVERFLOWS counts %0d", value));
  endtask

  // Records preloaded near the wrap of both fields
  static task automatic test_counter_wrap();
    int      index;
    longint  packets, bytes;
    tb_frame frame;
    bring_up(0);
    add_session(random_key(), 2, index);
    sram_preload(0, sessions[index].session, 64'hFFFF_FFFD, 64'hFF_FFFF_FF00);
    sram_preload(1, sessions[index].session, 64'hFFFF_FFFE, 64'hFF_FFFF_FFC0);
    counter_check(0, sessions[index].session);
    for (int i = 0; i < 6; i++) begin
      phy_send(session_frame_for(2, index, 64 + 100 * i, 0));
      frame = make_ds_frame(2, 30 + 90 * i, 0);
      fd_send(frame);
    end
    drain(200.0);
    counter_check(0, sessions[index].session);
    counter_check(1, sessions[index].session);
    sram_check();

    // Read and clear
    counter_op(0, sessions[index].session, 3, packets, bytes);
    expected_record(0, sessions[index].session, packets, bytes);
    bng_counter_clear(0, sessions[index].session);
    count_offset_packets[0].delete(sessions[index].session);
    count_offset_bytes[0].delete(sessions[index].session);
    counter_check(0, sessions[index].session);
    phy_send(session_frame_for(2, index, 100, 0));
    drain(100.0);
    final_checks(1, 2);
  endtask

  // Inserts that move live entries while their keys are looked up at line rate
  static task automatic test_relocating_inserts(int frames);
    key_t base;
    key_t keys[$];
    int   index;
    int   status;
    int   live[$];
    bring_up(0);
    base = random_key();
    relocation_set(base, keys);
    foreach (keys[i]) begin
      add_session(keys[i], i % PORTS, index);
      if (index >= 0) live.push_back(index);
    end

    job_count = frames;
    fork
      all_ports(J_CYCLE, 8'hFF);
      begin
        wait_us(15.0);
        table_insert(base, next_session_index++, 5, 7, status);
        if (status != ST_OK) fail($sformatf("relocating insert gave status %0d", status));
        table_insert(key_xor(base, shared_offset(4'b1111, 4'b0000)), next_session_index++, 6, 7, status);
      end
    join
    drain(300.0);
    foreach (sessions[i]) table_find_check(sessions[i].key);
    final_checks(1, 2);
    check_no_table_errors();
  endtask

  // Two bit errors planted in an entry
  static task automatic test_uncorrectable(bit single);
    int status;
    int          index;
    bit [127:0]  word;
    bit [127:0]  model_word;
    longint      low, high;
    int unsigned value;
    int          kind, slot_number, session;
    int          location;
    tb_frame     frame;
    bit          ok;
    bring_up(0);
    wr(R_IRQ_ENABLE, (1 << IRQ_ECC_UNCORRECTABLE) | (1 << IRQ_ECC_CORRECTED));
    set_sessions(8);
    index = 3;
    location = sessions[index].location;

    table_raw_read(location, word);
    bng_table_raw_read(location, low, high);
    model_word = {high, low};
    if (word != model_word) fail($sformatf("raw read %032h, model %032h", word, model_word));
    word[40] = ~word[40];
    if (!single) word[77] = ~word[77];
    table_raw_write(location, word);
    if (irq_pin !== 1'b1) fail("interrupt asserted before the error was seen");

    phy_send(session_frame_for(sessions[index].iface, index, 100, 0));
    wait_us(30.0);
    bng_maintenance_run();
    if (irq_pin !== 1'b0) fail("no interrupt after the planted error was seen");

    rd(R_IRQ_STATUS, value);
    if (single) begin
      if (!value[IRQ_ECC_CORRECTED]) fail($sformatf("IRQ_STATUS %08h without ECC_CORRECTED", value));
      rd(R_ECC_CORRECTED, value);
      if (value != 1) fail($sformatf("ECC_CORRECTED counts %0d", value));
    end else begin
      if (!value[IRQ_ECC_UNCORRECTABLE]) fail($sformatf("IRQ_STATUS %08h without ECC_UNCORRECTABLE", value));
      rd(R_ECC_UNCORR, value);
      if (value != 1) fail($sformatf("ECC_UNCORRECTABLE counts %0d", value));
      rd(R_ERRLOG_POP, value);
      if (!bng_error_pop(kind, slot_number, session)) fail("model logged no error");
      else if (!value[31] || int'(value[30:28]) != kind || int'(value[12:0]) != slot_number ||
               int'(value[25:13]) != session)
        fail($sformatf("error log %08h, model kind %0d slot %04h session %0d", value, kind,
                       slot_number, session));
      rd(R_ERRLOG_POP, value);
      if (value != 0) fail($sformatf("second error log entry %08h", value));
    end
    table_raw_read(location, word);
    bng_table_raw_read(location, low, high);
    if (word != {high, low}) fail($sformatf("slot after repair %032h, model %064h", word, {high, low}));
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    wait_us(1.0);
    if (irq_pin !== 1'b1) fail("interrupt still asserted after IRQ_STATUS was cleared");

    // Downstream frames of the session, then its restoration
    frame = make_ds_frame(sessions[index].iface, 100, 0);
    frame.session = sessions[index].session;
    fd_send(frame);
    phy_send(session_frame_for(sessions[index].iface, index, 120, 0));
    drain(100.0);
    if (!single) begin
      table_insert(sessions[index].key, sessions[index].session, sessions[index].iface, 9, status);
      if (status != ST_SESSION_USED) fail($sformatf("reinsert before the map is cleared gave %0d", status));
      table_map_write(sessions[index].session, 0);
      table_insert(sessions[index].key, sessions[index].session, sessions[index].iface, 9, status);
      if (status != ST_OK) fail($sformatf("reinsert after the map write gave %0d", status));
      index = sessions.size() - 1;
      frame = make_ds_frame(sessions[index].iface, 100, 0);
      frame.session = sessions[index].session;
      fd_send(frame);
      phy_send(session_frame_for(sessions[index].iface, index, 120, 0));
      drain(100.0);
    end
    final_checks(1, 2);
  endtask

  // Two lookups see one uncorrectable slot, an insert reuses it in between
  static task automatic test_stale_invalidation();
    longint     deadline;
    int         index;
    bit [127:0] word;
    int         status;
    int unsigned value;
    bit          ok;
    bring_up(0);
    wr(R_IRQ_ENABLE, 1 << IRQ_ECC_UNCORRECTABLE);
    set_sessions(8);
    index = 2;
    table_map_write(sessions[index].session, 0);
    table_raw_read(sessions[index].location, word);
    word[5] = ~word[5];
    word[90] = ~word[90];

    // The error is written before the lookups start, because the frames
    // would otherwise pass the slot while the raw write is still on the bus
    table_raw_write(sessions[index].location, word);
    fork
      begin
        for (int port = 0; port < PORTS; port++)
          for (int i = 0; i < 3; i++)
            phy_send(session_frame_for(port, index, 64, 0));
      end
      begin
        deadline = now_ps() + 200_000_000;
        while (irq_pin !== 1'b0 && now_ps() < deadline) #(10_000);
        if (irq_pin !== 1'b0) fail("no interrupt within 200 us of lookups of an uncorrectable slot");
        bng_maintenance_run();
        sessions[index].present = 0;
        table_insert(sessions[index].key, sessions[index].session, sessions[index].iface, 3, status);
        if (status != ST_OK) fail($sformatf("insert into the invalidated slot gave %0d", status));
      end
    join
    drain(200.0);
    bng_maintenance_run();
    table_find_check(sessions[index].key);
    rd(R_ECC_UNCORR, value);
    if (value != 1) fail($sformatf("ECC_UNCORRECTABLE counts %0d, one error was planted", value));
    index = sessions.size() - 1;
    for (int i = 0; i < 4; i++) phy_send(session_frame_for(sessions[index].iface, index, 80, 0));
    drain(100.0);
    final_checks(1, 2);
  endtask

  // Scanner against hits at line rate on every port
  static task automatic test_age_scan(int passes);
    int      busy[$];
    int      idle[$];
    int      index;
    int unsigned value;
    bit      reported [int];
    longint  pass_ps;
    bring_up(0);
    for (int p = 0; p < PORTS; p++) begin
      add_session(random_key(), p, index);
      busy.push_back(index);
    end
    for (int i = 0; i < 24; i++) begin
      add_session(random_key(), i % PORTS, index);
      idle.push_back(index);
    end
    wr(R_SCAN_INTERVAL, 16);
    pass_ps = 8192 * 16 * 10667;
    stop_traffic = 0;
    foreach (busy[p]) job_busy[p] = busy[p];
    fork
      all_ports(J_BUSY, 8'hFF);
      begin
        #(pass_ps * passes + 100_000_000);
        while (1) begin
          rd(R_IDLE_POP, value);
          if (!value[31]) break;
          reported[int'(value[12:0])] = 1;
          foreach (busy[i])
            if (sessions[busy[i]].session == int'(value[12:0]))
              fail($sformatf("busy session %0d reported idle", sessions[busy[i]].session));
        end
        stop_traffic = 1;
      end
    join
    foreach (idle[i])
      if (!reported.exists(sessions[idle[i]].session))
        fail($sformatf("idle session %0d not reported after %0d scan passes",
                       sessions[idle[i]].session, passes));
    wr(R_SCAN_INTERVAL, 0);
    drain(200.0);
    final_checks(1, 2);
  endtask

  // One receive clock stopped, also while its committed frame is read out
  static task automatic test_phy_clock_stop();
    traffic_t t;
    bit       ok;
    int       stopped;
    int unsigned value;
    bring_up(1);
    set_sessions(16);
    stopped = 3;
    wr(R_IRQ_ENABLE, (1 << IRQ_CLOCK_LOST) | (1 << IRQ_CLOCK_BACK));
    t = traffic(400, 64, 600);

    fork
      up_traffic_all(t, 8'hFF & ~(8'h1 << stopped));
      ds_traffic_all(60, 1, 800, 0, 1.0, 8'hFF);
      begin
        // Committed frame held by XOFF, clock stopped, then read out
        fd_up_xoff = 8'h1 << stopped;
        wait_us(2.0);
        phy_send(session_frame_for(stopped, port_sessions[stopped][0], 1518, 0));
        while (phy_queue[stopped].size() > 0 || phy_busy[stopped]) #(10_000);
        wait_us(1.0);
        phy_stop[stopped] = 1;
        wait_us(4.0);
        fd_up_xoff = 0;
        rd(R_STATUS, value);
        if (value[stopped]) fail("stopped receive clock still reported present");
        wait_us(20.0);
        phy_stop[stopped] = 0;
        wait_reg(R_RESET_STATUS, 32'h100 << stopped, 0, 200.0, "stopped port back", ok);
        wait_us(2.0);

        // Clock stopped while the link reads a long frame, and in mid-frame
        phy_send(session_frame_for(stopped, port_sessions[stopped][0], 1518, 0));
        while (phy_queue[stopped].size() > 0 || phy_busy[stopped]) #(10_000);
        wait_us(0.6);
        phy_stop[stopped] = 1;
        wait_us(30.0);
        phy_stop[stopped] = 0;
        wait_reg(R_RESET_STATUS, 32'h100 << stopped, 0, 200.0, "stopped port back", ok);
        wait_us(2.0);
        phy_send(session_frame_for(stopped, port_sessions[stopped][0], 1000, 0));
        wait_us(3.0);
        phy_stop[stopped] = 1;
        wait_us(10.0);
        phy_stop[stopped] = 0;
        wait_reg(R_RESET_STATUS, 32'h100 << stopped, 0, 200.0, "stopped port back", ok);
        wait_us(2.0);
        up_traffic(stopped, traffic(50, 64, 300));
      end
    join
    drain(300.0);
    rd(R_IRQ_STATUS, value);
    if (!value[IRQ_CLOCK_LOST] || !value[IRQ_CLOCK_BACK])
      fail($sformatf("IRQ_STATUS %08h after a clock loss and return", value));
    final_checks(1, 4);
  endtask

  // The forwarding device's clock stops in the middle of a downstream frame
  static task automatic test_link_loss();
    longint lost;
    traffic_t t;
    bit       ok;
    longint   restart;
    int unsigned value;
    bring_up(1);
    set_sessions(16);
    t = traffic(60, 64, 400);
    fork
      up_traffic_all(t, 8'hFF);
      ds_traffic_all(30, 400, 1492, 0, 0.0, 8'hFF);
    join

    // Buffers full both ways, then the clock stops mid-frame
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++) fd_queue[p].push_back(make_ds_frame(p, 1492, 0));
    wait_us(6.0);
    for (int p = 0; p < PORTS; p++) link_loss_ok[p] = 1;
    fd_expect_disturb = 1;
    link_disturbed = 1;
    fd_stop_clock = 1;
    wait_us(25.0);
    rd(R_STATUS, value);
    if (value[16]) fail("link still reported up with its receive clock stopped");
    fd_stop_clock = 0;
    restart = now_ps();
    wait_reg(R_STATUS, 32'h0001_0000, 32'h0001_0000, 1200.0, "link back", ok);
    if (ok && now_ps() - restart > 1_000_000_000)
      fail($sformatf("link realigned %0.1f us after the clock returned", real'(now_ps() - restart) / 1.0e6));
    note($sformatf("link realigned %0.1f us after the clock returned", real'(now_ps() - restart) / 1.0e6));
    fd_expect_disturb = 0;
    wait_us(5.0);
    for (int p = 0; p < PORTS; p++) link_loss_ok[p] = 0;
    fork
      up_traffic_all(traffic(40, 64, 300), 8'hFF);
      ds_traffic_all(10, 1, 1492, 0, 0.0, 8'hFF);
    join
    drain(300.0);
    final_checks(0, 2);
    begin
      lost = 0;
      for (int p = 0; p < PORTS; p++) lost += up_lost[p];
      if (lost > 1) fail($sformatf("%0d upstream frames lost to the link loss, at most the one in flight may be", lost));
    end
  endtask

  // Each reset domain alone in mid-traffic, then an access right after it
  // Frames of the ports behind a domain may be lost from the request until
  // shortly after the release, every frame started later must arrive
  static task automatic reset_domain(int bit_index, string name, bit [7:0] rx_ports,
                                     bit [7:0] tx_ports, bit [7:0] decision_loss,
                                     bit [7:0] link_loss, bit core);
    string what;
    bit ok;
    int unsigned value;
    longint released;
    note($sformatf("reset of %s", name));
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ports[p]) up_optional_until[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (tx_ports[p]) ds_optional_until[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (decision_loss[p]) begin
        up_loss_ok[p] = 1;
        ds_loss_ok[p] = 1;
      end
      if (link_loss[p]) link_loss_ok[p] = 1;
    end
    // Frames that find a buffer full while a domain is held take no number
    for (int p = 0; p < PORTS; p++) begin
      up_overflow_ok[p] = 1;
      ds_overflow_ok[p] = 1;
    end
    fd_expect_disturb = bit_index == RST_LINK_TX || bit_index == RST_LINK_RX;
    if (fd_expect_disturb) link_disturbed = 1;
    wr(R_RESET_REQ, 1 << bit_index);
    what = {name, " in reset"};
    wait_reg(R_RESET_STATUS, 1 << bit_index, 1 << bit_index, 200.0, what, ok);
    if (core) begin
      bng_core_reset();
      model_restore_registers();
      for (int d = 0; d < 2; d++)
        for (int p = 0; p < PORTS; p++)
          for (int r = 0; r < 8; r++) drop_seen[d][p][r] = 0;
      // A core-window access while the core is in reset is refused
      rd(R_TICK, value);
      if (value != 0) fail($sformatf("TICK read while the core is in reset returns %08h", value));
      rd(R_IRQ_STATUS, value);
      if (!value[IRQ_ACCESS_ERROR]) fail("no ACCESS_ERROR after a core-window read during the core reset");
    end
    wait_us(5.0);
    wr(R_RESET_REQ, 0);
    released = now_ps();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ports[p]) up_optional_until[p] = released + 1_000_000;
      if (tx_ports[p]) ds_optional_until[p] = released + 1_000_000;
    end

    // The first access after the release goes to the domain's registers
    if (core) begin
      rd(R_SNAP_LENGTH, value);
      if (value != 128) fail($sformatf("SNAP_LENGTH right after the core reset reads %0d", value));
    end else if (bit_index == RST_SRAM && sessions.size() > 0) begin
      counter_check_live(0, sessions[0].session);
    end
    what = {name, " released"};
    wait_reg(R_RESET_STATUS, 1 << bit_index, 0, 1500.0, what, ok);
    if (bit_index == RST_LINK_RX || bit_index == RST_LINK_TX)
      wait_reg(R_STATUS, 32'h0001_0000, 32'h0001_0000, 1200.0, "link back after its reset", ok);
    wait_us(20.0);
    fd_expect_disturb = 0;
    for (int p = 0; p < PORTS; p++) begin
      up_loss_ok[p] = 0;
      ds_loss_ok[p] = 0;
      link_loss_ok[p] = 0;
      up_overflow_ok[p] = 0;
      ds_overflow_ok[p] = 0;
    end
  endtask

  static task automatic test_reset_each_domain(bit short_list);
    traffic_t t;
    bring_up(1);
    set_sessions(16);
    stop_traffic = 0;

    // A held link drops more than 64 frames of a port in a row, so every
    // frame is made distinct in what its decision carries
    up_distinct = 1;
    ds_distinct = 1;
    t = traffic(1, 64, 400);
    job_traffic = t;
    fork
      all_ports(J_MIXED, 8'hFF);
      begin
        wait_us(20.0);
        reset_domain(RST_CORE, "core", 8'h00, 8'h00, 8'hFF, 8'h00, 1);
        reset_domain(RST_SRAM, "sram", 8'h00, 8'h00, 8'h00, 8'h00, 0);
        if (!short_list) begin
          reset_domain(8 + 2, "port 2 RX", 8'h04, 8'h00, 8'h00, 8'h00, 0);
          reset_domain(16 + 5, "port 5 TX", 8'h00, 8'h20, 8'h00, 8'h00, 0);
          reset_domain(RST_LINK_TX, "link TX", 8'h00, 8'h00, 8'h00, 8'hFF, 0);
          reset_domain(RST_LINK_RX, "link RX", 8'h00, 8'hFF, 8'h00, 8'h00, 0);
        end
        stop_traffic = 1;
      end
    join
    drain(400.0);
    final_checks(0, 4);
    foreach (sessions[i]) if (i < 6) table_find_check(sessions[i].key);
  endtask

  // Core reset requested while a relocating insert runs
  static task automatic test_core_reset_during_insert();
    key_t base;
    key_t keys[$];
    int   index;
    int   status;
    int unsigned word;
    bit   ok;
    bring_up(0);
    base = random_key();
    relocation_set(base, keys);
    foreach (keys[i]) add_session(keys[i], i % PORTS, index);

    load_key(base, next_session_index, 4, 5);
    wr(R_TBL_OP, 0);
    wr(R_RESET_REQ, 1);
    status = bng_table_insert(base.key_type, base.session_id, base.outer_vid, base.inner_vid,
                              base.mac, next_session_index, 4, 5, index, word);
    next_session_index++;
    wait_reg(R_RESET_STATUS, 1, 1, 200.0, "core in reset", ok);
    bng_core_reset();
    model_restore_registers();
    wait_us(3.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1, 0, 200.0, "core released", ok);
    table_find_check(base);
    foreach (keys[i]) table_find_check(keys[i]);
    foreach (sessions[i]) phy_send(session_frame_for(sessions[i].iface, i, 100, 0));
    drain(200.0);
    final_checks(1, 2);
  endtask

  // A long downstream frame buffered above the XOFF level when the core resets
  static task automatic test_core_reset_long_downstream();
    bit ok;
    int unsigned value;
    longint lost_before;
    bring_up(0);
    set_sessions(8);
    fd_react_ns = 0;
    for (int i = 0; i < 6; i++) fd_send(make_ds_frame(1, 1492, 0));
    while (fd_queue[1].size() > 0) #(10_000);
    wait_us(0.5);
    lost_before = ds_lost[1];
    for (int p = 0; p < PORTS; p++) begin
      ds_loss_ok[p] = 1;
      up_loss_ok[p] = 1;
    end
    wr(R_RESET_REQ, 1);
    wait_reg(R_RESET_STATUS, 1, 1, 200.0, "core in reset", ok);
    bng_core_reset();
    model_restore_registers();
    wait_us(5.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1, 0, 200.0, "core released", ok);
    wait_us(40.0);
    for (int p = 0; p < PORTS; p++) begin
      ds_loss_ok[p] = 0;
      up_loss_ok[p] = 0;
    end
    fd_react_ns = 500;
    ds_traffic(1, 10, 100, 1492, 0, 0.0);
    drain(300.0);
    rd(R_LINK_STATUS, value);
    if (value[17]) fail($sformatf("port 1 XOFF still sent after the recovery, LINK_STATUS %08h", value));
    if (ds_lost[1] - lost_before > 1)
      fail($sformatf("port 1 lost %0d frames to the core reset, one is allowed", ds_lost[1] - lost_before));
    final_checks(1, 2);
  endtask

  // Eight ports ending 1,518-byte frames together with no pause
  static task automatic test_collision_latency(int frames);
    traffic_t t;
    bring_up(1);
    set_sessions(8);
    latency_limit_ps = 12_000_000;
    t = traffic(frames, 1518, 1518);
    t.ipv6_percent = 0;
    up_traffic_all(t, 8'hFF);
    drain(300.0);
    note($sformatf("latency max %0.3f us mean %0.3f us over %0d frames", real'(latency_max) / 1.0e6,
                   latency_count > 0 ? real'(latency_sum) / real'(latency_count) / 1.0e6 : 0.0,
                   latency_count));
    if (latency_count < frames * 8) fail($sformatf("only %0d of %0d frames measured", latency_count, frames * 8));
    final_checks(1, 2);
  endtask

  // Mixed lengths at line rate on every port with no pause. Each port repeats
  // its own cycle of lengths from its own start, which queues several frames
  // on some ports behind runs of long frames on the others. The cycles and
  // starts were chosen with a model of the link's arbitration, and round
  // robin with one frame a turn let a frame of this case wait 15.3 us.
  localparam int MIXED_CYCLE = 8;

  static int mixed_lengths [PORTS][MIXED_CYCLE] = '{
    '{ 610,   64,   64,   64,   64,    0,    0,    0},
    '{  64, 1518,   64, 1171,    0,    0,    0,    0},
    '{1518, 1518, 1518, 1518, 1518,  861, 1518,   64},
    '{1518,   64, 1518,  646,   64,  597, 1518, 1518},
    '{1322, 1109,   64,   64,  502, 1518,    0,    0},
    '{1518, 1095,    0,    0,    0,    0,    0,    0},
    '{  64, 1518,  337,   64, 1518,  990,   64,    0},
    '{  64,   64, 1518,   64, 1463,   64,    0,    0}};

  static real mixed_start_us [PORTS] = '{1.55, 0.54, 1.1, 2.96, 2.83, 2.63, 2.45, 1.35};

  static task automatic mixed_port(int port, longint end_ps);
    traffic_t t;
    int       k;
    wait_us(mixed_start_us[port]);
    k = 0;
    while (now_ps() < end_ps) begin
      if (mixed_lengths[port][k] == 0) k = 0;
      t = traffic(1, mixed_lengths[port][k], mixed_lengths[port][k]);
      t.ipv6_percent = 0;
      phy_send(make_up_frame(port, t));
      k = (k + 1) % MIXED_CYCLE;
    end
  endtask

  static task automatic test_mixed_collision_latency(real duration_us);
    longint end_ps;
    longint good;
    bring_up(1);
    set_sessions(8);
    latency_limit_ps = 12_000_000;
    end_ps = now_ps() + longint'(duration_us * 1.0e6);
    fork
      mixed_port(0, end_ps);
      mixed_port(1, end_ps);
      mixed_port(2, end_ps);
      mixed_port(3, end_ps);
      mixed_port(4, end_ps);
      mixed_port(5, end_ps);
      mixed_port(6, end_ps);
      mixed_port(7, end_ps);
    join
    drain(300.0);
    note($sformatf("latency max %0.3f us mean %0.3f us over %0d frames", real'(latency_max) / 1.0e6,
                   latency_count > 0 ? real'(latency_sum) / real'(latency_count) / 1.0e6 : 0.0,
                   latency_count));
    good = 0;
    for (int p = 0; p < PORTS; p++) good += up_good[p];
    if (latency_count != good) fail($sformatf("%0d upstream frames sent, %0d measured at the link", good, latency_count));
    final_checks(1, 2);
  endtask

  // Discovery and control frames punted whole, replies injected
  static task automatic test_punt_and_inject();
    key_t    key;
    tb_frame frame;
    bytes_t  reply;
    int      index;
    int unsigned value;
    bit      ok;
    bring_up(0);
    set_sessions(8);
    wr(R_IRQ_ENABLE, (1 << IRQ_PUNT_READY) | (1 << IRQ_INJECT_DONE));
    key = random_key();
    key.session_id = 0;

    // PADI punted whole, PADO injected on the port
    frame = new_frame(2);
    frame.data = discovery_frame(key, 8'h09, 64);
    phy_send(frame);
    wait_us(20.0);
    if (irq_pin !== 1'b0) fail("no interrupt with a punted frame waiting");
    read_punts(4);
    reply = discovery_frame(key, 8'h07, 120);
    reply = reply[0:reply.size() - 5];
    for (int i = 0; i < 6; i++) begin
      reply[i] = key.mac[8 * (5 - i) +: 8];
      reply[6 + i] = gateway_mac[8 * (5 - i) +: 8];
    end
    inject(2, reply);

    // 170-byte PADR, maximum LCP frame, a miss cut to the snap length
    frame = new_frame(2);
    frame.data = discovery_frame(key, 8'h19, 170);
    phy_send(frame);
    frame = new_frame(2);
    frame.data = session_frame(sessions[2].key, 1526, 16'hC021);
    phy_send(frame);
    frame = new_frame(2);
    frame.data = session_frame(random_key(), 300, 16'h0021);
    phy_send(frame);
    wait_us(40.0);
    read_punts(8);

    // Snap length changed, other and IPoE frames cut to it
    wr(R_SNAP_LENGTH, 64);
    bng_config_snap_length(64);
    snap_length = 64;
    frame = new_frame(4);
    frame.data = tagged_frame(key, 16'h0806, 200);
    phy_send(frame);
    frame = new_frame(4);
    frame.data = tagged_frame(key, 16'h0800, 90);
    phy_send(frame);
    wait_us(20.0);
    read_punts(8);

    // Injection between frames from the TX buffer
    fork
      ds_traffic(2, 20, 200, 1400, 0, 0.0);
      begin
        wait_us(5.0);
        inject(2, reply);
        inject(2, reply);
      end
    join

    // Punt policer: a burst of sixteen, the rest dropped
    for (int i = 0; i < 24; i++) begin
      frame = new_frame(6);
      frame.data = discovery_frame(key, 8'h09, 64);
      phy_send(frame);
    end
    wait_us(30.0);
    rd(R_IRQ_STATUS, value);
    if (!value[IRQ_PUNT_DROP]) fail($sformatf("IRQ_STATUS %08h without PUNT_DROP", value));
    if (!value[IRQ_INJECT_DONE]) fail($sformatf("IRQ_STATUS %08h without INJECT_DONE", value));
    drain(200.0);
    final_checks(1, 2);
  endtask

  // Lowest and highest rate profiles, bit-exact against the model
  static task automatic test_policer_rates(bit long_window);
    int      index;
    int unsigned tick;
    longint  admitted_before;
    longint  bytes_start, bytes_end, packets;
    longint  start_ps, end_ps;
    real     rate, expected_rate;
    tb_frame frame;
    bring_up(0);
    set_sessions(8);
    index = 1;

    // Lowest rate, 64 kb/s: k = 10, m = 179, with the timestamp one step old
    policer_profile(0, 1, 2000, 10, 179);
    rd(R_TICK, tick);
    policer_state(0, sessions[index].session, 2000, (tick - 1023) & 12'hFFF, 1);
    for (int i = 0; i < 120; i++) phy_send(session_frame_for(sessions[index].iface, index, 64, 0));
    drain(200.0);
    policer_state_check(0, sessions[index].session);

    // Highest rate, 1 Gb/s: k = 0, m = 2731
    policer_profile(0, 2, 8192, 0, 2731);
    policer_profile(1, 2, 8192, 0, 2731);
    rd(R_TICK, tick);
    policer_state(0, sessions[index + 1].session, 8192, tick & 12'hFFF, 2);
    policer_state(1, sessions[index + 1].session, 8192, tick & 12'hFFF, 2);
    fork
      for (int i = 0; i < 150; i++)
        phy_send(session_frame_for(sessions[index + 1].iface, index + 1, 1518, 0));
      for (int i = 0; i < 150; i++) begin
        frame = make_ds_frame(sessions[index + 1].iface, 1492, 0);
        frame.session = sessions[index + 1].session;
        fd_send(frame);
      end
    join
    drain(300.0);
    policer_state_check(0, sessions[index + 1].session);
    policer_state_check(1, sessions[index + 1].session);

    // Admitted rate at 500 Mb/s over more than 200 (m + L) bytes
    if (long_window) begin
      policer_profile(0, 3, 1365 + 1525, 0, 1365);
      rd(R_TICK, tick);
      policer_state(0, sessions[index + 2].session, 1365 + 1525, tick & 12'hFFF, 3);
      for (int i = 0; i < 600; i++) phy_send(session_frame_for(sessions[index + 2].iface, index + 2, 64, 0));
      drain(100.0);
      counter_op(0, sessions[index + 2].session, 1, packets, bytes_start);
      start_ps = now_ps();
      for (int i = 0; i < 9000; i++) phy_send(session_frame_for(sessions[index + 2].iface, index + 2, 64, 0));
      end_ps = now_ps();
      counter_op(0, sessions[index + 2].session, 1, packets, bytes_end);
      rate = real'(bytes_end - bytes_start) * 8.0 / (real'(end_ps - start_ps) * 1.0e-12);
      expected_rate = 1365.0 * 8.0 / (2048.0 / 93.75e6);
      note($sformatf("admitted %0.4f Mb/s for a profile of %0.4f Mb/s", rate / 1.0e6, expected_rate / 1.0e6));
      if (rate < expected_rate * 0.99 || rate > expected_rate * 1.01)
        fail($sformatf("admitted rate %0.3f Mb/s, profile %0.3f Mb/s", rate / 1.0e6, expected_rate / 1.0e6));
      drain(100.0);
    end
    final_checks(1, 3);
  endtask

  // A corrupted control word costs only the frames it spans
  static task automatic test_link_cw_error(int errors);
    bit ok;
    int unsigned value;
    int ref_crc, ref_length, n;

    // The CI form also deskews whole lane words and ends with an uncorrectable entry
    lane_skew_word = errors == 1;
    bring_up(1);
    lane_skew_word = 0;
    set_sessions(16);
    for (int e = 0; e < errors; e++) begin
      fd_ref_arm = 1;
      wait_us(0.2);
      fork
        ds_traffic_all(12, 200, 1492, 0, 0.0, 8'hFF);
        begin
          wait_us(8.0);
          fd_corrupt_cw = e % 2 == 0 ? 1 : 2;
        end
      join
      while (fd_queue_busy()) #(10_000);
      wait_us(3.0);
      fd_ref_arm = 0;
      fd_ref_active = 0;
      drain(200.0);
    end
    final_checks(1, 2);
    if (errors == 1) uncorrectable_check(0);
  endtask

  static function automatic bit fd_queue_busy();
    for (int p = 0; p < PORTS; p++) if (fd_queue[p].size() > 0) return 1;
    return 0;
  endfunction

  // Moves of a session under downstream line rate on its port
  static task automatic test_downstream_moves(int rounds);
    tb_frame frame;
    key_t base;
    key_t keys[$];
    int   index;
    int   status;
    int   first;
    bring_up(0);
    for (int r = 0; r < rounds; r++) begin
      base = random_key();
      relocation_set(base, keys);
      first = sessions.size();
      foreach (keys[i]) add_session(keys[i], i < 2 ? 2 : i % PORTS, index);
      stop_traffic = 0;
      fork
        begin
          while (!stop_traffic) begin
            frame = make_ds_frame(2, rand_range(30, 400), 0);
            frame.session = sessions[first + rand_range(0, 1)].session;
            fd_send(frame);
          end
        end
        begin
          wait_us(20.0);
          table_insert(base, next_session_index++, 6, 1, status);
          if (status != ST_OK) fail($sformatf("relocating insert gave status %0d", status));
          wait_us(20.0);
          stop_traffic = 1;
        end
      join
      drain(200.0);
    end
    final_checks(1, 2);
  endtask

  // Script from a case file, used for model counterexamples and bad inputs
  static task automatic test_script(string path);
    tb_frame frame;
    int      file;
    string   line;
    string   command;
    int      a, b, c, d;
    int      index;
    int      status;
    int      lines;
    int      names[string];
    string   name;
    key_t    key;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open case file ", path});
      return;
    end
    bring_up(0);
    lines = 0;
    while ($fgets(line, file)) begin
      lines++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      command = "";
      void'($sscanf(line, "%s", command));
      case (command)
        "session": begin
          if ($sscanf(line, "session %s %d", name, b) != 2) begin
            fail($sformatf("%s line %0d: %s", path, lines, line));
            continue;
          end
          key = random_key();
          add_session(key, b, index);
          names[name] = index;
        end
        "up": begin
          if ($sscanf(line, "up %s %d %d", name, a, b) != 3 || !names.exists(name)) begin
            fail($sformatf("%s line %0d: %s", path, lines, line));
            continue;
          end
          for (int i = 0; i < a; i++)
            phy_send(session_frame_for(sessions[names[name]].iface, names[name], b, 0));
        end
        "down": begin
          if ($sscanf(line, "down %s %d %d", name, a, b) != 3 || !names.exists(name)) begin
            fail($sformatf("%s line %0d: %s", path, lines, line));
            continue;
          end
          for (int i = 0; i < a; i++) begin
            frame = make_ds_frame(sessions[names[name]].iface, b, 0);
            frame.session = sessions[names[name]].session;
            fd_send(frame);
          end
        end
        "delete": begin
          if ($sscanf(line, "delete %s", name) != 1 || !names.exists(name)) begin
            fail($sformatf("%s line %0d: %s", path, lines, line));
            continue;
          end
          table_delete(sessions[names[name]].key, status);
        end
        "wait_us": begin
          if ($sscanf(line, "wait_us %d", a) != 1) fail($sformatf("%s line %0d: %s", path, lines, line));
          else wait_us(real'(a));
        end
        "plant_byte": begin
          if ($sscanf(line, "plant_byte %d", a) != 1) fail($sformatf("%s line %0d: %s", path, lines, line));
          else plant_byte = a;
        end
        "drain": drain(200.0);
        "check": final_checks(1, 4);
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, lines, command));
      endcase
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Protocol-model counterexamples
  // ==========================================================================

  // A case names keys K0.., sessions S0.. and buckets by bank and letter. The
  // letters map to buckets 1, 2, ... of each bank. With setup fill, slot 1 of
  // every named bucket holds a filler and every key's banks 2 and 3 point at
  // full sink buckets, so only slot 0 of the named buckets is free, as in the
  // model. Fillers are written raw with their map words, in the engine and in
  // the reference model alike.
  localparam int SINK_BUCKET = 1000;

  static key_t   case_keys[string];
  static int     case_key_port[string];
  static bit     case_fill;
  static int     case_session_port[int];
  static tb_frame case_frames[$];
  static string  case_frame_expect[$];
  static int     case_next_filler;
  static bit     case_streaming;
  static string  case_stream_kind;
  static string  case_stream_target;
  static string  case_stream_expect;
  static string  case_path;
  static int     case_line;

  static function automatic void case_error(string message);
    fail($sformatf("%s line %0d: %s", case_path, case_line, message));
  endfunction

  static function automatic int case_session(string name);
    int n;
    if (name.len() < 2 || name[0] != "S" || $sscanf(name.substr(1, name.len() - 1), "%d", n) != 1) begin
      case_error({"bad session name ", name});
      return 0;
    end
    return 100 + n;
  endfunction

  // Decimal digit at a position of a word, 0 to limit
  static function automatic int digit(string text, int position, int limit);
    int value;
    value = position < text.len() ? int'(text[position]) - 48 : -1;
    if (value < 0 || value > limit) begin
      case_error({"bad digit in ", text});
      return 0;
    end
    return value;
  endfunction

  static function automatic int label_bucket(string label);
    if (label.len() != 1 || int'(label[0]) < 65 || int'(label[0]) > 90) begin
      case_error({"bad bucket label ", label});
      return 0;
    end
    return 1 + int'(label[0]) - 65;
  endfunction

  // bank<b>/<label>.<slot> as a slot number
  static function automatic int case_location(string text);
    int bank, slot;
    string label;
    if (text.len() != 9 || text.substr(0, 3) != "bank" || text[5] != "/" || text[7] != ".") begin
      case_error({"bad slot ", text});
      return 0;
    end
    bank = digit(text, 4, 3);
    label = text.substr(6, 6);
    slot = digit(text, 8, 1);
    return bank * 2048 + label_bucket(label) * 2 + slot;
  endfunction

  // A key whose bucket in bank b is buckets[b]
  static function automatic key_t key_with_buckets(int buckets[4]);
    bit [39:0] pivot_vector [40];
    bit [88:0] pivot_combo  [40];
    bit        pivot_used   [40];
    bit [39:0] column;
    bit [39:0] target;
    bit [88:0] combo;
    bit [88:0] base;
    bit        stored;
    for (int i = 0; i < 40; i++) pivot_used[i] = 0;
    for (int i = 0; i < 88; i++) begin
      bit [88:0] unit;
      unit = 89'd1 << i;
      for (int b = 0; b < 4; b++) column[10*b +: 10] = bucket_of(b, unit);
      combo = unit;
      stored = 0;
      for (int p = 39; p >= 0 && !stored; p--)
        if (column[p]) begin
          if (pivot_used[p]) begin
            column = column ^ pivot_vector[p];
            combo = combo ^ pivot_combo[p];
          end else begin
            pivot_used[p] = 1;
            pivot_vector[p] = column;
            pivot_combo[p] = combo;
            stored = 1;
          end
        end
    end
    base = key_bits(random_key());
    for (int b = 0; b < 4; b++) target[10*b +: 10] = bucket_of(b, base) ^ buckets[b][9:0];
    combo = 0;
    for (int p = 39; p >= 0; p--)
      if (target[p] && pivot_used[p]) begin
        target = target ^ pivot_vector[p];
        combo = combo ^ pivot_combo[p];
      end
    if (target != 0) fail("bucket pattern of a key cannot be met");
    return key_from_bits(base ^ combo);
  endfunction

  static function automatic bit [127:0] entry_word(key_t key, int session, int iface, int vrf);
    bit [119:0] data;
    data = {1'b1, key_bits(key), session[12:0], iface[2:0], vrf[11:0], 2'b00};
    return {bng_pkg::ecc_encode(data), data};
  endfunction

  static function automatic int map_word(int location);
    bit [14:0] word;
    word[13] = 1'b1;
    word[12:0] = location[12:0];
    word[14] = ^word[13:0];
    return int'(word);
  endfunction

  // Entry written raw at a location, with its map word
  static task automatic plant_entry(key_t key, int session, int iface, int location);
    table_raw_write(location, entry_word(key, session, iface, 0));
    table_map_write(session, map_word(location));
  endtask

  static task automatic plant_filler(int bank, int bucket, int slot);
    int buckets[4];
    for (int b = 0; b < 4; b++) buckets[b] = SINK_BUCKET;
    buckets[bank] = bucket;
    plant_entry(key_with_buckets(buckets), case_next_filler++, 0, bank * 2048 + bucket * 2 + slot);
  endtask

  static task automatic case_send(string kind, string target, string expect_text, int copies);
    tb_frame frame;
    int      session;
    int      port;
    if (kind == "lookup") begin
      if (!case_keys.exists(target)) begin
        case_error({"unknown key ", target});
        return;
      end
      port = case_key_port[target];
      for (int i = 0; i < copies; i++) begin
        frame = new_frame(port);
        frame.data = session_frame(case_keys[target], 64, 16'h0021);
        case_frames.push_back(frame);
        case_frame_expect.push_back(expect_text);
        phy_send(frame);
      end
    end else begin
      session = case_session(target);
      port = case_session_port.exists(session) ? case_session_port[session] : 0;
      for (int i = 0; i < copies; i++) begin
        frame = make_ds_frame(port, 30, 0);
        frame.session = session;
        case_frames.push_back(frame);
        case_frame_expect.push_back(expect_text);
        fd_send(frame);
      end
    end
  endtask

  // Lookups of a key on all eight ports, or fetches of a session on every
  // port, as fast as the pins allow; only its own port's frames are checked
  static task automatic case_stream();
    tb_frame frame;
    int      port;
    int      session;
    while (case_streaming) begin
      if (case_stream_kind == "lookup") begin
        port = case_key_port[case_stream_target];
        for (int p = 0; p < PORTS; p++) begin
          frame = new_frame(p);
          frame.data = session_frame(case_keys[case_stream_target], 64, 16'h0021);
          if (p == port) begin
            case_frames.push_back(frame);
            case_frame_expect.push_back(case_stream_expect);
          end
          if (phy_queue[p].size() < 2) phy_queue[p].push_back(frame);
        end
      end else begin
        session = case_session(case_stream_target);
        port = case_session_port.exists(session) ? case_session_port[session] : 0;
        for (int p = 0; p < PORTS; p++) begin
          frame = make_ds_frame(p, 30, 0);
          frame.session = session;
          if (p == port) begin
            case_frames.push_back(frame);
            case_frame_expect.push_back(case_stream_expect);
          end
          if (fd_queue[p].size() < 2) fd_queue[p].push_back(frame);
        end
      end
      #(40_000);
    end
  endtask

  // Decisions of the case's frames against their expectations
  static task automatic case_check_frames();
    tb_frame frame;
    string   text;
    key_t    key;
    while (case_frames.size() > 0) begin
      frame = case_frames.pop_front();
      text = case_frame_expect.pop_front();
      if (text == "" || frame.decided_action < 0) continue;
      if (text == "miss") begin
        if (frame.decided_action == ACT_FORWARD)
          case_error($sformatf("lookup frame id %0d forwarded with session %0d, expected a miss",
                               frame.id, frame.decided_session));
      end else if (text.len() > 4 && text.substr(0, 3) == "hit:") begin
        if (frame.decided_action != ACT_FORWARD ||
            frame.decided_session != case_session(text.substr(4, text.len() - 1)))
          case_error($sformatf("lookup frame id %0d decided action %0d session %0d, expected %s",
                               frame.id, frame.decided_action, frame.decided_session, text));
      end else if (text == "drop") begin
        if (frame.decided_action != 0)
          case_error($sformatf("fetch frame id %0d forwarded, expected a drop", frame.id));
      end else if (text.len() > 4 && text.substr(0, 3) == "key:") begin
        key = case_keys[text.substr(4, text.len() - 1)];
        if (frame.decided_action != 1 || frame.decided_mac != key.mac)
          case_error($sformatf("fetch frame id %0d forward %0d with MAC %012h, expected %s",
                               frame.id, frame.decided_action, frame.decided_mac, text));
      end else begin
        case_error({"unknown expectation ", text});
      end
    end
  endtask

  // The scanner is run until it has passed the slot, and the model is
  // stepped to the same position
  static task automatic case_scan(int location);
    int unsigned position;
    longint      deadline;
    int          slot_number, session, steps, model_position;
    deadline = now_ps() + 2_000_000_000;
    wr(R_SCAN_INTERVAL, 16);
    do rd(R_SCAN_POSITION, position);
    while (int'(position[12:0]) <= location && now_ps() < deadline);
    wr(R_SCAN_INTERVAL, 0);
    if (int'(position[12:0]) <= location)
      case_error($sformatf("the scanner stayed at slot %04h for 2 ms on its way to %04h",
                           position[12:0], location));
    rd(R_SCAN_POSITION, position);
    steps = (int'(position[12:0]) - case_scanned) & 8191;
    for (int i = 0; i < steps; i++) void'(bng_scanner_step(slot_number, session));
    case_scanned = int'(position[12:0]);
  endtask

  static int case_scanned;

  static task automatic case_upset(string slot, string kind);
    bit [127:0] word;
    int         location;
    location = case_location(slot);
    table_raw_read(location, word);
    word[33] = ~word[33];
    if (kind == "uncorrectable") word[71] = ~word[71];
    table_raw_write(location, word);
  endtask

  static task automatic case_reset_core();
    bit ok;
    for (int p = 0; p < PORTS; p++) begin
      up_loss_ok[p] = 1;
      ds_loss_ok[p] = 1;
    end
    wr(R_RESET_REQ, 1);
    wait_reg(R_RESET_STATUS, 1, 1, 200.0, "core in reset", ok);
    bng_core_reset();
    model_restore_registers();
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 8; r++) drop_seen[d][p][r] = 0;
    wait_us(2.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1, 0, 200.0, "core released", ok);
    case_scanned = 0;
    wait_us(5.0);
    for (int p = 0; p < PORTS; p++) begin
      up_loss_ok[p] = 0;
      ds_loss_ok[p] = 0;
    end
  endtask

  static task automatic case_insert(string key_name, string session_name, string expect_text,
                                    bit reset_inside);
    int          status, model_status, model_location, model_moves, session, port;
    int unsigned word;
    key_t        key;
    if (!case_keys.exists(key_name)) begin
      case_error({"unknown key ", key_name});
      return;
    end
    key = case_keys[key_name];
    session = case_session(session_name);
    port = case_key_port[key_name];
    if (!reset_inside) begin
      table_insert(key, session, port, 0, status);
    end else begin
      load_key(key, session, port, 0);
      wr(R_TBL_OP, 0);
      model_status = bng_table_insert(key.key_type, key.session_id, key.outer_vid, key.inner_vid,
                                      key.mac, session, port, 0, model_location, model_moves);
      case_reset_core();

      // The command registers survive the core reset
      rd(R_TBL_STATUS, word);
      status = int'(word[18:16]);
      if (word[31]) case_error($sformatf("TBL_STATUS %08h still busy after the core reset", word));
      if (status != model_status)
        case_error($sformatf("insert %s %s read %s after the core reset, model %s", key_name,
                             session_name, status_name(status), status_name(model_status)));
    end
    if (status == ST_OK) case_session_port[session] = port;
    if (expect_text != "" && expect_text != status_name(status))
      case_error($sformatf("insert %s %s gave %s, the case expects %s", key_name, session_name,
                           status_name(status), expect_text));
  endtask

  static function automatic string status_name(int status);
    case (status)
      ST_OK:           return "OK";
      ST_TABLE_FULL:   return "TABLE_FULL";
      ST_DUPLICATE:    return "DUPLICATE";
      ST_SESSION_USED: return "SESSION_USED";
      ST_NOT_FOUND:    return "NOT_FOUND";
      default:         return "BAD_ARGUMENT";
    endcase
  endfunction

  static task automatic case_check(string what, string a1, string a2, string a3);
    int index;
    bit [127:0]  word;
    longint      low, high;
    int unsigned value;
    int          location, count, kind, slot_number, session;
    key_t        key;
    case (what)
      "slot": begin
        location = case_location(a1);
        table_raw_read(location, word);
        bng_table_raw_read(location, low, high);
        if (word != {high, low})
          case_error($sformatf("slot %s holds %032h, model %032h", a1, word, {high, low}));
        if (a2 == "empty") begin
          if (word[119]) case_error($sformatf("slot %s is not empty", a1));
        end else begin
          if (!word[119] || word[118:30] != key_bits(case_keys[a2]) ||
              int'(word[29:17]) != case_session(a3))
            case_error($sformatf("slot %s holds %032h, the case expects %s %s", a1, word, a2, a3));
        end
      end
      "map": begin
        session = case_session(a1);
        wr(16'h1006, session);
        table_command(2, value);
        rd(R_TBL_MAP, value);
        if ((value & 32'h7FFF) != unsigned'(bng_map_read(session)))
          case_error($sformatf("map of %s reads %04h, model %04h", a1, value, bng_map_read(session)));
        if (a2 == "none") begin
          if (value[13]) case_error($sformatf("map of %s is valid, %04h", a1, value));
        end else if (!value[13] || int'(value[12:0]) != case_location(a2))
          case_error($sformatf("map of %s reads %04h, the case expects %s", a1, value, a2));
      end
      "copies": begin
        key = case_keys[a1];
        count = 0;
        for (int b = 0; b < 4; b++)
          for (int s = 0; s < 2; s++) begin
            location = b * 2048 + int'(bucket_of(b, key_bits(key))) * 2 + s;
            table_raw_read(location, word);
            if (word[119] && word[118:30] == key_bits(key)) count++;
          end
        if (count != a2.atoi()) case_error($sformatf("%s is held in %0d slots, the case expects %s", a1, count, a2));
      end
      "error-log": begin
        location = case_location(a1);
        rd(R_ERRLOG_POP, value);
        if (!bng_error_pop(kind, slot_number, session)) kind = -1;
        if (!value[31] || int'(value[30:28]) != 1 || int'(value[12:0]) != location)
          case_error($sformatf("error log reads %08h, the case expects an uncorrectable entry at %s", value, a1));
        if (kind != 1 || slot_number != location)
          case_error($sformatf("model error log kind %0d slot %04h", kind, slot_number));
      end
      "idle-report": begin
        session = case_session(a1);
        forever begin
          rd(R_IDLE_POP, value);
          if (!value[31]) break;
          if (int'(value[12:0]) == session) case_error({a1, " reported idle"});
        end
      end
      "mark": begin
        // The mark is seen through the next scanner visit of the slot
        location = case_location(a1);
        session = -1;
        table_raw_read(location, word);
        if (word[119]) session = int'(word[29:17]);
        case_scan(location);
        forever begin
          rd(R_IDLE_POP, value);
          if (!value[31]) break;
          if (int'(value[12:0]) == session && a2 == "set") case_error({"slot ", a1, " was not marked"});
        end
      end
      "hold-max": begin
        int allowed;
        int pipeline_bound;
        index = a1 == "bank" ? 0 : a1 == "map" ? 1 : 2;
        note($sformatf("longest port-B hold of the %s: %0d cycles", a1, hold_max[index]));

        // A case's bound is 4 + d at the stage of the protocol model. The
        // engine is held to 4 + d at its own stage, which may be later.
        allowed = a2.atoi();
        pipeline_bound = 4 + (index == 0 ? stage_bank_read : index == 1 ? stage_map_read : 12);
        if (pipeline_bound > allowed) begin
          note($sformatf("the case allows %0d cycles, the pipeline's stage gives %0d", allowed,
                         pipeline_bound));
          allowed = pipeline_bound;
        end
        if (hold_max[index] > allowed)
          case_error($sformatf("a %s access was held %0d cycles, the bound is %0d", a1,
                               hold_max[index], allowed));
      end
      "arbiter-idle": begin
        note($sformatf("arbiter idle cycles %0d", hold_bubbles));
        if (hold_bubbles < a1.atoi())
          case_error($sformatf("%0d arbiter idle cycles, the case expects %s", hold_bubbles, a1));
      end
      "no-x": begin
        rd(R_ECC_UNCORR, value);
        if (value != 0) case_error($sformatf("ECC_UNCORRECTABLE counts %0d", value));
        rd(R_ECC_CORRECTED, value);
        if (value != 0) case_error($sformatf("ECC_CORRECTED counts %0d", value));
      end
      default: case_error({"unknown check ", what});
    endcase
  endtask

  static task automatic test_murphi(string path);
    // Strings handed to a task that waits are kept in variables, because a
    // temporary string in such a call is freed twice by the C++ compiler
    string   step_kind;
    string   step_expect;
    string   step_a1;
    string   step_a2;
    string   step_a3;
    string   step_a4;
    int      copies;
    key_t    step_key;
    string   upset_after;
    string owner;
    string entry_words[$];
    string timing;
    string command;
    bit reset_inside;
    int j;
    string next_words[$];
    int status;
    bit [127:0] word;
    int location;
    int      file;
    string   line;
    string   words[$];
    string   token;
    string   expect_text;
    string   lines_text[$];
    int      lines_number[$];
    int      i;
    int      key_count;
    int      buckets[4];
    bit      named[string];

    case_path = path;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open case file ", path});
      return;
    end
    case_line = 0;
    while ($fgets(line, file)) begin
      case_line++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      lines_text.push_back(line);
      lines_number.push_back(case_line);
    end
    $fclose(file);

    bring_up(0);
    case_keys.delete();
    case_key_port.delete();
    case_session_port.delete();
    case_frames.delete();
    case_frame_expect.delete();
    case_fill = 0;
    case_next_filler = 4000;
    case_scanned = 0;
    key_count = 0;
    for (int k = 0; k < 3; k++) hold_max[k] = 0;
    hold_bubbles = 0;

    // Setup lines first
    foreach (lines_text[n]) begin
      split_words(lines_text[n], words);
      case_line = lines_number[n];
      if (words.size() < 2 || words[0] != "setup") continue;
      if (words[1] == "fill") case_fill = 1;
      if (words[1] == "key") begin
        for (int b = 0; b < 4; b++) buckets[b] = b < 2 ? 900 + key_count : SINK_BUCKET;
        for (int w = 3; w < words.size(); w++)
          if (words[w].len() == 7 && words[w].substr(0, 3) == "bank" && words[w][5] == "=") begin
            buckets[digit(words[w], 4, 3)] = label_bucket(words[w].substr(6, 6));
            named[words[w].substr(0, 4)] = 1;
            named[{words[w].substr(0, 4), "/", words[w].substr(6, 6)}] = 1;
          end
        case_keys[words[2]] = key_with_buckets(buckets);
        case_key_port[words[2]] = key_count % PORTS;
        key_count++;
      end
    end
    foreach (lines_text[n]) begin
      split_words(lines_text[n], words);
      case_line = lines_number[n];
      if (words.size() < 2 || words[0] != "setup" || words[1] != "entry") continue;
      for (int b = 0; b < 4; b++) buckets[b] = b < 2 ? 900 + key_count : SINK_BUCKET;
      buckets[digit(words[4], 4, 3)] = label_bucket(words[4].substr(6, 6));
      named[{words[4].substr(0, 4), "/", words[4].substr(6, 6)}] = 1;
      case_keys[words[2]] = key_with_buckets(buckets);
      case_key_port[words[2]] = key_count % PORTS;
      key_count++;
      plant_entry(case_keys[words[2]], case_session(words[3]), case_key_port[words[2]],
                  case_location(words[4]));
      case_session_port[case_session(words[3])] = case_key_port[words[2]];
    end
    if (case_fill) begin
      foreach (named[name])
        if (name.len() == 7) plant_filler(digit(name, 4, 3), label_bucket(name.substr(6, 6)), 1);
      for (int b = 0; b < 4; b++) begin
        plant_filler(b, SINK_BUCKET, 0);
        plant_filler(b, SINK_BUCKET, 1);
      end
    end
    foreach (lines_text[n]) begin
      split_words(lines_text[n], words);
      case_line = lines_number[n];
      if (words.size() >= 4 && words[0] == "setup" && words[1] == "mark" && words[3] == "set") begin
        owner = "";
        foreach (lines_text[m]) begin
          split_words(lines_text[m], entry_words);
          if (entry_words.size() >= 5 && entry_words[1] == "entry" && entry_words[4] == words[2])
            owner = entry_words[2];
        end
        if (owner == "") case_error("mark on a slot without an entry");
        else begin
          step_kind = "lookup";
          step_expect = "";
          case_send(step_kind, owner, step_expect, 1);
          drain(50.0);
        end
      end
    end

    // Steps
    i = 0;
    while (i < lines_text.size()) begin
      split_words(lines_text[i], words);
      case_line = lines_number[i];
      timing = words[0];
      if (timing == "setup") begin
        i++;
        continue;
      end
      command = words.size() > 1 ? words[1] : "";
      expect_text = "";
      foreach (words[w])
        if (words[w].len() > 7 && words[w].substr(0, 6) == "expect=")
          expect_text = words[w].substr(7, words[w].len() - 1);

      // A stream runs on every cycle until the next check
      if (timing == "*") begin
        case_streaming = 1;
        case_stream_kind = command;
        case_stream_target = words[2];
        case_stream_expect = expect_text;
        fork case_stream(); join_none
        wait_us(5.0);
        i++;
        continue;
      end
      if (command == "check" && case_streaming) begin
        case_streaming = 0;
        wait_us(1.0);
        drain(200.0);
        case_check_frames();
      end

      // Steps bound to the phases of the table command before them run
      // while it runs
      if (command == "insert" || command == "delete") begin
        reset_inside = 0;
        upset_after = "";
        j = i + 1;
        while (j < lines_text.size()) begin
          split_words(lines_text[j], next_words);
          if (next_words[0].len() == 0 || next_words[0][0] != "@") break;
          if (next_words[1] == "reset") reset_inside = 1;
          else if (next_words[1] == "upset") upset_after = next_words.size() > 3 ? {next_words[2], " ", next_words[3]} : "";
          else begin
            case_streaming = 1;
            case_stream_kind = next_words[1];
            case_stream_target = next_words[2];
            case_stream_expect = "";
            foreach (next_words[w])
              if (next_words[w].len() > 7 && next_words[w].substr(0, 6) == "expect=")
                case_stream_expect = next_words[w].substr(7, next_words[w].len() - 1);
            fork case_stream(); join_none
          end
          j++;
        end
        if (j > i + 1) wait_us(3.0);
        step_a1 = words[2];
        step_a2 = words[3];
        if (command == "insert") case_insert(step_a1, step_a2, expect_text, reset_inside);
        else begin
          step_key = case_keys[step_a1];
          table_delete(step_key, status);
          if (expect_text != "" && expect_text != status_name(status))
            case_error($sformatf("delete %s gave %s, the case expects %s", words[2],
                                 status_name(status), expect_text));
        end
        // An upset meant for a phase of the command comes right after it,
        // because the host bus can reach the table only between commands
        if (upset_after != "") begin
          step_a1 = upset_after.substr(0, 8);
          step_a2 = upset_after.substr(10, upset_after.len() - 1);
          case_upset(step_a1, step_a2);
        end
        if (j > i + 1 && case_streaming) begin
          wait_us(3.0);
          case_streaming = 0;
          drain(200.0);
          case_check_frames();
        end
        i = j;
        continue;
      end

      case (command)
        "lookup", "fetch": begin
          step_a1 = words[2];
          copies = timing == "-" ? 1 : 4;
          case_send(command, step_a1, expect_text, copies);
          if (timing == "-") begin
            drain(100.0);
            bng_maintenance_run();
            case_check_frames();
          end
        end
        "upset": begin
          step_a1 = words[2];
          step_a2 = words.size() > 3 ? words[3] : "";
          case_upset(step_a1, step_a2);
        end
        "scan": case_scan(case_location(words[2]));
        "drain": begin
          drain(200.0);
          wait_us(5.0);
          bng_maintenance_run();
          case_check_frames();
        end
        "reset": case_reset_core();
        "check": begin
          drain(200.0);
          bng_maintenance_run();
          case_check_frames();
          step_a1 = words[2];
          step_a2 = words.size() > 3 ? words[3] : "";
          step_a3 = words.size() > 4 ? words[4] : "";
          step_a4 = words.size() > 5 ? words[5] : "";
          case_check(step_a1, step_a2, step_a3, step_a4);
        end
        default: case_error({"unknown step ", command});
      endcase
      i++;
    end
    case_streaming = 0;
    drain(200.0);
    case_check_frames();
    final_checks(0, 2);
  endtask

  static function automatic void split_words(string text, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int c = 0; c < text.len(); c++) begin
      if (text[c] == " " || text[c] == "\t" || text[c] == "\n" || text[c] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[c])};
      end
    end
    if (word.len() > 0) words.push_back(word);
    if (words.size() == 0) words.push_back("");
  endfunction

  // Full rate on every port for the given time, both ways
  // A quarter of the frames are 64 bytes and a quarter the largest size, so
  // every run holds both ends and frequent collisions of long frames
  static function automatic traffic_t full_sizes(traffic_t t);
    int pick;
    pick = rand_range(0, 3);
    if (pick == 0) t.length_max = t.length_min;
    if (pick == 1) t.length_min = t.length_max;
    return t;
  endfunction

  static function automatic int full_payload();
    int pick;
    pick = rand_range(0, 3);
    return pick == 0 ? 30 : pick == 1 ? 1492 : rand_range(30, 1492);
  endfunction

  static task automatic test_full(real duration_us);
    traffic_t t;
    longint   end_ps;
    longint   good, forwarded, ds_total, ds_out;
    real      length_us;
    if ($value$plusargs("FULL_US=%f", length_us)) duration_us = length_us;
    bring_up(1);
    set_sessions(64);
    latency_limit_ps = 12_000_000;
    end_ps = now_ps() + longint'(duration_us * 1.0e6);
    t = traffic(1, 64, 1518);
    t.punt_percent = 0;
    job_traffic = t;
    job_end_ps = end_ps;
    fork
      all_ports(J_FULL, 8'hFF);

      // Progress every 500 us
      while (now_ps() < end_ps) begin
        wait_us(500.0);
        good = 0;
        forwarded = 0;
        for (int p = 0; p < PORTS; p++) begin
          good += up_good[p];
          forwarded += up_received[p];
        end
        note($sformatf("progress %0.1f us, %0d frames in, %0d on the link, latency max %0.3f us, %0d errors",
                       real'(now_ps()) / 1.0e6, good, forwarded, real'(latency_max) / 1.0e6, fail_count));
      end
    join
    drain(400.0);
    note($sformatf("latency max %0.3f us over %0d frames", real'(latency_max) / 1.0e6, latency_count));

    // Every frame conforms, so each one must be forwarded and measured
    good = 0;
    forwarded = 0;
    ds_total = 0;
    ds_out = 0;
    for (int p = 0; p < PORTS; p++) begin
      good += up_good[p];
      forwarded += up_forwarded[p];
      ds_total += ds_sent[p];
      ds_out += ds_received[p];
    end
    if (forwarded != good || latency_count != good)
      fail($sformatf("%0d upstream frames sent, %0d forwarded, %0d measured at the link", good, forwarded,
                     latency_count));
    if (ds_out != ds_total)
      fail($sformatf("%0d downstream frames sent, %0d left the ports", ds_total, ds_out));
    note($sformatf("frames upstream %0d, downstream %0d", good, ds_total));
    final_checks(1, 8);
  endtask

  // Short session frames both ways on every port, for the netlist
  static task automatic test_netlist_smoke(int frames);
    traffic_t t;
    bring_up(1);
    set_sessions(8);
    t = traffic(frames, 64, 128);
    fork
      up_traffic_all(t, 8'hFF);
      ds_traffic_all(frames, 30, 94, 0, 0.0, 8'hFF);
    join
    drain(200.0);
    final_checks(1, 8);
  endtask

  // The downstream tests reach into the RTL hierarchy
`ifndef TB_NETLIST
`include "tb/tb_tests_downstream.sv"
`include "tb/tb_tests_host.sv"
`include "tb/tb_tests_errlog.sv"
`include "tb/tb_tests_link_reset.sv"
`include "tb/tb_tests_punt_reset.sv"
`include "tb/tb_tests_port_tx.sv"
`endif
`include "tb/tb_tests_checks.sv"

  // ==========================================================================
  // Runner
  // ==========================================================================

  static task automatic run();
    string  name;
    string  root;
    longint seed;
    bit     known;

    if (!$value$plusargs("TEST=%s", name)) name = "basic";
    if (!$value$plusargs("ROOT=%s", root)) root = ".";
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
    if (!$value$plusargs("PLANT_BYTE=%d", plant_byte)) plant_byte = -1;
    verbose = $test$plusargs("VERBOSE");
    seed_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    test_name = name;
    link_checks_on = 0;
    if (name.len() > 3 && name.substr(0, 2) == "ci_") begin
      check_ports = 8'h01;
      check_ports[seed % 7 + 1] = 1'b1;
    end
    started_ps = now_ps();
    $display("TEST %s seed %0d", name, seed);

    known = 1;
    case (name)
      "basic":                      test_basic(200, 0, 1);
      "ci_short":                   test_basic(30, 0, 1);
      "ci_errors":                  test_ci_errors();
      "ci_stalls":                  test_ci_stalls();
      "ci_reset":                   test_reset_each_domain(1);
      "ci_cw_error":                test_link_cw_error(1);
      "link_lane_skew":             test_link_lane_skew();
      "table_stages":               test_table_stages();
      "fill_buckets":               test_fill_buckets(2);
      "same_session_line_rate":     test_same_session(600, 1);
      "ci_same_session":            test_same_session(120, 0);
      "counter_wrap":               test_counter_wrap();
      "relocating_inserts":         test_relocating_inserts(300);
      "uncorrectable_error":        test_uncorrectable(0);
      "correctable_error":          test_uncorrectable(1);
      "age_scan_race":              test_age_scan(2);
      "phy_clock_stop":             test_phy_clock_stop();
      "link_loss_mid_frame":        test_link_loss();
      "reset_each_domain":          test_reset_each_domain(0);
      "core_reset_during_insert":   test_core_reset_during_insert();
      "core_reset_long_downstream": test_core_reset_long_downstream();
      "collision_latency":          test_collision_latency(40);
      "mixed_collision_latency":    test_mixed_collision_latency(120.0);
      "punt_and_inject":            test_punt_and_inject();
      "policer_rates":              test_policer_rates(1);
      "stale_invalidation":         test_stale_invalidation();
      "link_control_word_error":    test_link_cw_error(4);
      "downstream_moves":           test_downstream_moves(2);
      "full":                       test_full(10000.0);
      "ci_mdio":                    test_mdio(1);
      "mdio_every_phy":             test_mdio(0);
      "flash_update_image":         test_flash_update();
      "flash_fallback_guard":       test_flash_fallback_guard();
      "netlist_smoke":              test_netlist_smoke(4);
`ifndef TB_NETLIST
      "downstream_oversubscribed":          test_ds_oversubscribed(30, 0, 1000.0, 1);
      "downstream_oversubscribed_ipv4":     test_ds_oversubscribed(20, 0, 1000.0, 1);
      "downstream_oversubscribed_byte":     test_ds_oversubscribed(1, 0, 1000.0, 1);
      "downstream_oversubscribed_tx_reset": test_ds_oversubscribed(1, 1, 1000.0, 1);
      "downstream_tx_reset_bursts":         test_ds_tx_reset_bursts(600);
      "core_reset_first_cycle":             test_core_reset_first_cycle();
      "core_reset_decisions_in_flight":     test_core_reset_in_flight();
      "snap_length_change":                 test_snap_length_change();
      "host_registers":                     test_host_registers();
      "register_reserved_bits":             test_register_reserved_bits();
      "scanner_and_tick_rates":             test_scanner_and_tick_rates();
      "core_reset_registers":               test_core_reset_registers();
      "error_log_pops":                     test_error_log_pops();
      "drain_timeout":                      test_drain_timeout();
      "link_align_retry":                   test_link_align_retry();
      "downstream_queue_full_count":        test_ds_queue_full_count(200);
      "downstream_queue_full_release":      test_ds_queue_full_release(200, 20);
      "downstream_refused_bad_crc":         test_ds_refused_bad_crc(6, 3);
      "upstream_xoff_punt":                 test_up_xoff_punt();
      "punt_buffer_full":                   test_punt_buffer_full();
      "downstream_waiting_frames":          test_ds_waiting_frames(3, 100);
      "error_log_overflow":                 test_error_log_overflow(24);
      "error_log_parity_fill":              test_error_log_parity_fill();
      "fetch_ecc_errors":                   test_fetch_ecc_errors();
      "table_repairs_and_moves":            test_table_repairs_and_moves();
      "table_read_bad_map":                 test_table_read_bad_map();
      "core_reset_link_events":             test_core_reset_link_events();
      "core_reset_punt_read":               test_core_reset_punt_read();
      "link_tx_reset_word_boundary":        test_link_tx_reset_word_boundary();
      "inject_short_frames":                test_inject_short_frames();
      "tx_reset_drain":                     test_tx_reset_drain(0);
      "tx_reset_drain_timeout":             test_tx_reset_drain(1);
      "rewrap_config_burst":                test_rewrap_config_burst();
`endif
      default: begin
        if (name.len() > 7 && name.substr(0, 6) == "script:")
          test_script({root, "/", name.substr(7, name.len() - 1)});
        else if (name.len() > 7 && name.substr(0, 6) == "murphi:")
          test_murphi({root, "/tests/cases/murphi/", name.substr(7, name.len() - 1)});
        else begin
          known = 0;
          fail({"unknown test ", name});
        end
      end
    endcase
    finish_run(name, seed);
  endtask

  static task automatic finish_run(string name, longint seed);
    longint up_total, ds_total, up_forwarded_total, punted_total;
    up_total = 0;
    ds_total = 0;
    up_forwarded_total = 0;
    punted_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      up_total += up_sent[p];
      ds_total += ds_sent[p];
      up_forwarded_total += up_received[p];
      punted_total += punts_read[p];
    end
    $display("TEST %s %s%s", name, fail_count == 0 ? "PASS" : "FAIL",
             fail_count == 0 ? "" : {": ", first_failure});
    $display("SUMMARY test=%s seed=%0d result=%s errors=%0d sim_us=%0d up_sent=%0d up_on_link=%0d ds_sent=%0d punts_read=%0d latency_max_ns=%0d guarded_resets=%0d",
             name, seed, fail_count == 0 ? "PASS" : "FAIL", fail_count, now_ps() / 1_000_000,
             up_total, up_forwarded_total, ds_total, punted_total, latency_max / 1000,
             guarded_resets);
    $finish;
  endtask


  // ==========================================================================
  // PHY management and configuration flash
  // ==========================================================================

  localparam int R_MDIO_CMD     = 16'h0230;
  localparam int R_MDIO_STATUS  = 16'h0231;
  localparam int R_FLASH_CTRL   = 16'h0240;
  localparam int R_FLASH_TX     = 16'h0241;
  localparam int R_FLASH_RX     = 16'h0242;
  localparam int R_FLASH_STATUS = 16'h0243;

  localparam int IRQ_MDIO_DONE  = 21;
  localparam int IRQ_FLASH_DONE = 22;

  // MDC is the core clock divided by 40, and the host changes MDIO on its
  // falling edge, half a period before the PHY samples
  localparam longint MDC_PERIOD_PS    = 426_667;
  localparam longint MDC_TOLERANCE_PS = 1_000;
  localparam longint FLASH_PERIOD_PS  = 85_333;

  static int flash_control = -1;

  // Board reset alone, because these tests need neither the link nor traffic
  static task automatic mgmt_start();
    string text;
    int    value;
    if ($value$plusargs("PLANT_MGMT=%s", text)) plant_mgmt = text;
    case (plant_mgmt)
      "mdc_period_limit":   mdc_period_limit = 1_000_000;
      "mdc_pulse_limit":    mdc_pulse_limit = 300_000;
      "mdio_setup_limit":   mdio_setup_limit = 250_000;
      "mdio_hold_limit":    mdio_hold_limit = 250_000;
      "preamble_limit":     preamble_limit = 64;
      "mosi_setup_limit":   mosi_setup_limit = 100_000;
      "mosi_hold_limit":    mosi_hold_limit = 100_000;
      "select_setup_limit": select_setup_limit = 100_000;
      "select_hold_limit":  select_hold_limit = 100_000;
      "deselect_limit":     deselect_limit = 100_000_000;
      "read_period_limit":  read_period_limit = 100_000;
      default: ;
    endcase
    if ($value$plusargs("FLASH_TIME_DIVISOR=%d", value)) flash_time_divisor = value;
    else flash_time_divisor = 1000;
    if ($value$plusargs("FLASH_UPDATE_ADDRESS=%h", value)) update_address = value;
    board_setup(0);
    board_reset();
    wait_us(5.0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    flash_control = -1;
  endtask

  static task automatic irq_check(int bit_index, bit expected, string what);
    int unsigned value;
    rd(R_IRQ_STATUS, value);
    if (value[bit_index] != expected)
      fail($sformatf("IRQ_STATUS bit %0d (%s) is %0b after %s", bit_index,
                     bit_index == IRQ_ACCESS_ERROR ? "ACCESS_ERROR" :
                     bit_index == IRQ_MDIO_DONE ? "MDIO_DONE" : "FLASH_DONE", value[bit_index], what));
  endtask

  // ==========================================================================
  // MDIO procedures
  // ==========================================================================

  static task automatic mdio_wait(string what, output int unsigned status);
    longint deadline;
    deadline = now_ps() + 200_000_000;
    wait_us(26.0);
    forever begin
      rd(R_MDIO_STATUS, status);
      if (!status[31]) return;
      if (now_ps() > deadline) begin
        fail($sformatf("MDIO_STATUS busy 200 us after %s", what));
        return;
      end
    end
  endtask

  static function automatic int unsigned mdio_command(bit read, int phy, int register_number,
                                                      bit [15:0] value);
    return {4'd0, read ? 2'b10 : 2'b01, phy[4:0], register_number[4:0], value};
  endfunction

  static task automatic mdio_write(int phy, int register_number, bit [15:0] value);
    int unsigned status;
    wr(R_MDIO_CMD, mdio_command(0, phy, register_number, value));
    mdio_wait($sformatf("a write of PHY %0d register %0d", phy, register_number), status);
  endtask

  static task automatic mdio_read(int phy, int register_number, output bit [15:0] value);
    int unsigned status;
    wr(R_MDIO_CMD, mdio_command(1, phy, register_number, 0));
    mdio_wait($sformatf("a read of PHY %0d register %0d", phy, register_number), status);
    value = status[15:0];
  endtask

  static task automatic mdio_expect(int phy, int register_number, bit [15:0] expected, string what);
    bit [15:0] value;
    mdio_read(phy, register_number, value);
    if (value != expected)
      fail($sformatf("MDIO read of PHY address %0d register %0d gives %04h, %04h expected (%s)", phy,
                     register_number, value, expected, what));
  endtask

  // ==========================================================================
  // PHY reset pin
  // ==========================================================================

  static task automatic phy_reset_checks();
    int unsigned value;
    int          rises;
    logic        expected;

    // Held from the board reset until the host clears PHY_CTRL[0]
    rd(R_PHY_CTRL, value);
    if (value != 1) fail($sformatf("PHY_CTRL reads %08h after the board reset, 00000001 expected", value));
    wait_us(20.0);
    if (phy_reset_level !== 1'b0 || phy_reset_fall_ps < 0 || phy_reset_rise_ps > phy_reset_fall_ps)
      fail("phy_rst_n not held low after the board reset while PHY_CTRL[0] is set");
    note($sformatf("phy_rst_n low for %0.1f us after the board reset", real'(now_ps() - phy_reset_fall_ps) / 1.0e6));

    rises = phy_reset_rises;
    wr(R_PHY_CTRL, 0);
    wait_us(1.0);
    if (phy_reset_level !== 1'b1 || phy_reset_rises != rises + 1)
      fail("phy_rst_n not released within 1 us of PHY_CTRL[0] cleared");
    rd(R_PHY_CTRL, value);
    if (value != 0) fail($sformatf("PHY_CTRL reads %08h after 0 was written", value));

    // Host-held reset, the PHY loses its registers and does not answer
    mdio_write(MDIO_FIRST_ADDRESS, 4, 16'h0DE1);
    wr(R_PHY_CTRL, 1);
    wait_us(1.0);
    if (phy_reset_level !== 1'b0) fail("phy_rst_n not asserted within 1 us of PHY_CTRL[0] set");
    mdio_expect(MDIO_FIRST_ADDRESS, 2, 16'hFFFF, "PHYs held in reset do not answer");
    wr(R_PHY_CTRL, 0);
    wait_us(1.0);
    if (phy_reset_level !== 1'b1) fail("phy_rst_n not released after PHY_CTRL[0] cleared again");
    mdio_expect(MDIO_FIRST_ADDRESS, 4, phy_default(4), "register 4 back at its reset value");

    // A board reset asserts the pin at once and sets PHY_CTRL[0] again
    board_reset_n = 0;
    wait_us(0.5);
    expected = plant_mgmt == "phy_reset" ? 1'b1 : 1'b0;
    if (phy_reset_level !== expected)
      fail($sformatf("phy_rst_n is %b 0.5 us into a board reset, %b expected", phy_reset_level, expected));
    wait_us(1.5);
    board_reset_n = 1;
    wait_us(5.0);
    rd(R_PHY_CTRL, value);
    if (value != 1) fail($sformatf("PHY_CTRL reads %08h after a second board reset", value));
    if (phy_reset_level !== 1'b0) fail("phy_rst_n released by a board reset, PHY_CTRL[0] must hold it");
    wr(R_PHY_CTRL, 0);
    wait_us(2.0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // MDIO test
  // ==========================================================================

  static task automatic test_mdio(bit short_list);
    int          phys[$];
    int unsigned value;
    bit [15:0]   pattern [PORTS];
    longint      setup_limit;
    longint      period_expected;
    int          writes;

    mgmt_start();
    phy_reset_checks();
    mdio_figures_clear();

    if (short_list) begin
      phys.push_back(0);
      phys.push_back(rand_range(1, 7));
    end else begin
      for (int p = 0; p < PORTS; p++) phys.push_back(p);
    end

    // Identifier, then a distinct word in register 4 of every PHY
    foreach (phys[i]) begin
      int address;
      address = MDIO_FIRST_ADDRESS + phys[i];
      mdio_expect(address, 2, PHY_ID_HIGH, "PHY identifier 1");
      mdio_expect(address, 3, PHY_ID_LOW, "PHY identifier 2");
      pattern[phys[i]] = 16'h0C01 ^ (16'(phys[i]) << 5) ^ (16'(rand_range(0, 255)) << 8);
      mdio_write(address, 4, pattern[phys[i]]);
    end
    foreach (phys[i]) begin
      int address;
      address = MDIO_FIRST_ADDRESS + phys[i];
      if (phy_registers[phys[i]][4] != pattern[phys[i]])
        fail($sformatf("PHY %0d register 4 holds %04h after a write of %04h", phys[i],
                       phy_registers[phys[i]][4], pattern[phys[i]]));
      mdio_expect(address, 4, pattern[phys[i]], "written word");
    end

    // Control register, a read-only register and an address with no PHY
    mdio_write(MDIO_FIRST_ADDRESS + phys[0], 0, 16'h0100);
    mdio_expect(MDIO_FIRST_ADDRESS + phys[0], 0, 16'h0100, "control register written");
    mdio_write(MDIO_FIRST_ADDRESS + phys[0], 1, 16'h0000);
    mdio_expect(MDIO_FIRST_ADDRESS + phys[0], 1, phy_default(1), "status register is read only");
    mdio_expect(0, 2, 16'hFFFF, "no PHY at address 0, the pull-up answers");

    // Busy bit, and a command written while busy is discarded
    writes = mdio_writes[phys[0]];
    irq_check(IRQ_MDIO_DONE, 1, "the last MDIO frame");
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    wr(R_MDIO_CMD, mdio_command(1, MDIO_FIRST_ADDRESS + phys[0], 2, 0));
    rd(R_MDIO_STATUS, value);
    if (!value[31]) fail($sformatf("MDIO_STATUS reads %08h while a frame runs, busy expected", value));
    wr(R_MDIO_CMD, mdio_command(0, MDIO_FIRST_ADDRESS + phys[0], 4, 16'h1234));
    mdio_wait("a read with a write command behind it", value);
    wait_us(30.0);
    if (value[15:0] != PHY_ID_HIGH)
      fail($sformatf("MDIO_STATUS data %04h after the read, %04h expected", value[15:0], PHY_ID_HIGH));
    if (mdio_writes[phys[0]] != writes)
      fail("MDIO_CMD written while busy was carried out, it must be discarded");
    irq_check(IRQ_ACCESS_ERROR, 1, "MDIO_CMD written while busy");
    irq_check(IRQ_MDIO_DONE, 1, "an MDIO read");
    mdio_expect(MDIO_FIRST_ADDRESS + phys[0], 4, pattern[phys[0]], "register 4 kept");

    // Clock and data timing at the pins
    note($sformatf("MDC period %0d to %0d ps over %0d periods, high at least %0d ps, low at least %0d ps",
                   mdc_period_min, mdc_period_max, mdc_periods, mdc_high_min, mdc_low_min));
    note($sformatf("MDIO setup at least %0d ps, hold at least %0d ps, %0d frames", mdio_setup_min,
                   mdio_hold_min, mdio_frames));
    period_expected = plant_mgmt == "mdc_period" ? MDC_PERIOD_PS + 10_000 : MDC_PERIOD_PS;
    if (mdc_periods == 0) fail("no MDC period measured");
    if (mdc_period_min < period_expected - MDC_TOLERANCE_PS ||
        mdc_period_max > period_expected + MDC_TOLERANCE_PS)
      fail($sformatf("MDC period %0d to %0d ps, %0d expected (core clock divided by 40)",
                     mdc_period_min, mdc_period_max, period_expected));
    if (mdc_high_min < MDC_PULSE_MIN_PS || mdc_low_min < MDC_PULSE_MIN_PS)
      fail($sformatf("MDC high %0d ps, low %0d ps, clause 22 needs %0d", mdc_high_min, mdc_low_min,
                     MDC_PULSE_MIN_PS));
    setup_limit = MDC_PERIOD_PS / 2 - MDC_TOLERANCE_PS;
    if (mdio_setup_min < setup_limit || mdio_hold_min < setup_limit)
      fail($sformatf("MDIO setup %0d ps and hold %0d ps at the pins, at least %0d expected (changed on the falling MDC edge)",
                     mdio_setup_min, mdio_hold_min, setup_limit));
  endtask

  // ==========================================================================
  // Flash procedures
  // ==========================================================================

  // One transfer of 1 to 4 bytes. The next register write comes 5.8 us
  // later, after the 2.8 us of the longest transfer, so writes need no poll.
  static task automatic flash_transfer(int count, bit keep, int unsigned data, bit want,
                                       output int unsigned received);
    int unsigned control;
    int unsigned values[$];
    control = (int'(keep) << 8) | (count - 1);
    if (control != flash_control) begin
      wr(R_FLASH_CTRL, control);
      flash_control = control;
    end
    wr(R_FLASH_TX, data);
    received = 0;
    if (want) begin
      wait_us(1.0);
      rd_burst(R_FLASH_RX, 2, values);
      if (values[1][31]) fail($sformatf("FLASH_STATUS busy 1 us after a %0d-byte transfer", count));
      if (values[1][0] != keep)
        fail($sformatf("FLASH_STATUS[0] is %0b after a transfer with keep %0b", values[1][0], keep));
      received = values[0];
    end
  endtask

  static task automatic flash_status(output bit [7:0] status);
    int unsigned received;
    flash_transfer(2, 0, 32'h0500_0000, 1, received);
    status = received[7:0];
  endtask

  static task automatic flash_write_enable();
    int unsigned received;
    if (plant_mgmt == "flash_no_wren") return;
    flash_transfer(1, 0, 32'h0600_0000, 0, received);
  endtask

  static task automatic flash_wait_ready(real timeout_us, string what, output bit saw_busy);
    bit [7:0] status;
    longint   deadline;
    saw_busy = 0;
    if (plant_mgmt == "flash_no_poll") return;
    deadline = now_ps() + longint'(timeout_us * 1.0e6);
    forever begin
      flash_status(status);
      if (!status[0]) break;
      saw_busy = 1;
      if (now_ps() > deadline) begin
        fail($sformatf("flash busy %0.0f us after %s", timeout_us, what));
        return;
      end
    end
    if (status[1]) fail($sformatf("write enable latch still set after %s", what));
  endtask

  static task automatic flash_erase(bit [7:0] code, int unsigned address, real timeout_us,
                                    output bit saw_busy);
    int unsigned received;
    flash_write_enable();
    flash_transfer(4, 0, {code, address[23:0]}, 0, received);
    flash_wait_ready(timeout_us, $sformatf("an erase %02h at %06h", code, address), saw_busy);
  endtask

  // Page program of up to one page, sent as 4-byte transfers
  static task automatic flash_program(int unsigned address, const ref bytes_t data, input int first,
                                      input int count);
    int unsigned received;
    int unsigned word;
    int          done_bytes;
    int          chunk;
    bit          saw_busy;
    flash_write_enable();
    flash_transfer(4, 1, {8'h02, address[23:0]}, 0, received);
    done_bytes = 0;
    while (done_bytes < count) begin
      chunk = count - done_bytes < 4 ? count - done_bytes : 4;
      word = 0;
      for (int i = 0; i < chunk; i++) word[31 - 8 * i -: 8] = data[first + done_bytes + i];
      flash_transfer(chunk, done_bytes + chunk < count, word, 0, received);
      done_bytes += chunk;
    end
    flash_wait_ready(100.0, $sformatf("a page program at %06h", address), saw_busy);
  endtask

  static task automatic flash_read(int unsigned address, int count, output bytes_t data);
    int unsigned received;
    int          chunk;
    data.delete();
    flash_transfer(4, 1, {8'h03, address[23:0]}, 0, received);
    while (data.size() < count) begin
      chunk = count - data.size() < 4 ? count - data.size() : 4;
      flash_transfer(chunk, data.size() + chunk < count, 0, 1, received);
      for (int i = chunk - 1; i >= 0; i--) data.push_back(received[8 * i +: 8]);
    end
  endtask

  static function automatic byte unsigned fallback_pattern(int unsigned address);
    return 8'(address * 8'h3B ^ (address >> 8) * 8'h5D ^ 8'hA6);
  endfunction

  static task automatic flash_timing_notes();
    note($sformatf("flash busy times divided by %0d, update image at %06h", flash_time_divisor,
                   update_address));
    note($sformatf("flash clock period %0d to %0d ps over %0d periods, high at least %0d ps, low at least %0d ps",
                   flash_period_min, flash_period_max, flash_periods, flash_high_min, flash_low_min));
    note($sformatf("flash MOSI setup at least %0d ps, hold at least %0d ps; %0d commands, %0d programs, %0d erases",
                   flash_setup_min, flash_hold_min, flash_commands, flash_programs, flash_erases));
    if (flash_periods == 0) fail("no flash clock period measured");
    if (flash_period_min < FLASH_PERIOD_PS - 1000 || flash_period_max > FLASH_PERIOD_PS + 1000)
      fail($sformatf("flash clock period %0d to %0d ps, %0d expected (core clock divided by 8)",
                     flash_period_min, flash_period_max, FLASH_PERIOD_PS));
    if (flash_setup_min < FLASH_PERIOD_PS / 2 - 1000 || flash_hold_min < FLASH_PERIOD_PS / 2 - 1000)
      fail($sformatf("flash MOSI setup %0d ps and hold %0d ps at the pins, at least %0d expected (changed on the falling clock edge)",
                     flash_setup_min, flash_hold_min, FLASH_PERIOD_PS / 2 - 1000));
  endtask

  // ==========================================================================
  // Flash tests
  // ==========================================================================

  // Update image written, read back and compared
  static task automatic test_flash_update();
    bytes_t      image;
    bytes_t      readback;
    int          image_bytes;
    int unsigned received;
    bit [7:0]    status;
    bit          saw_busy;
    int          written;
    int          errors;

    mgmt_start();
    flash_figures_clear();
    if (!$value$plusargs("FLASH_IMAGE_BYTES=%d", image_bytes)) image_bytes = 260;

    // Fallback image and an older update image already in the flash
    for (int unsigned a = 0; a < 4096; a++) flash_put(a, fallback_pattern(a));
    for (int unsigned a = 0; a < image_bytes + 64; a++)
      flash_put(update_address + a, 8'(rand_range(0, 254)));
    for (int i = 0; i < image_bytes; i++) image.push_back(8'(rand_range(0, 255)));

    // Identification and an idle status
    flash_transfer(4, 0, 32'h9F00_0000, 1, received);
    if (received[23:0] != JEDEC_ID)
      fail($sformatf("JEDEC ID reads %06h, %06h expected", received[23:0], JEDEC_ID));
    flash_status(status);
    if (status[1:0] != 0) fail($sformatf("flash status %02h at the start, 00 expected", status));
    if (plant_mgmt != "flash_no_wren") begin
      flash_transfer(1, 0, 32'h0600_0000, 0, received);
      flash_status(status);
      if (status[1:0] != 2'b10) fail($sformatf("flash status %02h after write enable, 02 expected", status));
    end

    // Erase of the update image's first 64 KB block
    if (plant_mgmt != "flash_no_erase") begin
      flash_erase(8'hD8, update_address, 2000.0, saw_busy);
      if (!saw_busy && plant_mgmt != "flash_no_poll")
        fail("the 64 KB erase never showed the flash busy");
    end

    // Image in pages
    written = 0;
    while (written < image_bytes) begin
      int unsigned address;
      int          count;
      address = update_address + written;
      count = PAGE_BYTES - int'(address % PAGE_BYTES);
      if (count > image_bytes - written) count = image_bytes - written;
      flash_program(address, image, written, count);
      written += count;
    end

    // Read back through the host, and the flash's own contents
    flash_read(update_address, image_bytes + 4, readback);
    errors = 0;
    for (int i = 0; i < image_bytes + 4; i++) begin
      byte unsigned expected;
      expected = i < image_bytes ? image[i] : 8'hFF;
      if (readback[i] != expected) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("flash read back %02h at %06h, %02h expected", readback[i], update_address + i,
                         expected));
      end
    end
    for (int i = 0; i < image_bytes; i++)
      if (flash_byte(update_address + i) != image[i]) begin
        fail($sformatf("flash holds %02h at %06h, the image has %02h", flash_byte(update_address + i),
                       update_address + i, image[i]));
        break;
      end
    note($sformatf("%0d image bytes written at %06h and read back, %0d differ", image_bytes,
                   update_address, errors));

    for (int unsigned a = 0; a < 4096; a++)
      if (flash_byte(a) != fallback_pattern(a)) begin
        fail($sformatf("fallback image byte %06h changed by an update", a));
        break;
      end
    if (fallback_hits != 0) fail($sformatf("an update reached the fallback image: %s", fallback_hit_text));
    irq_check(IRQ_ACCESS_ERROR, 0, "the update");
    irq_check(IRQ_FLASH_DONE, 1, "the update");
    flash_timing_notes();
  endtask

  // Program and erase aimed at the fallback image must leave it whole
  // A refused command leaves the write enable latch set, so the host sends a
  // write disable after the error
  static task automatic flash_refused_check(string what);
    int unsigned value;
    int unsigned received;
    bit          saw_busy;
    rd(R_IRQ_STATUS, value);
    if (!value[20]) fail($sformatf("ACCESS_ERROR not set by %s", what));
    wr(R_IRQ_STATUS, 32'h0010_0000);
    flash_transfer(1, 0, 32'h0400_0000, 0, received);
    flash_wait_ready(10.0, what, saw_busy);
  endtask

  static task automatic flash_erase_refused(bit [7:0] code, int unsigned address);
    int unsigned received;
    wr(R_IRQ_STATUS, 32'h0010_0000);
    flash_write_enable();
    flash_transfer(4, 0, {code, address[23:0]}, 0, received);
    flash_refused_check($sformatf("an erase %02h at %06h", code, address));
  endtask

  static task automatic flash_program_refused(int unsigned address);
    int unsigned received;
    wr(R_IRQ_STATUS, 32'h0010_0000);
    flash_write_enable();
    flash_transfer(4, 1, {8'h02, address[23:0]}, 0, received);
    flash_transfer(4, 1, 32'h0000_0000, 0, received);
    flash_transfer(4, 0, 32'h0000_0000, 0, received);
    flash_refused_check($sformatf("a page program at %06h", address));
  endtask

  static task automatic test_flash_fallback_guard();
    bytes_t      data;
    bytes_t      zeros;
    int unsigned targets[3];
    int          hits;
    bit          saw_busy;

    mgmt_start();
    flash_figures_clear();
    targets[0] = 32'h00_1000;
    targets[1] = 32'h01_0000;
    targets[2] = 32'h00_0100;
    for (int unsigned a = 0; a < 32'h2000; a++) flash_put(a, fallback_pattern(a));
    for (int unsigned a = 32'h1_0000; a < 32'h1_0400; a++) flash_put(a, fallback_pattern(a));
    for (int i = 0; i < 8; i++) zeros.push_back(8'h00);

    hits = fallback_hits;
    flash_erase_refused(8'h20, targets[0]);
    if (fallback_hits != hits) fail($sformatf("fallback sector reached by a %s", fallback_hit_text));
    hits = fallback_hits;
    flash_erase_refused(8'hD8, targets[1]);
    if (fallback_hits != hits) fail("fallback block reached by a 64 KB erase at 010000");
    hits = fallback_hits;
    flash_program_refused(targets[2]);
    if (fallback_hits != hits) fail("fallback page reached by a page program at 000100");

    foreach (targets[t]) begin
      flash_read(targets[t], 16, data);
      foreach (data[i])
        if (data[i] != fallback_pattern(targets[t] + i)) begin
          fail($sformatf("fallback image reads %02h at %06h, %02h before the attempts", data[i],
                         targets[t] + i, fallback_pattern(targets[t] + i)));
          break;
        end
    end
    note($sformatf("%0d program or erase commands reached the fallback image", fallback_hits));
    flash_timing_notes();
  endtask

endclass

endpackage

// ============================================================================
// Runner
// ============================================================================

module tb_tests;

  import tb_pkg::*;
  import tb_test_pkg::*;

  initial tb_env::run();

  // Simulated-time limit of a run
  initial begin
    int timeout_ms;
    if (!$value$plusargs("TIMEOUT_MS=%d", timeout_ms)) timeout_ms = 12;
    #(longint'(timeout_ms) * 1_000_000_000);
    fail($sformatf("time-out after %0d ms of simulated time", timeout_ms));
    tb_env::finish_run(test_name, -1);
  end

endmodule
