// ============================================================================
// link_framer.sv : link TX bursts, control words, training and CRC
// ============================================================================

module link_framer
  import bng_pkg::*;
  import link_pkg::*;
#(
  parameter int FIFO_ADDR_W = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic [2:0]  in_bytes,
  input  logic [7:0]  in_words,
  output logic        in_ready,

  input  logic        train_request,
  input  logic [7:0]  local_xoff,
  input  logic        local_aligned,
  input  logic        blank,

  output logic [63:0] link_word,
  output logic        training,
  output logic        idle
);

  localparam int DEPTH = 1 << FIFO_ADDR_W;

  typedef enum logic [1:0] {
    SLOT_TRAIN_A = 2'd0,
    SLOT_TRAIN_B = 2'd1,
    SLOT_CONTROL = 2'd2,
    SLOT_DATA    = 2'd3
  } slot_t;

  // A control slot carries the burst decision and its operands. The
  // control word's type, sof and length are derived from them at assembly,
  // which keeps the burst decision off the wide slot register.
  typedef struct packed {
    slot_t      kind;
    logic       first;
    logic       last;
    logic [2:0] bytes;
    logic       start;
    logic       fresh;
    logic       status;
    logic       eof;
    logic [2:0] eof_bytes;
    logic [5:0] need;
  } slot_info_t;

  typedef struct packed {
    logic        sof;
    logic [2:0]  bytes;
    logic [7:0]  words;
    logic [5:0]  need;
    logic [63:0] data;
  } entry_t;

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  // The head entry is registered with its first burst length, so the burst
  // decision starts from flip-flops.
  (* ram_style = "distributed" *)
  entry_t                 memory [DEPTH];
  entry_t                 head;
  logic [5:0]             head_need_less;
  logic [6:0]             head_need_more;
  logic                   loaded;
  logic                   head_valid;
  logic [FIFO_ADDR_W-1:0] write_index;
  logic [FIFO_ADDR_W-1:0] read_index;
  logic [FIFO_ADDR_W:0]   stored;
  logic [FIFO_ADDR_W:0]   total;
  logic [FIFO_ADDR_W:0]   next_total;
  logic                   pop;
  logic                   load;
  entry_t                 next_head;

  // First burst length of a frame, kept with its sof entry
  logic [5:0] in_need;

  assign in_need = (in_words >= 8'd32) ? 6'd32 : in_words[5:0];

  always_ff @(posedge clk) begin
    if (in_valid) memory[write_index] <= {in_sof, in_bytes, in_words, in_need, in_data};
  end

  // stored_any is kept as a flag, so the head load waits on no compare
  logic stored_any;

  assign load      = stored_any && (!head_valid || pop);
  assign next_head = memory[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      stored_any  <= 1'b0;
      total       <= '0;
      head_valid  <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (in_valid) write_index <= write_index + 1'b1;
      if (load)     read_index  <= read_index + 1'b1;
      stored     <= stored + (FIFO_ADDR_W+1)'(in_valid) - (FIFO_ADDR_W+1)'(load);
      stored_any <= in_valid || (stored_any && !(load && stored == (FIFO_ADDR_W+1)'(1)));
      total      <= next_total;
      head_valid <= load || (head_valid && !pop);
      // The writer acts on in_ready up to three cycles late
      in_ready   <= total < (FIFO_ADDR_W+1)'(DEPTH - 6);
    end
  end

  assign next_total = total + (FIFO_ADDR_W+1)'(in_valid) - (FIFO_ADDR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (load) begin
      head <= next_head;
    end
    head_need_less <= head.need - 1'b1;
    head_need_more <= 7'(head.need) + 1'b1;
    loaded         <= load;
  end

  // ==========================================================================
  // Slot issue
  // ==========================================================================

  // A burst takes min(32, words left) words of one frame. It starts only
  // when that many words are in the FIFO, so it never stalls.
  logic       training_mode;
  logic [3:0] train_position;
  logic       burst_active;
  logic [5:0] burst_left;
  logic [7:0] frame_left;
  logic [5:0] frame_need;
  logic [5:0] frame_need_less;
  logic       in_frame;
  logic       pending_eof;
  logic [2:0] pending_bytes;

  logic       continue_ready;
  logic       new_ready;
  logic       full_burst;
  logic       start;
  logic       enter_training;
  slot_info_t issue;

  assign pop            = burst_active;
  logic control_slot;
  logic new_frame;

  // The readiness compares are registered from the next count. Only a pop
  // changes the frame length between a burst decision and the next control
  // slot. The head's length and its neighbours are registered behind the
  // head, so for two cycles after a head load a new frame starts only when
  // 32 words (the longest burst) are in the FIFO, which holds whenever the
  // aggregator runs ahead.
  assign enter_training = train_request && !in_frame && !pending_eof;
  assign control_slot   = !burst_active && !training_mode && !enter_training;
  assign new_frame      = head_valid && head.sof && !train_request;
  assign start          = control_slot && (in_frame ? continue_ready : (new_frame && (new_ready || full_burst)));

  always_comb begin
    issue           = '0;
    issue.kind      = SLOT_CONTROL;
    issue.first     = head.sof;
    issue.last      = (frame_left == 8'd1);
    issue.bytes     = head.bytes;
    issue.start     = start;
    issue.fresh     = !in_frame;
    issue.eof       = pending_eof;
    issue.eof_bytes = pending_bytes;
    issue.need      = in_frame ? frame_need : head.need;
    if (burst_active) begin
      issue.kind = SLOT_DATA;
    end else if (training_mode) begin
      if (train_position == 4'(TRAIN_BLOCK - 1)) begin
        issue.status = 1'b1;
      end else if (train_position == 4'(TRAIN_BLOCK - 2) || train_position[0]) begin
        issue.kind = SLOT_TRAIN_B;
      end else begin
        issue.kind = SLOT_TRAIN_A;
      end
    end else if (enter_training) begin
      issue.kind = SLOT_TRAIN_A;
    end
  end

  // next_total is total plus the write and minus the pop of this cycle,
  // so each flag compares the registered count against its length moved by
  // one either way and picks the right compare. After a pop the frame
  // length is min(32, frame_left - 1), which is 32 above 32 words and
  // frame_need - 1 at or below.
  logic [5:0] popped_need;
  logic       frame_above_32;
  logic       total_ge_31, total_ge_32, total_ge_33;
  logic       frame_ge_minus, frame_ge;
  logic       head_ge_minus, head_ge, head_ge_plus;
  logic [1:0] step;

  assign popped_need    = frame_above_32 ? 6'd32 : frame_need_less;
  assign frame_above_32 = frame_left > 8'd32;
  assign total_ge_31    = total >= (FIFO_ADDR_W+1)'(31);
  assign total_ge_32    = total >= (FIFO_ADDR_W+1)'(32);
  assign total_ge_33    = total >= (FIFO_ADDR_W+1)'(33);
  assign frame_ge_minus = total >= (FIFO_ADDR_W+1)'(frame_need_less);
  assign frame_ge       = total >= (FIFO_ADDR_W+1)'(frame_need);
  assign head_ge_minus  = total >= (FIFO_ADDR_W+1)'(head_need_less);
  assign head_ge        = total >= (FIFO_ADDR_W+1)'(head.need);
  assign head_ge_plus   = total >= (FIFO_ADDR_W+1)'(head_need_more);
  assign step           = {in_valid, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continue_ready <= 1'b0;
      new_ready      <= 1'b0;
      full_burst     <= 1'b0;
    end else begin
      case (step)
        2'b10:   full_burst <= total_ge_31;
        2'b01:   full_burst <= total_ge_33;
        default: full_burst <= total_ge_32;
      endcase
      case (step)
        2'b10:   new_ready <= head_ge_minus && !load && !loaded;
        2'b01:   new_ready <= head_ge_plus && !load && !loaded;
        default: new_ready <= head_ge && !load && !loaded;
      endcase
      if (pop) begin
        if (frame_above_32) continue_ready <= in_valid ? total_ge_32 : total_ge_33;
        else                continue_ready <= in_valid ? frame_ge_minus : frame_ge;
      end else begin
        continue_ready <= in_valid ? frame_ge_minus : frame_ge;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_mode  <= 1'b0;
      train_position <= '0;
      burst_active   <= 1'b0;
      burst_left     <= '0;
      frame_left     <= '0;
      frame_need     <= '0;
      frame_need_less <= '0;
      in_frame       <= 1'b0;
      pending_eof    <= 1'b0;
      pending_bytes  <= '0;
    end else begin
      if (burst_active) begin
        burst_left   <= burst_left - 1'b1;
        burst_active <= (burst_left != 6'd1);
        frame_left   <= frame_left - 1'b1;
        frame_need   <= popped_need;
        frame_need_less <= frame_above_32 ? 6'd31 : frame_need_less - 1'b1;
        if (frame_left == 8'd1) begin
          in_frame      <= 1'b0;
          pending_eof   <= 1'b1;
          pending_bytes <= head.bytes;
        end
      end else if (training_mode) begin
        train_position <= train_position + 1'b1;
        if (train_position == 4'(TRAIN_BLOCK - 1) && !train_request) training_mode <= 1'b0;
      end else if (enter_training) begin
        training_mode  <= 1'b1;
        train_position <= 4'd1;
      end else begin
        pending_eof <= 1'b0;
        if (start) begin
          burst_active <= 1'b1;
          burst_left   <= in_frame ? frame_need : head.need;
          if (!in_frame) begin
            in_frame   <= 1'b1;
            frame_left <= head.words;
            frame_need      <= head.need;
            frame_need_less <= head.need - 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================

  // Stage 2 runs the CRC recurrence on whole words. A frame's last word
  // leaves it for a chain that takes 4, 2 and 1 bytes as its byte count
  // needs, each step split over two stages with the state term computed in
  // halves. The result is ready when the closing control word reaches
  // stage 7.

  slot_info_t [7:1] info;
  logic [63:0] data [1:7];
  logic [31:0] data_term_2;

  // An all-zero slot sends TRAIN_A. A data slot or a closing control word
  // keeps the framer busy until it leaves.
  logic [8:1] slot_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info      <= '0;
      slot_busy <= '0;
    end else begin
      info      <= {info[6:1], issue};
      slot_busy <= {slot_busy[7:1], (issue.kind == SLOT_DATA) || ((issue.kind == SLOT_CONTROL) && issue.eof)};
    end
  end

  // The data term of the recurrence is built in halves over two stages
  localparam logic [63:0] LOW_WORD  = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_WORD = 64'hFFFF_FFFF_0000_0000;

  logic [31:0] data_low_1;
  logic [31:0] data_high_1;
  logic [31:0] head_term_low;
  logic [31:0] head_term_high;

  // Each half in three LUT levels. Left to itself, synthesis built five.
  link_crc_term #(.MASK(LOW_WORD)) head_low_half (
    .data (head.data),
    .term (head_term_low)
  );

  link_crc_term #(.MASK(HIGH_WORD)) head_high_half (
    .data (head.data),
    .term (head_term_high)
  );

  always_ff @(posedge clk) begin
    data[1]     <= head.data;
    data_low_1  <= head_term_low;
    data_high_1 <= head_term_high;
    data_term_2 <= data_low_1 ^ data_high_1;
    for (int s = 2; s <= 7; s++) data[s] <= data[s-1];
  end

  // CRC recurrence
  logic [31:0] crc_state;
  logic [31:0] crc_full;

  link_crc_step recurrence (
    .state     (crc_state),
    .term      (data_term_2),
    .term_high (32'd0),
    .next      (crc_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= CRC32_INIT;
    end else if (info[2].kind == SLOT_DATA) begin
      if (info[2].last) crc_state <= CRC32_INIT;
      else              crc_state <= crc_full;
    end
  end

  // Last word
  localparam logic [31:0] LOW_HALF  = 32'h0000_FFFF;
  localparam logic [31:0] HIGH_HALF = 32'hFFFF_0000;

  logic [7:3]  tail_valid;
  logic [2:0]  tail_bytes [3:7];
  logic [31:0] tail_full  [3:7];
  logic [63:0] tail_word  [3:5];
  logic [31:0] tail_prev_3, tail_prev_4;
  logic [31:0] four_term_3, four_term_4;
  logic [31:0] four_low_4, four_high_4;
  logic [31:0] four_state_5, four_state_6;
  logic [31:0] two_term_5, two_term_6;
  logic [31:0] two_low_6, two_high_6;
  logic [31:0] two_state_7;
  logic [31:0] byte_terms_6 [4];
  logic [31:0] one_term_7;
  logic [31:0] crc_final;
  logic [31:0] two_half_low_4, two_half_high_4;

  // The 16-bit terms of the two halves that the last word can need, formed
  // a stage early in two LUT levels each, so that the byte count only
  // selects one
  logic [31:0] two_term_low, two_term_high;

  link_crc_term #(.BITS(16), .MASK(64'h0000_0000_0000_FFFF)) two_half_low (
    .data ({48'd0, tail_word[3][15:0]}),
    .term (two_term_low)
  );

  link_crc_term #(.BITS(16), .MASK(64'h0000_0000_0000_FFFF)) two_half_high (
    .data ({48'd0, tail_word[3][47:32]}),
    .term (two_term_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_valid <= '0;
    else        tail_valid <= {tail_valid[6:3], (info[2].kind == SLOT_DATA) && info[2].last};
  end

  always_ff @(posedge clk) begin
    tail_bytes[3] <= info[2].bytes;
    tail_full[3]  <= crc_full;
    tail_word[3]  <= data[2];
    tail_prev_3   <= crc_state;
    four_term_3   <= crc32_data_term({32'd0, data[2][31:0]}, 32);
    for (int s = 4; s <= 7; s++) begin
      tail_bytes[s] <= tail_bytes[s-1];
      tail_full[s]  <= tail_full[s-1];
    end
    for (int s = 4; s <= 5; s++) tail_word[s] <= tail_word[s-1];

    // 4 bytes
    four_low_4   <= crc32_state_term(tail_prev_3 & LOW_HALF, 32);
    four_high_4  <= crc32_state_term(tail_prev_3 & HIGH_HALF, 32);
    tail_prev_4  <= tail_prev_3;
    four_term_4  <= four_term_3;
    four_state_5 <= tail_bytes[4][2] ? (four_low_4 ^ four_high_4 ^ four_term_4) : tail_prev_4;
    two_half_low_4  <= two_term_low;
    two_half_high_4 <= two_term_high;
    two_term_5      <= tail_bytes[4][2] ? two_half_high_4 : two_half_low_4;

    // 2 bytes
    two_low_6    <= crc32_state_term(four_state_5 & LOW_HALF, 16);
    two_high_6   <= crc32_state_term(four_state_5 & HIGH_HALF, 16);
    four_state_6 <= four_state_5;
    two_term_6   <= two_term_5;
    two_state_7  <= tail_bytes[6][1] ? (two_low_6 ^ two_high_6 ^ two_term_6) : four_state_6;
    // The odd byte is byte 0, 2, 4 or 6, so its four terms are formed a
    // stage early and the byte count only selects one of them
    for (int k = 0; k < 4; k++)
      byte_terms_6[k] <= crc32_data_term({56'd0, tail_word[5][16*k +: 8]}, 8);
    one_term_7   <= byte_terms_6[{tail_bytes[6][2], tail_bytes[6][1]}];

    // 1 byte, or the whole word
    if (tail_valid[7]) begin
      if (tail_bytes[7] == 3'd0)  crc_final <= tail_full[7];
      else if (tail_bytes[7][0])  crc_final <= crc32_state_term(two_state_7, 8) ^ one_term_7;
      else                        crc_final <= two_state_7;
    end
  end

  // Control word assembly
  logic [7:0]    xoff_q;
  logic          aligned_q;
  control_word_t control_7;
  logic [63:0]   word_8;
  logic          control_8;
  logic [63:0]   word_9;
  logic          control_9;
  logic [7:0]    crc8_9;

  always_comb begin
    control_7           = '0;
    control_7.cw_type   = CW_IDLE;
    if (info[7].start) control_7.cw_type = CW_BURST;
    control_7.sof       = info[7].start && info[7].fresh;
    control_7.eof       = info[7].eof;
    control_7.eof_bytes = info[7].eof_bytes;
    control_7.crc32     = info[7].eof ? ~crc_final : 32'd0;
    control_7.xoff      = info[7].status ? 8'hFF : xoff_q;
    control_7.aligned   = aligned_q;
    control_7.burst_len = info[7].start ? info[7].need : 6'd0;
  end

  // The check bits take a stage of their own, so the register before the
  // pins is loaded through a single multiplexer
  always_ff @(posedge clk) begin
    crc8_9 <= crc8_control(word_8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xoff_q    <= '0;
      aligned_q <= 1'b0;
      word_8    <= TRAIN_A;
      control_8 <= 1'b0;
      word_9    <= TRAIN_A;
      control_9 <= 1'b0;
      link_word <= TRAIN_A;
    end else begin
      xoff_q    <= local_xoff;
      aligned_q <= local_aligned;
      case (info[7].kind)
        SLOT_DATA:    word_8 <= data[7];
        SLOT_CONTROL: word_8 <= control_7;
        SLOT_TRAIN_B: word_8 <= TRAIN_B;
        default:      word_8 <= TRAIN_A;
      endcase
      control_8 <= (info[7].kind == SLOT_CONTROL);
      word_9    <= word_8;
      control_9 <= control_8;
      // Zero words while the transmit gearing stops
      link_word <= blank     ? '0 :
                   control_9 ? {word_9[63:8], crc8_9} : word_9;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign training = training_mode;
  assign idle     = (total == '0) && !in_frame && !pending_eof && (burst_left == '0) && (slot_busy == '0);

endmodule
