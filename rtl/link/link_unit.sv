// ============================================================================
// link_unit.sv : LVDS link to the forwarding device
// ============================================================================

module link_unit
  import bng_pkg::*;
(
  output logic                    link_tx_clk,
  output logic [LINK_LANES-1:0]   link_tx_data,
  input  logic                    link_rx_clk,
  input  logic [LINK_LANES-1:0]   link_rx_data,

  input  logic                    link_tx_eclk,
  output logic                    link_tx_sclk,
  output logic                    link_rx_eclk,
  output logic                    link_rx_sclk,
  input  logic                    core_clk,

  input  logic                    board_arst_n,
  input  logic                    pll_b_locked,
  input  logic                    link_tx_arst_n,
  input  logic                    link_rx_arst_n,
  input  logic                    core_arst_n,
  output logic                    link_tx_domain_arst_n,

  input  logic                    tx_quiesce,
  output logic                    tx_drained,
  input  logic                    rx_quiesce,
  output logic                    rx_drained,

  input  logic [NUM_PORTS-1:0]    rxb_valid,
  input  logic [64*NUM_PORTS-1:0] rxb_data,
  input  logic [NUM_PORTS-1:0]    rxb_sof,
  input  logic [NUM_PORTS-1:0]    rxb_eof,
  input  logic [3*NUM_PORTS-1:0]  rxb_bytes,
  output logic [NUM_PORTS-1:0]    rxb_ready,

  output logic [NUM_PORTS-1:0]    txb_valid,
  output logic [63:0]             txb_data,
  output logic                    txb_sof,
  output logic                    txb_eof,
  output logic [2:0]              txb_bytes,
  output logic                    txb_good,
  input  logic [NUM_PORTS-1:0]    txb_xoff,
  input  logic [NUM_PORTS-1:0]    txb_accept,

  input  logic                    up_dec_valid,
  input  up_decision_t            up_dec,
  output logic                    up_dec_ready,
  output logic                    ds_desc_valid,
  output ds_desc_t                ds_desc,
  input  logic                    ds_desc_ready,
  output logic                    punt_valid,
  output logic [63:0]             punt_data,
  output logic                    punt_sof,
  output logic                    punt_eof,
  output logic [2:0]              punt_bytes,
  input  logic                    punt_ready,
  input  logic                    marker_req,
  input  logic [LEN_W-1:0]        cfg_snap_length,
  output logic                    link_up,
  output logic                    link_rx_aligned,
  output logic                    link_peer_aligned,
  output logic                    link_training,
  output logic                    ev_crc_error,
  output logic                    ev_cw_error,
  output logic                    ev_realign,
  output logic                    ev_punt_dropped,
  output logic [NUM_PORTS-1:0]    ev_punt_full,
  output logic [NUM_PORTS-1:0]    ev_unpaired,
  output logic [NUM_PORTS-1:0]    ev_ds_dropped,
  output logic [NUM_PORTS-1:0]    remote_xoff
);

  // The last word's byte count comes from the buffer header's length
  logic unused_rxb_bytes;
  assign unused_rxb_bytes = ^rxb_bytes;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The synchronizer outputs drive asynchronous resets only. Blocks that
  // use a domain reset synchronously keep their own registered copy.
  logic tx_rst_n, tx_board_rst_n;
  logic rx_rst_n, rx_board_rst_n;
  logic core_rst_n, core_board_rst_n;

  // A link domain leaves reset once its gearing has started, and the link
  // TX domain enters it once its DDR cells have stopped (link_io). The port
  // units read their RX buffers in link TX and take the same reset.
  logic tx_started, rx_started;

  assign link_tx_domain_arst_n = tx_started;

  reset_sync tx_reset_sync         (.clk(link_tx_sclk), .arst_n(tx_started),                     .rst_n(tx_rst_n));
  reset_sync tx_board_reset_sync   (.clk(link_tx_sclk), .arst_n(board_arst_n),                   .rst_n(tx_board_rst_n));
  reset_sync rx_reset_sync         (.clk(link_rx_sclk), .arst_n(rx_started),                     .rst_n(rx_rst_n));
  reset_sync rx_board_reset_sync   (.clk(link_rx_sclk), .arst_n(board_arst_n),                   .rst_n(rx_board_rst_n));
  reset_sync core_reset_sync       (.clk(core_clk),     .arst_n(core_arst_n && board_arst_n),    .rst_n(core_rst_n));
  reset_sync core_board_reset_sync (.clk(core_clk),     .arst_n(board_arst_n),                   .rst_n(core_board_rst_n));

  // ==========================================================================
  // Pins and gearing
  // ==========================================================================

  logic [LINK_W-1:0]     tx_word;
  logic                  tx_blank;
  logic [LINK_W-1:0]     rx_raw;
  logic [LINK_LANES-1:0] delay_loadn;
  logic [LINK_LANES-1:0] delay_move;
  logic                  delay_direction;

  link_io io (
    .core_clk        (core_clk),
    .tx_arst_n       (link_tx_arst_n && board_arst_n),
    .tx_cut_arst_n   (pll_b_locked && board_arst_n),
    .rx_arst_n       (link_rx_arst_n && board_arst_n),
    .tx_started      (tx_started),
    .rx_started      (rx_started),
    .link_tx_eclk    (link_tx_eclk),
    .link_tx_sclk    (link_tx_sclk),
    .tx_word         (tx_word),
    .tx_blank        (tx_blank),
    .link_tx_clk     (link_tx_clk),
    .link_tx_data    (link_tx_data),
    .link_rx_clk     (link_rx_clk),
    .link_rx_data    (link_rx_data),
    .link_rx_eclk    (link_rx_eclk),
    .link_rx_sclk    (link_rx_sclk),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .rx_raw          (rx_raw)
  );

  // ==========================================================================
  // Link TX
  // ==========================================================================

  logic [NUM_PORTS-1:0] rx_remote_xoff;
  logic                 rx_aligned;
  logic                 rx_remote_aligned;
  logic [NUM_PORTS-1:0] tx_remote_xoff;
  logic [NUM_PORTS-1:0] tx_local_xoff;
  logic                 tx_rx_aligned;
  logic                 tx_remote_aligned;
  logic                 tx_training;
  logic [NUM_PORTS-1:0] tx_unpaired;
  logic                 tx_punt_dropped;
  logic [NUM_PORTS-1:0] tx_punt_full;

  // The transmit synchronizers take a local copy of the reset, placed among
  // them, so the domain's synchronizer drives no long net
  logic tx_sync_rst_n;

  reset_sync #(.STAGES(1)) tx_sync_reset (.clk(link_tx_sclk), .arst_n(tx_rst_n), .rst_n(tx_sync_rst_n));

  cdc_sync #(.WIDTH(NUM_PORTS)) remote_xoff_tx_sync (.clk(link_tx_sclk), .rst_n(tx_sync_rst_n), .d(rx_remote_xoff),    .q(tx_remote_xoff));
  cdc_sync #(.WIDTH(NUM_PORTS)) local_xoff_tx_sync  (.clk(link_tx_sclk), .rst_n(tx_sync_rst_n), .d(txb_xoff),          .q(tx_local_xoff));
  cdc_sync                      aligned_tx_sync     (.clk(link_tx_sclk), .rst_n(tx_sync_rst_n), .d(rx_aligned),        .q(tx_rx_aligned));
  cdc_sync                      remote_aligned_sync (.clk(link_tx_sclk), .rst_n(tx_sync_rst_n), .d(rx_remote_aligned), .q(tx_remote_aligned));

  link_tx_core tx_core (
    .clk              (link_tx_sclk),
    .rst_n            (tx_rst_n),
    .board_rst_n      (tx_board_rst_n),
    .quiesce          (tx_quiesce),
    .drained          (tx_drained),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_board_rst_n (core_board_rst_n),
    .up_dec_valid     (up_dec_valid),
    .up_dec           (up_dec),
    .up_dec_ready     (up_dec_ready),
    .punt_valid       (punt_valid),
    .punt_data        (punt_data),
    .punt_sof         (punt_sof),
    .punt_eof         (punt_eof),
    .punt_bytes       (punt_bytes),
    .punt_ready       (punt_ready),
    .rxb_valid        (rxb_valid),
    .rxb_data         (rxb_data),
    .rxb_sof          (rxb_sof),
    .rxb_eof          (rxb_eof),
    .rxb_ready        (rxb_ready),
    .remote_xoff      (tx_remote_xoff),
    .local_xoff       (tx_local_xoff),
    .rx_aligned       (tx_rx_aligned),
    .remote_aligned   (tx_remote_aligned),
    .core_snap_length (cfg_snap_length),
    .link_blank       (tx_blank),
    .link_word        (tx_word),
    .training         (tx_training),
    .ev_unpaired      (tx_unpaired),
    .ev_punt_dropped  (tx_punt_dropped),
    .ev_punt_full     (tx_punt_full)
  );

  // ==========================================================================
  // Link RX
  // ==========================================================================

  logic rx_link_up;
  logic rx_crc_error;
  logic rx_cw_error;
  logic rx_realign;
  logic [NUM_PORTS-1:0] rx_desc_dropped;

  link_rx_core rx_core (
    .clk              (link_rx_sclk),
    .rst_n            (rx_rst_n),
    .board_rst_n      (rx_board_rst_n),
    .quiesce          (rx_quiesce),
    .drained          (rx_drained),
    .raw              (rx_raw),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .txb_valid        (txb_valid),
    .txb_data         (txb_data),
    .txb_sof          (txb_sof),
    .txb_eof          (txb_eof),
    .txb_bytes        (txb_bytes),
    .txb_good         (txb_good),
    .txb_accept       (txb_accept),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_board_rst_n (core_board_rst_n),
    .ds_desc_valid    (ds_desc_valid),
    .ds_desc          (ds_desc),
    .ds_desc_ready    (ds_desc_ready),
    .marker_req       (marker_req),
    .aligned          (rx_aligned),
    .link_up          (rx_link_up),
    .remote_aligned   (rx_remote_aligned),
    .remote_xoff      (rx_remote_xoff),
    .ev_crc_error     (rx_crc_error),
    .ev_cw_error      (rx_cw_error),
    .ev_realign       (rx_realign),
    .ev_desc_dropped  (rx_desc_dropped)
  );

  // ==========================================================================
  // Status and events into core
  // ==========================================================================

  // These synchronizers feed the host unit, which only the board reset
  // reaches, so they are on the board reset too. A core reset of them
  // would raise LINK_DOWN and LINK_UP while the link stays aligned.
  cdc_sync #(.WIDTH(NUM_PORTS)) remote_xoff_core_sync (.clk(core_clk), .rst_n(core_board_rst_n), .d(rx_remote_xoff),    .q(remote_xoff));
  cdc_sync                      link_up_core_sync     (.clk(core_clk), .rst_n(core_board_rst_n), .d(rx_link_up),        .q(link_up));
  cdc_sync                      aligned_core_sync     (.clk(core_clk), .rst_n(core_board_rst_n), .d(rx_aligned),        .q(link_rx_aligned));
  cdc_sync                      peer_core_sync        (.clk(core_clk), .rst_n(core_board_rst_n), .d(rx_remote_aligned), .q(link_peer_aligned));
  cdc_sync                      training_core_sync    (.clk(core_clk), .rst_n(core_board_rst_n), .d(tx_training),       .q(link_training));

  // Both sides of the event crossings run on the board reset as well. A
  // domain reset of the toggle flop would read as one more event.
  link_event_sync crc_error_sync    (.src_clk(link_rx_sclk), .src_rst_n(rx_board_rst_n), .src_event(rx_crc_error),    .dst_clk(core_clk), .dst_rst_n(core_board_rst_n), .dst_pulse(ev_crc_error));
  link_event_sync cw_error_sync     (.src_clk(link_rx_sclk), .src_rst_n(rx_board_rst_n), .src_event(rx_cw_error),     .dst_clk(core_clk), .dst_rst_n(core_board_rst_n), .dst_pulse(ev_cw_error));
  link_event_sync realign_sync      (.src_clk(link_rx_sclk), .src_rst_n(rx_board_rst_n), .src_event(rx_realign),      .dst_clk(core_clk), .dst_rst_n(core_board_rst_n), .dst_pulse(ev_realign));
  link_event_sync punt_dropped_sync (.src_clk(link_tx_sclk), .src_rst_n(tx_board_rst_n), .src_event(tx_punt_dropped), .dst_clk(core_clk), .dst_rst_n(core_board_rst_n), .dst_pulse(ev_punt_dropped));

  // Upstream frames dropped without a decision, one crossing per port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_unpaired
    link_event_sync unpaired_sync (
      .src_clk   (link_tx_sclk),
      .src_rst_n (tx_board_rst_n),
      .src_event (tx_unpaired[p]),
      .dst_clk   (core_clk),
      .dst_rst_n (core_board_rst_n),
      .dst_pulse (ev_unpaired[p])
    );
  end

  // Punts dropped for a full punt buffer, one crossing per port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_punt_full
    link_event_sync punt_full_sync (
      .src_clk   (link_tx_sclk),
      .src_rst_n (tx_board_rst_n),
      .src_event (tx_punt_full[p]),
      .dst_clk   (core_clk),
      .dst_rst_n (core_board_rst_n),
      .dst_pulse (ev_punt_full[p])
    );
  end

  // Frames dropped for want of a descriptor slot, one crossing per port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ds_dropped
    link_event_sync ds_dropped_sync (
      .src_clk   (link_rx_sclk),
      .src_rst_n (rx_board_rst_n),
      .src_event (rx_desc_dropped[p]),
      .dst_clk   (core_clk),
      .dst_rst_n (core_board_rst_n),
      .dst_pulse (ev_ds_dropped[p])
    );
  end

endmodule
