// ============================================================================
// TRELLIS_IO.v : behavioural model, ECP5 I/O buffer of a netlist
// ============================================================================

`timescale 1ps / 1ps

// Stands in for the simulation library's model, whose test of T against
// high impedance Verilator does not accept on a pad of the top level.
// T high releases the pad.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "INPUT") begin : g_input
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
