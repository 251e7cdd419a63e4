// ============================================================================
// link_punt_buffer.sv : punt frame buffer from link TX to core
// ============================================================================

module link_punt_buffer #(
  parameter int ADDR_W = 9
) (
  input  logic              wr_clk,
  input  logic              wr_board_rst_n,
  input  logic              wr_rst_n,
  input  logic              wr_valid,
  input  logic [63:0]       wr_data,
  input  logic              wr_sof,
  input  logic              wr_eof,
  input  logic [2:0]        wr_bytes,
  output logic [ADDR_W:0]   wr_free,

  input  logic              rd_clk,
  input  logic              rd_board_rst_n,
  output logic              punt_valid,
  output logic [63:0]       punt_data,
  output logic              punt_sof,
  output logic              punt_eof,
  output logic [2:0]        punt_bytes,
  input  logic              punt_ready
);

  localparam int DEPTH  = 1 << ADDR_W;
  localparam int DATA_W = 64 + 5;
  localparam int SPLIT  = (ADDR_W + 1) / 2;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  // The read pointer is decoded in two registered steps, because a one-step
  // Gray decode maps to a chain of LUTs as deep as the pointer is wide. The
  // first step forms the XOR of each bit and the bits above it within its
  // half.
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

  logic              ram_read;
  logic [ADDR_W-1:0] ram_read_address;
  logic [DATA_W-1:0] ram_read_data;

  // Local copy of the link TX reset for the synchronous uses below
  logic wr_enabled;

  reset_sync #(.STAGES(1)) write_enable (
    .clk    (wr_clk),
    .arst_n (wr_rst_n),
    .rst_n  (wr_enabled)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Only whole frames are published. A link TX reset moves the write
  // pointer back to the last committed frame.
  logic [ADDR_W:0] write_pointer;
  logic [ADDR_W:0] commit_pointer;
  logic [ADDR_W:0] commit_gray;
  logic [ADDR_W:0] read_gray_at_wr;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_halves;
  logic [ADDR_W:0] read_at_wr;

  always_ff @(posedge wr_clk or negedge wr_board_rst_n) begin
    if (!wr_board_rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      commit_gray    <= '0;
      read_halves    <= '0;
      read_at_wr     <= '0;
      wr_free        <= '0;
    end else begin
      if (!wr_enabled) begin
        write_pointer <= commit_pointer;
      end else if (wr_valid) begin
        write_pointer <= write_pointer + 1'b1;
        if (wr_eof) commit_pointer <= write_pointer + 1'b1;
      end
      commit_gray  <= to_gray(commit_pointer);
      read_halves  <= decode_halves(read_gray_at_wr);
      read_at_wr   <= decode_finish(read_halves);
      wr_free      <= (ADDR_W+1)'(DEPTH) - (write_pointer - read_at_wr);
    end
  end

  cdc_sync #(.WIDTH(ADDR_W + 1)) read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_board_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_wr)
  );

  sdp_ram #(
    .ADDR_W (ADDR_W),
    .DATA_W (DATA_W)
  ) storage (
    .wr_clk  (wr_clk),
    .wr_en   (wr_valid),
    .wr_addr (write_pointer[ADDR_W-1:0]),
    .wr_data ({wr_sof, wr_eof, wr_bytes, wr_data}),
    .rd_clk  (rd_clk),
    .rd_en   (ram_read),
    .rd_addr (ram_read_address),
    .rd_data (ram_read_data)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The RAM output register is the output stage. The reader is the host
  // unit, which only the board reset resets, so the read side has no other
  // reset: a core reset neither drops nor hides a committed frame, and a
  // frame read across several host transactions around it reads whole.
  logic [ADDR_W:0] read_pointer;
  logic [ADDR_W:0] commit_gray_at_rd;
  logic            available;
  logic            out_valid;
  logic            consume;

  // Two pointers are equal exactly when their Gray codes are
  assign available        = commit_gray_at_rd != to_gray(read_pointer);
  assign consume          = out_valid && punt_ready;
  assign ram_read         = available && (!out_valid || consume);
  assign ram_read_address = read_pointer[ADDR_W-1:0];

  always_ff @(posedge rd_clk or negedge rd_board_rst_n) begin
    if (!rd_board_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      out_valid    <= 1'b0;
    end else begin
      if (ram_read) read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer);
      if (ram_read)     out_valid <= 1'b1;
      else if (consume) out_valid <= 1'b0;
    end
  end

  cdc_sync #(.WIDTH(ADDR_W + 1)) commit_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_board_rst_n),
    .d     (commit_gray),
    .q     (commit_gray_at_rd)
  );

  assign {punt_sof, punt_eof, punt_bytes, punt_data} = ram_read_data;
  assign punt_valid = out_valid;

endmodule
