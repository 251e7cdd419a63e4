// ============================================================================
// tb_config_guard.sv : re-wrap settings held until each port loads them
// ============================================================================

`timescale 1ps / 1ps

`ifndef TB_DUT
`define TB_DUT tb_top.dut
`endif

// One port. A new value of the held copy in the core clock starts a crossing,
// and the copy must keep that value up to the rgmii_tx_clk edge at which the
// port's TX engine loads it. A second new value before that load is the
// same fault, whichever write it came from.
module tb_config_guard_port #(
  parameter int PORT = 0
) (
  input logic        tx_clk,
  input logic        board_arst_n,
  input logic [47:0] held_mac,
  input logic [15:0] held_tpid,
  input logic        load
);

  logic        crossing;
  logic [63:0] crossing_value;
  longint      toggle_ps;

  initial crossing = 1'b0;

  always @(negedge board_arst_n) crossing = 1'b0;

  always @(held_mac or held_tpid) begin
    if (board_arst_n === 1'b1) begin
      if (crossing && {held_tpid, held_mac} !== crossing_value)
        tb_config_guard.report(PORT, crossing_value, {held_tpid, held_mac}, toggle_ps);
      crossing       = 1'b1;
      crossing_value = {held_tpid, held_mac};
      toggle_ps      = $time;
    end
  end

  always @(posedge tx_clk) begin
    if (crossing && load === 1'b1) begin
      crossing = 1'b0;
      tb_config_guard.loads = tb_config_guard.loads + 1;
    end
  end

endmodule

module tb_config_guard;

  integer violations = 0;
  integer loads      = 0;
  string  message    = "";

  task report(input integer port, input logic [63:0] sent, input logic [63:0] changed,
              input longint toggle_ps);
    string text;
    text = $sformatf("port %0d held gateway MAC %012h and outer TPID %04h changed to %012h and %04h at %0t ps, %0.3f us after their toggle and before the port loaded them",
                     port, sent[47:0], sent[63:48], changed[47:0], changed[63:48], $time,
                     real'($time - toggle_ps) / 1.0e6);
    if (violations == 0) message = text;
    violations = violations + 1;
  endtask

  for (genvar p = 0; p < 8; p++) begin : g_port
    tb_config_guard_port #(.PORT(p)) port_guard (
      .tx_clk       (`TB_DUT.rgmii_tx_clk),
      .board_arst_n (`TB_DUT.board_arst_n),
      .held_mac     (`TB_DUT.g_port[p].port.held_gateway_mac),
      .held_tpid    (`TB_DUT.g_port[p].port.held_outer_tpid),
      .load         (`TB_DUT.g_port[p].port.tx_engine.config_load)
    );
  end

endmodule
