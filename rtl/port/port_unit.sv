// ============================================================================
// port_unit.sv : RGMII subscriber port with buffers and re-wrap
// ============================================================================

module port_unit
  import bng_pkg::*;
#(
  parameter int PORT     = 0,
  parameter int RX_DELAY = 39
) (
  // RGMII pins
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,

  // Clocks
  output logic         rx_clk,
  input  logic         rgmii_tx_clk,
  input  logic         core_clk,
  input  logic         link_tx_sclk,
  input  logic         link_rx_sclk,

  // Resets
  input  logic         board_arst_n,
  input  logic         rx_arst_n,
  input  logic         tx_arst_n,
  input  logic         core_arst_n,
  input  logic         link_tx_arst_n,
  input  logic         link_rx_arst_n,

  // Drain
  input  logic         rx_quiesce,
  output logic         rx_drained,
  input  logic         tx_quiesce,
  input  logic         tx_halt,
  output logic         tx_drained,

  // Core side
  output logic         up_desc_valid,
  output up_desc_t     up_desc,
  input  logic         up_desc_ready,
  input  logic         ds_dec_valid,
  input  ds_decision_t ds_dec,
  output logic         ds_dec_ready,
  output logic [5:0]   ds_dec_count,
  input  logic         queue_drop,
  input  logic         inj_valid,
  input  logic [31:0]  inj_data,
  input  logic         inj_last,
  input  logic [1:0]   inj_bytes,
  output logic         inj_ready,
  input  logic         marker_req,
  input  logic [47:0]  cfg_gateway_mac,
  input  logic [15:0]  cfg_outer_tpid,
  input  logic         cfg_strobe,
  output logic         ev_rx_good,
  output logic         ev_rx_fcs_error,
  output logic         ev_rx_length_error,
  output logic         ev_rx_overflow,
  output logic         ev_tx_frame,
  output logic         ev_tx_unpaired,
  output logic         ev_tx_dropped,
  output logic         ev_inject,

  // RX buffer read side
  output logic         rxb_valid,
  output logic [63:0]  rxb_data,
  output logic         rxb_sof,
  output logic         rxb_eof,
  output logic [2:0]   rxb_bytes,
  input  logic         rxb_ready,

  // TX buffer write side
  input  logic         txb_valid,
  input  logic [63:0]  txb_data,
  input  logic         txb_sof,
  input  logic         txb_eof,
  input  logic [2:0]   txb_bytes,
  input  logic         txb_good,
  output logic         txb_xoff,
  output logic         txb_accept
);

  localparam int BUFFER_ADDR_W = 9;
  localparam int FIFO_ADDR_W   = 5;
  localparam int DESC_W        = SEQ_W + 3 + KEY_W + LEN_W;
  localparam int DECISION_W    = SEQ_W + 2 + 16 + 2 * VID_W + 48;

  assign rx_clk = rgmii_rxc;

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  // The synchronizer outputs drive asynchronous resets only. A block that
  // also needs its domain's reset as a synchronous clear or enable keeps a
  // registered local copy, released one cycle after the domain.
  logic rx_rst_n,      rx_board_rst_n;
  logic tx_rst_n,      tx_board_rst_n;
  logic core_rst_n,    core_board_rst_n;
  logic link_tx_rst_n, link_tx_board_rst_n;
  logic link_rx_rst_n, link_rx_board_rst_n;

  reset_sync rx_reset           (.clk(rx_clk),       .arst_n(rx_arst_n & board_arst_n),      .rst_n(rx_rst_n));
  reset_sync rx_board_reset     (.clk(rx_clk),       .arst_n(board_arst_n),                  .rst_n(rx_board_rst_n));
  reset_sync tx_reset           (.clk(rgmii_tx_clk), .arst_n(tx_arst_n & board_arst_n),      .rst_n(tx_rst_n));
  reset_sync tx_board_reset     (.clk(rgmii_tx_clk), .arst_n(board_arst_n),                  .rst_n(tx_board_rst_n));
  reset_sync core_reset         (.clk(core_clk),     .arst_n(core_arst_n & board_arst_n),    .rst_n(core_rst_n));
  reset_sync core_board_reset   (.clk(core_clk),     .arst_n(board_arst_n),                  .rst_n(core_board_rst_n));
  reset_sync link_tx_reset      (.clk(link_tx_sclk), .arst_n(link_tx_arst_n & board_arst_n), .rst_n(link_tx_rst_n));
  reset_sync link_tx_board_reset(.clk(link_tx_sclk), .arst_n(board_arst_n),                  .rst_n(link_tx_board_rst_n));
  reset_sync link_rx_reset      (.clk(link_rx_sclk), .arst_n(link_rx_arst_n & board_arst_n), .rst_n(link_rx_rst_n));
  reset_sync link_rx_board_reset(.clk(link_rx_sclk), .arst_n(board_arst_n),                  .rst_n(link_rx_board_rst_n));

  // ==========================================================================
  // Receive MAC and parser (rx_clk)
  // ==========================================================================

  logic             rx_dv;
  logic             rx_er;
  logic [7:0]       rx_data;
  logic             rx_accept;
  logic             frame_start;
  logic             data_valid;
  logic [7:0]       data_byte;
  logic             frame_end;
  logic             end_good;
  logic             end_fcs_error;
  logic             end_length_error;
  logic [LEN_W-1:0] end_length;
  logic             mac_busy;
  frame_class_t     frame_class;
  session_key_t     frame_key;

  port_rgmii_rx #(
    .RX_DELAY (RX_DELAY)
  ) rgmii_rx (
    .rx_clk       (rx_clk),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .rx_data      (rx_data)
  );

  port_rx_mac rx_mac (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .accept           (rx_accept),
    .rx_dv            (rx_dv),
    .rx_er            (rx_er),
    .rx_data          (rx_data),
    .frame_start      (frame_start),
    .data_valid       (data_valid),
    .data_byte        (data_byte),
    .frame_end        (frame_end),
    .end_good         (end_good),
    .end_fcs_error    (end_fcs_error),
    .end_length_error (end_length_error),
    .end_length       (end_length),
    .busy             (mac_busy)
  );

  port_rx_parser rx_parser (
    .clk          (rx_clk),
    .frame_start  (frame_start),
    .data_valid   (data_valid),
    .data_byte    (data_byte),
    .frame_end    (frame_end),
    .frame_length (end_length),
    .frame_class  (frame_class),
    .key          (frame_key)
  );

  // ==========================================================================
  // RX buffer and descriptors
  // ==========================================================================

  logic                     rx_ram_wr_en;
  logic [BUFFER_ADDR_W-1:0] rx_ram_wr_addr;
  logic [71:0]              rx_ram_wr_data;
  logic [BUFFER_ADDR_W:0]   rx_commit_ptr;
  logic [BUFFER_ADDR_W:0]   rx_free_ptr;
  logic                     desc_full;
  logic [FIFO_ADDR_W:0]     desc_write_count;
  logic                     desc_push;
  up_desc_t                 desc_in;
  logic                     marker_rx;
  logic                     rx_ev_good;
  logic                     rx_ev_overflow;
  logic [71:0]              rx_head;
  logic                     rx_fetch_idle;
  logic                     rx_buffer_empty;

  cdc_pulse marker_crossing (
    .src_clk   (core_clk),
    .src_rst_n (core_board_rst_n),
    .src_pulse (marker_req),
    .dst_clk   (rx_clk),
    .dst_rst_n (rx_board_rst_n),
    .dst_pulse (marker_rx)
  );

  port_rx_writer #(
    .PORT        (PORT),
    .ADDR_W      (BUFFER_ADDR_W),
    .DESC_ADDR_W (FIFO_ADDR_W)
  ) rx_writer (
    .clk            (rx_clk),
    .board_rst_n    (rx_board_rst_n),
    .rst_n          (rx_rst_n),
    .quiesce        (rx_quiesce),
    .drained        (rx_drained),
    .accept         (rx_accept),
    .frame_start    (frame_start),
    .data_valid     (data_valid),
    .data_byte      (data_byte),
    .frame_end      (frame_end),
    .end_good       (end_good),
    .end_length     (end_length),
    .mac_busy       (mac_busy),
    .frame_class    (frame_class),
    .key            (frame_key),
    .ram_wr_en      (rx_ram_wr_en),
    .ram_wr_addr    (rx_ram_wr_addr),
    .ram_wr_data    (rx_ram_wr_data),
    .commit_ptr     (rx_commit_ptr),
    .free_ptr       (rx_free_ptr),
    .desc_count     (desc_write_count),
    .desc_push      (desc_push),
    .desc           (desc_in),
    .marker_request (marker_rx),
    .ev_good        (rx_ev_good),
    .ev_overflow    (rx_ev_overflow)
  );

  port_frame_buffer #(
    .ADDR_W  (BUFFER_ADDR_W),
    .WIDTH   (72),
    .SOF_BIT (64)
  ) rx_buffer (
    .wr_clk         (rx_clk),
    .wr_board_rst_n (rx_board_rst_n),
    .ram_wr_en      (rx_ram_wr_en),
    .ram_wr_addr    (rx_ram_wr_addr),
    .ram_wr_data    (rx_ram_wr_data),
    .commit_ptr     (rx_commit_ptr),
    .free_ptr       (rx_free_ptr),
    .rd_clk         (link_tx_sclk),
    .rd_board_rst_n (link_tx_board_rst_n),
    .rd_rst_n       (link_tx_rst_n),
    .fetch_enable   (1'b1),
    .head_valid     (rxb_valid),
    .head_data      (rx_head),
    .head_pop       (rxb_ready),
    .fetch_idle     (rx_fetch_idle),
    .empty          (rx_buffer_empty)
  );

  assign rxb_data  = rx_head[63:0];
  assign rxb_sof   = rx_head[64];
  assign rxb_eof   = rx_head[65];
  assign rxb_bytes = rx_head[68:66];

  logic [DESC_W-1:0]  desc_word;
  logic [FIFO_ADDR_W:0] desc_read_count;
  logic              desc_empty;
  logic              desc_pop;

  // The writer checks room from registered counts, so the FIFO's own full
  // flag is kept out of the write enable
  async_fifo #(
    .WIDTH     (DESC_W),
    .ADDR_W    (FIFO_ADDR_W),
    .GATE_FULL (1'b0)
  ) desc_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_board_rst_n),
    .wr_en    (desc_push),
    .wr_data  ({desc_in.seq, desc_in.frame_class, desc_in.key, desc_in.length}),
    .wr_full  (desc_full),
    .wr_count (desc_write_count),
    .rd_clk   (core_clk),
    .rd_rst_n (core_board_rst_n),
    .rd_en    (desc_pop),
    .rd_data  (desc_word),
    .rd_empty (desc_empty),
    .rd_count (desc_read_count)
  );

  // Core-side gates of the two decision and descriptor crossings
  logic core_enabled;

  reset_sync #(.STAGES(1)) core_enable (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_enabled)
  );

  assign up_desc_valid = core_enabled && !desc_empty;
  assign desc_pop      = up_desc_valid && up_desc_ready;
  assign up_desc       = {PORT_W'(PORT), desc_word};

  // ==========================================================================
  // TX buffer write side (link_rx_sclk)
  // ==========================================================================

  logic                     tx_ram_wr_en;
  logic [BUFFER_ADDR_W-1:0] tx_ram_wr_addr;
  logic [71:0]              tx_ram_wr_data;
  logic [BUFFER_ADDR_W:0]   tx_commit_ptr;
  logic [BUFFER_ADDR_W:0]   tx_free_ptr;
  logic                     link_ev_dropped;
  logic [BUFFER_ADDR_W:0]   started_gray;
  logic                     tx_hold;

  port_tx_writer #(
    .ADDR_W (BUFFER_ADDR_W)
  ) tx_writer (
    .clk         (link_rx_sclk),
    .board_rst_n (link_rx_board_rst_n),
    .rst_n       (link_rx_rst_n),
    .txb_valid   (txb_valid),
    .txb_data    (txb_data),
    .txb_sof     (txb_sof),
    .txb_eof     (txb_eof),
    .txb_bytes   (txb_bytes),
    .txb_good    (txb_good),
    .txb_xoff    (txb_xoff),
    .txb_accept  (txb_accept),
    .ram_wr_en   (tx_ram_wr_en),
    .ram_wr_addr (tx_ram_wr_addr),
    .ram_wr_data (tx_ram_wr_data),
    .commit_ptr  (tx_commit_ptr),
    .free_ptr    (tx_free_ptr),
    .started_gray (started_gray),
    .tx_hold     (tx_hold),
    .ev_dropped  (link_ev_dropped)
  );

  logic        buffer_valid;
  logic [71:0] buffer_word;
  logic        buffer_pop;
  logic        buffer_fetch_enable;
  logic        buffer_idle;
  logic        buffer_empty;

  // The transmit side takes a word every four or eight cycles at most, so
  // two queue entries keep up with it
  port_frame_buffer #(
    .ADDR_W  (BUFFER_ADDR_W),
    .WIDTH   (72),
    .SOF_BIT (64),
    .DEPTH   (2)
  ) tx_buffer (
    .wr_clk         (link_rx_sclk),
    .wr_board_rst_n (link_rx_board_rst_n),
    .ram_wr_en      (tx_ram_wr_en),
    .ram_wr_addr    (tx_ram_wr_addr),
    .ram_wr_data    (tx_ram_wr_data),
    .commit_ptr     (tx_commit_ptr),
    .free_ptr       (tx_free_ptr),
    .rd_clk         (rgmii_tx_clk),
    .rd_board_rst_n (tx_board_rst_n),
    .rd_rst_n       (tx_rst_n),
    .fetch_enable   (buffer_fetch_enable),
    .head_valid     (buffer_valid),
    .head_data      (buffer_word),
    .head_pop       (buffer_pop),
    .fetch_idle     (buffer_idle),
    .empty          (buffer_empty)
  );

  // ==========================================================================
  // Core side: inject buffer, decisions and configuration
  // ==========================================================================

  logic                     inj_ram_wr_en;
  logic [BUFFER_ADDR_W-1:0] inj_ram_wr_addr;
  logic [35:0]              inj_ram_wr_data;
  logic [BUFFER_ADDR_W:0]   inj_commit_ptr;
  logic [BUFFER_ADDR_W:0]   inj_free_ptr;
  logic                     inject_ev_dropped;

  port_inject_writer #(
    .ADDR_W (BUFFER_ADDR_W)
  ) inject_writer (
    .clk         (core_clk),
    .board_rst_n (core_board_rst_n),
    .rst_n       (core_rst_n),
    .inj_valid   (inj_valid),
    .inj_data    (inj_data),
    .inj_last    (inj_last),
    .inj_bytes   (inj_bytes),
    .inj_ready   (inj_ready),
    .ram_wr_en   (inj_ram_wr_en),
    .ram_wr_addr (inj_ram_wr_addr),
    .ram_wr_data (inj_ram_wr_data),
    .commit_ptr  (inj_commit_ptr),
    .free_ptr    (inj_free_ptr),
    .ev_dropped  (inject_ev_dropped)
  );

  logic        inject_valid;
  logic [35:0] inject_word;
  logic        inject_pop;
  logic        inject_fetch_enable;
  logic        inject_idle;
  logic        inject_empty;

  port_frame_buffer #(
    .ADDR_W  (BUFFER_ADDR_W),
    .WIDTH   (36),
    .SOF_BIT (32),
    .DEPTH   (2)
  ) inject_buffer (
    .wr_clk         (core_clk),
    .wr_board_rst_n (core_board_rst_n),
    .ram_wr_en      (inj_ram_wr_en),
    .ram_wr_addr    (inj_ram_wr_addr),
    .ram_wr_data    (inj_ram_wr_data),
    .commit_ptr     (inj_commit_ptr),
    .free_ptr       (inj_free_ptr),
    .rd_clk         (rgmii_tx_clk),
    .rd_board_rst_n (tx_board_rst_n),
    .rd_rst_n       (tx_rst_n),
    .fetch_enable   (inject_fetch_enable),
    .head_valid     (inject_valid),
    .head_data      (inject_word),
    .head_pop       (inject_pop),
    .fetch_idle     (inject_idle),
    .empty          (inject_empty)
  );

  logic                  decision_full;
  logic                  decision_empty;
  logic                  decision_load;
  logic [DECISION_W-1:0] decision_fifo_word;
  logic [FIFO_ADDR_W:0]  decision_write_count;
  logic [FIFO_ADDR_W:0]  decision_read_count;

  // Block RAM with a read register, to keep 50 distributed RAM cells per
  // port off the congested logic
  async_fifo #(
    .WIDTH         (DECISION_W),
    .ADDR_W        (FIFO_ADDR_W),
    .READ_REGISTER (1'b1)
  ) decision_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_board_rst_n),
    .wr_en    (ds_dec_valid && ds_dec_ready),
    .wr_data  ({ds_dec.seq, ds_dec.marker, ds_dec.forward, ds_dec.key.session_id,
                ds_dec.key.outer_vid, ds_dec.key.inner_vid, ds_dec.key.src_mac}),
    .wr_full  (decision_full),
    .wr_count (decision_write_count),
    .rd_clk   (rgmii_tx_clk),
    .rd_rst_n (tx_board_rst_n),
    .rd_en    (decision_load),
    .rd_data  (decision_fifo_word),
    .rd_empty (decision_empty),
    .rd_count (decision_read_count)
  );

  assign ds_dec_count = decision_write_count;

  // Ready is registered from a count one cycle old, so two free slots are
  // asked for.
  always_ff @(posedge core_clk or negedge core_board_rst_n) begin
    if (!core_board_rst_n) ds_dec_ready <= 1'b0;
    else                   ds_dec_ready <= core_enabled && decision_write_count < (FIFO_ADDR_W+1)'((1 << FIFO_ADDR_W) - 1);
  end

  // Descriptors of the port dropped by the full descriptor queue, crossed
  // as a Gray count. The queue drops at most one a cycle.
  logic [7:0] queue_drops;
  logic [7:0] queue_drops_gray;
  logic [7:0] queue_drops_tx;

  always_ff @(posedge core_clk or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      queue_drops      <= '0;
      queue_drops_gray <= '0;
    end else begin
      if (queue_drop) queue_drops <= queue_drops + 1'b1;
      queue_drops_gray <= queue_drops ^ (queue_drops >> 1);
    end
  end

  cdc_sync #(.WIDTH(8)) queue_drop_crossing (
    .clk   (rgmii_tx_clk),
    .rst_n (tx_board_rst_n),
    .d     (queue_drops_gray),
    .q     (queue_drops_tx)
  );

  // The held copy is loaded on the strobe and the crossing starts one cycle
  // later, after the copy has settled.
  logic [47:0] held_gateway_mac;
  logic [15:0] held_outer_tpid;
  logic        config_strobe_delayed;
  logic        config_pulse_tx;

  always_ff @(posedge core_clk or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      held_gateway_mac      <= '0;
      held_outer_tpid       <= 16'h88A8;
      config_strobe_delayed <= 1'b0;
    end else begin
      config_strobe_delayed <= cfg_strobe;
      if (cfg_strobe) begin
        held_gateway_mac <= cfg_gateway_mac;
        held_outer_tpid  <= cfg_outer_tpid;
      end
    end
  end

  cdc_pulse config_crossing (
    .src_clk   (core_clk),
    .src_rst_n (core_board_rst_n),
    .src_pulse (config_strobe_delayed),
    .dst_clk   (rgmii_tx_clk),
    .dst_rst_n (tx_board_rst_n),
    .dst_pulse (config_pulse_tx)
  );

  // ==========================================================================
  // Transmit side (rgmii_tx_clk)
  // ==========================================================================

  // The head decision is held in a register and fetched on a FIFO count one
  // cycle old, so neither the pairing logic nor the fetch depends on the
  // FIFO's empty flag. The FIFO's read register takes the fetch and the head
  // register takes it a cycle later, so a fetch waits until the head is free
  // and the count has seen the previous fetch.
  logic                  decision_valid;
  logic [DECISION_W-1:0] decision_word;
  logic                  decision_pop;
  logic [FIFO_ADDR_W:0]  decision_count;
  logic                  decision_loaded;
  logic                  decision_ready;

  logic tx_enabled;

  reset_sync #(.STAGES(1)) tx_enable (
    .clk    (rgmii_tx_clk),
    .arst_n (tx_rst_n),
    .rst_n  (tx_enabled)
  );

  assign decision_ready = decision_count != '0;
  assign decision_load  = tx_enabled && decision_ready && !decision_valid && !decision_loaded;

  always_ff @(posedge rgmii_tx_clk or negedge tx_board_rst_n) begin
    if (!tx_board_rst_n) begin
      decision_valid  <= 1'b0;
      decision_count  <= '0;
      decision_loaded <= 1'b0;
    end else begin
      decision_count  <= decision_read_count;
      decision_loaded <= decision_load;
      if (decision_loaded)   decision_valid <= 1'b1;
      else if (decision_pop) decision_valid <= 1'b0;
    end
  end

  always_ff @(posedge rgmii_tx_clk) begin
    if (decision_loaded) decision_word <= decision_fifo_word;
  end

  // Frames taken from the TX buffer, counted at their header word, and the
  // port TX reset hold, both for the writer's XOFF. A skip after a read-side
  // reset never pops a header word, so no frame is counted twice.
  logic [BUFFER_ADDR_W:0] started_count;

  always_ff @(posedge rgmii_tx_clk or negedge tx_board_rst_n) begin
    if (!tx_board_rst_n) begin
      started_count <= '0;
      started_gray  <= '0;
      tx_hold       <= 1'b1;
    end else begin
      if (buffer_pop && buffer_valid && buffer_word[64]) started_count <= started_count + 1'b1;
      started_gray <= started_count ^ (started_count >> 1);
      tx_hold      <= tx_quiesce || !tx_enabled;
    end
  end

  logic       frame_ready;
  logic [7:0] out_byte;
  logic       out_last;
  logic       take;
  logic       mac_idle;
  logic       tx_en;
  logic [7:0] tx_data;
  logic       tx_ev_frame;
  logic       tx_ev_unpaired;
  logic       tx_ev_inject;

  port_tx_engine tx_engine (
    .clk                 (rgmii_tx_clk),
    .board_rst_n         (tx_board_rst_n),
    .rst_n               (tx_rst_n),
    .quiesce             (tx_quiesce),
    .halt                (tx_halt),
    .drained             (tx_drained),
    .buffer_valid        (buffer_valid),
    .buffer_word         (buffer_word),
    .buffer_pop          (buffer_pop),
    .buffer_fetch_enable (buffer_fetch_enable),
    .buffer_idle         (buffer_idle),
    .buffer_empty        (buffer_empty),
    .inject_valid        (inject_valid),
    .inject_word         (inject_word),
    .inject_pop          (inject_pop),
    .inject_fetch_enable (inject_fetch_enable),
    .inject_idle         (inject_idle),
    .decision_valid      (decision_valid),
    .decision_word       (decision_word),
    .decision_pop        (decision_pop),
    .queue_drops_gray    (queue_drops_tx),
    .config_pulse        (config_pulse_tx),
    .held_gateway_mac    (held_gateway_mac),
    .held_outer_tpid     (held_outer_tpid),
    .frame_ready         (frame_ready),
    .out_byte            (out_byte),
    .out_last            (out_last),
    .take                (take),
    .mac_idle            (mac_idle),
    .ev_frame            (tx_ev_frame),
    .ev_unpaired         (tx_ev_unpaired),
    .ev_inject           (tx_ev_inject)
  );

  port_tx_mac tx_mac (
    .clk         (rgmii_tx_clk),
    .rst_n       (tx_rst_n),
    .frame_ready (frame_ready),
    .in_byte     (out_byte),
    .in_last     (out_last),
    .take        (take),
    .idle        (mac_idle),
    .tx_en       (tx_en),
    .tx_data     (tx_data)
  );

  port_rgmii_tx rgmii_tx (
    .tx_clk       (rgmii_tx_clk),
    .tx_en        (tx_en),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ==========================================================================
  // Events into core_clk
  // ==========================================================================

  port_event_sync rx_good_event (
    .src_clk (rx_clk), .src_rst_n (rx_board_rst_n), .src_event (rx_ev_good),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_rx_good));

  port_event_sync rx_fcs_event (
    .src_clk (rx_clk), .src_rst_n (rx_board_rst_n), .src_event (frame_end && end_fcs_error),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_rx_fcs_error));

  port_event_sync rx_length_event (
    .src_clk (rx_clk), .src_rst_n (rx_board_rst_n), .src_event (frame_end && end_length_error),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_rx_length_error));

  port_event_sync rx_overflow_event (
    .src_clk (rx_clk), .src_rst_n (rx_board_rst_n), .src_event (rx_ev_overflow),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_rx_overflow));

  port_event_sync tx_frame_event (
    .src_clk (rgmii_tx_clk), .src_rst_n (tx_board_rst_n), .src_event (tx_ev_frame),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_tx_frame));

  // A marker can drop a whole buffer of short frames in a burst
  port_event_sync #(.COUNT_W(10)) tx_unpaired_event (
    .src_clk (rgmii_tx_clk), .src_rst_n (tx_board_rst_n), .src_event (tx_ev_unpaired),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_tx_unpaired));

  port_event_sync tx_inject_event (
    .src_clk (rgmii_tx_clk), .src_rst_n (tx_board_rst_n), .src_event (tx_ev_inject),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (ev_inject));

  logic link_dropped_core;

  port_event_sync link_dropped_event (
    .src_clk (link_rx_sclk), .src_rst_n (link_rx_board_rst_n), .src_event (link_ev_dropped),
    .dst_clk (core_clk), .dst_rst_n (core_board_rst_n), .dst_event (link_dropped_core));

  // TX buffer and inject buffer drops share one event output
  logic [1:0] dropped_pending;
  logic [1:0] dropped_total;

  assign dropped_total = dropped_pending + {1'b0, link_dropped_core} + {1'b0, inject_ev_dropped};

  always_ff @(posedge core_clk or negedge core_board_rst_n) begin
    if (!core_board_rst_n) begin
      dropped_pending <= '0;
      ev_tx_dropped   <= 1'b0;
    end else begin
      ev_tx_dropped   <= dropped_total != '0;
      dropped_pending <= (dropped_total != '0) ? dropped_total - 1'b1 : 2'd0;
    end
  end

  // ==========================================================================
  // Unused fields
  // ==========================================================================

  logic unused_inputs;
  assign unused_inputs = ^{ds_dec.port, ds_dec.reason, ds_dec.key.key_type, ds_dec.ipv6,
                           ds_dec.priority_code, ds_dec.payload_length, desc_in.port,
                           rx_fetch_idle, rx_buffer_empty, rx_head[71:69], desc_full,
                           desc_read_count, decision_full, decision_empty, inject_empty};

endmodule
