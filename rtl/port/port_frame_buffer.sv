// ============================================================================
// port_frame_buffer.sv : committed-frame buffer across two clocks
// ============================================================================

module port_frame_buffer #(
  parameter int ADDR_W      = 9,
  parameter int WIDTH       = 72,
  parameter int SOF_BIT     = 64,
  parameter int DEPTH       = 4
) (
  // Write side
  input  logic              wr_clk,
  input  logic              wr_board_rst_n,
  input  logic              ram_wr_en,
  input  logic [ADDR_W-1:0] ram_wr_addr,
  input  logic [WIDTH-1:0]  ram_wr_data,
  input  logic [ADDR_W:0]   commit_ptr,
  output logic [ADDR_W:0]   free_ptr,

  // Read side
  input  logic              rd_clk,
  input  logic              rd_board_rst_n,
  input  logic              rd_rst_n,
  input  logic              fetch_enable,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  input  logic              head_pop,
  output logic              fetch_idle,
  output logic              empty
);

  // A word reaches the queue two cycles after its fetch, through the RAM's
  // output register, and the fetch is decided from registers only. DEPTH 4
  // keeps one word per cycle, a smaller queue gives DEPTH words in four
  // cycles.
  localparam int SPLIT   = (ADDR_W + 1) / 2;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray pointers are decoded in two registered steps, because a one-step
  // decode maps to a chain of LUTs as deep as the pointer is wide. The first
  // step forms the XOR of each bit and the bits above it within its half.
  function automatic logic [ADDR_W:0] decode_halves(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    for (int i = 0; i <= ADDR_W; i++) begin
      result[i] = 1'b0;
      for (int j = i; j <= ADDR_W; j++)
        if (i >= SPLIT || j < SPLIT) result[i] ^= value[j];
    end
    return result;
  endfunction

  function automatic logic [ADDR_W:0] decode_finish(input logic [ADDR_W:0] halves);
    logic [ADDR_W:0] result;
    for (int i = 0; i <= ADDR_W; i++) result[i] = (i < SPLIT) ? halves[i] ^ halves[SPLIT] : halves[i];
    return result;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic              fetch;
  logic [ADDR_W:0]   fetch_ptr;
  logic [WIDTH-1:0]  ram_rd_data;

  sdp_ram #(
    .ADDR_W     (ADDR_W),
    .DATA_W     (WIDTH),
    .OUTPUT_REG (1'b1)
  ) storage (
    .wr_clk  (wr_clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (fetch_ptr[ADDR_W-1:0]),
    .rd_data (ram_rd_data)
  );

  // ==========================================================================
  // Write side pointers
  // ==========================================================================

  // The commit pointer is converted one cycle after the writer moves it,
  // which is the edge at which the writer's registered RAM write of the
  // frame's last word lands. The free pointer lags the reader by two more
  // cycles than the synchronizer, which only over-reports the fill.
  logic [ADDR_W:0] commit_gray;
  logic [ADDR_W:0] pop_gray;
  logic [ADDR_W:0] pop_gray_at_wr;
  logic [ADDR_W:0] pop_halves;

  always_ff @(posedge wr_clk or negedge wr_board_rst_n) begin
    if (!wr_board_rst_n) begin
      commit_gray <= '0;
      pop_halves  <= '0;
      free_ptr    <= '0;
    end else begin
      commit_gray <= to_gray(commit_ptr);
      pop_halves  <= decode_halves(pop_gray_at_wr);
      free_ptr    <= decode_finish(pop_halves);
    end
  end

  cdc_sync #(.WIDTH(ADDR_W + 1)) pop_sync (
    .clk   (wr_clk),
    .rst_n (wr_board_rst_n),
    .d     (pop_gray),
    .q     (pop_gray_at_wr)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [ADDR_W:0]    commit_gray_at_rd;
  logic [ADDR_W:0]    commit_halves;
  logic [ADDR_W:0]    commit_at_rd;
  logic [ADDR_W:0]    fetch_after;
  logic               has_one;
  logic               has_two;
  logic [ADDR_W:0]    pop_ptr;
  logic [DEPTH:0]     filled;
  logic               fetched;
  logic               arriving;
  logic               resync;
  logic [WIDTH-1:0]   entry [DEPTH];
  logic               pop;
  logic               skip;
  logic               rd_enabled;

  cdc_sync #(.WIDTH(ADDR_W + 1)) commit_sync (
    .clk   (rd_clk),
    .rst_n (rd_board_rst_n),
    .d     (commit_gray),
    .q     (commit_gray_at_rd)
  );

  // Local copy of the read-side reset for the synchronous uses below, so
  // the domain's synchronizer drives no logic. It releases one cycle after
  // the domain.
  reset_sync #(.STAGES(1)) read_enable (
    .clk    (rd_clk),
    .arst_n (rd_rst_n),
    .rst_n  (rd_enabled)
  );

  // After a read-side reset the rest of a frame already started is skipped,
  // so the consumer always restarts on a start-of-frame word. Both flags
  // are registered, so the pop is one LUT from the consumer's ready. The
  // consumer's pop is not gated by the local reset, because the consumer
  // enters reset from the same source at the same time.
  logic valid_q;
  logic skip_q;

  assign skip       = rd_enabled && skip_q;
  assign head_valid = rd_enabled && valid_q;
  assign head_data  = entry[0];
  assign pop        = (head_pop && valid_q) || skip;
  assign fetch_idle = !fetched && !arriving;

  // No committed word left to read. has_one is a cycle old, but a fetch in
  // that cycle shows in fetched, so the flag never hides an unread word.
  assign empty = !has_one && !fetched && !arriving && !filled[0];

  // Two or more words are available exactly when the commit pointer is
  // neither the fetch pointer nor the one after it, so no count is formed.
  // The flags are one cycle old, and a fetch in that cycle is subtracted by
  // choosing has_two.
  logic [DEPTH+2:0] filled_ext;
  logic             room;

  assign filled_ext = {filled, 2'b11};
  assign room       = !filled_ext[DEPTH + 1 - int'(fetched) - int'(arriving)];
  assign fetch      = rd_enabled && fetch_enable && (fetched ? has_two : has_one) && room;

  // Pointers: board reset only
  always_ff @(posedge rd_clk or negedge rd_board_rst_n) begin
    if (!rd_board_rst_n) begin
      commit_halves <= '0;
      commit_at_rd  <= '0;
      has_one       <= 1'b0;
      has_two       <= 1'b0;
      fetch_ptr     <= '0;
      fetch_after   <= (ADDR_W+1)'(1);
      pop_ptr       <= '0;
      pop_gray      <= '0;
    end else begin
      commit_halves <= decode_halves(commit_gray_at_rd);
      commit_at_rd  <= decode_finish(commit_halves);
      has_one       <= commit_at_rd != fetch_ptr;
      has_two       <= commit_at_rd != fetch_ptr && commit_at_rd != fetch_after;
      if (!rd_enabled) begin
        fetch_ptr   <= pop_ptr;
        fetch_after <= pop_ptr + 1'b1;
      end else if (fetch) begin
        fetch_ptr   <= fetch_after;
        fetch_after <= fetch_after + 1'b1;
      end
      if (pop) begin
        pop_ptr  <= pop_ptr + 1'b1;
        pop_gray <= to_gray(pop_ptr + 1'b1);
      end
    end
  end

  // Queue control. fetched marks a word in the RAM's read latch, arriving
  // one at its output register. filled[k] is set while entry k holds a
  // word, and filled[DEPTH] is always clear. The next head flags are formed
  // for both outcomes of the pop and chosen by it last.
  logic [DEPTH:0] filled_next;
  logic           resync_next;
  logic           sof_after_pop;
  logic           sof_after_hold;
  logic           head_after_pop;
  logic           head_after_hold;

  assign filled_next     = (arriving && !pop) ? {filled[DEPTH-1:0], 1'b1} :
                           (pop && !arriving) ? {1'b0, filled[DEPTH:1]}   : filled;
  assign resync_next     = resync && !(filled[0] && entry[0][SOF_BIT]);
  assign sof_after_pop   = filled[1] ? entry[1][SOF_BIT] : ram_rd_data[SOF_BIT];
  assign sof_after_hold  = filled[0] ? entry[0][SOF_BIT] : ram_rd_data[SOF_BIT];
  assign head_after_pop  = filled[1] || arriving;
  assign head_after_hold = filled[0] || arriving;

  always_ff @(posedge rd_clk or negedge rd_board_rst_n) begin
    if (!rd_board_rst_n) begin
      filled   <= '0;
      fetched  <= 1'b0;
      arriving <= 1'b0;
      resync   <= 1'b0;
      valid_q  <= 1'b0;
      skip_q   <= 1'b0;
    end else if (!rd_enabled) begin
      filled   <= '0;
      fetched  <= 1'b0;
      arriving <= 1'b0;
      resync   <= 1'b1;
      valid_q  <= 1'b0;
      skip_q   <= 1'b0;
    end else begin
      filled   <= filled_next;
      fetched  <= fetch;
      arriving <= fetched;
      resync   <= resync_next;
      valid_q  <= pop ? head_after_pop && (!resync_next || sof_after_pop)
                      : head_after_hold && (!resync_next || sof_after_hold);
      skip_q   <= pop ? head_after_pop && resync_next && !sof_after_pop
                      : head_after_hold && resync_next && !sof_after_hold;
    end
  end

  // Queue data, shifted toward entry 0 on a pop. An arriving word goes to
  // the last entry in use if the head is popped, otherwise to the first
  // free one.
  logic [DEPTH-1:0] load_on_pop;
  logic [DEPTH-1:0] load_on_hold;

  assign load_on_pop  = filled[DEPTH:1] | (filled[DEPTH-1:0] & {DEPTH{arriving}});
  assign load_on_hold = {filled[DEPTH-2:0], 1'b1} & ~filled[DEPTH-1:0] & {DEPTH{arriving}};

  always_ff @(posedge rd_clk) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      if (pop ? load_on_pop[k] : load_on_hold[k])
        entry[k] <= (pop && filled[k+1]) ? entry[k+1] : ram_rd_data;
    end
    if (pop ? load_on_pop[DEPTH-1] : load_on_hold[DEPTH-1]) entry[DEPTH-1] <= ram_rd_data;
  end

endmodule
