// ============================================================================
// counter_unit.sv : session counters in the external SRAM
// ============================================================================

module counter_unit
  import bng_pkg::*;
#(
  parameter bit IO_CELLS   = 1'b1,
  parameter int READ_DELAY = 3
) (
  input  logic        core_clk,
  input  logic        sram_clk_int,
  input  logic        board_arst_n,
  input  logic        core_arst_n,
  input  logic        sram_arst_n,

  input  logic        count_req_valid,
  input  count_req_t  count_req,
  output logic        count_req_ready,
  output logic        count_resp_valid,
  output count_resp_t count_resp,

  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce1_n,
  output logic        sram_ce2,
  output logic        sram_ce3_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic        sram_mode,

  input  logic        sram_quiesce,
  output logic        sram_drained,
  output logic        sram_clearing
);

  // ==========================================================================
  // Timing
  // ==========================================================================

  // A command decided in cycle X is in the fabric command register in X+1
  // and on the pins in X+2, with its write data (early write). The SRAM
  // clock rises half a cycle into the pin cycle and launches read data on
  // its next edge. The input registers take it READ_DELAY cycles after the
  // command's pin cycle, one and a half periods after that launch, which
  // the SRAM timing budget needs for the board round trip. The input delay
  // of the data pins moves the sampling point back to the middle of the
  // window (counter_sram_io).
  localparam int CMD_LATENCY = 2;
  localparam int CAPTURE     = CMD_LATENCY + READ_DELAY;

  // A frame of eleven cycles: reads of two new records, three dead cycles,
  // writes of the two records read in the previous frame. The SRAM drives
  // the last read data until tCHZ after the second edge that follows the
  // read, so the first write waits three cycles, while a read may follow a
  // write at once. 8 accesses take 11 cycles.
  localparam logic [3:0] PHASE_LAST    = 4'd10;
  localparam logic [3:0] PHASE_BASE    = 4'd2;
  localparam logic [3:0] PHASE_SUM     = 4'd3;
  localparam logic [3:0] PHASE_WRITE   = 4'd7;
  localparam logic [3:0] PHASE_COMPARE = 4'd7;
  localparam logic [3:0] PHASE_DECIDE  = 4'd8;
  localparam logic [3:0] PHASE_APPLY   = 4'd9;

  if (READ_DELAY < 2 || READ_DELAY > 6) begin : read_delay_check
    $error("counter_unit: READ_DELAY must lie in 2 to 6");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_board_rst_n;
  logic core_rst_n;
  logic sram_board_rst_n;
  logic sram_rst_n;
  logic core_running;
  logic sram_running;

  reset_sync core_board_sync (.clk(core_clk),     .arst_n(board_arst_n), .rst_n(core_board_rst_n));
  reset_sync core_sync       (.clk(core_clk),     .arst_n(core_arst_n),  .rst_n(core_rst_n));
  reset_sync sram_board_sync (.clk(sram_clk_int), .arst_n(board_arst_n), .rst_n(sram_board_rst_n));
  reset_sync sram_sync       (.clk(sram_clk_int), .arst_n(sram_arst_n),  .rst_n(sram_rst_n));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_running <= 1'b0;
    else             core_running <= 1'b1;
  end

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) sram_running <= 1'b0;
    else             sram_running <= 1'b1;
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  localparam int RESP_ADDR_W = 4;

  logic                 request_full;
  logic                 request_empty;
  count_req_t           request_head;
  logic                 request_pop;
  logic                 response_push;
  count_resp_t          response_data;
  logic                 response_full;
  logic                 response_empty;
  logic [RESP_ADDR_W:0] response_level;

  // Levels not needed on these sides
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]           request_wr_count;
  logic [4:0]           request_rd_count;
  logic [RESP_ADDR_W:0] response_rd_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign count_req_ready  = core_running && !request_full;
  assign count_resp_valid = core_running && !response_empty;

  async_fifo #(
    .WIDTH  ($bits(count_req_t)),
    .ADDR_W (4)
  ) request_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_board_rst_n),
    .wr_en    (count_req_valid && count_req_ready),
    .wr_data  (count_req),
    .wr_full  (request_full),
    .wr_count (request_wr_count),
    .rd_clk   (sram_clk_int),
    .rd_rst_n (sram_board_rst_n),
    .rd_en    (request_pop),
    .rd_data  (request_head),
    .rd_empty (request_empty),
    .rd_count (request_rd_count)
  );

  async_fifo #(
    .WIDTH  ($bits(count_resp_t)),
    .ADDR_W (RESP_ADDR_W)
  ) response_fifo (
    .wr_clk   (sram_clk_int),
    .wr_rst_n (sram_board_rst_n),
    .wr_en    (response_push),
    .wr_data  (response_data),
    .wr_full  (response_full),
    .wr_count (response_level),
    .rd_clk   (core_clk),
    .rd_rst_n (core_board_rst_n),
    .rd_en    (count_resp_valid),
    .rd_data  (count_resp),
    .rd_empty (response_empty),
    .rd_count (response_rd_count)
  );

  // ==========================================================================
  // Records in flight
  // ==========================================================================

  // Entry {set, slot}. The read set of a frame is read in it and written in
  // the next frame, while the other set is written.
  logic                 entry_valid       [4];
  count_op_t            entry_op          [4];
  direction_t           entry_direction   [4];
  logic [SESSION_W-1:0] entry_session     [4];
  logic [2:0]           entry_add_packets [4];
  logic [12:0]          entry_add_bytes   [4];
  logic [35:0]          entry_word0       [4];
  logic [35:0]          entry_word1       [4];
  logic [35:0]          result_word0      [2];
  logic [35:0]          result_word1      [2];

  logic [3:0]           phase;
  logic                 read_set;
  logic                 init_active;
  logic [14:0]          init_address;

  logic [3:0]           entry_writes;
  logic [3:0]           entry_reads;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_writes[i] = entry_valid[i] && entry_op[i] != COUNT_READ;
      entry_reads[i]  = entry_valid[i] && entry_op[i] != COUNT_CLEAR;
    end
  end

  // ==========================================================================
  // Assignment and merge
  // ==========================================================================

  // The two oldest requests are held in registers, refilled in phases 0 to
  // 6. Phase 7 compares them with the read set, whose records are stable
  // until phase 9, and phase 8 decides both, so phases 9 and 10 only apply
  // registered selects. The first request goes to slot 0 and the second to
  // slot 1 of the next read set. An add to a record of the read set joins
  // it, because that record's write data is formed only at phase 2 of the
  // next frame. A read or clear of such a record, and anything behind it,
  // waits for the next frame.
  count_req_t             held_first;
  count_req_t             held_second;
  logic                   held_valid [2];
  logic [3:0]             match_first;
  logic [3:0]             match_second;
  logic                   second_on_first;
  logic [RESP_ADDR_W+1:0] responses_owed;
  logic                   response_room;
  logic [RESP_ADDR_W:0]   level_delayed;

  logic                   first_ok;
  logic                   first_new;
  logic                   first_merge;
  logic                   second_ok;
  logic [3:0]             second_match;
  logic                   second_new;
  logic                   second_merge;

  logic [3:0]             second_merge_select;
  logic [3:0]             second_new_select;
  logic                   taken        [2];
  logic                   response_new [2];
  count_req_t             decided_second;

  logic [3:0]             apply_slot;
  logic [3:0]             apply_new;
  logic [3:0]             apply_merge;
  count_req_t             apply_req;

  // The crossing's empty flag is registered first and a pop is never made in
  // two cycles running, so the registered flag is never stale after a pop.
  // Four pops fit in phases 0 to 6, where a frame needs two. Nothing is
  // popped during a drain, and the held requests are still served, so the
  // reset loses no update.
  logic request_waiting;
  logic popped_last;

  assign request_pop = request_waiting && !popped_last && !sram_quiesce &&
                       phase < PHASE_COMPARE && (!held_valid[0] || !held_valid[1]);

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      request_waiting <= 1'b0;
      popped_last     <= 1'b0;
    end else begin
      request_waiting <= !request_empty;
      popped_last     <= request_pop;
    end
  end

  // Phase 8 decisions
  always_comb begin
    first_ok    = sram_running && !init_active && held_valid[0];
    first_merge = first_ok && held_first.op == COUNT_ADD && |match_first;
    first_new   = first_ok && !(|match_first) && (held_first.op == COUNT_ADD || response_room);

    second_match = match_second;
    if (second_on_first && first_new && held_first.op != COUNT_READ)
      second_match[{!read_set, 1'b0}] = 1'b1;
    second_ok    = (first_merge || first_new) && held_valid[1];
    second_merge = second_ok && held_second.op == COUNT_ADD && |second_match;
    second_new   = second_ok && !(|second_match) && (held_second.op == COUNT_ADD || response_room);
  end

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        taken[k]        <= 1'b0;
        response_new[k] <= 1'b0;
      end
      second_merge_select <= '0;
      second_new_select   <= '0;
      apply_slot          <= '0;
      apply_new           <= '0;
      apply_merge         <= '0;
    end else begin
      if (request_pop) begin
        if (!held_valid[0]) held_valid[0] <= 1'b1;
        else                held_valid[1] <= 1'b1;
      end

      // The selects of a decision are applied in the cycle after they load
      apply_slot  <= '0;
      apply_new   <= '0;
      apply_merge <= '0;
      if (phase == PHASE_DECIDE) begin
        apply_slot          <= 4'd1 << {!read_set, 1'b0};
        apply_new           <= first_new ? 4'd1 << {!read_set, 1'b0} : 4'd0;
        apply_merge         <= first_merge ? match_first : 4'd0;
        second_merge_select <= second_merge ? second_match : 4'd0;
        second_new_select   <= second_new ? 4'd1 << {!read_set, 1'b1} : 4'd0;
        taken[0]            <= first_merge || first_new;
        taken[1]            <= second_merge || second_new;
        response_new[0]     <= first_new && held_first.op != COUNT_ADD;
        response_new[1]     <= second_new && held_second.op != COUNT_ADD;
      end
      if (phase == PHASE_APPLY) begin
        apply_slot  <= 4'd1 << {!read_set, 1'b1};
        apply_new   <= second_new_select;
        apply_merge <= second_merge_select;
      end

      if (phase == PHASE_LAST) begin
        if (taken[0] && (taken[1] || !held_valid[1])) begin
          held_valid[0] <= 1'b0;
          held_valid[1] <= 1'b0;
        end else if (taken[0]) begin
          held_valid[0] <= 1'b1;
          held_valid[1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge sram_clk_int) begin
    // The level is registered once more before the compare, so it can miss
    // the last two pushes. Room is kept for them and for both decisions.
    level_delayed <= response_level;
    response_room <= responses_owed + {1'b0, level_delayed} + (RESP_ADDR_W+2)'(4) <=
                     (RESP_ADDR_W+2)'(1 << RESP_ADDR_W);

    if (request_pop) begin
      if (!held_valid[0]) held_first  <= request_head;
      else                held_second <= request_head;
    end
    if (phase == PHASE_LAST && taken[0] && !taken[1]) held_first <= held_second;

    if (phase == PHASE_COMPARE) begin
      for (int i = 0; i < 4; i++) begin
        match_first[i]  <= i[1] == read_set && entry_writes[i] &&
                           entry_direction[i] == held_first.direction &&
                           entry_session[i] == held_first.session;
        match_second[i] <= i[1] == read_set && entry_writes[i] &&
                           entry_direction[i] == held_second.direction &&
                           entry_session[i] == held_second.session;
      end
      second_on_first <= held_second.direction == held_first.direction &&
                         held_second.session == held_first.session;
    end

    if (phase == PHASE_DECIDE) begin
      apply_req      <= held_first;
      decided_second <= held_second;
    end
    if (phase == PHASE_APPLY) apply_req <= decided_second;
  end

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  always_ff @(posedge sram_clk_int or negedge sram_board_rst_n) begin
    if (!sram_board_rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active && sram_running) begin
      init_address <= init_address + 1'b1;
      if (&init_address) init_active <= 1'b0;
    end
  end

  assign sram_clearing = init_active;

  // Responses of the write set leave at phases 3 and 4, flagged a cycle ahead
  logic       response_issue;
  logic [1:0] response_index;
  logic       response_clear;
  logic [1:0] owed_increment;

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      response_issue <= 1'b0;
      owed_increment <= '0;
    end else begin
      response_issue <= (phase == 4'd2 || phase == 4'd3) &&
                        entry_valid[{!read_set, phase == 4'd3}] &&
                        entry_op[{!read_set, phase == 4'd3}] != COUNT_ADD;
      owed_increment <= phase == PHASE_APPLY ? 2'(response_new[0]) + 2'(response_new[1])
                                             : 2'd0;
    end
  end

  always_ff @(posedge sram_clk_int) begin
    response_index <= {!read_set, phase == 4'd3};
    response_clear <= entry_op[{!read_set, phase == 4'd3}] == COUNT_CLEAR;
  end

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      phase          <= PHASE_LAST - 4'd1;
      read_set       <= 1'b0;
      responses_owed <= '0;
      for (int i = 0; i < 4; i++) entry_valid[i] <= 1'b0;
    end else if (!init_active) begin
      if (phase == PHASE_LAST) begin
        phase    <= 4'd0;
        read_set <= !read_set;
      end else begin
        phase <= phase + 1'b1;
      end

      // Phase 9 applies the first decision, phase 10 the second
      for (int i = 0; i < 4; i++)
        if (apply_slot[i]) entry_valid[i] <= apply_new[i];

      responses_owed <= responses_owed + (RESP_ADDR_W+2)'(owed_increment)
                                       - (RESP_ADDR_W+2)'(response_issue);
    end
  end

  always_ff @(posedge sram_clk_int) begin
    for (int i = 0; i < 4; i++) begin
      if (apply_new[i]) begin
        entry_op[i]          <= apply_req.op;
        entry_direction[i]   <= apply_req.direction;
        entry_session[i]     <= apply_req.session;
        entry_add_packets[i] <= apply_req.op == COUNT_ADD ? 3'd1 : 3'd0;
        entry_add_bytes[i]   <= apply_req.op == COUNT_ADD ? {2'd0, apply_req.bytes} : 13'd0;
      end
      if (apply_merge[i]) begin
        entry_add_packets[i] <= entry_add_packets[i] + 3'd1;
        entry_add_bytes[i]   <= entry_add_bytes[i] + {2'd0, apply_req.bytes};
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic        command_select;
  logic        command_write;
  logic [19:0] command_address;
  logic        read_tag_valid;
  logic [1:0]  read_tag;
  logic [35:0] write_value;

  always_comb begin
    logic [1:0] read_index;
    logic [1:0] write_index;
    read_index  = {read_set, phase[1]};
    write_index = {!read_set, phase > PHASE_WRITE + 4'd1};

    command_select  = 1'b0;
    command_write   = 1'b0;
    command_address = '0;
    read_tag_valid  = 1'b0;
    read_tag        = {phase[1], phase[0]};
    write_value     = '0;

    if (!sram_running) begin
      command_select = 1'b0;
    end else if (init_active) begin
      command_select  = 1'b1;
      command_write   = 1'b1;
      command_address = {5'd0, init_address};
    end else if (phase <= 4'd3) begin
      command_select  = entry_reads[read_index];
      command_address = {5'd0, entry_direction[read_index], entry_session[read_index], phase[0]};
      read_tag_valid  = entry_reads[read_index];
    end else if (phase >= PHASE_WRITE) begin
      // Phases 7 and 9 write word 0, phases 8 and 10 word 1
      command_select  = entry_writes[write_index];
      command_write   = 1'b1;
      command_address = {5'd0, entry_direction[write_index], entry_session[write_index],
                         !phase[0]};
      write_value     = phase[0] ? result_word0[write_index[0]] : result_word1[write_index[0]];
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [35:0] captured;
  logic        capture_valid [1:CAPTURE];
  logic [2:0]  capture_tag   [1:CAPTURE];

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      for (int i = 1; i <= CAPTURE; i++) capture_valid[i] <= 1'b0;
    end else begin
      capture_valid[1] <= read_tag_valid && !init_active;
      for (int i = 2; i <= CAPTURE; i++) capture_valid[i] <= capture_valid[i-1];
    end
  end

  always_ff @(posedge sram_clk_int) begin
    capture_tag[1] <= {read_set, read_tag};
    for (int i = 2; i <= CAPTURE; i++) capture_tag[i] <= capture_tag[i-1];

    if (capture_valid[CAPTURE]) begin
      if (capture_tag[CAPTURE][0]) entry_word1[capture_tag[CAPTURE][2:1]] <= captured;
      else                         entry_word0[capture_tag[CAPTURE][2:1]] <= captured;
    end
  end

  // ==========================================================================
  // New record values and responses
  // ==========================================================================

  // Phase 2 takes the old record of an add, phase 3 adds. The write set
  // then has all its read data and merges, and the first write is at 7. The
  // phase and op tests are registered a cycle ahead, because the old record
  // of a read or clear is zeroed through the flops' reset inputs.
  logic [39:0] base_bytes   [2];
  logic [31:0] base_packets [2];
  logic [12:0] base_add_bytes   [2];
  logic [2:0]  base_add_packets [2];
  logic        at_base;
  logic        base_add [2];

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) at_base <= 1'b0;
    else             at_base <= phase == PHASE_BASE - 4'd1;
  end

  always_ff @(posedge sram_clk_int) begin
    for (int k = 0; k < 2; k++) base_add[k] <= entry_op[{!read_set, k[0]}] == COUNT_ADD;
  end

  always_ff @(posedge sram_clk_int) begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] index;
      index = {!read_set, k[0]};
      if (at_base) begin
        if (base_add[k]) begin
          base_bytes[k]   <= {entry_word1[index][3:0], entry_word0[index]};
          base_packets[k] <= entry_word1[index][35:4];
        end else begin
          base_bytes[k]   <= '0;
          base_packets[k] <= '0;
        end
        base_add_bytes[k]   <= entry_add_bytes[index];
        base_add_packets[k] <= entry_add_packets[index];
      end
      if (phase == PHASE_SUM) begin
        logic [39:0] bytes;
        logic [31:0] packets;
        bytes   = base_bytes[k] + {27'd0, base_add_bytes[k]};
        packets = base_packets[k] + {29'd0, base_add_packets[k]};
        result_word0[k] <= bytes[35:0];
        result_word1[k] <= {packets, bytes[39:36]};
      end
    end
  end

  // Responses of host accesses, in request order
  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) response_push <= 1'b0;
    else             response_push <= response_issue;
  end

  always_ff @(posedge sram_clk_int) begin
    response_data.direction <= entry_direction[response_index];
    response_data.session   <= entry_session[response_index];
    if (response_clear) begin
      response_data.packets <= '0;
      response_data.bytes   <= '0;
    end else begin
      response_data.packets <= entry_word1[response_index][35:4];
      response_data.bytes   <= {entry_word1[response_index][3:0], entry_word0[response_index]};
    end
  end

  // ==========================================================================
  // Pin pipeline
  // ==========================================================================

  // The output enable is low in the two pin cycles after a read command,
  // which hold its data at the SRAM
  logic        stage_select;
  logic        stage_write;
  logic [19:0] stage_address;
  logic [35:0] stage_wdata;
  logic        stage_drive;
  logic [2:1]  read_after;

  always_ff @(posedge sram_clk_int) begin
    stage_select  <= command_select;
    stage_write   <= command_write;
    stage_address <= command_address;
    stage_wdata   <= write_value;
    stage_drive   <= command_select && command_write;
    read_after[1] <= stage_select && !stage_write;
    read_after[2] <= read_after[1];
  end

  counter_sram_io #(
    .IO_CELLS (IO_CELLS)
  ) pins (
    .clk           (sram_clk_int),
    .board_rst_n   (sram_board_rst_n),
    .select        (stage_select),
    .write         (stage_write),
    .address       (stage_address),
    .wdata         (stage_wdata),
    .drive         (stage_drive),
    .output_enable (read_after[1] || read_after[2]),
    .rdata         (captured),
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_bw_n     (sram_bw_n),
    .sram_ce1_n    (sram_ce1_n),
    .sram_ce2      (sram_ce2),
    .sram_ce3_n    (sram_ce3_n),
    .sram_we_n     (sram_we_n),
    .sram_oe_n     (sram_oe_n),
    .sram_adv      (sram_adv),
    .sram_cke_n    (sram_cke_n),
    .sram_zz       (sram_zz),
    .sram_mode     (sram_mode)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic pipes_busy;

  always_comb begin
    pipes_busy = stage_select;
    pipes_busy |= stage_drive || read_after[1] || read_after[2];
    for (int i = 1; i <= CAPTURE; i++)  pipes_busy |= capture_valid[i];
    for (int i = 0; i < 4; i++)         pipes_busy |= entry_valid[i];
  end

  always_ff @(posedge sram_clk_int or negedge sram_rst_n) begin
    if (!sram_rst_n) sram_drained <= 1'b0;
    else             sram_drained <= sram_quiesce && !init_active && !pipes_busy && !response_push &&
                                     !held_valid[0] && !held_valid[1];
  end

`ifndef SYNTHESIS
  always @(posedge sram_clk_int) begin
    if (response_push && response_full) $error("counter_unit: response FIFO overrun");
  end
`endif

endmodule
