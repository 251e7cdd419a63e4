// ============================================================================
// bng_top.sv : subscriber session engine top level
// ============================================================================

module bng_top
  import bng_pkg::*;
(
  // Reference clock and board reset
  input  logic                      clk_ref_125,
  input  logic                      board_rst_n,

  // RGMII ports
  input  logic [NUM_PORTS-1:0]      rgmii_rxc,
  input  logic [NUM_PORTS-1:0]      rgmii_rx_ctl,
  input  logic [4*NUM_PORTS-1:0]    rgmii_rxd,
  output logic [NUM_PORTS-1:0]      rgmii_txc,
  output logic [NUM_PORTS-1:0]      rgmii_tx_ctl,
  output logic [4*NUM_PORTS-1:0]    rgmii_txd,

  // LVDS link, one signal per pair
  output logic                      link_tx_clk,
  output logic [LINK_LANES-1:0]     link_tx_data,
  input  logic                      link_rx_clk,
  input  logic [LINK_LANES-1:0]     link_rx_data,

  // Counter SRAM
  output logic                      sram_clk,
  output logic [SRAM_ADDR_W-1:0]    sram_a,
  inout  wire  [SRAM_DATA_W-1:0]    sram_dq,
  output logic [3:0]                sram_bw_n,
  output logic                      sram_ce1_n,
  output logic                      sram_ce2,
  output logic                      sram_ce3_n,
  output logic                      sram_we_n,
  output logic                      sram_oe_n,
  output logic                      sram_adv,
  output logic                      sram_cke_n,
  output logic                      sram_zz,
  output logic                      sram_mode,

  // Host bus
  input  logic                      spi_sck,
  input  logic                      spi_cs_n,
  input  logic                      spi_mosi,
  output wire                       spi_miso,
  output logic                      host_irq_n,

  // PHY management and boot flash
  inout  wire                       mdio,
  output logic                      mdc,
  output logic                      phy_rst_n,
  output logic                      flash_cs_n,
  output logic                      flash_mosi,
  input  logic                      flash_miso
);

  // Domain bits follow the RESET_REQ layout
  localparam int DOMAIN_CORE    = 0;
  localparam int DOMAIN_LINK_RX = 1;
  localparam int DOMAIN_LINK_TX = 2;
  localparam int DOMAIN_SRAM    = 3;
  localparam int DOMAIN_RX_0    = 8;
  localparam int DOMAIN_TX_0    = 16;

  localparam int UP_DESC_W = $bits(up_desc_t);

  // ==========================================================================
  // Clock nets
  // ==========================================================================

  // The LPF constrains these nets by name, so each is a top-level wire
  (* keep *) logic core_clk;
  (* keep *) logic rgmii_tx_clk;
  (* keep *) logic sram_clk_int;
  (* keep *) logic link_tx_eclk;
  (* keep *) logic link_tx_sclk;
  // link_rx_eclk only reaches I/O cells inside the link unit
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic link_rx_eclk;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic link_rx_sclk;

  logic [NUM_PORTS-1:0] rx_clk;

  // ==========================================================================
  // PLL A: core, RGMII transmit and SRAM clocks from a 750 MHz VCO
  // ==========================================================================

  logic pll_a_feedback;
  logic pll_a_lock;
  logic pll_a_unused_os3;
  logic pll_a_unused_intlock;
  logic pll_a_unused_refclk;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (4),
    .CLKFB_DIV     (3),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (5),
    .CLKOS2_CPHASE (4),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("DISABLED"),
    .PLLRST_ENA    ("DISABLED"),
    .INTFB_WAKE    ("DISABLED"),
    .STDBY_ENABLE  ("DISABLED"),
    .DPHASE_SOURCE ("DISABLED")
  ) pll_a (
    .CLKI         (clk_ref_125),
    .CLKFB        (pll_a_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (rgmii_tx_clk),
    .CLKOS2       (sram_clk_int),
    .CLKOS3       (pll_a_unused_os3),
    .LOCK         (pll_a_lock),
    .INTLOCK      (pll_a_unused_intlock),
    .REFCLK       (pll_a_unused_refclk),
    .CLKINTFB     (pll_a_feedback)
  );

  // ==========================================================================
  // PLL B: 300 MHz link transmit edge clock
  // ==========================================================================

  // Placed on the PLL beside W25, whose dedicated input path carries the
  // reference, because this PLL sets the jitter of the link transmitter.
  logic pll_b_feedback;
  logic pll_b_lock;
  logic pll_b_unused_os;
  logic pll_b_unused_os2;
  logic pll_b_unused_os3;
  logic pll_b_unused_intlock;
  logic pll_b_unused_refclk;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2",
     BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("DISABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .PLLRST_ENA    ("DISABLED"),
    .INTFB_WAKE    ("DISABLED"),
    .STDBY_ENABLE  ("DISABLED"),
    .DPHASE_SOURCE ("DISABLED")
  ) pll_b (
    .CLKI         (clk_ref_125),
    .CLKFB        (pll_b_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (link_tx_eclk),
    .CLKOS        (pll_b_unused_os),
    .CLKOS2       (pll_b_unused_os2),
    .CLKOS3       (pll_b_unused_os3),
    .LOCK         (pll_b_lock),
    .INTLOCK      (pll_b_unused_intlock),
    .REFCLK       (pll_b_unused_refclk),
    .CLKINTFB     (pll_b_feedback)
  );

  logic unused_pll_outputs;
  assign unused_pll_outputs = ^{pll_a_unused_os3, pll_a_unused_intlock, pll_a_unused_refclk,
                                pll_b_unused_os, pll_b_unused_os2, pll_b_unused_os3,
                                pll_b_unused_intlock, pll_b_unused_refclk};

  // ==========================================================================
  // Reset controller
  // ==========================================================================

  logic                 board_arst_n;
  logic                 pll_a_locked;
  logic                 pll_b_locked;
  logic                 ev_pll_lost;
  logic                 ev_pll_back;
  logic [23:0]          reset_request;
  logic [15:0]          drain_timeout;
  logic [NUM_PORTS-1:0] rx_clock_present;
  logic                 link_clock_present;
  logic                 table_idle;
  logic [23:0]          drained_core;
  logic [23:0]          clearing_core;
  logic [23:0]          quiesce;
  logic [NUM_PORTS-1:0] tx_halt_core;
  logic [23:0]          domain_arst_n;
  logic [23:0]          reset_status;
  logic                 core_available;
  logic                 core_in_reset;
  logic                 marker_req;
  logic                 ev_reset_done;
  logic                 ev_drain_timeout;

  top_reset_control reset_control (
    .clk                (core_clk),
    .board_rst_n        (board_rst_n),
    .pll_a_lock         (pll_a_lock),
    .pll_b_lock         (pll_b_lock),
    .board_arst_n       (board_arst_n),
    .pll_a_locked       (pll_a_locked),
    .pll_b_locked       (pll_b_locked),
    .ev_pll_lost        (ev_pll_lost),
    .ev_pll_back        (ev_pll_back),
    .request            (reset_request),
    .drain_timeout      (drain_timeout),
    .rx_clock_present   (rx_clock_present),
    .link_clock_present (link_clock_present),
    .core_boundary      (table_idle),
    .drained            (drained_core),
    .clearing           (clearing_core),
    .quiesce            (quiesce),
    .tx_halt            (tx_halt_core),
    .domain_arst_n      (domain_arst_n),
    .reset_status       (reset_status),
    .core_available     (core_available),
    .core_in_reset      (core_in_reset),
    .marker_req         (marker_req),
    .ev_reset_done      (ev_reset_done),
    .ev_drain_timeout   (ev_drain_timeout)
  );

  logic                 core_arst_n;
  logic                 link_rx_arst_n;
  logic                 link_tx_arst_n;
  logic                 sram_arst_n;
  logic [NUM_PORTS-1:0] rx_arst_n;
  logic [NUM_PORTS-1:0] tx_arst_n;

  assign core_arst_n    = domain_arst_n[DOMAIN_CORE];
  assign link_rx_arst_n = domain_arst_n[DOMAIN_LINK_RX];
  assign link_tx_arst_n = domain_arst_n[DOMAIN_LINK_TX];
  assign sram_arst_n    = domain_arst_n[DOMAIN_SRAM];
  assign rx_arst_n      = domain_arst_n[DOMAIN_RX_0 +: NUM_PORTS];
  assign tx_arst_n      = domain_arst_n[DOMAIN_TX_0 +: NUM_PORTS];

  // The link unit asserts the link TX domain reset once its gearing has
  // stopped at a word boundary. The RX buffer read sides take the same
  // reset, so that they enter it together with their reader.
  logic                 link_tx_domain_arst_n;

  // ==========================================================================
  // Board reset in each clock
  // ==========================================================================

  logic                 core_board_rst_n;
  logic                 tx_board_rst_n;
  logic                 link_rx_board_rst_n;
  logic                 link_tx_board_rst_n;
  logic                 sram_board_rst_n;
  logic [NUM_PORTS-1:0] rx_board_rst_n;

  reset_sync core_board_sync    (.clk(core_clk),     .arst_n(board_arst_n), .rst_n(core_board_rst_n));
  reset_sync tx_board_sync      (.clk(rgmii_tx_clk), .arst_n(board_arst_n), .rst_n(tx_board_rst_n));
  reset_sync link_rx_board_sync (.clk(link_rx_sclk), .arst_n(board_arst_n), .rst_n(link_rx_board_rst_n));
  reset_sync link_tx_board_sync (.clk(link_tx_sclk), .arst_n(board_arst_n), .rst_n(link_tx_board_rst_n));
  reset_sync sram_board_sync    (.clk(sram_clk_int), .arst_n(board_arst_n), .rst_n(sram_board_rst_n));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_board
    reset_sync rx_board_sync (.clk(rx_clk[p]), .arst_n(board_arst_n), .rst_n(rx_board_rst_n[p]));
  end

  // ==========================================================================
  // Missing-clock detectors
  // ==========================================================================

  logic [NUM_PORTS:0] monitor_lost;
  logic [NUM_PORTS:0] monitor_back;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_monitor
    top_clock_monitor monitor (
      .watched_clk   (rx_clk[p]),
      .watched_rst_n (rx_board_rst_n[p]),
      .clk           (core_clk),
      .rst_n         (core_board_rst_n),
      .present       (rx_clock_present[p]),
      .ev_lost       (monitor_lost[p]),
      .ev_back       (monitor_back[p])
    );
  end

  top_clock_monitor link_monitor (
    .watched_clk   (link_rx_sclk),
    .watched_rst_n (link_rx_board_rst_n),
    .clk           (core_clk),
    .rst_n         (core_board_rst_n),
    .present       (link_clock_present),
    .ev_lost       (monitor_lost[NUM_PORTS]),
    .ev_back       (monitor_back[NUM_PORTS])
  );

  logic ev_clock_lost;
  logic ev_clock_back;

  assign ev_clock_lost = |monitor_lost || ev_pll_lost;
  assign ev_clock_back = |monitor_back || ev_pll_back;

  // ==========================================================================
  // Quiesce and halt requests into each domain, drained reports back
  // ==========================================================================

  logic [NUM_PORTS-1:0] rx_quiesce;
  logic [NUM_PORTS-1:0] rx_drained;
  logic [NUM_PORTS-1:0] tx_quiesce;
  logic [NUM_PORTS-1:0] tx_halt;
  logic [NUM_PORTS-1:0] tx_drained;
  logic                 link_rx_quiesce;
  logic                 link_rx_drained;
  logic                 link_tx_quiesce;
  logic                 link_tx_drained;
  logic                 sram_quiesce;
  logic                 sram_drained;
  logic                 core_drained;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_drain
    cdc_sync rx_quiesce_sync (
      .clk   (rx_clk[p]),
      .rst_n (rx_board_rst_n[p]),
      .d     (quiesce[DOMAIN_RX_0 + p]),
      .q     (rx_quiesce[p])
    );
  end

  cdc_sync #(.WIDTH(NUM_PORTS)) tx_quiesce_sync (
    .clk   (rgmii_tx_clk),
    .rst_n (tx_board_rst_n),
    .d     (quiesce[DOMAIN_TX_0 +: NUM_PORTS]),
    .q     (tx_quiesce)
  );

  cdc_sync #(.WIDTH(NUM_PORTS)) tx_halt_sync (
    .clk   (rgmii_tx_clk),
    .rst_n (tx_board_rst_n),
    .d     (tx_halt_core),
    .q     (tx_halt)
  );

  cdc_sync link_rx_quiesce_sync (
    .clk   (link_rx_sclk),
    .rst_n (link_rx_board_rst_n),
    .d     (quiesce[DOMAIN_LINK_RX]),
    .q     (link_rx_quiesce)
  );

  cdc_sync link_tx_quiesce_sync (
    .clk   (link_tx_sclk),
    .rst_n (link_tx_board_rst_n),
    .d     (quiesce[DOMAIN_LINK_TX]),
    .q     (link_tx_quiesce)
  );

  cdc_sync sram_quiesce_sync (
    .clk   (sram_clk_int),
    .rst_n (sram_board_rst_n),
    .d     (quiesce[DOMAIN_SRAM]),
    .q     (sram_quiesce)
  );

  logic [23:0] drained_raw;

  always_comb begin
    drained_raw                            = '0;
    drained_raw[DOMAIN_LINK_RX]            = link_rx_drained;
    drained_raw[DOMAIN_LINK_TX]            = link_tx_drained;
    drained_raw[DOMAIN_SRAM]               = sram_drained;
    drained_raw[DOMAIN_RX_0 +: NUM_PORTS]  = rx_drained;
    drained_raw[DOMAIN_TX_0 +: NUM_PORTS]  = tx_drained;
  end

  // The core reports in its own clock and needs no synchronizer
  logic [23:0] drained_sync;

  cdc_sync #(.WIDTH(24)) drained_crossing (
    .clk   (core_clk),
    .rst_n (core_board_rst_n),
    .d     (drained_raw),
    .q     (drained_sync)
  );

  always_comb begin
    drained_core              = drained_sync;
    drained_core[DOMAIN_CORE] = core_drained;
  end

  // Memory clears after the board reset
  logic core_clearing;
  logic sram_clearing;
  logic sram_clearing_sync;

  cdc_sync #(.RESET_VALUE(1'b1)) sram_clearing_crossing (
    .clk   (core_clk),
    .rst_n (core_board_rst_n),
    .d     (sram_clearing),
    .q     (sram_clearing_sync)
  );

  always_comb begin
    clearing_core              = '0;
    clearing_core[DOMAIN_CORE] = core_clearing;
    clearing_core[DOMAIN_SRAM] = sram_clearing_sync;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [NUM_PORTS-1:0]           up_desc_valid;
  logic [NUM_PORTS*UP_DESC_W-1:0] up_desc;
  logic [NUM_PORTS-1:0]           up_desc_ready;
  logic [NUM_PORTS-1:0]           ds_dec_valid;
  ds_decision_t                   ds_dec;
  logic [NUM_PORTS-1:0]           ds_dec_ready;
  logic [6*NUM_PORTS-1:0]         ds_dec_count;

  logic [NUM_PORTS-1:0]           inj_valid;
  logic [31:0]                    inj_data;
  logic                           inj_last;
  logic [1:0]                     inj_bytes;
  logic [NUM_PORTS-1:0]           inj_ready;

  logic [47:0]                    cfg_gateway_mac;
  logic [15:0]                    cfg_outer_tpid;
  logic                           cfg_strobe;

  logic [NUM_PORTS-1:0]           ev_rx_good;
  logic [NUM_PORTS-1:0]           ev_rx_fcs_error;
  logic [NUM_PORTS-1:0]           ev_rx_length_error;
  logic [NUM_PORTS-1:0]           ev_rx_overflow;
  logic [NUM_PORTS-1:0]           ev_tx_frame;
  logic [NUM_PORTS-1:0]           ev_tx_unpaired;
  logic [NUM_PORTS-1:0]           ev_tx_dropped;
  logic [NUM_PORTS-1:0]           ev_queue_dropped;
  logic [NUM_PORTS-1:0]           ev_inject;

  logic [NUM_PORTS-1:0]           rxb_valid;
  logic [64*NUM_PORTS-1:0]        rxb_data;
  logic [NUM_PORTS-1:0]           rxb_sof;
  logic [NUM_PORTS-1:0]           rxb_eof;
  logic [3*NUM_PORTS-1:0]         rxb_bytes;
  logic [NUM_PORTS-1:0]           rxb_ready;

  logic [NUM_PORTS-1:0]           txb_valid;
  logic [63:0]                    txb_data;
  logic                           txb_sof;
  logic                           txb_eof;
  logic [2:0]                     txb_bytes;
  logic                           txb_good;
  logic [NUM_PORTS-1:0]           txb_xoff;
  logic [NUM_PORTS-1:0]           txb_accept;

  // Port 4's receive clock reaches its registers through the fabric from a
  // GR_PCLK pin, later than the others, so its data gets more delay taps
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    port_unit #(
      .PORT     (p),
      .RX_DELAY (p == 4 ? 62 : 39)
    ) port (
      .rgmii_rxc          (rgmii_rxc[p]),
      .rgmii_rx_ctl       (rgmii_rx_ctl[p]),
      .rgmii_rxd          (rgmii_rxd[4*p +: 4]),
      .rgmii_txc          (rgmii_txc[p]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[p]),
      .rgmii_txd          (rgmii_txd[4*p +: 4]),
      .rx_clk             (rx_clk[p]),
      .rgmii_tx_clk       (rgmii_tx_clk),
      .core_clk           (core_clk),
      .link_tx_sclk       (link_tx_sclk),
      .link_rx_sclk       (link_rx_sclk),
      .board_arst_n       (board_arst_n),
      .rx_arst_n          (rx_arst_n[p]),
      .tx_arst_n          (tx_arst_n[p]),
      .core_arst_n        (core_arst_n),
      .link_tx_arst_n     (link_tx_domain_arst_n),
      .link_rx_arst_n     (link_rx_arst_n),
      .rx_quiesce         (rx_quiesce[p]),
      .rx_drained         (rx_drained[p]),
      .tx_quiesce         (tx_quiesce[p]),
      .tx_halt            (tx_halt[p]),
      .tx_drained         (tx_drained[p]),
      .up_desc_valid      (up_desc_valid[p]),
      .up_desc            (up_desc[UP_DESC_W*p +: UP_DESC_W]),
      .up_desc_ready      (up_desc_ready[p]),
      .ds_dec_valid       (ds_dec_valid[p]),
      .ds_dec             (ds_dec),
      .ds_dec_ready       (ds_dec_ready[p]),
      .ds_dec_count       (ds_dec_count[6*p +: 6]),
      .queue_drop         (ev_queue_dropped[p]),
      .inj_valid          (inj_valid[p]),
      .inj_data           (inj_data),
      .inj_last           (inj_last),
      .inj_bytes          (inj_bytes),
      .inj_ready          (inj_ready[p]),
      .marker_req         (marker_req),
      .cfg_gateway_mac    (cfg_gateway_mac),
      .cfg_outer_tpid     (cfg_outer_tpid),
      .cfg_strobe         (cfg_strobe),
      .ev_rx_good         (ev_rx_good[p]),
      .ev_rx_fcs_error    (ev_rx_fcs_error[p]),
      .ev_rx_length_error (ev_rx_length_error[p]),
      .ev_rx_overflow     (ev_rx_overflow[p]),
      .ev_tx_frame        (ev_tx_frame[p]),
      .ev_tx_unpaired     (ev_tx_unpaired[p]),
      .ev_tx_dropped      (ev_tx_dropped[p]),
      .ev_inject          (ev_inject[p]),
      .rxb_valid          (rxb_valid[p]),
      .rxb_data           (rxb_data[64*p +: 64]),
      .rxb_sof            (rxb_sof[p]),
      .rxb_eof            (rxb_eof[p]),
      .rxb_bytes          (rxb_bytes[3*p +: 3]),
      .rxb_ready          (rxb_ready[p]),
      .txb_valid          (txb_valid[p]),
      .txb_data           (txb_data),
      .txb_sof            (txb_sof),
      .txb_eof            (txb_eof),
      .txb_bytes          (txb_bytes),
      .txb_good           (txb_good),
      .txb_xoff           (txb_xoff[p]),
      .txb_accept         (txb_accept[p])
    );
  end

  // ==========================================================================
  // Link
  // ==========================================================================

  logic                 up_dec_valid;
  up_decision_t         up_dec;
  logic                 up_dec_ready;
  logic                 ds_desc_valid;
  ds_desc_t             ds_desc;
  logic                 ds_desc_ready;
  logic                 punt_valid;
  logic [63:0]          punt_data;
  logic                 punt_sof;
  logic                 punt_eof;
  logic [2:0]           punt_bytes;
  logic                 punt_ready;
  logic [LEN_W-1:0]     snap_length;
  logic                 link_up;
  logic                 link_rx_aligned;
  logic                 link_peer_aligned;
  logic                 link_training;
  logic                 ev_link_crc_error;
  logic                 ev_link_cw_error;
  logic                 ev_link_realign;
  logic                 ev_punt_dropped;
  logic [NUM_PORTS-1:0] ev_punt_full;
  logic [NUM_PORTS-1:0] ev_link_unpaired;
  logic [NUM_PORTS-1:0] ev_link_ds_dropped;
  logic [NUM_PORTS-1:0] remote_xoff;

  link_unit link (
    .link_tx_clk     (link_tx_clk),
    .link_tx_data    (link_tx_data),
    .link_rx_clk     (link_rx_clk),
    .link_rx_data    (link_rx_data),
    .link_tx_eclk    (link_tx_eclk),
    .link_tx_sclk    (link_tx_sclk),
    .link_rx_eclk    (link_rx_eclk),
    .link_rx_sclk    (link_rx_sclk),
    .core_clk        (core_clk),
    .board_arst_n    (board_arst_n),
    .pll_b_locked    (pll_b_locked),
    .link_tx_arst_n  (link_tx_arst_n),
    .link_rx_arst_n  (link_rx_arst_n),
    .core_arst_n     (core_arst_n),
    .link_tx_domain_arst_n (link_tx_domain_arst_n),
    .tx_quiesce      (link_tx_quiesce),
    .tx_drained      (link_tx_drained),
    .rx_quiesce      (link_rx_quiesce),
    .rx_drained      (link_rx_drained),
    .rxb_valid       (rxb_valid),
    .rxb_data        (rxb_data),
    .rxb_sof         (rxb_sof),
    .rxb_eof         (rxb_eof),
    .rxb_bytes       (rxb_bytes),
    .rxb_ready       (rxb_ready),
    .txb_valid       (txb_valid),
    .txb_data        (txb_data),
    .txb_sof         (txb_sof),
    .txb_eof         (txb_eof),
    .txb_bytes       (txb_bytes),
    .txb_good        (txb_good),
    .txb_xoff        (txb_xoff),
    .txb_accept      (txb_accept),
    .up_dec_valid    (up_dec_valid),
    .up_dec          (up_dec),
    .up_dec_ready    (up_dec_ready),
    .ds_desc_valid   (ds_desc_valid),
    .ds_desc         (ds_desc),
    .ds_desc_ready   (ds_desc_ready),
    .punt_valid      (punt_valid),
    .punt_data       (punt_data),
    .punt_sof        (punt_sof),
    .punt_eof        (punt_eof),
    .punt_bytes      (punt_bytes),
    .punt_ready      (punt_ready),
    .marker_req      (marker_req),
    .cfg_snap_length (snap_length),
    .link_up         (link_up),
    .link_rx_aligned (link_rx_aligned),
    .link_peer_aligned (link_peer_aligned),
    .link_training   (link_training),
    .ev_crc_error    (ev_link_crc_error),
    .ev_cw_error     (ev_link_cw_error),
    .ev_realign      (ev_link_realign),
    .ev_punt_dropped (ev_punt_dropped),
    .ev_punt_full    (ev_punt_full),
    .ev_unpaired     (ev_link_unpaired),
    .ev_ds_dropped   (ev_link_ds_dropped),
    .remote_xoff     (remote_xoff)
  );

  // The TX buffer fill levels are read by the host in LINK_STATUS
  logic [NUM_PORTS-1:0] local_xoff;

  cdc_sync #(.WIDTH(NUM_PORTS)) local_xoff_sync (
    .clk   (core_clk),
    .rst_n (core_board_rst_n),
    .d     (txb_xoff),
    .q     (local_xoff)
  );

  // ==========================================================================
  // Downstream descriptor queues
  // ==========================================================================

  logic                 queue_desc_valid;
  ds_desc_t             queue_desc;
  logic                 queue_desc_ready;

  core_ds_queue ds_queue (
    .clk         (core_clk),
    .core_arst_n (core_arst_n),
    .quiesce     (quiesce[DOMAIN_CORE]),
    .in_valid    (ds_desc_valid),
    .in_desc     (ds_desc),
    .in_ready    (ds_desc_ready),
    .out_valid   (queue_desc_valid),
    .out_desc    (queue_desc),
    .out_ready   (queue_desc_ready),
    .dec_valid   (ds_dec_valid),
    .dec_ready   (ds_dec_ready),
    .dec_count   (ds_dec_count),
    .ev_dropped  (ev_queue_dropped)
  );

  // A downstream frame that the link receiver drops for want of a
  // descriptor slot, and a descriptor that finds its port's queue full,
  // count as TX buffer drops of the port. A queue can drop one descriptor
  // per cycle behind a full crossing FIFO, so the merge count has room for
  // that burst.
  logic [NUM_PORTS-1:0] ev_tx_buffer_dropped;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_tx_dropped
    logic [4:0] pending;
    logic [5:0] total;

    assign total = 6'(pending) + 6'(ev_tx_dropped[p]) + 6'(ev_link_ds_dropped[p]) +
                   6'(ev_queue_dropped[p]);

    always_ff @(posedge core_clk or negedge core_board_rst_n) begin
      if (!core_board_rst_n) begin
        pending                 <= '0;
        ev_tx_buffer_dropped[p] <= 1'b0;
      end else begin
        ev_tx_buffer_dropped[p] <= total != '0;
        pending                 <= (total != '0) ? 5'(total - 1'b1) : 5'd0;
      end
    end
  end

  // ==========================================================================
  // Core engine and counters
  // ==========================================================================

  logic        count_req_valid;
  count_req_t  count_req;
  logic        count_req_ready;
  logic        count_resp_valid;
  count_resp_t count_resp;

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic [31:0] core_events;
  logic [31:0] tick_count;

  core_engine core (
    .clk              (core_clk),
    .board_arst_n     (board_arst_n),
    .core_arst_n      (core_arst_n),
    .up_desc_valid    (up_desc_valid),
    .up_desc          (up_desc),
    .up_desc_ready    (up_desc_ready),
    .up_dec_valid     (up_dec_valid),
    .up_dec           (up_dec),
    .up_dec_ready     (up_dec_ready),
    .ds_desc_valid    (queue_desc_valid),
    .ds_desc          (queue_desc),
    .ds_desc_ready    (queue_desc_ready),
    .ds_dec_valid     (ds_dec_valid),
    .ds_dec           (ds_dec),
    .ds_dec_ready     (ds_dec_ready),
    .count_req_valid  (count_req_valid),
    .count_req        (count_req),
    .count_req_ready  (count_req_ready),
    .count_resp_valid (count_resp_valid),
    .count_resp       (count_resp),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .irq_events       (core_events),
    .tick_count       (tick_count),
    .quiesce          (quiesce[DOMAIN_CORE]),
    .drained          (core_drained),
    .clearing         (core_clearing)
  );

  logic unused_tick_count;
  assign unused_tick_count = ^tick_count;

  counter_unit #(
    .IO_CELLS (1'b1)
  ) counters (
    .core_clk         (core_clk),
    .sram_clk_int     (sram_clk_int),
    .board_arst_n     (board_arst_n),
    .core_arst_n      (core_arst_n),
    .sram_arst_n      (sram_arst_n),
    .count_req_valid  (count_req_valid),
    .count_req        (count_req),
    .count_req_ready  (count_req_ready),
    .count_resp_valid (count_resp_valid),
    .count_resp       (count_resp),
    .sram_clk         (sram_clk),
    .sram_a           (sram_a),
    .sram_dq          (sram_dq),
    .sram_bw_n        (sram_bw_n),
    .sram_ce1_n       (sram_ce1_n),
    .sram_ce2         (sram_ce2),
    .sram_ce3_n       (sram_ce3_n),
    .sram_we_n        (sram_we_n),
    .sram_oe_n        (sram_oe_n),
    .sram_adv         (sram_adv),
    .sram_cke_n       (sram_cke_n),
    .sram_zz          (sram_zz),
    .sram_mode        (sram_mode),
    .sram_quiesce     (sram_quiesce),
    .sram_drained     (sram_drained),
    .sram_clearing    (sram_clearing)
  );

  // ==========================================================================
  // Host unit
  // ==========================================================================

  logic host_miso;
  logic mdio_out;
  logic mdio_oe;

  host_unit host (
    .clk                (core_clk),
    .board_arst_n       (board_arst_n),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (host_miso),
    .host_irq_n         (host_irq_n),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio),
    .phy_rst_n          (phy_rst_n),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rdata          (reg_rdata),
    .core_events        (core_events),
    .core_available     (core_available),
    .core_in_reset      (core_in_reset),
    .table_idle         (table_idle),
    .snap_length        (snap_length),
    .reset_request      (reset_request),
    .drain_timeout      (drain_timeout),
    .reset_status       (reset_status),
    .rx_clock_present   (rx_clock_present),
    .link_clock_present (link_clock_present),
    .pll_a_locked       (pll_a_locked),
    .pll_b_locked       (pll_b_locked),
    .ev_clock_lost      (ev_clock_lost),
    .ev_clock_back      (ev_clock_back),
    .ev_reset_done      (ev_reset_done),
    .ev_drain_timeout   (ev_drain_timeout),
    .link_up            (link_up),
    .link_rx_aligned    (link_rx_aligned),
    .link_peer_aligned  (link_peer_aligned),
    .link_training      (link_training),
    .link_remote_xoff   (remote_xoff),
    .link_local_xoff    (local_xoff),
    .ev_link_crc_error  (ev_link_crc_error),
    .ev_link_cw_error   (ev_link_cw_error),
    .ev_link_realign    (ev_link_realign),
    .ev_punt_dropped    (ev_punt_dropped),
    .punt_valid         (punt_valid),
    .punt_data          (punt_data),
    .punt_sof           (punt_sof),
    .punt_eof           (punt_eof),
    .punt_bytes         (punt_bytes),
    .punt_ready         (punt_ready),
    .inj_valid          (inj_valid),
    .inj_data           (inj_data),
    .inj_last           (inj_last),
    .inj_bytes          (inj_bytes),
    .inj_ready          (inj_ready),
    .cfg_gateway_mac    (cfg_gateway_mac),
    .cfg_outer_tpid     (cfg_outer_tpid),
    .cfg_strobe         (cfg_strobe),
    .ev_rx_good         (ev_rx_good),
    .ev_rx_fcs_error    (ev_rx_fcs_error),
    .ev_rx_length_error (ev_rx_length_error),
    .ev_rx_overflow     (ev_rx_overflow),
    .ev_tx_frame        (ev_tx_frame),
    .ev_tx_unpaired     (ev_tx_unpaired),
    .ev_tx_dropped      (ev_tx_buffer_dropped),
    .ev_inject          (ev_inject),
    .ev_up_unpaired     (ev_link_unpaired),
    .ev_punt_full       (ev_punt_full)
  );

  // ==========================================================================
  // Tristate pins
  // ==========================================================================

  // spi_miso is released by the pin itself, so the bus is free as soon as
  // spi_cs_n rises, without the synchronizer delay
  assign spi_miso = spi_cs_n ? 1'bz : host_miso;
  assign mdio     = mdio_oe ? mdio_out : 1'bz;

endmodule
