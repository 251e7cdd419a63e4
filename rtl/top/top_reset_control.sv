// ============================================================================
// top_reset_control.sv : board reset and domain reset sequencing
// ============================================================================

module top_reset_control
  import bng_pkg::*;
(
  input  logic                 clk,
  input  logic                 board_rst_n,
  input  logic                 pll_a_lock,
  input  logic                 pll_b_lock,

  output logic                 board_arst_n,
  output logic                 pll_a_locked,
  output logic                 pll_b_locked,
  output logic                 ev_pll_lost,
  output logic                 ev_pll_back,

  input  logic [23:0]          request,
  input  logic [15:0]          drain_timeout,
  input  logic [NUM_PORTS-1:0] rx_clock_present,
  input  logic                 link_clock_present,
  input  logic                 core_boundary,
  input  logic [23:0]          drained,
  input  logic [23:0]          clearing,

  output logic [23:0]          quiesce,
  output logic [NUM_PORTS-1:0] tx_halt,
  output logic [23:0]          domain_arst_n,
  output logic [23:0]          reset_status,
  output logic                 core_available,
  output logic                 core_in_reset,
  output logic                 marker_req,
  output logic                 ev_reset_done,
  output logic                 ev_drain_timeout
);

  // Domain bits follow the RESET_REQ layout
  localparam int DOMAIN_CORE    = 0;
  localparam int DOMAIN_LINK_RX = 1;
  localparam int DOMAIN_LINK_TX = 2;
  localparam int DOMAIN_SRAM    = 3;
  localparam int DOMAIN_RX_0    = 8;
  localparam int DOMAIN_TX_0    = 16;

  // ==========================================================================
  // Board reset
  // ==========================================================================

  // The pin and PLL A lock reset everything at once. The release waits in
  // addition for the first PLL B lock; a later loss of PLL B lock resets
  // the link TX domain only.
  logic pin_rst_n;
  logic pll_b_lock_early;
  logic board_release;
  logic rst_n;

  reset_sync pin_reset (
    .clk    (clk),
    .arst_n (board_rst_n && pll_a_lock),
    .rst_n  (pin_rst_n)
  );

  cdc_sync pll_b_early_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (pll_b_lock),
    .q     (pll_b_lock_early)
  );

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n)            board_release <= 1'b0;
    else if (pll_b_lock_early) board_release <= 1'b1;
  end

  assign board_arst_n = board_release;

  reset_sync control_reset (
    .clk    (clk),
    .arst_n (board_arst_n),
    .rst_n  (rst_n)
  );

  // ==========================================================================
  // PLL lock status
  // ==========================================================================

  logic pll_b_last;

  cdc_sync #(.WIDTH(2)) lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pll_a_lock, pll_b_lock}),
    .q     ({pll_a_locked, pll_b_locked})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_b_last  <= 1'b0;
      ev_pll_lost <= 1'b0;
      ev_pll_back <= 1'b0;
    end else begin
      pll_b_last  <= pll_b_locked;
      ev_pll_lost <= pll_b_last && !pll_b_locked;
      ev_pll_back <= !pll_b_last && pll_b_locked;
    end
  end

  // ==========================================================================
  // Domain sequencers
  // ==========================================================================

  logic [23:0] hold;
  logic [23:0] boundary;
  logic [23:0] halt;
  logic [23:0] domain_reset;
  logic [23:0] domain_running;
  logic [23:0] domain_reset_done;
  logic [23:0] domain_drain_timeout;
  logic [23:0] domain_released;
  logic [23:0] sequencer_in_reset;

  always_comb begin
    hold                         = '0;
    hold[DOMAIN_LINK_RX]         = !link_clock_present;
    hold[DOMAIN_LINK_TX]         = !pll_b_locked;
    hold[DOMAIN_RX_0 +: NUM_PORTS] = ~rx_clock_present;

    boundary              = '1;
    boundary[DOMAIN_CORE] = core_boundary;
  end

  // After a drain time-out the ports and the sram domain finish the frame or
  // counter update in progress before their reset, which a frame's length
  // bounds. The core and both link domains are reset at the time-out,
  // because their drain can wait on another domain or on the peer.
  for (genvar d = 0; d < 24; d++) begin : g_domain
    if (d < 4 || d >= DOMAIN_RX_0) begin : g_used
      top_domain_reset #(
        .FINISH_ON_TIMEOUT (d == DOMAIN_SRAM || d >= DOMAIN_RX_0)
      ) sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (request[d]),
        .hold             (hold[d]),
        .boundary         (boundary[d]),
        .drained          (drained[d]),
        .drain_timeout    (drain_timeout),
        .quiesce          (quiesce[d]),
        .halt             (halt[d]),
        .reset            (domain_reset[d]),
        .in_reset         (sequencer_in_reset[d]),
        .running          (domain_running[d]),
        .ev_reset_done    (domain_reset_done[d]),
        .ev_drain_timeout (domain_drain_timeout[d]),
        .ev_released      (domain_released[d])
      );
    end else begin : g_unused
      assign quiesce[d]              = 1'b0;
      assign halt[d]                 = 1'b0;
      assign domain_reset[d]         = 1'b0;
      assign sequencer_in_reset[d]   = 1'b0;
      assign domain_running[d]       = 1'b0;
      assign domain_reset_done[d]    = 1'b0;
      assign domain_drain_timeout[d] = 1'b0;
      assign domain_released[d]      = 1'b0;

      logic unused_inputs;
      assign unused_inputs = ^{request[d], drained[d], hold[d], boundary[d], clearing[d]};
    end
  end

  // Each domain reset is a register output in the core clock, so it carries
  // no glitch into the asynchronous reset inputs.
  assign domain_arst_n = {24{board_arst_n}} & ~domain_reset;

  // Only the port TX domains act on halt, because every other drain ends
  // with the frame or update in progress
  assign tx_halt = halt[DOMAIN_TX_0 +: NUM_PORTS];

  logic unused_halt;
  assign unused_halt = ^halt[DOMAIN_TX_0-1:0];

  // A domain that clears its memories after the board reset shows in reset
  // until the clear is done
  always_comb begin
    reset_status = sequencer_in_reset;
    for (int d = 0; d < 4; d++) reset_status[d] = sequencer_in_reset[d] || clearing[d];
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign core_available = domain_running[DOMAIN_CORE];
  assign core_in_reset  = sequencer_in_reset[DOMAIN_CORE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_req       <= 1'b0;
      ev_reset_done    <= 1'b0;
      ev_drain_timeout <= 1'b0;
    end else begin
      marker_req       <= domain_released[DOMAIN_CORE];
      ev_reset_done    <= |domain_reset_done;
      ev_drain_timeout <= |domain_drain_timeout;
    end
  end

endmodule
