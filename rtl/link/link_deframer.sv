// ============================================================================
// link_deframer.sv : control word check, hunt and burst tracking
// ============================================================================

module link_deframer
  import bng_pkg::*;
  import link_pkg::*;
#(
  parameter int HUNT_LIMIT = 4096
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              quiesce,

  input  logic              aligned,
  input  logic [LINK_W-1:0] word,

  output logic              out_data,
  output logic              out_first,
  output logic              out_close,
  output logic              out_abort,
  output logic [LINK_W-1:0] out_word,
  output logic [2:0]        out_eof_bytes,
  output logic [31:0]       out_crc32,

  output logic              status_update,
  output logic [7:0]        status_xoff,
  output logic              status_aligned,

  output logic              locked,
  output logic              frame_open,
  output logic              ev_cw_error,
  output logic              lost
);

  // ==========================================================================
  // Check stages
  // ==========================================================================

  logic              valid_1, valid_2;
  logic [LINK_W-1:0] word_1, word_2;
  logic [7:0]        share_low_1, share_middle_1, share_high_1;
  logic              format_ok_1;
  logic              train_a_1, train_b_1;
  logic              pass_2, training_2;
  logic              empty_2;

  // Each stage reads only the fields it needs
  /* verilator lint_off UNUSEDSIGNAL */
  control_word_t     control_0;
  control_word_t     control_1;
  control_word_t     control_2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign control_0 = word;
  assign control_1 = word_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      pass_2     <= 1'b0;
      training_2 <= 1'b0;
    end else begin
      valid_1    <= aligned;
      valid_2    <= valid_1 && aligned;
      training_2 <= train_a_1 || train_b_1;
      pass_2     <= valid_1 && (train_a_1 || train_b_1
                                || (((share_low_1 ^ share_middle_1 ^ share_high_1) == '0) && format_ok_1));
    end
  end

  // Check byte shares
  // No share bit takes more than 16 inputs, so each share is two LUT levels
  // from the aligned word, and stage 2 only tests that the three XOR to zero.
  // Left to itself, synthesis built the whole byte in five levels.
  logic [7:0] share_low, share_middle, share_high;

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
    word_1         <= word;
    share_low_1    <= share_low;
    share_middle_1 <= share_middle;
    share_high_1   <= share_high;
    format_ok_1    <= (control_0.cw_type == CW_IDLE && control_0.burst_len == '0)
                      || (control_0.cw_type == CW_BURST && control_0.burst_len != '0
                          && control_0.burst_len <= 6'(MAX_BURST));
    train_a_1      <= (word == TRAIN_A);
    train_b_1      <= (word == TRAIN_B);
    word_2         <= word_1;
    empty_2        <= train_a_1 || train_b_1 || (control_1.burst_len == '0);
  end

  // ==========================================================================
  // Burst tracking and hunt
  // ==========================================================================

  // empty_2 and burst_done stand for a zero burst length and a zero count,
  // registered so the control word decision reads single flags

  logic [5:0]    length_2;
  logic          closing;
  logic          starting;
  logic          open_after;

  logic [5:0]    burst_left;
  logic          burst_done;
  logic          dropping;
  logic          first_pending;
  logic [MAX_BURST:0] expected;
  logic [12:0]   hunt_timer;
  logic          accept_control;

  assign control_2      = word_2;
  assign length_2       = training_2 ? 6'd0 : control_2.burst_len;
  assign closing        = frame_open && control_2.eof && !training_2;
  assign starting       = !empty_2 && control_2.sof;
  assign open_after     = starting ? !quiesce : (frame_open && !closing && !training_2);
  assign accept_control = valid_2 && pass_2
                          && (locked ? burst_done : expected[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      frame_open    <= 1'b0;
      burst_left    <= '0;
      burst_done    <= 1'b1;
      dropping      <= 1'b0;
      first_pending <= 1'b0;
      expected      <= '0;
      hunt_timer    <= '0;
      out_data      <= 1'b0;
      out_first     <= 1'b0;
      out_close     <= 1'b0;
      out_abort     <= 1'b0;
      status_update <= 1'b0;
      ev_cw_error   <= 1'b0;
      lost          <= 1'b0;
    end else begin
      out_data      <= 1'b0;
      out_close     <= 1'b0;
      out_abort     <= 1'b0;
      status_update <= 1'b0;
      ev_cw_error   <= 1'b0;
      lost          <= 1'b0;

      if (!valid_2) begin
        locked     <= 1'b0;
        expected   <= '0;
        burst_left <= '0;
        burst_done <= 1'b1;
        hunt_timer <= '0;
        frame_open <= 1'b0;
        out_abort  <= frame_open;
      end else if (accept_control) begin
        // A control word in its slot, or the second of two in hunt. A
        // training word there means the peer retrains, which drops the
        // frame in progress.
        locked        <= 1'b1;
        expected      <= '0;
        hunt_timer    <= '0;
        status_update <= !training_2;
        out_close     <= closing;
        out_abort     <= frame_open && !closing && (starting || training_2);
        burst_left    <= length_2;
        burst_done    <= empty_2;
        frame_open    <= open_after;
        dropping      <= !empty_2 && !open_after;
        first_pending <= starting;
      end else if (locked && !burst_done) begin
        burst_left <= burst_left - 1'b1;
        burst_done <= burst_left == 6'd1;
        if (frame_open && !dropping) begin
          out_data      <= 1'b1;
          out_first     <= first_pending;
          first_pending <= 1'b0;
        end
      end else if (locked) begin
        // Control word failed its check
        locked      <= 1'b0;
        expected    <= '0;
        ev_cw_error <= 1'b1;
        frame_open  <= 1'b0;
        out_abort   <= frame_open;
      end else begin
        expected   <= (expected >> 1) | (pass_2 ? ((MAX_BURST+1)'(1) << length_2) : '0);
        hunt_timer <= hunt_timer + 1'b1;
        if (hunt_timer == 13'(HUNT_LIMIT - 1)) begin
          lost       <= 1'b1;
          hunt_timer <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_word       <= word_2;
    out_eof_bytes  <= control_2.eof_bytes;
    out_crc32      <= control_2.crc32;
    status_xoff    <= control_2.xoff;
    status_aligned <= control_2.aligned;
  end

endmodule
