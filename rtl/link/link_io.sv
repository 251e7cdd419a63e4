// ============================================================================
// link_io.sv : link pins, edge clocks and DDR gearing
// ============================================================================

module link_io
  import bng_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  tx_arst_n,
  input  logic                  tx_cut_arst_n,
  input  logic                  rx_arst_n,
  output logic                  tx_started,
  output logic                  rx_started,

  input  logic                  link_tx_eclk,
  output logic                  link_tx_sclk,
  input  logic [LINK_W-1:0]     tx_word,
  output logic                  tx_blank,
  output logic                  link_tx_clk,
  output logic [LINK_LANES-1:0] link_tx_data,

  input  logic                  link_rx_clk,
  input  logic [LINK_LANES-1:0] link_rx_data,
  output logic                  link_rx_eclk,
  output logic                  link_rx_sclk,
  input  logic [LINK_LANES-1:0] delay_loadn,
  input  logic [LINK_LANES-1:0] delay_move,
  input  logic                  delay_direction,
  output logic [LINK_W-1:0]     rx_raw
);

  // ==========================================================================
  // Gearing start-up
  // ==========================================================================

  // Side 0 is transmit and side 1 receive. Each release of a side's domain
  // reset stops its edge clock, resets and releases the divider while the
  // clock is stopped, restarts the clock and then releases the DDR cells.
  // The steps are counted in core_clk, which runs whatever the link clocks
  // do. The clock keeps running while the domain is held in reset, because
  // the missing-clock detector of the receive side must see it return.
  localparam int DIVIDER_RESET   = 4;
  localparam int DIVIDER_RELEASE = 8;
  localparam int CLOCK_START     = 12;
  localparam int DDR_RELEASE     = 16;
  localparam int STARTED         = 20;

  logic [1:0] side_arst_n;
  logic [1:0] clock_stop;
  logic [1:0] divider_reset;
  logic [1:0] ddr_released;
  logic [1:0] started;

  assign side_arst_n = {rx_arst_n, tx_arst_n};
  assign rx_started  = started[1];

  for (genvar side = 0; side < 2; side++) begin : g_start
    logic       sequence_rst_n;
    logic [4:0] step;

    reset_sync sequence_reset (
      .clk    (core_clk),
      .arst_n (side_arst_n[side]),
      .rst_n  (sequence_rst_n)
    );

    always_ff @(posedge core_clk or negedge sequence_rst_n) begin
      if (!sequence_rst_n) begin
        step                <= '0;
        clock_stop[side]    <= 1'b0;
        divider_reset[side] <= 1'b0;
        ddr_released[side]  <= 1'b0;
        started[side]       <= 1'b0;
      end else begin
        if (step != 5'(STARTED)) step <= step + 1'b1;
        clock_stop[side]    <= step < 5'(CLOCK_START);
        divider_reset[side] <= step >= 5'(DIVIDER_RESET) && step < 5'(DIVIDER_RELEASE);
        ddr_released[side]  <= step >= 5'(DDR_RELEASE);
        started[side]       <= step == 5'(STARTED);
      end
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic tx_eclk;

  ECLKSYNCB tx_eclk_sync (
    .ECLKI (link_tx_eclk),
    .STOP  (clock_stop[0]),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (divider_reset[0]),
    .ALIGNWD (1'b0),
    .CDIVX   (link_tx_sclk)
  );

  // The DDR cells enter reset on a link_tx_sclk edge, never straight from
  // the sequencer, because an asynchronous RST cuts the word being sent and
  // the forwarded clock with it. The framer sends zeros first (tx_blank),
  // RST clears cells that hold only zeros, and the domain reset follows a
  // cycle later. A board reset or a loss of PLL B lock still cuts at once.
  logic       tx_cut_rst_n;
  logic       tx_released;
  logic       tx_started_sync;
  logic [3:0] tx_stop;
  logic       tx_clock_run;
  logic       tx_live;

  reset_sync tx_cut_reset (
    .clk    (link_tx_sclk),
    .arst_n (tx_cut_arst_n),
    .rst_n  (tx_cut_rst_n)
  );

  cdc_sync released_tx_sync (
    .clk   (link_tx_sclk),
    .rst_n (tx_cut_rst_n),
    .d     (ddr_released[0]),
    .q     (tx_released)
  );

  cdc_sync started_tx_sync (
    .clk   (link_tx_sclk),
    .rst_n (tx_cut_rst_n),
    .d     (started[0]),
    .q     (tx_started_sync)
  );

  always_ff @(posedge link_tx_sclk or negedge tx_cut_rst_n) begin
    if (!tx_cut_rst_n) begin
      tx_stop      <= '1;
      tx_clock_run <= 1'b0;
      tx_live      <= 1'b0;
    end else begin
      if (tx_released) begin
        tx_stop      <= '0;
        tx_clock_run <= 1'b1;
      end else begin
        tx_stop      <= {tx_stop[2:0], 1'b1};
        tx_clock_run <= !tx_stop[0];
      end
      tx_live <= !tx_stop[3] && (tx_live || tx_started_sync);
    end
  end

  // The sequencer releases the domain, and tx_live holds it out of reset
  // after a new request until the DDR cells are in reset. Only one of the
  // two terms changes at a time, so the OR cannot glitch.
  assign tx_blank   = tx_stop[0];
  assign tx_started = started[0] || tx_live;

  // The forwarded clock sends 1010, so its edges line up with the data
  // bits. A link TX reset holds the lanes and the clock low, so the peer
  // sees its clock stop.
  ODDRX2F tx_clock_out (
    .SCLK (link_tx_sclk),
    .ECLK (tx_eclk),
    .RST  (tx_stop[3]),
    .D0   (tx_clock_run),
    .D1   (1'b0),
    .D2   (tx_clock_run),
    .D3   (1'b0),
    .Q    (link_tx_clk)
  );

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_tx_lane
    ODDRX2F data_out (
      .SCLK (link_tx_sclk),
      .ECLK (tx_eclk),
      .RST  (tx_stop[3]),
      .D0   (tx_word[4*l]),
      .D1   (tx_word[4*l+1]),
      .D2   (tx_word[4*l+2]),
      .D3   (tx_word[4*l+3]),
      .Q    (link_tx_data[l])
    );
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  // The forwarded clock drives the edge clock unshifted. Each lane's DELAYF
  // makes the quarter-period shift and trims the lane, starting from the
  // ECLK_CENTERED setting 11 on LOADN.
  ECLKSYNCB rx_eclk_sync (
    .ECLKI (link_rx_clk),
    .STOP  (clock_stop[1]),
    .ECLKO (link_rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) rx_divider (
    .CLKI    (link_rx_eclk),
    .RST     (divider_reset[1]),
    .ALIGNWD (1'b0),
    .CDIVX   (link_rx_sclk)
  );

  // The receive DDR cells may enter reset in the middle of a word, because
  // the link RX domain enters reset with them and uses nothing they hold.
  logic rx_ddr_rst_n;

  reset_sync rx_ddr_reset (
    .clk    (link_rx_sclk),
    .arst_n (ddr_released[1]),
    .rst_n  (rx_ddr_rst_n)
  );

  logic [LINK_LANES-1:0] delay_flag;

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_rx_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (11)
    ) trim (
      .A         (link_rx_data[l]),
      .LOADN     (delay_loadn[l]),
      .MOVE      (delay_move[l]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     (delay_flag[l])
    );

    IDDRX2F data_in (
      .D       (delayed),
      .SCLK    (link_rx_sclk),
      .ECLK    (link_rx_eclk),
      .RST     (!rx_ddr_rst_n),
      .ALIGNWD (1'b0),
      .Q0      (rx_raw[4*l]),
      .Q1      (rx_raw[4*l+1]),
      .Q2      (rx_raw[4*l+2]),
      .Q3      (rx_raw[4*l+3])
    );
  end

  // The scan never reaches the end of the delay line
  logic unused_flags;
  assign unused_flags = ^delay_flag;

endmodule
