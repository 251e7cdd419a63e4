// ============================================================================
// async_fifo.sv : Gray-pointer dual-clock FIFO
// ============================================================================

module async_fifo #(
  parameter int WIDTH         = 8,
  parameter int ADDR_W        = 4,
  parameter bit GATE_FULL     = 1'b1,
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_full,
  output logic [ADDR_W:0]   wr_count,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_en,
  output logic [WIDTH-1:0]  rd_data,
  output logic              rd_empty,
  output logic [ADDR_W:0]   rd_count
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [ADDR_W:0] wr_binary, wr_gray, wr_gray_at_rd, wr_binary_at_rd;
  logic [ADDR_W:0] rd_binary, rd_gray, rd_gray_at_wr, rd_binary_at_wr;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] to_binary(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    result[ADDR_W] = value[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Write side

  // Without GATE_FULL the writer keeps its own registered room check, and
  // the full flag stays out of the RAM write enable
  logic write;

  assign write = wr_en && (!GATE_FULL || !wr_full);

`ifndef SYNTHESIS
  always @(posedge wr_clk) begin
    if (!GATE_FULL && wr_en && wr_full) $error("async_fifo %m: write while full");
  end
`endif

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  cdc_sync #(.WIDTH(ADDR_W + 1)) rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // The decoded pointer is registered to keep the Gray ripple out of the
  // write-enable path. It lags by one more cycle, which only over-reports fill.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) rd_binary_at_wr <= '0;
    else           rd_binary_at_wr <= to_binary(rd_gray_at_wr);
  end

  assign wr_count        = wr_binary - rd_binary_at_wr;
  assign wr_full         = wr_count[ADDR_W];

  // Read side

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  cdc_sync #(.WIDTH(ADDR_W + 1)) wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) wr_binary_at_rd <= '0;
    else           wr_binary_at_rd <= to_binary(wr_gray_at_rd);
  end

  assign rd_count        = wr_binary_at_rd - rd_binary;
  assign rd_empty        = (rd_count == '0);

  // Storage

  // Show-ahead from distributed RAM, or block RAM with its read register,
  // where rd_data holds the entry taken by the last read from the cycle after.
  // Yosys keeps a small memory in distributed RAM unless told otherwise.
  if (READ_REGISTER) begin : g_read_register
    (* ram_style = "block" *)
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_data;

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_binary[ADDR_W-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_en && !rd_empty) read_data <= memory[rd_binary[ADDR_W-1:0]];
    end

    assign rd_data = read_data;
  end else begin : g_show_ahead
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_binary[ADDR_W-1:0]] <= wr_data;
    end

    assign rd_data = memory[rd_binary[ADDR_W-1:0]];
  end

endmodule
