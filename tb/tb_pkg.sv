// ============================================================================
// tb_pkg.sv : testbench types, model imports and scoreboard
// ============================================================================

`timescale 1ps / 1ps

package tb_pkg;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  import "DPI-C" function void bng_reset();
  import "DPI-C" function void bng_core_reset();

  import "DPI-C" function int bng_table_insert(input int key_type, input int session_id,
    input int outer_vid, input int inner_vid, input longint src_mac, input int session,
    input int iface, input int vrf, output int location, output int moves);
  import "DPI-C" function int bng_insert_move(input int index, output int session,
    output int from_location, output int to_location);
  import "DPI-C" function int bng_table_delete(input int key_type, input int session_id,
    input int outer_vid, input int inner_vid, input longint src_mac);
  import "DPI-C" function int bng_table_lookup(input int key_type, input int session_id,
    input int outer_vid, input int inner_vid, input longint src_mac, input int port,
    output int session, output int iface, output int vrf, output int location);
  import "DPI-C" function int bng_table_fetch(input int session, output int location,
    output int iface, output int vrf);
  import "DPI-C" function void bng_table_raw_read(input int location, output longint low,
    output longint high);
  import "DPI-C" function void bng_table_raw_write(input int location, input longint low,
    input longint high);
  import "DPI-C" function void bng_table_inject_error(input int location, input int bit_index);
  import "DPI-C" function int bng_map_read(input int session);
  import "DPI-C" function void bng_map_write(input int session, input int word);
  import "DPI-C" function int bng_age_mark(input int location);
  import "DPI-C" function int bng_occupancy();

  import "DPI-C" function void bng_policer_profile(input int direction, input int index,
    input int burst, input int k, input int m);
  import "DPI-C" function void bng_policer_state(input int direction, input int session,
    input int tokens, input int timestamp, input int profile);
  import "DPI-C" function longint bng_policer_state_read(input int direction, input int session);
  import "DPI-C" function void bng_punt_refresh(input int now);

  import "DPI-C" function void bng_config_gateway_mac(input longint mac);
  import "DPI-C" function void bng_config_outer_tpid(input int tpid);
  import "DPI-C" function void bng_config_snap_length(input int length);
  import "DPI-C" function void bng_config_punt(input int frames_burst, input int frames_k,
    input int frames_m, input int bytes_burst, input int bytes_k, input int bytes_m);

  import "DPI-C" function void bng_frame_clear();
  import "DPI-C" function void bng_frame_push(input int value);
  import "DPI-C" function int bng_upstream(input int port, input int seq, input int now,
    output int reason, output int frame_class, output int session, output int vrf,
    output longint header);
  import "DPI-C" function int bng_downstream(input int port, input int session, input int ipv6,
    input int priority_code, input int now, output int reason);
  import "DPI-C" function int bng_output_length();
  import "DPI-C" function int bng_output_byte(input int index);

  import "DPI-C" function void bng_counter_read(input int direction, input int session,
    output int packets, output longint bytes);
  import "DPI-C" function void bng_counter_clear(input int direction, input int session);
  import "DPI-C" function int bng_drop_count(input int direction, input int port, input int reason);

  import "DPI-C" function void bng_maintenance_run();
  import "DPI-C" function int bng_error_pop(output int kind, output int slot_number,
    output int session);
  import "DPI-C" function int bng_scanner_step(output int slot_number, output int session);
  import "DPI-C" function int bng_idle_pop(output int session);

  import "DPI-C" function longint bng_control_word(input int cw_type, input int sof, input int eof,
    input int eof_bytes, input int crc32, input int xoff, input int aligned, input int burst_len);

  // Reference link receiver from the model, fed with the words the engine receives
  import "DPI-C" function void tb_link_ref_start();
  import "DPI-C" function void tb_link_ref_push(input longint word);
  import "DPI-C" function int tb_link_ref_pop(output int crc_ok, output int length);
  import "DPI-C" function int tb_link_ref_byte(input int index);

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================

  localparam int PORTS = 8;

  localparam int ACT_DROP       = 0;
  localparam int ACT_FORWARD    = 1;
  localparam int ACT_PUNT_WHOLE = 2;
  localparam int ACT_PUNT_SNAP  = 3;

  localparam int RSN_NONE       = 0;
  localparam int RSN_MISS       = 1;
  localparam int RSN_POLICED    = 2;
  localparam int RSN_PUNT_LIMIT = 3;
  localparam int RSN_MALFORMED  = 4;
  localparam int RSN_FETCH_MISS = 6;
  localparam int RSN_RESET      = 7;

  localparam int CLS_MARKER     = 7;

  localparam int ST_OK           = 0;
  localparam int ST_TABLE_FULL   = 1;
  localparam int ST_DUPLICATE    = 2;
  localparam int ST_SESSION_USED = 3;
  localparam int ST_NOT_FOUND    = 4;

  localparam longint TRAIN_A = 64'h8F0F_5A5A_C3C3_A5A5;
  localparam longint TRAIN_B = 64'hB0F0_A5A5_3C3C_5A5A;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam int R_ID               = 16'h0000;
  localparam int R_VERSION          = 16'h0001;
  localparam int R_SCRATCH          = 16'h0002;
  localparam int R_RESET_REQ        = 16'h0010;
  localparam int R_RESET_STATUS     = 16'h0011;
  localparam int R_STATUS           = 16'h0012;
  localparam int R_DRAIN_TIMEOUT    = 16'h0013;
  localparam int R_IRQ_STATUS       = 16'h0020;
  localparam int R_IRQ_ENABLE       = 16'h0021;
  localparam int R_IRQ_PENDING      = 16'h0022;
  localparam int R_PORT_BASE        = 16'h0100;
  localparam int R_LINK_STATUS      = 16'h0200;
  localparam int R_LINK_CRC_ERRORS  = 16'h0201;
  localparam int R_LINK_CW_ERRORS   = 16'h0202;
  localparam int R_LINK_REALIGNS    = 16'h0203;
  localparam int R_PUNT_STATUS      = 16'h0210;
  localparam int R_PUNT_DATA        = 16'h0211;
  localparam int R_INJ_END          = 16'h0220;
  localparam int R_INJ_STATUS       = 16'h0221;
  localparam int R_PHY_CTRL         = 16'h0232;
  localparam int R_GW_MAC_LO        = 16'h0250;
  localparam int R_GW_MAC_HI        = 16'h0251;
  localparam int R_OUTER_TPID       = 16'h0252;
  localparam int R_ECC_CORRECTED    = 16'h0260;
  localparam int R_ECC_UNCORR       = 16'h0261;
  localparam int R_MAP_ERRORS       = 16'h0262;
  localparam int R_REPAIRS          = 16'h0263;
  localparam int R_ERRLOG_OVERFLOWS = 16'h0264;
  localparam int R_INJ_DATA         = 16'h0400;
  localparam int R_TBL_OP           = 16'h1000;
  localparam int R_TBL_STATUS       = 16'h1001;
  localparam int R_TBL_MAC_LO       = 16'h1002;
  localparam int R_TBL_LOC          = 16'h1007;
  localparam int R_TBL_DATA0        = 16'h1008;
  localparam int R_TBL_MAP          = 16'h100C;
  localparam int R_ERRLOG_POP       = 16'h1010;
  localparam int R_IDLE_POP         = 16'h1011;
  localparam int R_SCAN_INTERVAL    = 16'h1012;
  localparam int R_SCAN_POSITION    = 16'h1013;
  localparam int R_TICK             = 16'h1014;
  localparam int R_POL_CTRL         = 16'h1020;
  localparam int R_POL_STATUS       = 16'h1021;
  localparam int R_POL_DATA0        = 16'h1022;
  localparam int R_POL_DATA1        = 16'h1023;
  localparam int R_CNT_CTRL         = 16'h1030;
  localparam int R_CNT_STATUS       = 16'h1031;
  localparam int R_CNT_PACKETS      = 16'h1032;
  localparam int R_SNAP_LENGTH      = 16'h1040;
  localparam int R_PUNT_FRAME_BURST = 16'h1041;
  localparam int R_DROP_BASE        = 16'h1100;

  // Port counter offsets
  localparam int PC_RX_GOOD          = 0;
  localparam int PC_RX_ERRORS        = 1;
  localparam int PC_RX_LENGTH_ERRORS = 2;
  localparam int PC_RX_OVERFLOW      = 3;
  localparam int PC_TX_FRAMES        = 4;
  localparam int PC_TX_UNPAIRED      = 5;
  localparam int PC_TX_BUFFER_DROPS  = 6;
  localparam int PC_TX_INJECTED      = 7;
  localparam int PC_UP_UNPAIRED      = 8;
  localparam int PC_PUNT_FULL        = 9;

  // IRQ_STATUS bits
  localparam int IRQ_TABLE_DONE        = 0;
  localparam int IRQ_ECC_CORRECTED     = 1;
  localparam int IRQ_ECC_UNCORRECTABLE = 2;
  localparam int IRQ_MAP_ERROR         = 3;
  localparam int IRQ_REPAIR            = 4;
  localparam int IRQ_ERRLOG_NONEMPTY   = 5;
  localparam int IRQ_IDLE_REPORT       = 6;
  localparam int IRQ_PUNT_READY        = 9;
  localparam int IRQ_PUNT_DROP         = 10;
  localparam int IRQ_INJECT_DONE       = 11;
  localparam int IRQ_LINK_UP           = 13;
  localparam int IRQ_LINK_DOWN         = 14;
  localparam int IRQ_CLOCK_LOST        = 16;
  localparam int IRQ_CLOCK_BACK        = 17;
  localparam int IRQ_RESET_DONE        = 18;
  localparam int IRQ_DRAIN_TIMEOUT     = 19;
  localparam int IRQ_ACCESS_ERROR      = 20;

  // RESET_REQ bits
  localparam int RST_CORE    = 0;
  localparam int RST_LINK_RX = 1;
  localparam int RST_LINK_TX = 2;
  localparam int RST_SRAM    = 3;

  // ==========================================================================
  // Frames
  // ==========================================================================

  typedef byte unsigned bytes_t[$];

  typedef struct {
    int     key_type;
    int     session_id;
    int     outer_vid;
    int     inner_vid;
    longint mac;
  } key_t;

  // One frame on a port or on the link. Upstream frames hold DA through FCS,
  // downstream frames hold the IP packet.
  class tb_frame;
    bytes_t data;
    int     id       = 0;
    int     port     = 0;
    int     gap      = 12;
    bit     mac_ok   = 1;
    int     error_at = -1;
    bit     optional = 0;
    bit     cut      = 0;
    longint t_in     = 0;
    longint t_start  = 0;
    int     seq      = -1;

    int     session       = 0;
    bit     session_known = 0;
    bit     ipv6          = 0;
    int     priority_code = 0;
    bit     bad_crc       = 0;

    // The engine's decision, once seen
    int     decided_action  = -1;
    int     decided_reason  = -1;
    int     decided_session = -1;
    longint decided_mac     = -1;
  endclass

  // A frame the bench waits for at an output
  class tb_expect;
    bytes_t data;
    longint header   = 0;
    int     port     = 0;
    int     reason   = 0;
    int     length   = 0;
    longint t_in     = 0;
    int     id       = 0;
    bit     optional = 0;
  endclass

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name     = "";
  int     fail_count    = 0;
  string  first_failure = "";
  int     warn_count    = 0;
  bit     verbose       = 0;
  longint seed_state    = 64'h2545F4914F6CDD1D;

  // Planted fault for the check of the checks: the byte with this index of
  // every compared frame is expected one higher than the model says
  int     plant_byte    = -1;

  function automatic void fail(string message);
    fail_count++;
    if (first_failure == "") first_failure = message;
    if (fail_count <= 40)
      $display("[%0t ps] ERROR: %s", $time, message);
    else if (fail_count == 41)
      $display("[%0t ps] ERROR: further errors not printed", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s: %s", $time, test_name, message);
  endfunction

  function automatic void debug(string message);
    if (verbose) $display("[%0t ps] %s", $time, message);
  endfunction

  // SplitMix64, so a seed gives the same run on every simulator
  function automatic longint rand64();
    longint z;
    seed_state = seed_state + 64'h9E3779B97F4A7C15;
    z = seed_state;
    z = (z ^ (z >>> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >>> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >>> 31);
  endfunction

  function automatic int rand_range(int low, int high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    if (span <= 1) return low;
    return low + int'((rand64() & 64'h7FFF_FFFF_FFFF_FFFF) % span);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ==========================================================================
  // Frame helpers
  // ==========================================================================

  function automatic bit [31:0] crc32(const ref bytes_t data, input int length);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit [7:0] crc8(longint word);
    bit [7:0] crc;
    bit       feedback;
    crc = 8'd0;
    for (int b = 63; b >= 8; b--) begin
      feedback = crc[7] ^ word[b];
      crc = crc << 1;
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic void append_fcs(ref bytes_t data);
    bit [31:0] fcs;
    fcs = crc32(data, data.size());
    for (int k = 0; k < 4; k++) data.push_back(fcs[8*k +: 8]);
  endfunction

  function automatic bit fcs_ok(const ref bytes_t data);
    bit [31:0] fcs;
    int n;
    n = data.size();
    if (n < 5) return 0;
    fcs = crc32(data, n - 4);
    return data[n-4] == fcs[7:0] && data[n-3] == fcs[15:8] &&
           data[n-2] == fcs[23:16] && data[n-1] == fcs[31:24];
  endfunction

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input longint value);
    for (int i = 5; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic void pad_random(ref bytes_t data, input int length);
    while (data.size() < length) data.push_back(rand64() & 8'hFF);
  endfunction

  // Ethernet, two tags and an ethertype: 22 bytes
  function automatic void put_tags(ref bytes_t data, input key_t key, input int priority_code,
                                   input int outer_tpid, input int ethertype);
    put48(data, 48'h02_00_5E_10_00_01);
    put48(data, key.mac);
    put16(data, outer_tpid);
    put16(data, (priority_code << 13) | (key.outer_vid & 12'hFFF));
    put16(data, 16'h8100);
    put16(data, (priority_code << 13) | (key.inner_vid & 12'hFFF));
    put16(data, ethertype);
  endfunction

  // PPPoE session frame of length bytes, DA through FCS
  function automatic bytes_t session_frame(key_t key, int length, int protocol);
    bytes_t data;
    put_tags(data, key, rand_range(0, 7), 16'h88A8, 16'h8864);
    data.push_back(8'h11);
    data.push_back(8'h00);
    put16(data, key.session_id);
    put16(data, length - 30 - 4 + 2);
    put16(data, protocol);
    pad_random(data, length - 4);
    append_fcs(data);
    return data;
  endfunction

  // Discovery frame (PADI 0x09, PADR 0x19 and so on) with tags up to length
  function automatic bytes_t discovery_frame(key_t key, int code, int length);
    bytes_t data;
    put_tags(data, key, 0, 16'h88A8, 16'h8863);
    data.push_back(8'h11);
    data.push_back(code[7:0]);
    put16(data, key.session_id);
    put16(data, length - 26 - 4);
    pad_random(data, length - 4);
    append_fcs(data);
    return data;
  endfunction

  // Frame with any ethertype behind the two tags
  function automatic bytes_t tagged_frame(key_t key, int ethertype, int length);
    bytes_t data;
    put_tags(data, key, 0, 16'h88A8, ethertype);
    pad_random(data, length - 4);
    append_fcs(data);
    return data;
  endfunction

  function automatic bytes_t random_payload(int length);
    bytes_t data;
    pad_random(data, length);
    return data;
  endfunction

  function automatic string hex_bytes(const ref bytes_t data, input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // First index where two frames differ, -1 when equal
  function automatic int first_difference(const ref bytes_t got, const ref bytes_t want);
    int n;
    n = got.size() < want.size() ? got.size() : want.size();
    for (int i = 0; i < n; i++) if (got[i] != want[i]) return i;
    if (got.size() != want.size()) return n;
    return -1;
  endfunction

  function automatic void plant(ref bytes_t data);
    if (plant_byte >= 0 && plant_byte < data.size()) data[plant_byte] = data[plant_byte] + 1;
  endfunction

  // a is older than b in the window of 128
  function automatic bit seq_older(int a, int b);
    int d;
    d = (b - a) & 255;
    return d >= 1 && d <= 127;
  endfunction

  // ==========================================================================
  // Pin model controls
  // ==========================================================================

  // PHY models
  tb_frame phy_queue [PORTS][$];
  real     phy_ppm   [PORTS];
  bit      phy_stop  [PORTS];
  bit      phy_busy  [PORTS];
  longint  phy_tx_frames [PORTS];
  longint  phy_tx_last_end [PORTS];

  // Forwarding device
  tb_frame fd_queue [PORTS][$];
  bit [7:0] fd_up_xoff         = 8'h00;
  bit [7:0] fd_ds_xoff_seen    = 8'h00;
  bit      fd_rx_aligned       = 0;
  bit      fd_peer_aligned     = 0;
  bit      fd_stop_clock       = 0;
  int      fd_corrupt_cw       = 0;
  int      fd_corrupt_after_words = 0;
  bit      fd_ref_active       = 0;
  int      fd_react_ns         = 500;
  real     fd_ppm              = 37.0;
  longint  fd_words_sent       = 0;
  longint  fd_frames_sent      = 0;
  longint  fd_link_up_time     = 0;
  longint  fd_rx_frames        = 0;
  longint  fd_xoff_violations  = 0;
  longint  fd_bad_crc_sent     = 0;
  longint  fd_bad_cw_sent      = 0;
  int      fd_sending_port     = -1;
  int      fd_trainings        = 0;
  bit      fd_expect_disturb   = 0;
  bit      fd_loopback         = 0;
  bytes_t  fd_loop_frames[$];
  longint  fd_training_seen    = 0;

  // Last stop of the engine's forwarded clock while the device was aligned
  longint  fd_clock_stops          = 0;
  longint  fd_stop_time            = 0;
  int      fd_stop_partial_bits    = 0;
  int      fd_stop_words_after_eof = 0;
  longint  fd_stop_last_word       = 0;
  bit      fd_stop_last_ok         = 1;

  // SRAM model contents, at the model's word addresses
  longint  sram_accesses       = 0;
  bit [35:0] sram_memory [32768];

  function automatic void sram_scramble();
    for (int i = 0; i < 32768; i++) sram_memory[i] = rand64() & 36'hF_FFFF_FFFF;
  endfunction

  // Board reset pin and interrupt pin as the bench sees them
  bit      board_reset_n = 0;
  logic    irq_pin;

  // Domain resets other than the board reset seen by the reset guard
  int      guarded_resets = 0;

  // Board skew of the link lanes, in whole bits towards the forwarding
  // device and in picoseconds towards the engine
  int      fd_in_skew_bits [16];
  int      fd_out_skew_ps  [16];
  bit      fd_ref_arm         = 0;

  // Host bus transactions, carried out in order by the SPI host model
  class spi_request;
    bit [7:0]    command;
    int          address;
    int          count;
    int unsigned data[$];
    bit          done;
  endclass

  spi_request spi_requests[$];
  longint     spi_transactions = 0;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  tb_frame  up_pending [PORTS][$];
  tb_expect up_expect  [PORTS][$];
  tb_expect punt_expect[PORTS][$];
  tb_frame  ds_pending [PORTS][$];
  tb_expect ds_expect  [PORTS][$];
  tb_expect inj_expect [PORTS][$];

  int  up_last_seq [PORTS];
  int  ds_last_seq [PORTS];
  bit  up_loss_ok  [PORTS];
  bit  ds_loss_ok  [PORTS];
  bit  link_loss_ok[PORTS];
  longint up_optional_until[PORTS];
  longint ds_optional_until[PORTS];
  bit  up_overflow_ok[PORTS];
  bit  ds_overflow_ok[PORTS];
  longint up_overflowed[PORTS];
  longint ds_overflowed[PORTS];
  bit  tx_loss_ok  [PORTS];
  bit  model_off   = 0;

  // Port-B holds seen by the probe, per target (bank, map, age)
  int  hold_max [3];
  int  hold_bubbles = 0;

  // Stages of the lookup pipeline, as the engine numbers them
  int  stage_map_read;
  int  stage_bank_read;
  int  stage_response;

  // Ticks of the decide stage, filled by the probe in decision order
  int  up_decide_now [$];
  int  up_decide_tag [$];
  int  ds_decide_now [$];
  int  ds_decide_tag [$];
  int  last_tick     = -1;

  // Bench-side counts
  int      next_id = 1;
  longint  up_sent      [PORTS];
  longint  up_good      [PORTS];
  longint  up_rx_errors [PORTS];
  longint  up_len_errors[PORTS];
  longint  up_decided   [PORTS];
  longint  up_forwarded [PORTS];
  longint  up_punted    [PORTS];
  longint  up_dropped   [PORTS];
  longint  up_received  [PORTS];
  longint  up_lost      [PORTS];
  longint  ds_sent      [PORTS];
  longint  ds_decided   [PORTS];
  longint  ds_forwarded [PORTS];
  longint  ds_received  [PORTS];
  longint  ds_lost      [PORTS];
  longint  inj_received [PORTS];
  longint  punts_read   [PORTS];
  longint  punts_skipped[PORTS];
  int      inj_waited   [PORTS];

  // Counter records preloaded behind the model's back, added to its values
  longint  count_offset_packets [2][int];
  longint  count_offset_bytes   [2][int];

  // Latency, last byte in to last byte out
  longint  latency_max   = 0;
  longint  latency_sum   = 0;
  longint  latency_count = 0;
  longint  latency_limit_ps = 0;
  longint  latency_over  = 0;

  // Gateway settings mirrored into the model
  longint  gateway_mac = 48'h02_CB_4E_47_00_01;

  // The model takes GW_MAC and OUTER_TPID when it decides a frame, and the
  // port when it starts the frame. On a port whose settings a test changes
  // under traffic, a frame is compared with the source MAC and outer TPID
  // it carries, and the test judges those against the values written.
  bit      rewrap_settings_open [PORTS];

  function automatic void scoreboard_clear();
    for (int p = 0; p < PORTS; p++) begin
      phy_queue[p].delete();
      fd_queue[p].delete();
      up_pending[p].delete();
      up_expect[p].delete();
      punt_expect[p].delete();
      ds_pending[p].delete();
      ds_expect[p].delete();
      inj_expect[p].delete();
      up_last_seq[p] = 255;
      ds_last_seq[p] = 255;
      up_loss_ok[p] = 0;
      ds_loss_ok[p] = 0;
      link_loss_ok[p] = 0;
      tx_loss_ok[p] = 0;
      rewrap_settings_open[p] = 0;
      up_overflow_ok[p] = 0;
      ds_overflow_ok[p] = 0;
      up_optional_until[p] = 0;
      ds_optional_until[p] = 0;
      up_overflowed[p] = 0;
      ds_overflowed[p] = 0;
      up_sent[p] = 0; up_good[p] = 0; up_rx_errors[p] = 0; up_len_errors[p] = 0;
      up_decided[p] = 0; up_forwarded[p] = 0; up_punted[p] = 0; up_dropped[p] = 0;
      up_received[p] = 0; up_lost[p] = 0;
      ds_sent[p] = 0; ds_decided[p] = 0; ds_forwarded[p] = 0; ds_received[p] = 0;
      ds_lost[p] = 0; inj_received[p] = 0; punts_read[p] = 0; punts_skipped[p] = 0;
      inj_waited[p] = 0;
    end
    up_decide_now.delete();
    up_decide_tag.delete();
    ds_decide_now.delete();
    ds_decide_tag.delete();
    count_offset_packets[0].delete();
    count_offset_packets[1].delete();
    count_offset_bytes[0].delete();
    count_offset_bytes[1].delete();
  endfunction

  // ==========================================================================
  // Upstream: PHY side
  // ==========================================================================

  // Called by the PHY model when the last byte of a frame is on the wire
  function automatic void sb_up_sent(tb_frame frame);
    int p;
    p = frame.port;
    up_sent[p]++;
    frame.t_in = now_ps();
    if (frame.cut) return;
    if (!frame.mac_ok) begin
      if (frame.data.size() < 64 || frame.data.size() > 1526) up_len_errors[p]++;
      else up_rx_errors[p]++;
      return;
    end
    up_good[p]++;
    if (frame.t_start < up_optional_until[p]) frame.optional = 1;
    up_pending[p].push_back(frame);
  endfunction

  // ==========================================================================
  // Upstream: decisions seen at the core output
  // ==========================================================================

  // Length field that a decision carries for this frame, as the model decides it
  function automatic bit length_matches(tb_frame frame, int decision_length, int action,
                                        int session);
    int length;
    length = frame.data.size();
    if (action == ACT_FORWARD && frame.session_known && frame.session != session) return 0;
    if (action == ACT_PUNT_SNAP) return decision_length == (length < snap_length ? length : snap_length);
    return decision_length == length;
  endfunction

  function automatic void sb_up_decision(int port, int seq, int action, int reason,
                                         int frame_class, int session, int vrf, int length,
                                         int now);
    tb_frame frame;
    int     model_action, model_reason, model_class, model_session, model_vrf;
    longint model_header;
    int     expected_seq;
    tb_expect expect_item;
    int     captured;
    int     drop_count;
    int     skip;
    int     shift;
    int     search;
    bit     has_optional;

    // Markers
    if (frame_class == CLS_MARKER) begin
      if (action != ACT_DROP || reason != RSN_RESET)
        fail($sformatf("port %0d marker seq %0d carries action %0d reason %0d", port, seq,
                       action, reason));
      drop_count = (seq - up_last_seq[port]) & 255;
      if (drop_count > 127) drop_count = 0;
      for (int i = 0; i < drop_count && up_pending[port].size() > 0; i++) begin
        frame = up_pending[port].pop_front();
        up_lost[port]++;
        if (!up_loss_ok[port])
          fail($sformatf("port %0d frame id %0d removed by marker seq %0d outside a core reset",
                         port, frame.id, seq));
      end
      up_last_seq[port] = seq;
      return;
    end

    // Sequence continuity
    expected_seq = (up_last_seq[port] + 1) & 255;
    if (seq != expected_seq && !up_loss_ok[port])
      fail($sformatf("port %0d decision seq %0d, expected %0d", port, seq, expected_seq));
    skip = (seq - expected_seq) & 255;
    up_last_seq[port] = seq;

    // Pair by sequence number while every waiting frame reached the engine,
    // otherwise with the oldest frame whose length fits
    frame = null;
    has_optional = 0;
    for (int i = 0; i <= skip && i < up_pending[port].size(); i++)
      if (up_pending[port][i].optional) has_optional = 1;
    if (!has_optional) begin
      for (int i = 0; i < skip && up_pending[port].size() > 0; i++) begin
        up_lost[port]++;
        void'(up_pending[port].pop_front());
      end
      // A frame dropped for a full buffer takes no number, so a length that
      // does not fit means the frames before the fitting one were dropped
      shift = -1;
      search = up_loss_ok[port] || up_overflow_ok[port] ? 256 : 64;
      for (int i = 0; i < up_pending[port].size() && i < search && shift < 0; i++)
        if (length_matches(up_pending[port][i], length, action, session)) shift = i;
      if (shift > 0) begin
        bit mandatory;
        mandatory = 0;
        for (int i = 0; i < shift; i++) if (!up_pending[port][i].optional) mandatory = 1;
        if (mandatory && !up_loss_ok[port] && !up_overflow_ok[port])
          fail($sformatf("port %0d decision seq %0d length %0d skips %0d frames from id %0d, which got no decision",
                         port, seq, length, shift, up_pending[port][0].id));
        for (int i = 0; i < shift; i++) begin
          up_lost[port]++;
          if (!up_pending[port][0].optional) up_overflowed[port]++;
          void'(up_pending[port].pop_front());
        end
      end
      if (up_pending[port].size() > 0) begin
        frame = up_pending[port].pop_front();
        if (shift < 0)
          fail($sformatf("port %0d decision seq %0d length %0d fits no waiting frame, the oldest is id %0d of %0d bytes",
                         port, seq, length, frame.id, frame.data.size()));
      end
    end else begin
      while (up_pending[port].size() > 0) begin
        if (length_matches(up_pending[port][0], length, action, session)) begin
          frame = up_pending[port].pop_front();
          break;
        end
        up_lost[port]++;
        if (!up_loss_ok[port] && !up_pending[port][0].optional)
          fail($sformatf("port %0d frame id %0d (%0d bytes) got no decision, next decision seq %0d length %0d",
                         port, up_pending[port][0].id, up_pending[port][0].data.size(), seq, length));
        void'(up_pending[port].pop_front());
      end
    end
    if (frame == null) begin
      fail($sformatf("port %0d decision seq %0d length %0d for no frame sent", port, seq, length));
      return;
    end
    frame.seq = seq;
    frame.decided_action = action;
    frame.decided_reason = reason;
    frame.decided_session = session;
    up_decided[port]++;
    if (model_off) return;

    // Model
    bng_frame_clear();
    foreach (frame.data[i]) bng_frame_push(frame.data[i]);
    model_action = bng_upstream(port, seq, now, model_reason, model_class, model_session,
                                model_vrf, model_header);

    if (action != model_action || reason != model_reason || frame_class != model_class ||
        session != model_session || vrf != model_vrf)
      fail($sformatf("port %0d seq %0d frame id %0d tick %0d: engine decided action %0d reason %0d class %0d session %0d vrf %0d, model action %0d reason %0d class %0d session %0d vrf %0d",
                     port, seq, frame.id, now, action, reason, frame_class, session, vrf,
                     model_action, model_reason, model_class, model_session, model_vrf));

    captured = frame.data.size();
    if (model_action == ACT_PUNT_SNAP && captured > snap_length) captured = snap_length;
    if (length != (model_action == ACT_PUNT_WHOLE || model_action == ACT_PUNT_SNAP ?
                   captured : frame.data.size()))
      fail($sformatf("port %0d seq %0d decision length %0d, expected %0d", port, seq, length,
                     model_action == ACT_PUNT_SNAP ? captured : frame.data.size()));

    case (model_action)
      ACT_FORWARD: begin
        expect_item = new;
        expect_item.data = frame.data;
        expect_item.header = model_header;
        expect_item.port = port;
        expect_item.t_in = frame.t_in;
        expect_item.id = frame.id;
        up_expect[port].push_back(expect_item);
        up_forwarded[port]++;
      end
      ACT_PUNT_WHOLE, ACT_PUNT_SNAP: begin
        expect_item = new;
        for (int i = 0; i < captured; i++) expect_item.data.push_back(frame.data[i]);
        expect_item.port = port;
        expect_item.reason = model_reason;
        expect_item.length = frame.data.size();
        expect_item.id = frame.id;
        punt_expect[port].push_back(expect_item);
        up_punted[port]++;
      end
      default: up_dropped[port]++;
    endcase
  endfunction

  // ==========================================================================
  // Upstream: frames at the forwarding device
  // ==========================================================================

  int snap_length = 128;

  function automatic void sb_link_frame(const ref bytes_t bytes, input longint t_out);
    longint   header;
    int       port;
    tb_expect want;
    bytes_t   data;
    bytes_t   expected;
    int       at;
    longint   latency;

    if (bytes.size() < 8) begin
      fail($sformatf("link frame of %0d bytes has no header", bytes.size()));
      return;
    end
    header = 0;
    for (int k = 0; k < 8; k++) header[8*k +: 8] = bytes[k];
    for (int k = 8; k < bytes.size(); k++) data.push_back(bytes[k]);
    if (header[63:60] != 4'h1) begin
      fail($sformatf("upstream link frame header type %0h (header %016h)", header[63:60], header));
      return;
    end
    port = int'(header[56:54]);
    up_received[port]++;
    fd_rx_frames++;

    while (up_expect[port].size() > 0) begin
      want = up_expect[port][0];
      expected = want.data;
      plant(expected);
      if (want.header == header && first_difference(data, expected) < 0) break;
      if (!link_loss_ok[port] && !want.optional) break;
      up_lost[port]++;
      void'(up_expect[port].pop_front());
    end
    if (up_expect[port].size() == 0) begin
      fail($sformatf("port %0d link frame not expected, header %016h, %0d bytes", port, header,
                     data.size()));
      return;
    end
    want = up_expect[port].pop_front();
    expected = want.data;
    plant(expected);
    if (want.header != header)
      fail($sformatf("port %0d frame id %0d link header %016h, model %016h", port, want.id,
                     header, want.header));
    at = first_difference(data, expected);
    if (at >= 0)
      fail($sformatf("port %0d frame id %0d link byte %0d is %s, model %s (%0d and %0d bytes)",
                     port, want.id, at, hex_bytes(data, at, 8), hex_bytes(expected, at, 8),
                     data.size(), expected.size()));
    latency = t_out - want.t_in;
    latency_sum += latency;
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency_limit_ps > 0 && latency > latency_limit_ps) begin
      latency_over++;
      fail($sformatf("port %0d frame id %0d latency %0.3f us over the bound", port, want.id,
                     real'(latency) / 1.0e6));
    end
  endfunction

  // ==========================================================================
  // Downstream: frames sent by the forwarding device
  // ==========================================================================

  function automatic void sb_ds_sent(tb_frame frame);
    int p;
    p = frame.port;
    frame.t_in = now_ps();
    ds_sent[p]++;
    if (frame.bad_crc && !fd_ref_active) fd_bad_crc_sent++;
    if (frame.bad_crc || frame.cut) return;
    if (fd_ref_active || frame.t_start < ds_optional_until[p]) frame.optional = 1;
    ds_pending[p].push_back(frame);
  endfunction

  // Frames that the model's link receiver delivers must reach the engine
  function automatic void sb_ref_poll();
    int     crc_ok;
    int     length;
    bytes_t bytes;
    int     port;
    bit     found;
    while (tb_link_ref_pop(crc_ok, length)) begin
      if (!crc_ok) fd_bad_crc_sent++;
      if (!crc_ok || length < 8) continue;
      bytes.delete();
      for (int i = 0; i < length; i++) bytes.push_back(tb_link_ref_byte(i));
      port = int'({bytes[7][3:1]});
      found = 0;
      foreach (ds_pending[port][i]) begin
        if (!found && ds_pending[port][i].optional && ds_pending[port][i].data.size() == length - 8) begin
          bit same;
          same = 1;
          for (int k = 0; k < length - 8 && same; k++)
            if (ds_pending[port][i].data[k] != bytes[8 + k]) same = 0;
          if (same) begin
            ds_pending[port][i].optional = 0;
            found = 1;
          end
        end
      end
      if (!found) fail($sformatf("model link receiver delivered a port %0d frame the bench did not send", port));
    end
  endfunction

  function automatic void sb_ds_decision(int port, int seq, int marker, int forward,
                                         int reason, longint key_mac, int key_session_id,
                                         int key_outer, int key_inner, int ipv6,
                                         int priority_code, int payload_length, int now);
    tb_frame  frame;
    int       expected_seq;
    int       model_forward, model_reason;
    tb_expect expect_item;
    int       n;
    int       drop_count;
    int       skip;
    int       shift;
    int       search;
    bit       has_optional;

    if (marker) begin
      if (forward || reason != RSN_RESET)
        fail($sformatf("port %0d downstream marker seq %0d carries forward %0d reason %0d",
                       port, seq, forward, reason));
      drop_count = (seq - ds_last_seq[port]) & 255;
      if (drop_count > 127) drop_count = 0;
      for (int i = 0; i < drop_count && ds_pending[port].size() > 0; i++) begin
        frame = ds_pending[port].pop_front();
        ds_lost[port]++;
        if (!ds_loss_ok[port])
          fail($sformatf("port %0d downstream frame id %0d removed by marker seq %0d outside a core reset",
                         port, frame.id, seq));
      end
      ds_last_seq[port] = seq;
      return;
    end

    expected_seq = (ds_last_seq[port] + 1) & 255;
    if (seq != expected_seq && !ds_loss_ok[port])
      fail($sformatf("port %0d downstream decision seq %0d, expected %0d", port, seq,
                     expected_seq));
    skip = (seq - expected_seq) & 255;
    ds_last_seq[port] = seq;

    frame = null;
    has_optional = 0;
    for (int i = 0; i <= skip && i < ds_pending[port].size(); i++)
      if (ds_pending[port][i].optional) has_optional = 1;
    if (!has_optional) begin
      for (int i = 0; i < skip && ds_pending[port].size() > 0; i++) begin
        ds_lost[port]++;
        void'(ds_pending[port].pop_front());
      end
      // Where frames may be dropped, the header fields that the decision
      // carries pick the frame too, because payload lengths repeat
      shift = -1;
      search = ds_loss_ok[port] || ds_overflow_ok[port] ? 256 : 64;
      for (int i = 0; i < ds_pending[port].size() && i < search && shift < 0; i++)
        if (ds_pending[port][i].data.size() == payload_length &&
            (!(ds_loss_ok[port] || ds_overflow_ok[port]) ||
             (ds_pending[port][i].ipv6 == ipv6 && ds_pending[port][i].priority_code == priority_code)))
          shift = i;
      if (shift > 0) begin
        bit mandatory;
        mandatory = 0;
        for (int i = 0; i < shift; i++) if (!ds_pending[port][i].optional) mandatory = 1;
        if (mandatory && !ds_loss_ok[port] && !ds_overflow_ok[port])
          fail($sformatf("port %0d downstream decision seq %0d length %0d skips %0d frames from id %0d, which got no decision",
                         port, seq, payload_length, shift, ds_pending[port][0].id));
        for (int i = 0; i < shift; i++) begin
          ds_lost[port]++;
          if (!ds_pending[port][0].optional) ds_overflowed[port]++;
          void'(ds_pending[port].pop_front());
        end
      end
      if (ds_pending[port].size() > 0) begin
        frame = ds_pending[port].pop_front();
        if (shift < 0)
          fail($sformatf("port %0d downstream decision seq %0d length %0d fits no waiting frame, the oldest is id %0d of %0d bytes",
                         port, seq, payload_length, frame.id, frame.data.size()));
      end
    end else begin
      while (ds_pending[port].size() > 0) begin
        if (ds_pending[port][0].data.size() == payload_length) begin
          frame = ds_pending[port].pop_front();
          break;
        end
        ds_lost[port]++;
        if (!ds_loss_ok[port] && !ds_pending[port][0].optional)
          fail($sformatf("port %0d downstream frame id %0d (%0d bytes) got no decision",
                         port, ds_pending[port][0].id, ds_pending[port][0].data.size()));
        void'(ds_pending[port].pop_front());
      end
    end
    if (frame == null) begin
      fail($sformatf("port %0d downstream decision seq %0d length %0d for no frame sent", port,
                     seq, payload_length));
      return;
    end
    frame.seq = seq;
    frame.decided_action = forward;
    frame.decided_reason = reason;
    frame.decided_mac = forward ? key_mac : -1;
    ds_decided[port]++;
    if (model_off) return;

    if (ipv6 != frame.ipv6 || priority_code != frame.priority_code)
      fail($sformatf("port %0d downstream seq %0d carries ipv6 %0d priority %0d, header had %0d %0d",
                     port, seq, ipv6, priority_code, frame.ipv6, frame.priority_code));

    bng_frame_clear();
    foreach (frame.data[i]) bng_frame_push(frame.data[i]);
    model_forward = bng_downstream(port, frame.session, frame.ipv6, frame.priority_code, now,
                                   model_reason);
    if (forward != model_forward || reason != model_reason)
      fail($sformatf("port %0d downstream seq %0d frame id %0d session %0d tick %0d: engine forward %0d reason %0d, model forward %0d reason %0d",
                     port, seq, frame.id, frame.session, now, forward, reason, model_forward,
                     model_reason));
    if (!model_forward) return;

    expect_item = new;
    n = bng_output_length();
    for (int i = 0; i < n; i++) expect_item.data.push_back(bng_output_byte(i));
    expect_item.port = port;
    expect_item.t_in = frame.t_in;
    expect_item.id = frame.id;
    ds_expect[port].push_back(expect_item);
    ds_forwarded[port]++;

    // Key fields carried by the decision
    if (forward) begin
      longint mac;
      mac = 0;
      for (int i = 0; i < 6; i++) mac = (mac << 8) | expect_item.data[i];
      if (mac != key_mac || key_outer != ((expect_item.data[14] << 8 | expect_item.data[15]) & 12'hFFF) ||
          key_inner != ((expect_item.data[18] << 8 | expect_item.data[19]) & 12'hFFF) ||
          key_session_id != (expect_item.data[24] << 8 | expect_item.data[25]))
        fail($sformatf("port %0d downstream seq %0d decision key differs from the model", port,
                       seq));
    end
  endfunction

  // ==========================================================================
  // Downstream: frames at the PHY
  // ==========================================================================

  // Source MAC and outer TPID of a re-wrapped frame taken from the frame
  // sent, with the FCS made again
  function automatic void rewrap_settings_take(ref bytes_t expected, const ref bytes_t data);
    if (expected.size() != data.size() || expected.size() < 64) return;
    for (int i = 6; i < 14; i++) expected[i] = data[i];
    expected = expected[0:expected.size() - 5];
    append_fcs(expected);
  endfunction

  function automatic void sb_tx_frame(int port, const ref bytes_t data);
    tb_expect want;
    bytes_t   expected;
    int       at;

    if (ds_expect[port].size() > 0) begin
      expected = ds_expect[port][0].data;
      if (rewrap_settings_open[port]) rewrap_settings_take(expected, data);
      plant(expected);
      if (first_difference(data, expected) < 0) begin
        void'(ds_expect[port].pop_front());
        ds_received[port]++;
        if (inj_expect[port].size() > 0) inj_waited[port]++;
        if (inj_waited[port] > 1)
          fail($sformatf("port %0d sent %0d frames from its buffer while an injected frame waited",
                         port, inj_waited[port]));
        return;
      end
    end
    if (inj_expect[port].size() > 0) begin
      expected = inj_expect[port][0].data;
      if (first_difference(data, expected) < 0) begin
        void'(inj_expect[port].pop_front());
        inj_received[port]++;
        inj_waited[port] = 0;
        return;
      end
    end
    if (ds_expect[port].size() == 0 && inj_expect[port].size() == 0) begin
      fail($sformatf("port %0d sent a frame that was not expected (%0d bytes, %s...)", port,
                     data.size(), hex_bytes(data, 0, 16)));
      return;
    end
    want = ds_expect[port].size() > 0 ? ds_expect[port][0] : inj_expect[port][0];
    expected = want.data;
    if (ds_expect[port].size() > 0 && rewrap_settings_open[port]) rewrap_settings_take(expected, data);
    plant(expected);
    at = first_difference(data, expected);
    fail($sformatf("port %0d frame id %0d byte %0d is %s, expected %s (%0d and %0d bytes)", port,
                   want.id, at, hex_bytes(data, at, 8), hex_bytes(expected, at, 8), data.size(),
                   expected.size()));
    if (ds_expect[port].size() > 0) void'(ds_expect[port].pop_front());
    else void'(inj_expect[port].pop_front());
  endfunction

  // ==========================================================================
  // Punts read by the host
  // ==========================================================================

  function automatic void sb_punt(int port, int reason, int original, const ref bytes_t data);
    tb_expect want;
    bytes_t   expected;
    int       at;

    while (punt_expect[port].size() > 0) begin
      want = punt_expect[port][0];
      expected = want.data;
      plant(expected);
      if (want.length == original && want.reason == reason &&
          first_difference(data, expected) < 0) break;
      punts_skipped[port]++;
      void'(punt_expect[port].pop_front());
    end
    if (punt_expect[port].size() == 0) begin
      fail($sformatf("port %0d punt of %0d bytes (original %0d, reason %0d) matches no punt decision",
                     port, data.size(), original, reason));
      return;
    end
    void'(punt_expect[port].pop_front());
    punts_read[port]++;
  endfunction

  // ==========================================================================
  // Summary of what is still outstanding
  // ==========================================================================

  function automatic int outstanding(bit report);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      int mandatory_up, mandatory_ds, phy_waiting, fd_waiting;
      phy_waiting = phy_queue[p].size() + (phy_busy[p] ? 1 : 0);
      fd_waiting = fd_queue[p].size() + (fd_sending_port == p ? 1 : 0);
      mandatory_up = 0;
      foreach (up_pending[p][i]) if (!up_pending[p][i].optional) mandatory_up++;
      mandatory_ds = 0;
      foreach (ds_pending[p][i]) if (!ds_pending[p][i].optional) mandatory_ds++;
      total += mandatory_up + up_expect[p].size() + mandatory_ds + ds_expect[p].size() +
               inj_expect[p].size() + phy_waiting + fd_waiting;
      if (report && (mandatory_up + up_expect[p].size() + mandatory_ds + ds_expect[p].size() +
                     inj_expect[p].size() + phy_waiting + fd_waiting) > 0) begin
        fail($sformatf("port %0d left waiting: %0d frames without decision, %0d not on the link, %0d downstream without decision, %0d not sent on the port, %0d injected not sent, %0d and %0d not yet sent by the bench",
                       p, mandatory_up, up_expect[p].size(), mandatory_ds, ds_expect[p].size(),
                       inj_expect[p].size(), phy_waiting, fd_waiting));

        // Oldest of each kind, for the record
        foreach (up_pending[p][i])
          if (!up_pending[p][i].optional) begin
            note($sformatf("port %0d frame id %0d of %0d bytes, in at %0.3f us, has no decision", p,
                           up_pending[p][i].id, up_pending[p][i].data.size(),
                           real'(up_pending[p][i].t_in) / 1.0e6));
            break;
          end
        if (up_expect[p].size() > 0)
          note($sformatf("port %0d frame id %0d of %0d bytes, in at %0.3f us, decided and not on the link",
                         p, up_expect[p][0].id, up_expect[p][0].length,
                         real'(up_expect[p][0].t_in) / 1.0e6));
      end
    end
    return total;
  endfunction

endpackage
