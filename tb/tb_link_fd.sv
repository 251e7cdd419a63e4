// ============================================================================
// tb_link_fd.sv : forwarding device at the LVDS link pins
// ============================================================================

`timescale 1ps / 1ps

module tb_link_fd #(
  // Longest reaction to a downstream XOFF bit, the flow-control budget's
  // assumed figure. The device waits fd_react_ns, which tests may shorten.
  parameter int REACTION_NS = 500
) (
  input  logic        tx_clk,
  input  logic [15:0] tx_data,
  output logic        rx_clk,
  output logic [15:0] rx_data
);

  import tb_pkg::*;

  // Time the engine may take to stop starting frames for a port after the
  // control word that sets its XOFF bit leaves here (bench figure)
  localparam longint XOFF_ALLOWANCE_PS = 2_000_000;

  function automatic bit [3:0] reverse4(bit [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic bit [3:0] train_nibble(bit b_word, int lane);
    longint word;
    word = b_word ? TRAIN_B : TRAIN_A;
    return word[4*lane +: 4];
  endfunction

  function automatic longint control_word(int cw_type, bit sof, bit eof, int eof_bytes,
                                          bit [31:0] crc, bit [7:0] xoff, bit aligned,
                                          int burst_len);
    longint word;
    word = 0;
    word[63:62] = cw_type[1:0];
    word[61]    = sof;
    word[60]    = eof;
    word[59:57] = eof_bytes[2:0];
    word[56:25] = crc;
    word[24:17] = xoff;
    word[16]    = aligned;
    word[15:10] = burst_len[5:0];
    word[7:0]   = crc8(word);
    return word;
  endfunction

  // ==========================================================================
  // Receive: sampling
  // ==========================================================================

  // The engine sends data edge aligned with its forwarded clock, so every
  // lane is sampled half a unit interval after each clock edge, all lanes at
  // once. Every edge is sampled, a short pulse included, as the capture
  // flops of a device would take it. Skew between lanes is applied in whole
  // bits behind the sampling (fd_in_skew_bits), which exercises the deskew
  // of this receiver without an event per lane.
  longint last_edge;
  longint ui_ps;
  bit [15:0] lane_history [8];

  initial begin
    last_edge = 0;
    ui_ps = 1667;
    for (int i = 0; i < 8; i++) lane_history[i] = 0;
  end

  task automatic sample_lanes(longint delay);
    logic [15:0] sampled;
    #(delay);
    sampled = tx_data;
    for (int i = 7; i > 0; i--) lane_history[i] = lane_history[i - 1];
    lane_history[0] = sampled;
    for (int l = 0; l < 16; l++) lane_bit(l, lane_history[fd_in_skew_bits[l] & 7][l]);
  endtask

  always @(tx_clk) begin
    if (last_edge != 0 && now_ps() - last_edge > 1000 && now_ps() - last_edge < 2500)
      ui_ps = now_ps() - last_edge;
    last_edge = now_ps();
    fork
      sample_lanes(ui_ps / 2);
    join_none
  end

  // Receiver state for debugging (+FD_DEBUG)
  initial if ($test$plusargs("FD_DEBUG")) forever begin
    #(20_000_000);
    $display("[%0t ps] link receiver state %0d aligned %0b peer %0b, lane 0 bits %016h lane 15 bits %016h, phases %016b markers %016b",
             $time, rx_state, fd_rx_aligned, fd_peer_aligned, history[0], history[15],
             {phase_ok[15], phase_ok[14], phase_ok[13], phase_ok[12], phase_ok[11], phase_ok[10],
              phase_ok[9], phase_ok[8], phase_ok[7], phase_ok[6], phase_ok[5], phase_ok[4],
              phase_ok[3], phase_ok[2], phase_ok[1], phase_ok[0]},
             {marker_ok[15], marker_ok[14], marker_ok[13], marker_ok[12], marker_ok[11], marker_ok[10],
              marker_ok[9], marker_ok[8], marker_ok[7], marker_ok[6], marker_ok[5], marker_ok[4],
              marker_ok[3], marker_ok[2], marker_ok[1], marker_ok[0]});
  end

  // ==========================================================================
  // Receive: lane alignment
  // ==========================================================================

  typedef enum int { RX_DOWN, RX_SEARCH, RX_CONFIRM, RX_ALIGNED } rx_state_t;

  rx_state_t rx_state;
  bit [63:0] history    [16];
  longint    bit_count  [16];
  bit        phase_ok   [16];
  int        nibble_phase [16];
  bit [11:0] recent     [16];
  bit        marker_ok  [16];
  longint    marker_time[16];
  bit [3:0]  nibbles    [16][$];
  int        confirm_index;
  int        confirm_blocks;

  task automatic rx_restart(rx_state_t next_state);
    for (int l = 0; l < 16; l++) begin
      phase_ok[l] = 0;
      marker_ok[l] = 0;
      nibbles[l].delete();
      recent[l] = 0;
    end
    if (rx_state == RX_ALIGNED) drop_frame_in_progress("receiver left alignment");
    rx_state = next_state;
    fd_rx_aligned = 0;
    fd_peer_aligned = 0;
  endtask

  task automatic lane_bit(int lane, logic value);
    bit [31:0] alternate_ab;
    bit [31:0] alternate_ba;
    bit [3:0]  a;
    bit [3:0]  b;
    bit [3:0]  nibble;

    if (rx_state == RX_DOWN) rx_restart(RX_SEARCH);
    history[lane] = {history[lane][62:0], value === 1'b1};
    bit_count[lane]++;
    a = train_nibble(0, lane);
    b = train_nibble(1, lane);

    // Bit phase: the lane's two training nibbles alternate for eight words
    if (!phase_ok[lane]) begin
      alternate_ab = {4{reverse4(a), reverse4(b)}};
      alternate_ba = {4{reverse4(b), reverse4(a)}};
      if (history[lane][31:0] == alternate_ab || history[lane][31:0] == alternate_ba) begin
        phase_ok[lane] = 1;
        nibble_phase[lane] = int'(bit_count[lane] % 4);
        recent[lane] = {reverse4(history[lane][11:8]), reverse4(history[lane][7:4]),
                        reverse4(history[lane][3:0])};
      end
      return;
    end
    if (int'(bit_count[lane] % 4) != nibble_phase[lane]) return;

    nibble = reverse4(history[lane][3:0]);
    recent[lane] = {recent[lane][7:0], nibble};
    if (!marker_ok[lane]) begin
      if (recent[lane] == {a, b, b}) begin
        marker_ok[lane] = 1;
        marker_time[lane] = now_ps();
        nibbles[lane].delete();
        check_markers();
      end
      return;
    end
    nibbles[lane].push_back(nibble);
    assemble();
  endtask

  task automatic check_markers();
    longint first;
    longint last;
    for (int l = 0; l < 16; l++) if (!marker_ok[l]) return;
    first = marker_time[0];
    last = marker_time[0];
    for (int l = 1; l < 16; l++) begin
      if (marker_time[l] < first) first = marker_time[l];
      if (marker_time[l] > last) last = marker_time[l];
    end
    if (last - first > 8 * 4 * ui_ps) begin
      rx_restart(RX_SEARCH);
      return;
    end
    rx_state = RX_CONFIRM;
    confirm_index = 15;
    confirm_blocks = 0;
  endtask

  task automatic assemble();
    longint word;
    for (int l = 0; l < 16; l++) if (nibbles[l].size() == 0) return;
    word = 0;
    for (int l = 0; l < 16; l++) word[4*l +: 4] = nibbles[l].pop_front();
    if (rx_state == RX_CONFIRM) confirm_word(word);
    else if (rx_state == RX_ALIGNED) receive_word(word);
  endtask

  function automatic bit training_word_ok(int index, longint word);
    if (index == 14) return word == TRAIN_B;
    return word == ((index % 2) == 0 ? TRAIN_A : TRAIN_B);
  endfunction

  function automatic bit block_idle_ok(longint word);
    return crc8(word) == word[7:0] && word[63:62] == 2'd0 && word[15:10] == 6'd0 &&
           word[24:17] == 8'hFF && word[61:57] == 5'd0 && word[9:8] == 2'd0;
  endfunction

  // Two whole training blocks with a good IDLE word end the alignment
  task automatic confirm_word(longint word);
    if (confirm_index == 15) begin
      if (!block_idle_ok(word)) begin
        rx_restart(RX_SEARCH);
        return;
      end
      fd_peer_aligned = word[16];
      if (confirm_blocks == 2) begin
        rx_state = RX_ALIGNED;
        fd_rx_aligned = 1;
        rx_position = P_CONTROL;
        frame_open = 0;
        hunting = 0;
        fd_trainings++;
        debug("forwarding device receiver aligned");
      end
      confirm_index = 0;
      return;
    end
    if (!training_word_ok(confirm_index, word)) begin
      rx_restart(RX_SEARCH);
      return;
    end
    confirm_index++;
    if (confirm_index == 15) confirm_blocks++;
  endtask

  // ==========================================================================
  // Receive: control words, bursts and frames
  // ==========================================================================

  typedef enum int { P_CONTROL, P_DATA, P_TRAINING, P_HUNT_SKIP, P_HUNT_CONFIRM } position_t;

  position_t rx_position;
  int        rx_remaining;
  int        training_index;
  bit        frame_open;
  bit        keep_burst;
  longint    frame_words[$];
  longint    frame_last_time;
  longint    frame_start_time;
  int        hunt_words;
  bit        hunting;
  longint    xoff_since [8];
  bit [7:0]  xoff_sent;
  longint    cw_errors;
  longint    last_word;
  longint    previous_word;
  bit        last_at_control;
  int        words_since_eof;

  initial begin
    rx_state = RX_DOWN;
    rx_position = P_CONTROL;
    frame_open = 0;
    hunting = 0;
    cw_errors = 0;
    xoff_sent = 0;
    last_word = 0;
    previous_word = 0;
    last_at_control = 0;
    words_since_eof = 0;
    for (int p = 0; p < 8; p++) xoff_since[p] = 0;
  end

  task automatic protocol_error(string message);
    if (fd_expect_disturb) debug({"link: ", message});
    else fail({"link from the engine: ", message});
  endtask

  task automatic drop_frame_in_progress(string why);
    if (frame_open) protocol_error({"frame in progress dropped, ", why});
    frame_open = 0;
    frame_words.delete();
  endtask

  function automatic bit control_acceptable(longint word);
    return crc8(word) == word[7:0] && word[15:10] <= 6'd32;
  endfunction

  task automatic receive_word(longint word);
    previous_word = last_word;
    last_word = word;
    last_at_control = rx_position == P_CONTROL && !hunting;
    words_since_eof++;
    case (rx_position)
      P_DATA: begin
        if (keep_burst) begin
          frame_words.push_back(word);
          frame_last_time = now_ps();
        end
        rx_remaining--;
        if (rx_remaining == 0) rx_position = P_CONTROL;
      end

      P_TRAINING: begin
        if (training_index == 15) begin
          rx_position = P_CONTROL;
          if (!block_idle_ok(word)) protocol_error("training block without its IDLE word");
          else begin
            fd_peer_aligned = word[16];
            set_ds_xoff(word[24:17]);
          end
        end else begin
          if (!training_word_ok(training_index, word))
            protocol_error($sformatf("training block word %0d is %016h", training_index, word));
          training_index++;
        end
      end

      P_HUNT_SKIP: begin
        hunt_count();
        rx_remaining--;
        if (rx_remaining == 0) rx_position = P_HUNT_CONFIRM;
      end

      P_HUNT_CONFIRM: begin
        hunt_count();
        if (word == TRAIN_A) begin
          hunting = 0;
          rx_position = P_TRAINING;
          training_index = 1;
        end else if (word == TRAIN_B) begin
          hunting = 0;
          rx_position = P_CONTROL;
        end else if (control_acceptable(word)) begin
          hunting = 0;
          take_control(word, 1);
        end else begin
          rx_position = P_CONTROL;
        end
      end

      default: begin
        if (hunting) begin
          hunt_count();
          if (word == TRAIN_A) begin
            hunting = 0;
            rx_position = P_TRAINING;
            training_index = 1;
          end else if (word == TRAIN_B) begin
            hunting = 0;
            rx_position = P_CONTROL;
          end else if (control_acceptable(word)) begin
            rx_remaining = int'(word[15:10]);
            rx_position = rx_remaining == 0 ? P_HUNT_CONFIRM : P_HUNT_SKIP;
          end
          return;
        end

        if (word == TRAIN_A) begin
          fd_training_seen++;
          drop_frame_in_progress("peer started training");
          rx_position = P_TRAINING;
          training_index = 1;
        end else if (word == TRAIN_B) begin
          // Met after a hunt, inside a block: followed word by word
          fd_training_seen++;
          drop_frame_in_progress("peer is training");
        end else if (!control_acceptable(word) || word[63:62] == 2'd2 || word[63:62] == 2'd3 ||
                     (word[63:62] == 2'd1 && word[15:10] == 6'd0) ||
                     (word[63:62] == 2'd0 && word[15:10] != 6'd0)) begin
          cw_errors++;
          protocol_error($sformatf("bad control word %016h after %016h", word, previous_word));
          frame_open = 0;
          frame_words.delete();
          hunting = 1;
          hunt_words = 0;
        end else begin
          take_control(word, 0);
        end
      end
    endcase
  endtask

  task automatic hunt_count();
    hunt_words++;
    if (hunt_words > 4096) begin
      protocol_error("no control word found within 4,096 words");
      rx_restart(RX_SEARCH);
    end
  endtask

  task automatic take_control(longint word, bit after_hunt);
    int     eof_bytes;
    int     length;
    bytes_t bytes;
    bit [31:0] crc;

    if (word[9:8] != 2'd0) protocol_error($sformatf("control word reserved bits set, %016h", word));

    // Close the frame in progress
    if (word[60]) words_since_eof = 0;
    if (word[60] && !after_hunt) begin
      if (!frame_open) protocol_error($sformatf("eof without a frame, %016h", word));
      else begin
        eof_bytes = int'(word[59:57]);
        length = (frame_words.size() - 1) * 8 + (eof_bytes == 0 ? 8 : eof_bytes);
        for (int k = 0; k < length; k++) bytes.push_back(frame_words[k / 8][8 * (k % 8) +: 8]);
        crc = crc32(bytes, length);
        if (crc != word[56:25])
          protocol_error($sformatf("frame CRC-32 %08h, control word carries %08h (%0d bytes)",
                                   crc, word[56:25], length));
        else
          deliver(bytes);
        frame_open = 0;
        frame_words.delete();
      end
    end

    // Status
    fd_peer_aligned = word[16];
    set_ds_xoff(word[24:17]);

    // Burst
    if (word[15:10] == 6'd0) begin
      rx_position = P_CONTROL;
      if (word[61]) protocol_error("sof on a control word without a burst");
      return;
    end
    if (word[61]) begin
      if (frame_open) drop_frame_in_progress("sof while a frame is open");
      frame_open = 1;
      frame_start_time = now_ps();
      frame_words.delete();
    end else if (!frame_open && !after_hunt) begin
      protocol_error("burst without sof and no frame open");
    end
    keep_burst = frame_open;
    rx_remaining = int'(word[15:10]);
    rx_position = P_DATA;
  endtask

  task automatic deliver(const ref bytes_t bytes);
    longint header;
    int     port;
    if (fd_loopback) begin
      fd_loop_frames.push_back(bytes);
      return;
    end
    if (bytes.size() >= 8) begin
      header = 0;
      for (int k = 0; k < 8; k++) header[8*k +: 8] = bytes[k];
      port = int'(header[56:54]);
      if (header[9:0] != 10'd0)
        fail($sformatf("upstream header reserved bits set, %016h", header));
      if (int'(header[28:18]) != bytes.size() - 8)
        fail($sformatf("upstream header length %0d for %0d bytes", int'(header[28:18]),
                       bytes.size() - 8));
      if (xoff_since[port] != 0 && frame_start_time - xoff_since[port] > XOFF_ALLOWANCE_PS)
        fail($sformatf("port %0d upstream frame started %0d ns after its XOFF", port,
                       (frame_start_time - xoff_since[port]) / 1000));
    end
    sb_link_frame(bytes, frame_last_time);
  endtask

  // ==========================================================================
  // Downstream XOFF, seen after the reaction time of the device
  // ==========================================================================

  bit [7:0] xoff_effective;
  bit [7:0] xoff_latest;
  longint   xoff_seen_at [8];

  initial begin
    int react_ns;
    xoff_effective = 8'hFF;
    xoff_latest = 8'hFF;
    for (int p = 0; p < 8; p++) xoff_seen_at[p] = 0;
    if ($value$plusargs("FD_REACT_NS=%d", react_ns)) fd_react_ns = react_ns;
  end

  task automatic set_ds_xoff(bit [7:0] value);
    if (value == xoff_latest) return;
    for (int p = 0; p < 8; p++)
      if (value[p] && !xoff_latest[p]) xoff_seen_at[p] = now_ps();
    xoff_latest = value;
    fd_ds_xoff_seen = value;
    fork
      begin
        automatic bit [7:0] taken = value;
        #(longint'(fd_react_ns) * 1000);
        xoff_effective = taken;
      end
    join_none
  endtask

  // ==========================================================================
  // Receive: loss of the forwarded clock
  // ==========================================================================

  // The bits taken on the last edges are still in the skew stages, and are
  // passed on so that the last word is checked like every other. The engine
  // must stop its clock and lanes low at a word boundary, after the link
  // frame it was sending (specification section 15.3), which leaves no part
  // of a word behind. A board reset may stop them anywhere.
  bit plant_stop_level;

  initial plant_stop_level = $test$plusargs("PLANT_LINK=stop_level");

  task automatic clock_stopped();
    int       skew;
    int       partial;
    bit       level;

    for (int step = 1; step < 8; step++)
      for (int l = 0; l < 16; l++) begin
        skew = fd_in_skew_bits[l] & 7;
        if (skew >= step && rx_state == RX_ALIGNED) lane_bit(l, lane_history[skew - step][l]);
      end
    for (int i = 0; i < 8; i++) lane_history[i] = 0;
    if (rx_state != RX_ALIGNED) return;

    partial = 0;
    for (int l = 0; l < 16 && partial == 0; l++)
      partial = int'((bit_count[l] + 64'd4 - longint'(nibble_phase[l])) % 4);
    fd_clock_stops++;
    fd_stop_time = last_edge;
    fd_stop_partial_bits = partial;
    fd_stop_words_after_eof = words_since_eof;
    fd_stop_last_word = last_word;
    fd_stop_last_ok = !last_at_control || control_acceptable(last_word);
    if (partial != 0)
      protocol_error($sformatf("lanes and forwarded clock stopped %0d bits into a link word, after %016h",
                               partial, last_word));
    level = plant_stop_level;
    if (tx_clk !== level || tx_data !== {16{level}})
      protocol_error($sformatf("forwarded clock %b and lanes %04h after the clock stopped, both held %0d expected",
                               tx_clk, tx_data, level));
  endtask

  initial forever begin
    #(20_000);
    if (rx_state != RX_DOWN && last_edge != 0 && now_ps() - last_edge > 20_000) begin
      debug("forwarding device lost the engine's clock");
      if (rx_state == RX_ALIGNED && board_reset_n) clock_stopped();
      rx_restart(RX_DOWN);
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic        clk_raw;
  logic [15:0] lane_raw;

  assign rx_clk = clk_raw;

  // Each lane replays its edges from a queue of due times. A skew longer
  // than one unit interval given as an intra-assignment delay loses edges in
  // the Verilator build, while Icarus keeps them.
  for (genvar l = 0; l < 16; l++) begin : g_out
    logic   pending_value [$];
    longint pending_due   [$];
    event   pushed;

    always @(lane_raw[l]) begin
      pending_value.push_back(lane_raw[l]);
      pending_due.push_back(now_ps() + longint'(fd_out_skew_ps[l]));
      -> pushed;
    end

    initial forever begin
      if (pending_due.size() == 0) @(pushed);
      if (pending_due[0] > now_ps()) #(pending_due[0] - now_ps());
      rx_data[l] <= pending_value.pop_front();
      void'(pending_due.pop_front());
    end
  end

  // Lanes that carry noise in place of their bits, so that they show no eye
  bit [15:0] noise_lanes = '0;
  bit [63:0] noise_state = 64'h0123_4567_89AB_CDEF;

  longint   half_residue_fs;
  int       block_index;
  longint   tx_words[$];
  tb_frame  tx_frame;
  int       burst_left;
  bit       close_pending;
  tb_frame  close_frame;
  bit [31:0] close_crc;
  int       close_bytes;
  int       next_port;

  function automatic int next_half();
    longint half_fs;
    longint step_ps;
    half_fs = longint'(1.0e9 / 600.0 / (1.0 + fd_ppm * 1.0e-6));
    half_residue_fs += half_fs;
    step_ps = half_residue_fs / 1000;
    half_residue_fs -= step_ps * 1000;
    return int'(step_ps);
  endfunction

  function automatic bit [7:0] sent_xoff();
    return fd_up_xoff;
  endfunction

  task automatic start_frame(output longint word);
    bytes_t  bytes;
    longint  header;
    int      count;
    tb_frame frame;

    frame = null;
    for (int i = 0; i < 8; i++) begin
      int p;
      p = (next_port + i) % 8;
      if (fd_queue[p].size() > 0 && !xoff_effective[p]) begin
        frame = fd_queue[p].pop_front();
        next_port = (p + 1) % 8;
        break;
      end
    end

    // A frame may start only within the reaction time of the XOFF bit that
    // the device has seen for its port. A test that lengthens fd_react_ns
    // beyond REACTION_NS fails here.
    if (frame != null && xoff_latest[frame.port] &&
        now_ps() - xoff_seen_at[frame.port] > longint'(REACTION_NS) * 1000) begin
      fail($sformatf("forwarding device started a port %0d frame %0d ns after it saw the port's XOFF, its reaction time is %0d ns",
                     frame.port, (now_ps() - xoff_seen_at[frame.port]) / 1000, REACTION_NS));
    end
    if (frame == null) begin
      word = control_word(0, 0, close_pending, close_bytes % 8, close_crc, sent_xoff(),
                          fd_rx_aligned, 0);
      finish_close();
      return;
    end

    header = 0;
    header[63:60] = 4'h2;
    header[59:57] = frame.port[2:0];
    header[56:44] = frame.session[12:0];
    header[43]    = frame.ipv6;
    header[42:32] = frame.data.size();
    header[31:29] = frame.priority_code[2:0];
    for (int k = 0; k < 8; k++) bytes.push_back(header[8*k +: 8]);
    foreach (frame.data[i]) bytes.push_back(frame.data[i]);
    tx_words.delete();
    for (int k = 0; k < bytes.size(); k += 8) begin
      longint packed_word;
      packed_word = 0;
      for (int j = 0; j < 8 && k + j < bytes.size(); j++) packed_word[8*j +: 8] = bytes[k + j];
      tx_words.push_back(packed_word);
    end
    tx_frame = frame;
    tx_frame.t_in = 0;
    tx_frame.t_start = now_ps();
    fd_sending_port = frame.port;
    count = tx_words.size() < 32 ? tx_words.size() : 32;
    word = control_word(1, 1, close_pending, close_bytes % 8, close_crc, sent_xoff(),
                        fd_rx_aligned, count);
    finish_close();
    burst_left = count;

    // Frame CRC, corrupted on request
    close_crc = crc32(bytes, bytes.size());
    if (frame.bad_crc) close_crc = ~close_crc;
    close_bytes = bytes.size();
  endtask

  // The frame counts as sent when its eof leaves
  task automatic finish_close();
    if (close_pending && close_frame != null) begin
      fd_frames_sent++;
      sb_ds_sent(close_frame);
      fd_sending_port = -1;
    end
    close_pending = 0;
    close_frame = null;
  endtask

  task automatic next_tx_word(output longint word);
    bit corrupt;
    corrupt = 0;

    // Inside a training block
    if (block_index >= 0) begin
      if (block_index == 15)
        word = control_word(0, 0, 0, 0, 0, 8'hFF, fd_rx_aligned, 0);
      else if (block_index == 14 || (block_index % 2) == 1)
        word = TRAIN_B;
      else
        word = TRAIN_A;
      block_index++;
      if (block_index == 16) block_index = -1;
      return;
    end

    // Data of a burst
    if (burst_left > 0) begin
      word = tx_words.pop_front();
      burst_left--;
      if (tx_words.size() == 0) begin
        close_pending = 1;
        close_frame = tx_frame;
        tx_frame = null;
      end
      if (fd_ref_active) begin
        tb_link_ref_push(word);
        sb_ref_poll();
      end
      return;
    end

    // Control word position
    if (tx_words.size() > 0) begin
      int count;
      count = tx_words.size() < 32 ? tx_words.size() : 32;
      word = control_word(1, 0, 0, 0, 0, sent_xoff(), fd_rx_aligned, count);
      burst_left = count;
      corrupt = fd_corrupt_cw == 1 || fd_corrupt_cw == 2;
    end else if (!fd_rx_aligned || !fd_peer_aligned) begin
      if (close_pending) begin
        word = control_word(0, 0, 1, close_bytes % 8, close_crc, sent_xoff(), fd_rx_aligned, 0);
        finish_close();
      end else begin
        word = TRAIN_A;
        block_index = 1;
        if (fd_ref_active) fd_ref_active = 0;
        return;
      end
    end else begin
      if (fd_ref_arm && !close_pending) begin
        tb_link_ref_start();
        fd_ref_active = 1;
        fd_ref_arm = 0;
      end
      start_frame(word);
      corrupt = fd_corrupt_cw == 2;
    end

    // A corruption waits until the model's receiver, when armed, has started
    if (corrupt && fd_ref_arm) corrupt = 0;
    if (corrupt && fd_corrupt_after_words > 0) begin
      fd_corrupt_after_words--;
      corrupt = 0;
    end
    if (corrupt) begin
      word[40] = ~word[40];
      fd_corrupt_cw = 0;
      fd_bad_cw_sent++;
      note($sformatf("forwarding device sends a corrupted control word %016h", word));
    end
    if (fd_ref_active) begin
      tb_link_ref_push(word);
      sb_ref_poll();
    end
  endtask


  task automatic abort_transmit();
    if (tx_frame != null) begin
      tx_frame.cut = 1;
      tx_frame = null;
    end
    if (close_frame != null) close_frame = null;
    close_pending = 0;
    tx_words.delete();
    burst_left = 0;
    block_index = -1;
    fd_ref_active = 0;
    fd_sending_port = -1;
  endtask

  initial begin
    longint word;
    clk_raw = 1'b0;
    lane_raw = '0;
    rx_data = '0;
    half_residue_fs = 0;
    block_index = -1;
    burst_left = 0;
    close_pending = 0;
    close_frame = null;
    tx_frame = null;
    next_port = 0;

    forever begin
      if (fd_stop_clock) begin
        abort_transmit();
        clk_raw = 1'b0;
        lane_raw = '0;
        #(1000);
      end else begin
        next_tx_word(word);
        fd_words_sent++;
        for (int ui = 0; ui < 4; ui++) begin
          clk_raw = (ui % 2) == 0;
          for (int l = 0; l < 16; l++) lane_raw[l] = word[4*l + ui];
          if (noise_lanes != 0) begin
            noise_state = noise_state * 64'd6364136223846793005 + 64'd1442695040888963407;
            lane_raw = lane_raw ^ (noise_lanes & noise_state[63:48]);
          end
          #(next_half());
        end
      end
    end
  end

  // XOFF bits leaving, for the engine's reaction check
  always @(fd_up_xoff) begin
    for (int p = 0; p < 8; p++) begin
      if (fd_up_xoff[p] && xoff_since[p] == 0) xoff_since[p] = now_ps();
      if (!fd_up_xoff[p]) xoff_since[p] = 0;
    end
  end

endmodule
