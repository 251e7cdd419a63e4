// ============================================================================
// host_inject.sv : inject staging buffer and copy to a port
// ============================================================================

module host_inject
  import bng_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_running,
  input  logic                 core_in_reset,

  input  logic                 stage_write,
  input  logic [8:0]           stage_index,
  input  logic [31:0]          stage_data,

  input  logic                 start,
  input  logic [10:0]          length,
  input  logic [PORT_W-1:0]    port,
  output logic                 busy,
  output logic [PORT_W-1:0]    busy_port,
  output logic [10:0]          words_left,
  output logic                 done,

  output logic [NUM_PORTS-1:0] inj_valid,
  output logic [31:0]          inj_data,
  output logic                 inj_last,
  output logic [1:0]           inj_bytes,
  input  logic [NUM_PORTS-1:0] inj_ready
);

  // The RAM's registered read output holds the word on offer. It is read
  // again only when the port takes the word, so the data stays stable
  // while the port is not ready.

  logic        ram_read;
  logic [8:0]  ram_read_index;
  logic [10:0] frame_words;
  logic [1:0]  last_bytes;
  logic        offer;
  logic        offered;
  logic        accepted;
  logic        restart;
  logic        reload;

  // The inject writers belong to the core domain. No word is offered while
  // the core drains or is in reset, so no write meets the reset. A reset
  // drops the writer's partial frame, so a copy that sees it starts again
  // from word 0 when the core runs again.
  assign offered  = offer && core_running && !restart;
  assign accepted = offered && inj_ready[busy_port];
  assign reload   = restart && core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      busy_port      <= '0;
      words_left     <= '0;
      frame_words    <= '0;
      last_bytes     <= '0;
      offer          <= 1'b0;
      done           <= 1'b0;
      restart        <= 1'b0;
      ram_read_index <= '0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy           <= 1'b1;
          busy_port      <= port;
          words_left     <= (length + 11'd3) >> 2;
          frame_words    <= (length + 11'd3) >> 2;
          last_bytes     <= length[1:0];
          ram_read_index <= 9'd1;
        end
      end else if (reload) begin
        restart        <= 1'b0;
        offer          <= 1'b0;
        words_left     <= frame_words;
        ram_read_index <= 9'd1;
      end else begin
        if (core_in_reset) restart <= 1'b1;
        if (ram_read) ram_read_index <= ram_read_index + 9'd1;
        if (!offer) offer <= 1'b1;
        if (accepted) begin
          words_left <= words_left - 11'd1;
          if (words_left == 11'd1) begin
            busy  <= 1'b0;
            offer <= 1'b0;
            done  <= 1'b1;
          end
        end
      end
    end
  end

  // Word 0 is read with the start or the reload, each later word with the
  // acceptance of the one before.
  assign ram_read = (!busy && start) || reload || (accepted && words_left != 11'd1);

  sdp_ram #(
    .ADDR_W (9),
    .DATA_W (32)
  ) staging_ram (
    .wr_clk  (clk),
    .wr_en   (stage_write),
    .wr_addr (stage_index),
    .wr_data (stage_data),
    .rd_clk  (clk),
    .rd_en   (ram_read),
    .rd_addr ((!busy || reload) ? 9'd0 : ram_read_index),
    .rd_data (inj_data)
  );

  always_comb begin
    inj_valid            = '0;
    inj_valid[busy_port] = offered;
  end

  assign inj_last  = words_left == 11'd1;
  assign inj_bytes = inj_last ? last_bytes : 2'd0;

endmodule
