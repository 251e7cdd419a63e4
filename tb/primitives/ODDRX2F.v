// ============================================================================
// ODDRX2F.v : behavioural model, 4:1 DDR output register
// ============================================================================

// D0 leaves first. The word taken at one SCLK edge is sent during the next
// SCLK period: D0 and D1 while SCLK is high, D2 and D3 while it is low, each
// pair on the high and low halves of ECLK. SCLK must be ECLK / 2 with
// rising edges together, as CLKDIVF makes it.

`timescale 1ps / 1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  input  wire RST,
  input  wire SCLK,
  input  wire ECLK,
  output wire Q
);

  reg [3:0] captured;
  reg [3:1] sending;
  reg [1:0] slot;
  reg       q_bit;

  initial begin
    captured = 4'b0000;
    sending  = 3'b000;
    slot     = 2'd3;
    q_bit    = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) captured <= 4'b0000;
    else     captured <= {D3, D2, D1, D0};
  end

  // Q is set once on every ECLK edge, so it cannot pulse when SCLK and the
  // word change in one time step. The slot after a falling edge follows
  // SCLK, and a rising edge after slot 3 starts the next word.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      sending <= 3'b000;
      slot    <= 2'd3;
      q_bit   <= 1'b0;
    end else if (ECLK) begin
      if (slot == 2'd3) begin
        sending <= captured[3:1];
        slot    <= 2'd0;
        q_bit   <= captured[0];
      end else begin
        slot  <= 2'd2;
        q_bit <= sending[2];
      end
    end else begin
      slot  <= SCLK ? 2'd1 : 2'd3;
      q_bit <= SCLK ? sending[1] : sending[3];
    end
  end

  assign Q = q_bit;

endmodule
