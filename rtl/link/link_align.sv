// ============================================================================
// link_align.sv : lane eye centring, bit phase, deskew and confirmation
// ============================================================================

module link_align
  import bng_pkg::*;
  import link_pkg::*;
#(
  parameter int START_WAIT     = 64,
  parameter int SETTINGS       = 68,
  parameter int SETTLE_WORDS   = 8,
  parameter int OBSERVE_WORDS  = 256,
  parameter int RETRY_WAIT     = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LINK_W-1:0]     raw,
  input  logic                  realign,

  output logic [LINK_LANES-1:0] delay_loadn,
  output logic [LINK_LANES-1:0] delay_move,
  output logic                  delay_direction,

  output logic [LINK_W-1:0]     word,
  output logic                  aligned
);

  localparam int MAX_SKEW = 3;
  localparam int LAST     = SETTINGS - 1;

  typedef enum logic [4:0] {
    ST_START,
    ST_LOAD,
    ST_SETTLE,
    ST_OBSERVE,
    ST_EVALUATE,
    ST_UPDATE,
    ST_LENGTH,
    ST_COMPARE,
    ST_CLOSE,
    ST_MOVE,
    ST_CENTRE,
    ST_CENTRE_CHECK,
    ST_CENTRE_LOAD,
    ST_CENTRE_MOVE,
    ST_PHASE_SETTLE,
    ST_PHASE,
    ST_DESKEW_SETTLE,
    ST_DESKEW,
    ST_DESKEW_CHECK,
    ST_CONFIRM_SETTLE,
    ST_CONFIRM,
    ST_ALIGNED,
    ST_RETRY
  } state_t;

  // ==========================================================================
  // Lane data path
  // ==========================================================================

  logic [3:0] raw_q        [LINK_LANES];
  logic [3:0] raw_prev     [LINK_LANES];
  logic [1:0] rotation     [LINK_LANES];
  logic [3:0] rotated      [LINK_LANES];
  logic [3:0] line         [LINK_LANES][MAX_SKEW+1];
  logic [1:0] deskew       [LINK_LANES];

  // The window holds the previous nibble in its low half, so bit k is the
  // k-th bit in time and a phase r takes bits r to r+3.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      raw_q[l]       <= raw[4*l +: 4];
      raw_prev[l]    <= raw_q[l];
      rotated[l]     <= 4'({raw_q[l], raw_prev[l]} >> rotation[l]);
      line[l][0]     <= rotated[l];
      for (int i = 1; i <= MAX_SKEW; i++) line[l][i] <= line[l][i-1];
      word[4*l +: 4] <= line[l][deskew[l]];
    end
  end

  // ==========================================================================
  // Lane observations
  // ==========================================================================

  // Eye test: each raw nibble against the one 16 words earlier, kept in a
  // small distributed RAM per lane
  logic [3:0] history_index;
  logic [LINK_LANES-1:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) history_index <= '0;
    else        history_index <= history_index + 1'b1;
  end

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_history
    (* ram_style = "distributed" *)
    logic [3:0] history [16];

    always_ff @(posedge clk) begin
      history[history_index] <= raw_q[l];
      mismatch[l]            <= history[history_index] != raw_q[l];
    end
  end

  // Bit phase: the nibbles at each of the four phases, and a count of words
  // in which they alternate between the lane's TRAIN_A and TRAIN_B nibbles.
  // The alternation test is registered with the nibble it reads, so the
  // count sees a single flag.
  logic [3:0] phase_nibble      [LINK_LANES][4];
  logic [3:0] alternates        [LINK_LANES];
  logic [3:0] alternating       [LINK_LANES][4];
  logic [LINK_LANES-1:0] phase_found;
  logic [1:0] phase_choice      [LINK_LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      for (int r = 0; r < 4; r++) begin
        logic [3:0] nibble;
        nibble                = 4'({raw_q[l], raw_prev[l]} >> r);
        phase_nibble[l][r]   <= nibble;
        alternates[l][r]     <= (nibble == TRAIN_A[4*l +: 4] && phase_nibble[l][r] == TRAIN_B[4*l +: 4])
                                || (nibble == TRAIN_B[4*l +: 4] && phase_nibble[l][r] == TRAIN_A[4*l +: 4]);
      end
    end
  end

  // The phase found is registered, so a lane takes its phase one cycle
  // after its count reaches eight. The count holds at eight while the
  // alternation lasts, and is cleared well before the phase search.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      phase_found[l]  <= 1'b0;
      phase_choice[l] <= '0;
      for (int r = 3; r >= 0; r--) begin
        if (alternating[l][r] >= 4'd8) begin
          phase_found[l]  <= 1'b1;
          phase_choice[l] <= 2'(r);
        end
      end
    end
  end

  // Deskew marker: the lane's a b b of words 12 to 14
  logic [3:0] rotated_1 [LINK_LANES];
  logic [3:0] rotated_2 [LINK_LANES];
  logic [LINK_LANES-1:0] marker_seen;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      rotated_1[l]   <= rotated[l];
      rotated_2[l]   <= rotated_1[l];
      marker_seen[l] <= (rotated_2[l] == TRAIN_A[4*l +: 4]) && (rotated_1[l] == TRAIN_B[4*l +: 4])
                        && (rotated[l] == TRAIN_B[4*l +: 4]);
    end
  end

  // Confirmation flags on the deskewed word, one stage behind it. The check
  // byte is registered as three shares of two LUT levels each (as in the
  // deframer), because the check and the compare together do not fit one
  // cycle.
  logic [LINK_W-1:0] word_held;
  logic [7:0]        share_low, share_middle, share_high;
  logic [7:0]        word_share_low, word_share_middle, word_share_high;
  logic              word_is_a;
  logic              word_is_b;
  logic              word_is_idle;

  link_crc8_share #(.MASK(64'h0000_0000_FFFF_FFFF), .CHECK(1'b1)) check_low (
    .word  (word),
    .share (share_low)
  );

  link_crc8_share #(.MASK(64'h0000_FFFF_0000_0000)) check_middle (
    .word  (word),
    .share (share_middle)
  );

  link_crc8_share #(.MASK(64'hFFFF_0000_0000_0000)) check_high (
    .word  (word),
    .share (share_high)
  );

  always_ff @(posedge clk) begin
    word_held         <= word;
    word_share_low    <= share_low;
    word_share_middle <= share_middle;
    word_share_high   <= share_high;
    word_is_a         <= (word_held == TRAIN_A);
    word_is_b         <= (word_held == TRAIN_B);
    word_is_idle      <= ((word_share_low ^ word_share_middle ^ word_share_high) == '0)
                         && (word_held[63:62] == CW_IDLE) && (word_held[15:10] == '0);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Every state runs for a loaded count, and last_cycle is registered
  state_t      state;
  state_t      next_state;
  logic [8:0]  countdown;
  logic        last_cycle;
  logic        load_count;
  logic [8:0]  load_value;
  logic [6:0]  setting;

  logic [LINK_LANES-1:0] failed;
  logic [LINK_LANES-1:0] passed;
  logic [LINK_LANES-1:0] in_run;
  logic [LINK_LANES-1:0] gap;
  logic [6:0]  run_start   [LINK_LANES];
  logic [6:0]  last_pass   [LINK_LANES];
  logic [LINK_LANES-1:0] close_valid;
  logic [6:0]  close_start [LINK_LANES];
  logic [6:0]  close_last  [LINK_LANES];
  logic [7:0]  close_length [LINK_LANES];
  logic [LINK_LANES-1:0] close_better;
  logic [7:0]  best_length [LINK_LANES];
  logic [6:0]  best_start  [LINK_LANES];
  logic [6:0]  centre      [LINK_LANES];
  logic        no_eye;
  logic [LINK_LANES-1:0] eye_found;
  logic [LINK_LANES-1:0] move_lane;

  logic [LINK_LANES-1:0] lane_done;
  logic [3:0]  lane_count  [LINK_LANES];
  logic [3:0]  lane_lead   [LINK_LANES];
  logic        all_done;
  logic        lead_too_large;
  logic        lead_over;
  logic        setting_last;

  logic [4:0]  block_position;
  logic        block_synced;
  logic        block_full;
  logic [1:0]  blocks_whole;
  logic        confirm_failed;
  logic        last_was_b;

  // A lane has waited longer than the largest lead for the others.
  // lane_over[l] is kept equal to lane_count[l] > MAX_SKEW + 2 as the count
  // moves, so the test costs no compare.
  logic [LINK_LANES-1:0] lane_over;
  logic [1:0]            every_done;

  // The lead check is formed from the counts in the cycle that captures the
  // leads, so the deskew check reads a single register
  always_comb begin
    lead_over = 1'b0;
    for (int l = 0; l < LINK_LANES; l++)
      if (lane_over[l] || lane_count[l] == '0) lead_over = 1'b1;
  end

  // The sequencer reads single registered flags. The setting moves at most
  // once in four cycles, so setting_last one cycle late is still exact where
  // it is read.
  always_ff @(posedge clk) begin
    all_done     <= &every_done;
    setting_last <= setting == 7'(LAST);
    for (int l = 0; l < LINK_LANES; l++) begin
      close_length[l] <= 8'(close_last[l] - close_start[l]) + 8'd1;
      close_better[l] <= close_length[l] > best_length[l];
    end
    no_eye <= !(&eye_found);
    for (int l = 0; l < LINK_LANES; l++) move_lane[l] <= setting < centre[l];
  end

  always_comb begin
    next_state = state;
    load_count = 1'b0;
    load_value = '0;
    case (state)
      ST_START:
        if (last_cycle) begin next_state = ST_LOAD; load_count = 1'b1; load_value = 9'd3; end
      ST_LOAD:
        if (last_cycle) begin next_state = ST_SETTLE; load_count = 1'b1; load_value = 9'(SETTLE_WORDS - 1); end
      ST_SETTLE:
        if (last_cycle) begin next_state = ST_OBSERVE; load_count = 1'b1; load_value = 9'(OBSERVE_WORDS - 1); end
      ST_OBSERVE:
        if (last_cycle) next_state = ST_EVALUATE;
      ST_EVALUATE:
        next_state = ST_UPDATE;
      ST_UPDATE:
        next_state = ST_LENGTH;
      ST_LENGTH:
        next_state = ST_COMPARE;
      ST_COMPARE:
        next_state = ST_CLOSE;
      ST_CLOSE: begin
        load_count = 1'b1;
        load_value = 9'd3;
        if (setting_last) next_state = ST_CENTRE;
        else                     next_state = ST_MOVE;
      end
      ST_MOVE:
        if (last_cycle) begin next_state = ST_SETTLE; load_count = 1'b1; load_value = 9'(SETTLE_WORDS - 1); end
      ST_CENTRE:
        next_state = ST_CENTRE_CHECK;
      ST_CENTRE_CHECK: begin
        load_count = 1'b1;
        if (no_eye) begin
          next_state = ST_RETRY;
          load_value = 9'(RETRY_WAIT - 1);
        end else begin
          next_state = ST_CENTRE_LOAD;
          load_value = 9'd3;
        end
      end
      ST_CENTRE_LOAD:
        if (last_cycle) begin next_state = ST_CENTRE_MOVE; load_count = 1'b1; load_value = 9'd3; end
      ST_CENTRE_MOVE: begin
        if (last_cycle) begin
          load_count = 1'b1;
          if (setting_last) begin
            next_state = ST_PHASE_SETTLE;
            load_value = 9'd15;
          end else begin
            load_value = 9'd3;
          end
        end
      end
      ST_PHASE_SETTLE:
        if (last_cycle) begin next_state = ST_PHASE; load_count = 1'b1; load_value = 9'd127; end
      ST_PHASE: begin
        if (all_done) begin
          next_state = ST_DESKEW_SETTLE;
          load_count = 1'b1;
          load_value = 9'd3;
        end else if (last_cycle) begin
          next_state = ST_RETRY;
          load_count = 1'b1;
          load_value = 9'(RETRY_WAIT - 1);
        end
      end
      ST_DESKEW_SETTLE:
        if (last_cycle) begin next_state = ST_DESKEW; load_count = 1'b1; load_value = 9'd63; end
      ST_DESKEW: begin
        if (all_done) begin
          next_state = ST_DESKEW_CHECK;
        end else if (last_cycle) begin
          next_state = ST_RETRY;
          load_count = 1'b1;
          load_value = 9'(RETRY_WAIT - 1);
        end
      end
      ST_DESKEW_CHECK: begin
        load_count = 1'b1;
        if (lead_too_large) begin
          next_state = ST_RETRY;
          load_value = 9'(RETRY_WAIT - 1);
        end else begin
          next_state = ST_CONFIRM_SETTLE;
          load_value = 9'd7;
        end
      end
      ST_CONFIRM_SETTLE:
        if (last_cycle) begin next_state = ST_CONFIRM; load_count = 1'b1; load_value = 9'd79; end
      ST_CONFIRM: begin
        if (blocks_whole == 2'd2) begin
          next_state = ST_ALIGNED;
        end else if (confirm_failed || last_cycle) begin
          next_state = ST_RETRY;
          load_count = 1'b1;
          load_value = 9'(RETRY_WAIT - 1);
        end
      end
      ST_ALIGNED: begin
        if (realign) begin
          next_state = ST_START;
          load_count = 1'b1;
          load_value = 9'(START_WAIT - 1);
        end
      end
      default: begin
        if (last_cycle) begin
          next_state = ST_LOAD;
          load_count = 1'b1;
          load_value = 9'd3;
        end
      end
    endcase
  end

  // Decoded copies of the states that move the lane flags, and the aligned
  // flag, each formed from the state and its exit conditions rather than
  // from the next state, which is the deepest function of the sequencer
  logic in_phase;
  logic in_deskew;
  logic clearing_lanes;
  logic clearing_counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_START;
      countdown       <= 9'(START_WAIT - 1);
      last_cycle      <= 1'b0;
      aligned         <= 1'b0;
      in_phase        <= 1'b0;
      in_deskew       <= 1'b0;
      clearing_lanes  <= 1'b0;
      clearing_counts <= 1'b0;
    end else begin
      state           <= next_state;
      aligned         <= (state == ST_CONFIRM && blocks_whole == 2'd2) || (state == ST_ALIGNED && !realign);
      in_phase        <= (state == ST_PHASE_SETTLE && last_cycle) || (state == ST_PHASE && !all_done && !last_cycle);
      in_deskew       <= (state == ST_DESKEW_SETTLE && last_cycle) || (state == ST_DESKEW && !all_done && !last_cycle);
      clearing_lanes  <= (state == ST_CENTRE_LOAD && last_cycle) || (state == ST_CENTRE_MOVE && !(last_cycle && setting_last))
                         || (state == ST_PHASE && all_done) || (state == ST_DESKEW_SETTLE && !last_cycle);
      clearing_counts <= (state == ST_PHASE && all_done) || (state == ST_DESKEW_SETTLE && !last_cycle);
      if (load_count) begin
        countdown  <= load_value;
        last_cycle <= (load_value == '0);
      end else if (countdown != '0) begin
        countdown  <= countdown - 1'b1;
        last_cycle <= (countdown == 9'd1);
      end
    end
  end

  // ==========================================================================
  // Eye scan, centring, bit phase, deskew and confirmation
  // ==========================================================================

  // DELAYF starts at setting 11 (DEL_VALUE) on LOADN, and setting index s
  // is tap 11 + s. MOVE is high for the middle two cycles of each 4-cycle
  // step, after move_lane has followed the new setting.
  // The lane flags of the phase and deskew searches are reduced in halves
  // from their registers, so all_done comes two cycles after the last lane
  // is done. The restart test is registered from the lane flags in the same
  // cycle as the halves, so it is one flop. The counts have moved one step
  // further by then, which the lead and the over flag allow for.
  logic [LINK_LANES-1:0] lane_done_next;
  logic [LINK_LANES-1:0] lane_over_next;
  logic                  restart_search;

  always_comb begin
    lane_done_next = lane_done;
    lane_over_next = lane_over;
    if (clearing_lanes) begin
      lane_done_next = '0;
      if (clearing_counts) lane_over_next = '0;
    end else if (in_phase) begin
      lane_done_next = lane_done | phase_found;
    end else if (in_deskew) begin
      if (restart_search) begin
        lane_done_next = '0;
        lane_over_next = '0;
      end else begin
        for (int l = 0; l < LINK_LANES; l++) begin
          if (!lane_done[l] && marker_seen[l]) begin
            lane_done_next[l] = 1'b1;
            lane_over_next[l] = 1'b0;
          end else if (lane_done[l] && lane_count[l] == 4'(MAX_SKEW + 2)) begin
            lane_over_next[l] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done      <= '0;
      lane_over      <= '0;
      every_done     <= '0;
      restart_search <= 1'b0;
    end else begin
      lane_done      <= lane_done_next;
      lane_over      <= lane_over_next;
      every_done     <= {&lane_done[LINK_LANES-1:LINK_LANES/2], &lane_done[LINK_LANES/2-1:0]};
      restart_search <= (|lane_over) && !(&lane_done);
    end
  end

  // Each lane counts from its marker. all_done follows the last lane two
  // cycles late, when every count is its lane's lead plus two. The markers
  // repeat every block, so the search can start between the markers of one
  // block. A lane that has counted past the largest lead without the others
  // then restarts the search, which finds the next block whole. The counts
  // move on the decoded flags, so their enables do not decode the state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINK_LANES; l++) lane_count[l] <= '0;
    end else if (clearing_counts) begin
      for (int l = 0; l < LINK_LANES; l++) lane_count[l] <= '0;
    end else if (in_deskew) begin
      for (int l = 0; l < LINK_LANES; l++) begin
        if (restart_search || (!lane_done[l] && marker_seen[l]))
          lane_count[l] <= '0;
        else if (lane_done[l] && lane_count[l] != '1)
          lane_count[l] <= lane_count[l] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting         <= '0;
      delay_loadn     <= '1;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      failed          <= '0;
      passed          <= '0;
      in_run          <= '0;
      gap             <= '0;
      close_valid     <= '0;
      eye_found       <= '0;
      block_position  <= '0;
      block_synced    <= 1'b0;
      block_full      <= 1'b0;
      blocks_whole    <= '0;
      confirm_failed  <= 1'b0;
      last_was_b      <= 1'b0;
      lead_too_large  <= 1'b0;
      for (int l = 0; l < LINK_LANES; l++) begin
        rotation[l]   <= '0;
        deskew[l]     <= '0;
        for (int r = 0; r < 4; r++) alternating[l][r] <= '0;
      end
    end else begin
      delay_loadn <= '1;
      delay_move  <= '0;

      case (state)
        ST_LOAD: begin
          delay_loadn <= '0;
          setting     <= '0;
          in_run      <= '0;
          gap         <= '0;
          eye_found   <= '0;
        end

        ST_SETTLE: failed <= '0;

        ST_OBSERVE: failed <= failed | mismatch;

        ST_EVALUATE: passed <= ~failed;

        // One failing setting between passing ones counts as passing
        ST_UPDATE: begin
          for (int l = 0; l < LINK_LANES; l++) begin
            close_valid[l] <= 1'b0;
            if (passed[l]) begin
              in_run[l]      <= 1'b1;
              gap[l]         <= 1'b0;
              close_valid[l] <= (setting == 7'(LAST));
            end else if (in_run[l]) begin
              if (gap[l]) begin
                in_run[l]      <= 1'b0;
                gap[l]         <= 1'b0;
                close_valid[l] <= 1'b1;
              end else begin
                gap[l]         <= 1'b1;
                close_valid[l] <= (setting == 7'(LAST));
              end
            end
          end
        end

        // eye_found stands for a best length other than zero
        ST_CLOSE:
          for (int l = 0; l < LINK_LANES; l++)
            if (close_valid[l] && close_better[l]) eye_found[l] <= 1'b1;

        ST_MOVE: begin
          delay_move <= {LINK_LANES{countdown[1] ^ countdown[0]}};
          if (last_cycle) setting <= setting + 1'b1;
        end

        ST_CENTRE: setting <= '0;

        ST_CENTRE_LOAD: delay_loadn <= '0;

        ST_CENTRE_MOVE: begin
          delay_move <= {LINK_LANES{countdown[1] ^ countdown[0]}} & move_lane;
          if (last_cycle) setting <= setting + 1'b1;
          for (int l = 0; l < LINK_LANES; l++)
            for (int r = 0; r < 4; r++) alternating[l][r] <= '0;
        end

        // The phase whose nibbles alternate between the lane's two
        // training nibbles for eight words
        ST_PHASE:
          for (int l = 0; l < LINK_LANES; l++) begin
            for (int r = 0; r < 4; r++) begin
              if (alternates[l][r]) begin
                if (alternating[l][r] != 4'd8) alternating[l][r] <= alternating[l][r] + 1'b1;
              end else begin
                alternating[l][r] <= '0;
              end
            end
            if (!lane_done[l] && phase_found[l]) rotation[l] <= phase_choice[l];
          end

        ST_DESKEW:
          if (all_done) lead_too_large <= lead_over;

        ST_DESKEW_CHECK:
          for (int l = 0; l < LINK_LANES; l++) deskew[l] <= lane_lead[l][1:0];

        ST_CONFIRM_SETTLE: begin
          block_synced   <= 1'b0;
          block_full     <= 1'b0;
          blocks_whole   <= '0;
          confirm_failed <= 1'b0;
          last_was_b     <= 1'b0;
        end

        // Two whole blocks: TRAIN_A and TRAIN_B alternating in words 0 to
        // 13, TRAIN_B in word 14, an IDLE word in word 15. Two TRAIN_B in a
        // row mark word 14, which places the block. The block in which
        // that happens is not counted, as its start was not seen.
        ST_CONFIRM: begin
          last_was_b <= word_is_b;
          if (!block_synced) begin
            if (last_was_b && word_is_b) begin
              block_synced   <= 1'b1;
              block_position <= 5'd15;
            end
          end else begin
            block_position <= (block_position == 5'd15) ? 5'd0 : block_position + 1'b1;
            if (block_position == 5'd15) begin
              block_full <= 1'b1;
              if (!word_is_idle)   confirm_failed <= 1'b1;
              else if (block_full) blocks_whole   <= blocks_whole + 1'b1;
            end else if (block_position == 5'd14 || block_position[0]) begin
              if (!word_is_b) confirm_failed <= 1'b1;
            end else begin
              if (!word_is_a) confirm_failed <= 1'b1;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // Scan results and leads. Every pass writes them before it reads them,
  // so they carry no reset and stay off the reset net.
  always_ff @(posedge clk) begin
    case (state)
      ST_LOAD:
        for (int l = 0; l < LINK_LANES; l++) best_length[l] <= '0;

      ST_UPDATE:
        for (int l = 0; l < LINK_LANES; l++) begin
          close_start[l] <= run_start[l];
          close_last[l]  <= last_pass[l];
          if (passed[l]) begin
            last_pass[l]  <= setting;
            close_last[l] <= setting;
            if (!in_run[l]) begin
              run_start[l]   <= setting;
              close_start[l] <= setting;
            end
          end
        end

      ST_CLOSE:
        for (int l = 0; l < LINK_LANES; l++) begin
          if (close_valid[l] && close_better[l]) begin
            best_length[l] <= close_length[l];
            best_start[l]  <= close_start[l];
          end
        end

      ST_CENTRE:
        for (int l = 0; l < LINK_LANES; l++)
          centre[l] <= best_start[l] + 7'((best_length[l] - 8'd1) >> 1);

      ST_DESKEW:
        if (all_done)
          for (int l = 0; l < LINK_LANES; l++) lane_lead[l] <= lane_count[l] - 4'd2;

      default: ;
    endcase
  end

endmodule
