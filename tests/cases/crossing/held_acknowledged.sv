// ============================================================================
// held_acknowledged.sv : held setting under a request and acknowledge
// ============================================================================

module crossing_held_acknowledged (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic [3:0] setting,
  input  logic       busy,
  output logic [3:0] setting_out
);

  logic a_rst_n;
  logic b_rst_n;

  reset_sync a_reset (.clk(clk_a), .arst_n(rst_n), .rst_n(a_rst_n));
  reset_sync b_reset (.clk(clk_b), .arst_n(rst_n), .rst_n(b_rst_n));

  logic [3:0] setting_a;
  logic [3:0] held_a;
  logic       request;
  logic       acknowledge;
  logic       request_b;
  logic       taken;

  // Source side holds a value until its request has come back
  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      setting_a <= '0;
      held_a    <= '0;
      request   <= 1'b0;
    end else begin
      setting_a <= setting;
      if (request == acknowledge && setting_a != held_a) begin
        held_a  <= setting_a;
        request <= !request;
      end
    end
  end

  cdc_sync request_sync     (.clk(clk_b), .rst_n(b_rst_n), .d(request), .q(request_b));
  cdc_sync acknowledge_sync (.clk(clk_a), .rst_n(a_rst_n), .d(taken),   .q(acknowledge));

  // Destination side. The copy may wait for the local busy flop, because the
  // source holds its value until the acknowledge. UNDECLARED leaves the
  // attribute out, and the report must then fail the load.
  logic busy_b;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) busy_b <= 1'b0;
    else          busy_b <= busy;
  end

`ifdef UNDECLARED
  logic [3:0] copy_b;
`else
  (* keep = "true", cdc_acknowledged = "true" *)
  logic [3:0] copy_b;
`endif

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      taken  <= 1'b0;
      copy_b <= '0;
    end else if (request_b != taken && !busy_b) begin
      taken  <= request_b;
      copy_b <= held_a;
    end
  end

  assign setting_out = copy_b;

endmodule
