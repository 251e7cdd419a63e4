// ============================================================================
// link_crc_step.sv : CRC-32 and CRC-8 terms in LUT4 groups
// ============================================================================

module link_crc_step
  import link_pkg::*;
#(
  parameter int BITS = 64
) (
  input  logic [31:0] state,
  input  logic [31:0] term,
  input  logic [31:0] term_high,
  output logic [31:0] next
);

  // next = M(state) ^ term ^ term_high, M being the state matrix of BITS
  // data bits (64, 32, 16 or 8). A result bit takes up to 19 state bits and
  // its two term bits. The inputs are XORed in groups of four, then
  // the groups are XORed, so the recurrence maps to three LUT4 levels. Left
  // to itself, synthesis shares terms between bits and builds chains of six.
  localparam int GROUPS = 6;

  function automatic int nth_set(input logic [31:0] mask, input int n);
    int seen;
    nth_set = -1;
    seen    = 0;
    for (int j = 0; j < 32; j++) begin
      if (mask[j]) begin
        if (seen == n) nth_set = j;
        seen++;
      end
    end
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [32*32-1:0] ROWS = (BITS == 64) ? CRC32_STATE_64 :
                                        (BITS == 32) ? CRC32_STATE_32 :
                                        (BITS == 16) ? CRC32_STATE_16 : CRC32_STATE_8;
    localparam logic [31:0] ROW   = ROWS[32*i +: 32];
    localparam int          COUNT = $countones(ROW);

    logic [GROUPS-1:0] part;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (4*g > COUNT + 1) begin : g_empty
        assign part[g] = 1'b0;
      end else begin : g_used
        logic [3:0] operand;

        always_comb begin
          operand = '0;
          for (int k = 0; k < 4; k++) begin
            if (4*g + k < COUNT)           operand[k] = state[nth_set(ROW, 4*g + k)];
            else if (4*g + k == COUNT)     operand[k] = term[i];
            else if (4*g + k == COUNT + 1) operand[k] = term_high[i];
          end
        end

`ifdef SYNTHESIS
        // Each group is placed as its own LUT. Synthesis otherwise rebuilds
        // one group from another bit's group and chains them.
        LUT4 #(.INIT(16'h6996)) group (
          .A (operand[0]),
          .B (operand[1]),
          .C (operand[2]),
          .D (operand[3]),
          .Z (part[g])
        );
`else
        assign part[g] = ^operand;
`endif
      end
    end

    assign next[i] = ^part;
  end

endmodule

// ============================================================================
// Data term of a 64-bit word, one half at a time
// ============================================================================

// term = D(data & MASK), D being the data matrix of BITS bits (64, 32, 16
// or 8). The masked bits of a result bit are XORed in LUT4 groups of four
// and the groups in two more levels. Left to itself, synthesis shares terms
// between bits and builds chains of six. It shares the file of the state
// step, so no file list changes.
/* verilator lint_off DECLFILENAME */
module link_crc_term
  import link_pkg::*;
#(
  parameter int          BITS = 64,
  parameter logic [63:0] MASK = '1
) (
  input  logic [63:0] data,
  output logic [31:0] term
);

  localparam int GROUPS = 16;

  function automatic int nth_set(input logic [63:0] mask, input int n);
    int seen;
    nth_set = -1;
    seen    = 0;
    for (int j = 0; j < 64; j++) begin
      if (mask[j]) begin
        if (seen == n) nth_set = j;
        seen++;
      end
    end
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [32*64-1:0] ROWS = (BITS == 64) ? CRC32_DATA_64 :
                                        (BITS == 32) ? CRC32_DATA_32 :
                                        (BITS == 16) ? CRC32_DATA_16 : CRC32_DATA_8;
    localparam logic [63:0] ROW   = ROWS[64*i +: 64] & MASK;
    localparam int          COUNT = $countones(ROW);

    logic [GROUPS-1:0] part;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (4*g >= COUNT) begin : g_empty
        assign part[g] = 1'b0;
      end else begin : g_used
        logic [3:0] operand;

        always_comb begin
          operand = '0;
          for (int k = 0; k < 4; k++)
            if (4*g + k < COUNT) operand[k] = data[nth_set(ROW, 4*g + k)];
        end

`ifdef SYNTHESIS
        LUT4 #(.INIT(16'h6996)) group (
          .A (operand[0]),
          .B (operand[1]),
          .C (operand[2]),
          .D (operand[3]),
          .Z (part[g])
        );
`else
        assign part[g] = ^operand;
`endif
      end
    end

    assign term[i] = ^part;
  end

endmodule

// ============================================================================
// Share of the control word check byte
// ============================================================================

// share = C(word & MASK), C being the CRC-8 matrix of the control word,
// with the received check byte (word bits 7:0) added when CHECK is set. The
// check byte is linear in the word, so shares over disjoint masks XOR to
// zero exactly when a word's check byte is right. The inputs are grouped in
// LUT4s as in the CRC-32 term, so a share of up to 16 inputs per bit is two
// levels deep and the whole byte three.
module link_crc8_share
  import link_pkg::*;
#(
  parameter logic [63:0] MASK  = '1,
  parameter bit          CHECK = 1'b0
) (
  input  logic [63:0] word,
  output logic [7:0]  share
);

  localparam int GROUPS = 16;

  function automatic int nth_set(input logic [63:0] mask, input int n);
    int seen;
    nth_set = -1;
    seen    = 0;
    for (int j = 0; j < 64; j++) begin
      if (mask[j]) begin
        if (seen == n) nth_set = j;
        seen++;
      end
    end
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_bit
    localparam logic [63:0] ROW   = (CRC8_ROWS[64*i +: 64] & MASK)
                                    | (CHECK ? (64'd1 << i) : 64'd0);
    localparam int          COUNT = $countones(ROW);

    logic [GROUPS-1:0] part;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (4*g >= COUNT) begin : g_empty
        assign part[g] = 1'b0;
      end else begin : g_used
        logic [3:0] operand;

        always_comb begin
          operand = '0;
          for (int k = 0; k < 4; k++)
            if (4*g + k < COUNT) operand[k] = word[nth_set(ROW, 4*g + k)];
        end

`ifdef SYNTHESIS
        LUT4 #(.INIT(16'h6996)) group (
          .A (operand[0]),
          .B (operand[1]),
          .C (operand[2]),
          .D (operand[3]),
          .Z (part[g])
        );
`else
        assign part[g] = ^operand;
`endif
      end
    end

    assign share[i] = ^part;
  end

endmodule
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS

// ============================================================================
// Interface of the LUT4 cell for the SystemVerilog front end
// ============================================================================

(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule

`endif
