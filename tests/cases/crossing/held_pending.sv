// ============================================================================
// held_pending.sv : held setting loaded when a pending flag meets idle
// ============================================================================

module crossing_held_pending (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] setting,
  input  logic       busy,
  output logic [3:0] setting_out
);

  logic a_rst_n;
  logic b_rst_n;

  reset_sync a_reset (.clk(clk_a), .arst_n(rst_n), .rst_n(a_rst_n));
  reset_sync b_reset (.clk(clk_b), .arst_n(rst_n), .rst_n(b_rst_n));

  // Source side
  logic       load_a;
  logic       load_delayed;
  logic [3:0] held_a;

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      load_a       <= 1'b0;
      load_delayed <= 1'b0;
      held_a       <= '0;
    end else begin
      load_a       <= load;
      load_delayed <= load_a;
      if (load_a) held_a <= setting;
    end
  end

  logic loaded;

  cdc_pulse load_crossing (
    .src_clk   (clk_a),
    .src_rst_n (a_rst_n),
    .src_pulse (load_delayed),
    .dst_clk   (clk_b),
    .dst_rst_n (b_rst_n),
    .dst_pulse (loaded)
  );

  // Destination side. The pulse only sets a flag, and the copy waits for the
  // local busy flop, so the source can change the held value before it.
  logic busy_b;
  logic pending;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      busy_b      <= 1'b0;
      pending     <= 1'b0;
      setting_out <= '0;
    end else begin
      busy_b <= busy;
      if (loaded) begin
        pending <= 1'b1;
      end else if (pending && !busy_b) begin
        pending     <= 1'b0;
        setting_out <= held_a;
      end
    end
  end

endmodule
