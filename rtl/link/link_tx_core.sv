// ============================================================================
// link_tx_core.sv : link TX logic in link_tx_sclk
// ============================================================================

module link_tx_core
  import bng_pkg::*;
  import link_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    board_rst_n,
  input  logic                    quiesce,
  output logic                    drained,

  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_board_rst_n,
  input  logic                    up_dec_valid,
  input  up_decision_t            up_dec,
  output logic                    up_dec_ready,
  output logic                    punt_valid,
  output logic [63:0]             punt_data,
  output logic                    punt_sof,
  output logic                    punt_eof,
  output logic [2:0]              punt_bytes,
  input  logic                    punt_ready,

  input  logic [NUM_PORTS-1:0]    rxb_valid,
  input  logic [64*NUM_PORTS-1:0] rxb_data,
  input  logic [NUM_PORTS-1:0]    rxb_sof,
  input  logic [NUM_PORTS-1:0]    rxb_eof,
  output logic [NUM_PORTS-1:0]    rxb_ready,

  input  logic [NUM_PORTS-1:0]    remote_xoff,
  input  logic [NUM_PORTS-1:0]    local_xoff,
  input  logic                    rx_aligned,
  input  logic                    remote_aligned,
  input  logic [LEN_W-1:0]        core_snap_length,

  input  logic                    link_blank,
  output logic [LINK_W-1:0]       link_word,
  output logic                    training,
  output logic [NUM_PORTS-1:0]    ev_unpaired,
  output logic                    ev_punt_dropped,
  output logic [NUM_PORTS-1:0]    ev_punt_full
);

  // ==========================================================================
  // Decisions from the core
  // ==========================================================================

  logic         decision_empty;
  up_decision_t decision;
  logic         decision_pop;
  logic         decision_full;
  logic [4:0]   decision_write_count;
  logic [4:0]   decision_read_count;

  async_fifo #(
    .WIDTH  ($bits(up_decision_t)),
    .ADDR_W (4)
  ) decision_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_board_rst_n),
    .wr_en    (up_dec_valid && up_dec_ready),
    .wr_data  (up_dec),
    .wr_full  (decision_full),
    .wr_count (decision_write_count),
    .rd_clk   (clk),
    .rd_rst_n (board_rst_n),
    .rd_en    (decision_pop),
    .rd_data  (decision),
    .rd_empty (decision_empty),
    .rd_count (decision_read_count)
  );

  // Local copy of the core reset for the write gate. The write enable of
  // the crossing's RAM must not hang on the synchronizer's output.
  logic core_enabled;

  reset_sync #(.STAGES(1)) core_enable (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_enabled)
  );

  assign up_dec_ready = !decision_full && core_enabled;

  logic unused_counts;
  assign unused_counts = ^{decision_write_count, decision_read_count};

  // ==========================================================================
  // Local resets
  // ==========================================================================

  // One registered copy of the domain reset per block, so the synchronizer
  // drives a few flops and each copy a block. All copies release one cycle
  // after the synchronizer, on the same edge.
  logic aggregator_rst_n;
  logic framer_rst_n;
  logic control_rst_n;

  reset_sync #(.STAGES(1)) aggregator_reset (.clk(clk), .arst_n(rst_n), .rst_n(aggregator_rst_n));
  reset_sync #(.STAGES(1)) framer_reset     (.clk(clk), .arst_n(rst_n), .rst_n(framer_rst_n));
  reset_sync #(.STAGES(1)) control_reset    (.clk(clk), .arst_n(rst_n), .rst_n(control_rst_n));

  // ==========================================================================
  // Training request
  // ==========================================================================

  // Whole blocks are sent while the local receiver is not aligned or the
  // peer's last good control word reported it not aligned. The receiver
  // forgets the peer's bit when it leaves alignment.
  logic train_request;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) train_request <= 1'b1;
    else                train_request <= !(rx_aligned && remote_aligned);
  end

  // ==========================================================================
  // Snap length
  // ==========================================================================

  // The core side holds a new value and toggles a request, and holds the
  // next value only when the toggle has come back, so the held value is
  // stable whenever the link side loads it. Both sides are on the board
  // reset, so a domain reset neither loses nor repeats a value. The
  // attribute tells the crossing report that the load is acknowledged, and
  // keep holds the name, which synthesis would otherwise drop with it.
  logic [LEN_W-1:0] snap_held;
  logic             snap_request;
  logic             snap_acknowledge;
  logic             snap_request_at_link;
  logic             snap_taken;
  logic             snap_update;
  (* keep = "true", cdc_acknowledged = "true" *)
  logic [LEN_W-1:0] snap_current;

  always_ff @(posedge core_clk or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      snap_held    <= LEN_W'(128);
      snap_request <= 1'b0;
    end else if (snap_request == snap_acknowledge && core_snap_length != snap_held) begin
      snap_held    <= core_snap_length;
      snap_request <= !snap_request;
    end
  end

  cdc_sync snap_request_sync (
    .clk   (clk),
    .rst_n (board_rst_n),
    .d     (snap_request),
    .q     (snap_request_at_link)
  );

  cdc_sync snap_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_board_rst_n),
    .d     (snap_taken),
    .q     (snap_acknowledge)
  );

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      snap_taken   <= 1'b0;
      snap_update  <= 1'b0;
      snap_current <= LEN_W'(128);
    end else begin
      snap_update <= snap_request_at_link != snap_taken;
      if (snap_request_at_link != snap_taken) begin
        snap_taken   <= snap_request_at_link;
        snap_current <= snap_held;
      end
    end
  end

  // ==========================================================================
  // Aggregator and framer
  // ==========================================================================

  logic        frame_valid;
  logic [63:0] frame_data;
  logic        frame_sof;
  logic [2:0]  frame_bytes;
  logic [7:0]  frame_words;
  logic        frame_ready;
  logic        aggregator_idle;
  logic        framer_idle;
  logic        punt_write;
  logic [63:0] punt_write_data;
  logic        punt_write_sof;
  logic        punt_write_eof;
  logic [2:0]  punt_write_bytes;
  logic [9:0]  punt_free;

  link_aggregator aggregator (
    .clk             (clk),
    .rst_n           (aggregator_rst_n),
    .quiesce         (quiesce),
    .decision_empty  (decision_empty),
    .decision        (decision),
    .decision_pop    (decision_pop),
    .rxb_valid       (rxb_valid),
    .rxb_data        (rxb_data),
    .rxb_sof         (rxb_sof),
    .rxb_eof         (rxb_eof),
    .rxb_ready       (rxb_ready),
    .remote_xoff     (remote_xoff),
    .snap_length     (snap_current),
    .snap_update     (snap_update),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_sof       (frame_sof),
    .frame_bytes     (frame_bytes),
    .frame_words     (frame_words),
    .frame_ready     (frame_ready),
    .punt_valid      (punt_write),
    .punt_data       (punt_write_data),
    .punt_sof        (punt_write_sof),
    .punt_eof        (punt_write_eof),
    .punt_bytes      (punt_write_bytes),
    .punt_free       (punt_free),
    .ev_unpaired     (ev_unpaired),
    .ev_punt_dropped (ev_punt_dropped),
    .ev_punt_full    (ev_punt_full),
    .idle            (aggregator_idle)
  );

  link_framer framer (
    .clk           (clk),
    .rst_n         (framer_rst_n),
    .in_valid      (frame_valid),
    .in_data       (frame_data),
    .in_sof        (frame_sof),
    .in_bytes      (frame_bytes),
    .in_words      (frame_words),
    .in_ready      (frame_ready),
    .train_request (train_request),
    .local_xoff    (local_xoff),
    .local_aligned (rx_aligned),
    .blank         (link_blank),
    .link_word     (link_word),
    .training      (training),
    .idle          (framer_idle)
  );

  link_punt_buffer punt_buffer (
    .wr_clk         (clk),
    .wr_board_rst_n (board_rst_n),
    .wr_rst_n       (rst_n),
    .wr_valid       (punt_write),
    .wr_data        (punt_write_data),
    .wr_sof         (punt_write_sof),
    .wr_eof         (punt_write_eof),
    .wr_bytes       (punt_write_bytes),
    .wr_free        (punt_free),
    .rd_clk         (core_clk),
    .rd_board_rst_n (core_board_rst_n),
    .punt_valid     (punt_valid),
    .punt_data      (punt_data),
    .punt_sof       (punt_sof),
    .punt_eof       (punt_eof),
    .punt_bytes     (punt_bytes),
    .punt_ready     (punt_ready)
  );

  // Frames still queued while the link trains are given up to the reset.
  // The terms are registered beside their blocks and combined a cycle
  // later, so drained follows the pipelines by two cycles. Under quiesce
  // nothing restarts once idle, so the late report is still exact.
  logic drain_quiesce;
  logic drain_aggregator;
  logic drain_framer;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      drain_quiesce    <= 1'b0;
      drain_aggregator <= 1'b0;
      drain_framer     <= 1'b0;
      drained          <= 1'b0;
    end else begin
      drain_quiesce    <= quiesce;
      drain_aggregator <= aggregator_idle;
      drain_framer     <= framer_idle || training;
      drained          <= drain_quiesce && drain_aggregator && drain_framer;
    end
  end

endmodule
