// ============================================================================
// link_dispatch.sv : downstream CRC check, TX buffer writes, descriptors
// ============================================================================

module link_dispatch
  import bng_pkg::*;
  import link_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 board_rst_n,

  input  logic                 in_data,
  input  logic                 in_first,
  input  logic                 in_close,
  input  logic                 in_abort,
  input  logic [LINK_W-1:0]    in_word,
  input  logic [2:0]           in_eof_bytes,
  input  logic [31:0]          in_crc32,

  input  logic                 marker_request,

  output logic [NUM_PORTS-1:0] txb_valid,
  output logic [63:0]          txb_data,
  output logic                 txb_sof,
  output logic                 txb_eof,
  output logic [2:0]           txb_bytes,
  output logic                 txb_good,
  input  logic [NUM_PORTS-1:0] txb_accept,

  output logic                 desc_write,
  output ds_desc_t             desc_data,
  input  logic                 desc_full,

  output logic                 ev_crc_error,
  output logic [NUM_PORTS-1:0] ev_desc_dropped,
  output logic                 idle
);

  localparam int DELAY       = 5;
  localparam int MAX_PAYLOAD = MAX_FRAME - 34;

  // ==========================================================================
  // Held word and CRC recurrence
  // ==========================================================================

  // The last data word of a frame is only known when the closing control
  // word arrives, so each word is held until the next event decides it.

  logic              held_valid;
  logic [63:0]       held_word;
  logic              held_first;
  logic [31:0]       held_term;
  logic [31:0]       held_term_high;
  logic [31:0]       crc_state;
  logic [7:0]        word_count;
  logic [7:0]        expected_words;
  logic [2:0]        expected_last;
  logic              header_ok;
  // Only the type and payload length of the header are checked here
  /* verilator lint_off UNUSEDSIGNAL */
  ds_header_t        incoming_header;
  /* verilator lint_on UNUSEDSIGNAL */

  assign incoming_header = in_word;

  // Emitted words
  logic              emit_valid;
  logic [63:0]       emit_word;
  logic              emit_first;
  logic              emit_eof;
  logic [2:0]        emit_bytes;
  logic              emit_abort;

  // Tail of a closed frame
  logic              tail_valid_1, tail_valid_2, tail_valid_3;
  logic [31:0]       tail_state_1, tail_state_2, tail_state_3;
  logic [2:0]        tail_bytes_1, tail_bytes_2;
  logic              tail_odd_3;
  logic [63:0]       tail_word_1;
  logic [31:0]       tail_byte_terms_2 [4];
  logic [31:0]       tail_term_1, tail_term_2, tail_term_3;
  logic [31:0]       tail_expected_1, tail_expected_2, tail_expected_3;
  logic              tail_length_ok_1, tail_length_ok_2, tail_length_ok_3;
  logic [31:0]       crc_difference;
  logic              final_valid;
  logic              final_length_ok;
  logic              verdict;
  logic [31:0]       crc_advanced;
  logic [31:0]       tail_advanced_2;
  logic [31:0]       tail_advanced_3;
  logic [31:0]       final_advanced;

  // The word's term halves, each in three LUT levels
  logic [31:0] word_term;
  logic [31:0] word_term_high;

  link_crc_term #(.MASK(64'h0000_0000_FFFF_FFFF)) word_term_low_half (
    .data (in_word),
    .term (word_term)
  );

  link_crc_term #(.MASK(64'hFFFF_FFFF_0000_0000)) word_term_high_half (
    .data (in_word),
    .term (word_term_high)
  );

  // The state with the held word added, in three LUT levels. The word's
  // term is kept as two halves, which the step adds in its own groups.
  link_crc_step crc_advance (
    .state     (crc_state),
    .term      (held_term),
    .term_high (held_term_high),
    .next      (crc_advanced)
  );

  // The 16-bit terms of a closing word's two candidate halves, formed a
  // stage early in two LUT levels each, so that the byte count only selects
  // one. A mux ahead of the term let synthesis build five levels.
  logic [31:0] half_term_low, half_term_high;
  logic [31:0] tail_half_low_1, tail_half_high_1;

  link_crc_term #(.BITS(16), .MASK(64'h0000_0000_0000_FFFF)) tail_half_low (
    .data ({48'd0, held_word[15:0]}),
    .term (half_term_low)
  );

  link_crc_term #(.BITS(16), .MASK(64'h0000_0000_0000_FFFF)) tail_half_high (
    .data ({48'd0, held_word[47:32]}),
    .term (half_term_high)
  );

  // The tail steps of 32, 16 and 8 bits, each in three LUT levels
  link_crc_step #(.BITS(32)) tail_advance_2 (
    .state     (tail_state_1),
    .term      (tail_term_1),
    .term_high (32'd0),
    .next      (tail_advanced_2)
  );

  link_crc_step #(.BITS(16)) tail_advance_3 (
    .state     (tail_state_2),
    .term      (tail_term_2),
    .term_high (32'd0),
    .next      (tail_advanced_3)
  );

  link_crc_step #(.BITS(8)) final_advance (
    .state     (tail_state_3),
    .term      (tail_term_3),
    .term_high (32'd0),
    .next      (final_advanced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      crc_state    <= CRC32_INIT;
      emit_valid   <= 1'b0;
      tail_valid_1 <= 1'b0;
      tail_valid_2 <= 1'b0;
      tail_valid_3 <= 1'b0;
      final_valid  <= 1'b0;
      verdict      <= 1'b0;
    end else begin
      emit_valid   <= 1'b0;
      tail_valid_1 <= 1'b0;
      tail_valid_2 <= tail_valid_1;
      tail_valid_3 <= tail_valid_2;
      final_valid  <= tail_valid_3;
      if (final_valid) verdict <= (crc_difference == '0) && final_length_ok;

      if (in_data) begin
        held_valid <= 1'b1;
        if (held_valid) begin
          crc_state  <= crc_advanced;
          emit_valid <= 1'b1;
        end
      end else if (in_close || in_abort) begin
        held_valid   <= 1'b0;
        crc_state    <= CRC32_INIT;
        emit_valid   <= held_valid;
        tail_valid_1 <= held_valid && in_close;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_data) begin
      held_word      <= in_word;
      held_first     <= in_first;
      held_term      <= word_term;
      held_term_high <= word_term_high;
      word_count     <= in_first ? 8'd1 : word_count + 1'b1;
      if (in_first) begin
        expected_words <= word_count_of(incoming_header.payload_length);
        expected_last  <= incoming_header.payload_length[2:0];
        header_ok      <= (incoming_header.hdr_type == HDR_DOWNSTREAM)
                          && (incoming_header.payload_length != '0)
                          && (incoming_header.payload_length <= LEN_W'(MAX_PAYLOAD));
      end
    end

    emit_word  <= held_word;
    emit_first <= held_first;
    emit_eof   <= in_close || in_abort;
    emit_bytes <= in_close ? in_eof_bytes : 3'd0;
    emit_abort <= in_abort;

    tail_state_1     <= (in_eof_bytes == 3'd0) ? crc_advanced : crc_state;
    tail_bytes_1     <= in_eof_bytes;
    tail_word_1      <= held_word;
    tail_term_1      <= crc32_data_term({32'd0, held_word[31:0]}, 32);
    tail_half_low_1  <= half_term_low;
    tail_half_high_1 <= half_term_high;
    tail_expected_1  <= in_crc32;
    tail_length_ok_1 <= header_ok && (word_count == expected_words) && (in_eof_bytes == expected_last);

    tail_state_2     <= tail_bytes_1[2] ? tail_advanced_2 : tail_state_1;
    tail_bytes_2     <= tail_bytes_1;
    // The odd byte is byte 0, 2, 4 or 6, so the four terms are formed a
    // stage early and the byte count only selects one of them
    for (int k = 0; k < 4; k++)
      tail_byte_terms_2[k] <= crc32_data_term({56'd0, tail_word_1[16*k +: 8]}, 8);
    tail_term_2      <= tail_bytes_1[2] ? tail_half_high_1 : tail_half_low_1;
    tail_expected_2  <= tail_expected_1;
    tail_length_ok_2 <= tail_length_ok_1;

    tail_state_3     <= tail_bytes_2[1] ? tail_advanced_3 : tail_state_2;
    tail_odd_3       <= tail_bytes_2[0];
    tail_term_3      <= tail_byte_terms_2[{tail_bytes_2[2], tail_bytes_2[1]}];
    tail_expected_3  <= tail_expected_2;
    tail_length_ok_3 <= tail_length_ok_2;

    // The received CRC is added in the same LUT as the last step's select,
    // so the verdict only tests 32 bits for zero
    crc_difference  <= (tail_odd_3 ? final_advanced : tail_state_3) ^ ~tail_expected_3;
    final_length_ok <= tail_length_ok_3;
  end


  // ==========================================================================
  // Delay line
  // ==========================================================================

  // A closed frame's verdict is ready five cycles after its last word is
  // emitted, so every word waits five stages before it is written.

  logic              stage_valid [1:DELAY];
  logic [63:0]       stage_word  [1:DELAY];
  logic              stage_first [1:DELAY];
  logic              stage_eof   [1:DELAY];
  logic [2:0]        stage_bytes [1:DELAY];
  logic              stage_abort [1:DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DELAY; s++) stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[1] <= emit_valid;
      for (int s = 2; s <= DELAY; s++) stage_valid[s] <= stage_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_word[1]  <= emit_word;
    stage_first[1] <= emit_first;
    stage_eof[1]   <= emit_eof;
    stage_bytes[1] <= emit_bytes;
    stage_abort[1] <= emit_abort;
    for (int s = 2; s <= DELAY; s++) begin
      stage_word[s]  <= stage_word[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_eof[s]   <= stage_eof[s-1];
      stage_bytes[s] <= stage_bytes[s-1];
      stage_abort[s] <= stage_abort[s-1];
    end
  end

  // ==========================================================================
  // TX buffer write, sequence numbers and descriptors
  // ==========================================================================

  logic [SEQ_W-1:0]     next_seq [NUM_PORTS];
  logic [NUM_PORTS-1:0] marker_pending;
  ds_desc_t             frame_desc;

  // Type and reserved bits of the header are not checked
  /* verilator lint_off UNUSEDSIGNAL */
  ds_header_t           exit_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORT_W-1:0]    exit_port;
  logic [SEQ_W-1:0]     exit_seq;
  ds_desc_t             exit_desc;
  ds_desc_t             marker_desc;
  ds_desc_t             marker_next;
  logic                 exit_commit;
  logic                 marker_ready;
  logic [PORT_W-1:0]    marker_pick;
  logic [PORT_W-1:0]    marker_port;
  logic [PORT_W-1:0]    marker_lookup_port;
  logic [SEQ_W-1:0]     marker_newest;
  logic                 marker_staged;
  logic                 marker_waiting;
  logic                 marker_prepared;
  logic                 commit_last;
  logic                 commit_last_2;
  logic [63:0]          buffer_header;
  ds_desc_t             commit_desc;

  assign exit_header = stage_word[DELAY];

  // The port and sequence number of the last stage are looked up one stage
  // early. A frame's first word reaches the last stage at least two cycles
  // after the previous frame's last word, so a commit has always counted
  // before the lookup that follows it.
  // Only the port of this header is read
  /* verilator lint_off UNUSEDSIGNAL */
  ds_header_t        ahead_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORT_W-1:0] ahead_frame_port;
  logic [PORT_W-1:0] ahead_port;
  logic              exit_accept;

  assign ahead_header = stage_word[DELAY-1];
  assign ahead_port   = stage_first[DELAY-1] ? ahead_header.port : ahead_frame_port;

  always_ff @(posedge clk) begin
    if (stage_valid[DELAY-1] && stage_first[DELAY-1]) ahead_frame_port <= ahead_header.port;
    exit_port <= ahead_port;
    exit_seq  <= next_seq[ahead_port];
    if (stage_valid[DELAY-1] && stage_first[DELAY-1]) exit_accept <= txb_accept[ahead_header.port];
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (stage_valid[DELAY-1] && stage_first[DELAY-1] && exit_commit)
      $error("link_dispatch: a first word follows a commit by one cycle");
    if (commit_last && marker_ready)
      $error("link_dispatch: a marker meets a commit's descriptor");
  end
`endif

  always_comb begin
    exit_desc = frame_desc;
    if (stage_first[DELAY]) begin
      exit_desc.port           = exit_header.port;
      exit_desc.seq            = exit_seq;
      exit_desc.marker         = 1'b0;
      exit_desc.session        = exit_header.session;
      exit_desc.ipv6           = exit_header.ipv6;
      exit_desc.priority_code  = exit_header.priority_code;
      exit_desc.payload_length = exit_header.payload_length;
    end

    buffer_header        = '0;
    buffer_header[7:0]   = exit_seq;
    buffer_header[18:8]  = exit_header.payload_length;
    buffer_header[19]    = exit_header.ipv6;
    buffer_header[22:20] = exit_header.priority_code;

    marker_pick = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--)
      if (marker_pending[p]) marker_pick = PORT_W'(p);

    marker_next        = '0;
    marker_next.port   = marker_lookup_port;
    marker_next.seq    = marker_newest - 1'b1;
    marker_next.marker = 1'b1;
  end

  // A marker is prepared three cycles ahead, the port, its newest sequence
  // number and then the word, and is not sent within two cycles of a
  // commit, so its sequence number already counts that commit. The pending
  // bit cleared is that of the port in the word sent. A commit's descriptor
  // is written in the cycle after the commit, which the marker leaves free
  // for the same reason.
  always_ff @(posedge clk) begin
    marker_port        <= marker_pick;
    marker_lookup_port <= marker_port;
    marker_newest      <= next_seq[marker_port];
    marker_desc        <= marker_next;
  end

  // A frame that its TX buffer refused at the first word is dropped by the
  // writer and takes neither a sequence number nor a descriptor
  assign exit_commit  = stage_valid[DELAY] && stage_eof[DELAY] && !stage_abort[DELAY]
                        && verdict && !desc_full && exit_accept;
  assign marker_ready = marker_prepared && !exit_commit && !commit_last && !commit_last_2 && !desc_full;

  // Sequence numbers and marker requests outlive a link RX reset, which
  // reaches them through a local copy
  logic enabled;

  reset_sync #(.STAGES(1)) enable (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (enabled)
  );

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) next_seq[p] <= '0;
      marker_pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (enabled && exit_commit && exit_port == PORT_W'(p)) next_seq[p] <= next_seq[p] + 1'b1;
      if (enabled && marker_ready) marker_pending[marker_desc.port] <= 1'b0;
      if (marker_request) marker_pending <= '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_staged   <= 1'b0;
      marker_waiting  <= 1'b0;
      marker_prepared <= 1'b0;
      commit_last     <= 1'b0;
      commit_last_2   <= 1'b0;
    end else begin
      marker_staged   <= (marker_pending != '0) && !marker_ready && !marker_staged && !marker_waiting
                         && !marker_prepared;
      marker_waiting  <= marker_staged;
      marker_prepared <= (marker_waiting || marker_prepared) && !marker_ready;
      commit_last     <= exit_commit;
      commit_last_2   <= commit_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txb_valid       <= '0;
      desc_write      <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_desc_dropped <= '0;
    end else begin
      txb_valid       <= '0;
      desc_write      <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_desc_dropped <= '0;
      if (stage_valid[DELAY]) begin
        txb_valid[exit_port] <= 1'b1;
        if (stage_eof[DELAY] && !stage_abort[DELAY]) begin
          ev_crc_error    <= !verdict;
          ev_desc_dropped[exit_port] <= verdict && desc_full && exit_accept;
        end
      end
      if (commit_last || marker_ready) desc_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DELAY] && stage_first[DELAY]) begin
      frame_desc <= exit_desc;
    end

    txb_data  <= stage_first[DELAY] ? buffer_header : stage_word[DELAY];
    txb_sof   <= stage_first[DELAY];
    txb_eof   <= stage_eof[DELAY];
    txb_bytes <= stage_bytes[DELAY];
    // On a first word txb_good carries the acceptance, on a last word the commit
    txb_good  <= stage_first[DELAY] ? exit_accept : exit_commit;

    // Taken every cycle and selected a cycle later by the registered commit,
    // so the commit decision drives no descriptor bit
    commit_desc <= exit_desc;
    desc_data   <= commit_last ? commit_desc : marker_desc;
  end

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = held_valid || emit_valid || tail_valid_1 || tail_valid_2 || tail_valid_3 || final_valid
                    || commit_last;
    for (int s = 1; s <= DELAY; s++) if (stage_valid[s]) pipeline_busy = 1'b1;
  end

  assign idle = !pipeline_busy && (marker_pending == '0);

endmodule
