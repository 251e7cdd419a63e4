// ============================================================================
// link_pkg.sv : link training words, CRC functions, local formats
// ============================================================================

package link_pkg;

  import bng_pkg::*;

  // ==========================================================================
  // Training
  // ==========================================================================

  // A training block is TRAIN_A and TRAIN_B alternating in words 0 to 13,
  // TRAIN_B in word 14 and an IDLE control word with every XOFF bit set in
  // word 15. The nibbles of the two words differ on every lane, so a lane
  // sees a b a b ... a b b and the marker a b b once per block.
  localparam logic [63:0] TRAIN_A     = {CW_TRAIN, TRAIN_PATTERN};
  localparam logic [63:0] TRAIN_B     = {CW_TRAIN, ~TRAIN_PATTERN};
  localparam int          TRAIN_BLOCK = 16;

  // ==========================================================================
  // CRC-32 (Ethernet) and CRC-8
  // ==========================================================================

  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_REVERSE = 32'hEDB8_8320;

  // The reflected CRC takes word bit 0 first, which is byte order and
  // LSB-first bit order for little-endian words. The update is linear, so
  // the state and data terms are split and can sit in different stages.
  // The serial loop only runs at elaboration, to build one mask per result
  // bit. Each result bit is then a balanced XOR of the masked inputs,
  // because the unrolled loop itself maps to LUT chains twice as deep.
  function automatic logic [31:0] crc32_advance(input logic [31:0] state,
                                                input logic [63:0] data,
                                                input int          bits);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 0; i < 64; i++) begin
      if (i < bits) begin
        feedback = crc[0] ^ data[i];
        crc      = {1'b0, crc[31:1]} ^ ({32{feedback}} & CRC32_REVERSE);
      end
    end
    return crc;
  endfunction

  function automatic logic [32*32-1:0] crc32_state_rows(input int bits);
    logic [32*32-1:0]  rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_advance(32'd1 << j, 64'd0, bits);
      for (int i = 0; i < 32; i++) rows[32*i + j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [32*64-1:0] crc32_data_rows(input int bits);
    logic [32*64-1:0]  rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc32_advance(32'd0, 64'd1 << j, bits);
      for (int i = 0; i < 32; i++) rows[64*i + j] = column[i];
    end
    return rows;
  endfunction

  // Row i of a mask table is bits [width*i +: width]
  localparam logic [32*32-1:0] CRC32_STATE_64 = crc32_state_rows(64);
  localparam logic [32*32-1:0] CRC32_STATE_32 = crc32_state_rows(32);
  localparam logic [32*32-1:0] CRC32_STATE_16 = crc32_state_rows(16);
  localparam logic [32*32-1:0] CRC32_STATE_8  = crc32_state_rows(8);
  localparam logic [32*64-1:0] CRC32_DATA_64  = crc32_data_rows(64);
  localparam logic [32*64-1:0] CRC32_DATA_32  = crc32_data_rows(32);
  localparam logic [32*64-1:0] CRC32_DATA_16  = crc32_data_rows(16);
  localparam logic [32*64-1:0] CRC32_DATA_8   = crc32_data_rows(8);

  // State after bits of zero data (bits is 64, 32, 16 or 8)
  function automatic logic [31:0] crc32_state_term(input logic [31:0] state,
                                                   input int          bits);
    logic [32*32-1:0] rows;
    logic [31:0]      result;
    case (bits)
      64:      rows = CRC32_STATE_64;
      32:      rows = CRC32_STATE_32;
      16:      rows = CRC32_STATE_16;
      default: rows = CRC32_STATE_8;
    endcase
    for (int i = 0; i < 32; i++) result[i] = ^(state & rows[32*i +: 32]);
    return result;
  endfunction

  // Contribution of the low bits of data from a zero state
  function automatic logic [31:0] crc32_data_term(input logic [63:0] data,
                                                  input int          bits);
    logic [32*64-1:0] rows;
    logic [31:0]      result;
    case (bits)
      64:      rows = CRC32_DATA_64;
      32:      rows = CRC32_DATA_32;
      16:      rows = CRC32_DATA_16;
      default: rows = CRC32_DATA_8;
    endcase
    for (int i = 0; i < 32; i++) result[i] = ^(data & rows[64*i +: 64]);
    return result;
  endfunction

  // Control word check bits: polynomial 0x07, initial value 0, bit 63 first
  function automatic logic [7:0] crc8_serial(input logic [63:0] word);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int i = 63; i >= 8; i--) begin
      feedback = crc[7] ^ word[i];
      crc      = {crc[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
    end
    return crc;
  endfunction

  function automatic logic [8*64-1:0] crc8_rows();
    logic [8*64-1:0]  rows;
    logic [7:0]       column;
    rows = '0;
    for (int j = 8; j < 64; j++) begin
      column = crc8_serial(64'd1 << j);
      for (int i = 0; i < 8; i++) rows[64*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [8*64-1:0] CRC8_ROWS = crc8_rows();

  function automatic logic [7:0] crc8_control(input logic [63:0] word);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) result[i] = ^(word & CRC8_ROWS[64*i +: 64]);
    return result;
  endfunction

  // ==========================================================================
  // Local formats
  // ==========================================================================

  // Upstream decision as kept in the per-port queues (the port is the queue).
  // The ticket numbers the decisions of all ports in the order the core
  // made them. Its half range of 1,024 is above the 521 decisions that the
  // queues, the heads and the demultiplexer can hold at once.
  localparam int TICKET_W = 11;

  typedef struct packed {
    logic [TICKET_W-1:0]  ticket;
    logic [SEQ_W-1:0]     seq;
    action_t              action;
    reason_t              reason;
    frame_class_t         frame_class;
    logic [SESSION_W-1:0] session;
    logic [VRF_W-1:0]     vrf;
    logic [LEN_W-1:0]     length;
  } queued_decision_t;

  // Punt buffer sof word
  typedef struct packed {
    logic [25:0]          reserved_high;
    logic [LEN_W-1:0]     original_length;
    logic [LEN_W-1:0]     captured_length;
    logic [SEQ_W-1:0]     seq;
    logic [1:0]           reserved_low;
    logic [PORT_W-1:0]    port;
    reason_t              reason;
  } punt_header_t;

  // Words of a link frame: header plus ceil(length / 8)
  function automatic logic [7:0] word_count_of(input logic [LEN_W-1:0] length);
    return 8'd1 + 8'((12'(length) + 12'd7) >> 3);
  endfunction

endpackage
