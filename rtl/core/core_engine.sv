// ============================================================================
// core_engine.sv : descriptor arbitration, decisions, policers and registers
// ============================================================================

module core_engine
  import bng_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  board_arst_n,
  input  logic                                  core_arst_n,

  input  logic [NUM_PORTS-1:0]                  up_desc_valid,
  input  logic [NUM_PORTS*$bits(up_desc_t)-1:0] up_desc,
  output logic [NUM_PORTS-1:0]                  up_desc_ready,

  output logic                                  up_dec_valid,
  output up_decision_t                          up_dec,
  input  logic                                  up_dec_ready,

  input  logic                                  ds_desc_valid,
  input  ds_desc_t                              ds_desc,
  output logic                                  ds_desc_ready,

  output logic [NUM_PORTS-1:0]                  ds_dec_valid,
  output ds_decision_t                          ds_dec,
  input  logic [NUM_PORTS-1:0]                  ds_dec_ready,

  output logic                                  count_req_valid,
  output count_req_t                            count_req,
  input  logic                                  count_req_ready,
  input  logic                                  count_resp_valid,
  input  count_resp_t                           count_resp,

  input  logic                                  reg_valid,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ready,
  output logic [31:0]                           reg_rdata,

  output logic [31:0]                           irq_events,
  output logic [31:0]                           tick_count,

  input  logic                                  quiesce,
  output logic                                  drained,
  output logic                                  clearing
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int UP_DESC_W   = $bits(up_desc_t);
  localparam int CREDITS     = 16;
  localparam int CREDIT_W    = 5;
  localparam int TICK_HOLD   = 12;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic board_rst_n;
  logic rst_n;

  reset_sync board_reset_sync (
    .clk    (clk),
    .arst_n (board_arst_n),
    .rst_n  (board_rst_n)
  );

  reset_sync core_reset_sync (
    .clk    (clk),
    .arst_n (core_arst_n),
    .rst_n  (rst_n)
  );

  // Running flag for logic that must see the core reset as data
  logic core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_running <= 1'b0;
    else        core_running <= 1'b1;
  end

  // The quiesce request is used a cycle late from a local flop, because it
  // comes from the reset controller and fans out to every stage
  logic quiesce_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) quiesce_seen <= 1'b0;
    else        quiesce_seen <= quiesce;
  end

  // ==========================================================================
  // Tick
  // ==========================================================================

  // The tick counter stops during a core reset and is cleared only by the
  // board reset, so policer timestamps stay valid across core resets.
  logic [10:0]            tick_prescale;
  logic                   tick_pulse;
  logic [3:0]             tick_hold_count;
  logic                   tick_hold;
  logic                   policer_hold;
  logic [TIMESTAMP_W-1:0] now;

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      tick_prescale <= '0;
      tick_count    <= '0;
    end else if (core_running) begin
      tick_prescale <= tick_prescale + 1'b1;
      if (&tick_prescale) tick_count <= tick_count + 1'b1;
    end
  end

  // No policer op is loaded in the first cycles of a tick, so ops that can
  // forward to each other always carry the same tick. The policers see the
  // hold one cycle early, because their frame ready is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pulse      <= 1'b0;
      tick_hold_count <= '0;
      tick_hold       <= 1'b0;
      policer_hold    <= 1'b0;
    end else begin
      tick_pulse <= &tick_prescale;
      if (&tick_prescale) begin
        tick_hold_count <= 4'(TICK_HOLD - 1);
        tick_hold       <= 1'b1;
      end else if (tick_hold_count != 4'd0) begin
        tick_hold_count <= tick_hold_count - 1'b1;
      end else begin
        tick_hold       <= 1'b0;
      end
      if (tick_prescale == 11'h7FE)  policer_hold <= 1'b1;
      else if (tick_hold_count == 4'd1) policer_hold <= 1'b0;
    end
  end

  assign now = tick_count[TIMESTAMP_W-1:0];

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic                 downstream;
    logic                 lookup;
    logic [PORT_W-1:0]    port;
    logic [SEQ_W-1:0]     seq;
    frame_class_t         frame_class;
    logic [LEN_W-1:0]     length;
    logic                 marker;
    logic [SESSION_W-1:0] session;
    logic                 ipv6;
    logic [2:0]           priority_code;
    logic [LEN_W-1:0]     payload_length;
    logic [11:0]          l2_length;
  } item_t;

  typedef struct packed {
    logic                 fetch;
    logic                 hit;
    logic                 iface_mismatch;
    entry_data_t          entry;
  } response_t;

  typedef struct packed {
    logic                 pending;
    logic                 drop;
    up_decision_t         decision;
  } up_final_t;

  typedef struct packed {
    logic                 pending;
    logic                 drop;
    logic [SESSION_W-1:0] session;
    logic [11:0]          l2_length;
    ds_decision_t         decision;
  } ds_final_t;

  // ==========================================================================
  // Register file state used by the data path
  // ==========================================================================

  logic [LEN_W-1:0] snap_length;
  logic [15:0]      punt_frame_burst;
  logic [3:0]       punt_frame_k;
  logic [15:0]      punt_frame_m;
  logic [15:0]      punt_byte_burst;
  logic [3:0]       punt_byte_k;
  logic [15:0]      punt_byte_m;
  logic             punt_config_write;

  // ==========================================================================
  // Issue: round robin into the table
  // ==========================================================================

  localparam int QUEUE_DEPTH = 4;

  logic                 issue_valid;
  item_t                issue_item;
  session_key_t         issue_key;
  logic                 issue_request;
  logic                 issue_go;
  logic                 issue_take;
  logic                 issue_idle;
  logic                 table_req_ready;
  logic                 table_quiesce;

  logic [CREDIT_W-1:0]  up_claimed;
  logic [CREDIT_W-1:0]  ds_claimed;
  logic                 up_credit;
  logic                 ds_credit;
  logic                 up_release;
  logic                 ds_release;

  // A grant is its source's ready for one cycle, so a granted descriptor is
  // always taken. Grants are chosen a cycle ahead from registered copies of
  // the valid inputs, which hold because a source keeps its descriptor until
  // it is taken. A source granted in either of the last two cycles may have
  // nothing behind its copy, so it waits, and a lone busy source is taken
  // every third cycle, more than twice the rate one direction can need. A
  // grant also claims a credit and a place in the issue queue.
  logic [NUM_PORTS-1:0] up_seen;
  logic                 ds_seen;
  logic [NUM_PORTS-1:0] up_grant;
  logic                 ds_grant;
  logic [NUM_PORTS-1:0] up_grant_last;
  logic                 ds_grant_last;
  logic [NUM_PORTS-1:0] rr_mask;
  logic                 ds_turn;
  logic                 granted;
  logic [PORT_W-1:0]    grant_port;
  logic                 grant_open;
  logic                 up_give;
  logic                 ds_give;
  logic                 up_push;
  up_desc_t             up_chosen;
  logic [NUM_PORTS-1:0] up_waiting;
  logic [NUM_PORTS-1:0] up_masked;
  logic [NUM_PORTS-1:0] up_candidates;
  logic [NUM_PORTS-1:0] up_pick;
  logic [PORT_W-1:0]    pick_port;
  logic                 ds_waiting;
  logic                 up_any;
  logic                 ds_next_turn;
  logic [2:0]           queue_claimed;

  assign up_desc_ready = up_grant;
  assign ds_desc_ready = ds_grant;

  assign up_push    = |(up_grant & up_desc_valid);
  assign up_credit  = up_claimed < CREDIT_W'(CREDITS);
  assign ds_credit  = ds_claimed < CREDIT_W'(CREDITS);
  assign grant_open = !quiesce_seen && !clearing && queue_claimed < 3'(QUEUE_DEPTH);

  always_comb begin
    up_chosen = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (up_grant[p]) up_chosen = up_chosen | up_desc[p*UP_DESC_W +: UP_DESC_W];
  end

  // Next grant, round robin among the ports from the one after the last
  // grant, and downstream in every other slot when both sides wait
  always_comb begin
    up_waiting    = up_seen & ~up_grant & ~up_grant_last & {NUM_PORTS{up_credit}};
    ds_waiting    = ds_seen && !ds_grant && !ds_grant_last && ds_credit;
    ds_next_turn  = |up_grant ? 1'b1 : ds_grant ? 1'b0 : ds_turn;
    up_any        = |up_waiting;
    up_masked     = up_waiting & rr_mask;
    up_candidates = |up_masked ? up_masked : up_waiting;
    pick_port     = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      up_pick[p] = up_candidates[p] && (up_candidates & ((NUM_PORTS'(1) << p) - 1'b1)) == '0;
      if (up_pick[p]) pick_port = pick_port | PORT_W'(p);
    end
    ds_give = grant_open && ds_waiting && (ds_next_turn || !up_any);
    up_give = grant_open && up_any && !(ds_waiting && ds_next_turn);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_seen       <= '0;
      ds_seen       <= 1'b0;
      rr_mask       <= '0;
      ds_turn       <= 1'b0;
      up_grant      <= '0;
      ds_grant      <= 1'b0;
      up_grant_last <= '0;
      ds_grant_last <= 1'b0;
      granted       <= 1'b0;
      up_claimed    <= '0;
      ds_claimed    <= '0;
      queue_claimed <= '0;
    end else begin
      up_seen       <= up_desc_valid;
      ds_seen       <= ds_desc_valid;
      ds_turn       <= ds_next_turn;
      up_grant      <= up_give ? up_pick : '0;
      ds_grant      <= ds_give;
      up_grant_last <= up_grant;
      ds_grant_last <= ds_grant;
      granted       <= up_give || ds_give;
      if (up_give)
        for (int p = 0; p < NUM_PORTS; p++) rr_mask[p] <= (up_pick & ((NUM_PORTS'(1) << p) - 1'b1)) != '0;
      up_claimed    <= up_claimed + CREDIT_W'(up_give) - CREDIT_W'(up_release);
      ds_claimed    <= ds_claimed + CREDIT_W'(ds_give) - CREDIT_W'(ds_release);
      queue_claimed <= queue_claimed + 3'(up_give || ds_give) - 3'(issue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (up_give) grant_port <= pick_port;
  end

  // Issue queue entry. The multiplexers select by the grant flops, and an
  // upstream key field is zero for a downstream item because no port is
  // granted.
  item_t issue_in;

  always_comb begin
    issue_in = '0;
    if (ds_grant) begin
      issue_in.downstream     = 1'b1;
      issue_in.lookup         = !ds_desc.marker;
      issue_in.port           = ds_desc.port;
      issue_in.seq            = ds_desc.seq;
      issue_in.marker         = ds_desc.marker;
      issue_in.session        = ds_desc.session;
      issue_in.ipv6           = ds_desc.ipv6;
      issue_in.priority_code  = ds_desc.priority_code;
      issue_in.payload_length = ds_desc.payload_length;
      // L2 length max(64, payload + 34). The clamp sits here, because on the
      // decision register it maps to a synchronous set and reset behind the
      // load enable, which is that stage's longest path.
      issue_in.l2_length      = ds_desc.payload_length < LEN_W'(30) ?
                                12'd64 : {1'b0, ds_desc.payload_length} + 12'd34;
    end else begin
      issue_in.lookup         = up_chosen.frame_class == CLASS_SESSION_IPV4 ||
                                up_chosen.frame_class == CLASS_SESSION_IPV6;
      issue_in.port           = grant_port;
      issue_in.seq            = up_chosen.seq;
      issue_in.frame_class    = up_chosen.frame_class;
      issue_in.length         = up_chosen.length;
    end
  end

  logic         queue_empty;
  item_t        queue_item;
  session_key_t queue_key;

  // Full is never seen, because a grant needs a free place in the queue
  /* verilator lint_off UNUSEDSIGNAL */
  logic         queue_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // The queue is pushed from the grant flop alone, so no valid input reaches
  // its write enable and flags. A granted source always holds its
  // descriptor, which the simulation checks below assert.
  core_fifo #(
    .WIDTH  ($bits(item_t) + $bits(session_key_t)),
    .ADDR_W (2)
  ) issue_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (granted),
    .push_data ({issue_in, up_chosen.key}),
    .full      (queue_full),
    .pop       (issue_take),
    .pop_data  ({queue_item, queue_key}),
    .empty     (queue_empty)
  );

  // Issue register, the table's request
  assign issue_go   = issue_valid && (!issue_item.lookup || table_req_ready);
  assign issue_take = !queue_empty && (!issue_valid || issue_go);
  assign issue_idle = !issue_valid && queue_empty && !granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_request <= 1'b0;
    end else if (issue_take) begin
      issue_valid   <= 1'b1;
      issue_request <= queue_item.lookup;
    end else if (issue_go) begin
      issue_valid   <= 1'b0;
      issue_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      issue_item <= queue_item;
      issue_key  <= queue_key;
    end
  end

  // ==========================================================================
  // Session table
  // ==========================================================================

  logic                 rsp_valid;
  response_t            rsp_word;
  // A hit never comes from an uncorrectable candidate, so the error flag
  // changes no decision
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 rsp_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]          rsp_tag;
  logic [31:0]          issue_number;

  logic                 cmd_valid;
  logic                 cmd_ready;
  table_op_t            cmd_op;
  session_key_t         cmd_key;
  logic [SESSION_W-1:0] cmd_session;
  logic [PORT_W-1:0]    cmd_iface;
  logic [VRF_W-1:0]     cmd_vrf;
  slot_loc_t            cmd_loc;
  logic [127:0]         cmd_raw;
  logic                 cmd_done;
  table_status_t        cmd_status;
  logic [127:0]         cmd_rdata;
  slot_loc_t            cmd_rloc;
  logic [2:0]           cmd_moves;

  logic                 errlog_valid;
  logic [31:0]          errlog_data;
  logic                 errlog_pop;
  logic                 idle_valid;
  logic [SESSION_W-1:0] idle_session;
  logic                 idle_pop;
  logic                 ev_corrected;
  logic                 ev_uncorrectable;
  logic                 ev_map_error;
  logic                 ev_map_repair;
  logic                 ev_duplicate;
  logic                 ev_log_overflow;
  logic [15:0]          scan_interval;
  logic                 table_drained;

  // The issue queue empties before the table is told to stop taking
  // requests. The request is registered, because the table's maintenance
  // engine decides on it deep in its own logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) table_quiesce <= 1'b0;
    else        table_quiesce <= quiesce_seen && issue_idle;
  end

  // Scan intervals of 1 to 15 cycles act as 16
  logic [15:0] scan_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_step <= '0;
    else        scan_step <= scan_interval != 16'd0 && scan_interval < 16'd16 ? 16'd16 : scan_interval;
  end

  logic      table_clearing;
  slot_loc_t scan_position;
  logic      up_policer_clearing;
  logic      ds_policer_clearing;

  session_table table_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .board_rst_n        (board_rst_n),
    .req_valid          (issue_request),
    .req_ready          (table_req_ready),
    .req_fetch          (issue_item.downstream),
    .req_key            (issue_key),
    .req_session        (issue_item.session),
    .req_port           (issue_item.port),
    .req_tag            (issue_number),
    .rsp_valid          (rsp_valid),
    .rsp_fetch          (rsp_word.fetch),
    .rsp_hit            (rsp_word.hit),
    .rsp_iface_mismatch (rsp_word.iface_mismatch),
    .rsp_error          (rsp_error),
    .rsp_entry          (rsp_word.entry),
    .rsp_tag            (rsp_tag),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_key            (cmd_key),
    .cmd_session        (cmd_session),
    .cmd_iface          (cmd_iface),
    .cmd_vrf            (cmd_vrf),
    .cmd_loc            (cmd_loc),
    .cmd_raw            (cmd_raw),
    .cmd_done           (cmd_done),
    .cmd_status         (cmd_status),
    .cmd_rdata          (cmd_rdata),
    .cmd_rloc           (cmd_rloc),
    .cmd_moves          (cmd_moves),
    .errlog_valid       (errlog_valid),
    .errlog_data        (errlog_data),
    .errlog_pop         (errlog_pop),
    .idle_valid         (idle_valid),
    .idle_session       (idle_session),
    .idle_pop           (idle_pop),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .ev_map_error       (ev_map_error),
    .ev_map_repair      (ev_map_repair),
    .ev_duplicate       (ev_duplicate),
    .ev_log_overflow    (ev_log_overflow),
    .cfg_scan_interval  (scan_step),
    .scan_position      (scan_position),
    .quiesce            (table_quiesce),
    .drained            (table_drained),
    .clearing           (table_clearing),
    .tick_now           (now)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                issue_number <= '0;
    else if (issue_request && table_req_ready) issue_number <= issue_number + 1'b1;
  end

  // ==========================================================================
  // Order and response FIFOs
  // ==========================================================================

  // Every item keeps its place in the order FIFO, with or without a lookup.
  // Credits bound the items in flight, so neither FIFO can overflow and the
  // table's responses never wait.
  logic        order_full;
  logic        order_empty;
  item_t       order_head;
  logic        order_pop;
  logic        response_full;
  logic        response_empty;
  response_t   response_head;
  logic        response_pop;
  logic [31:0] response_number;

  core_fifo #(
    .WIDTH  ($bits(item_t)),
    .ADDR_W (5)
  ) order_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue_go),
    .push_data (issue_item),
    .full      (order_full),
    .pop       (order_pop),
    .pop_data  (order_head),
    .empty     (order_empty)
  );

  core_fifo #(
    .WIDTH  ($bits(response_t)),
    .ADDR_W (5)
  ) response_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rsp_valid),
    .push_data (rsp_word),
    .full      (response_full),
    .pop       (response_pop),
    .pop_data  (response_head),
    .empty     (response_empty)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         response_number <= '0;
    else if (rsp_valid) response_number <= response_number + 1'b1;
  end

  // ==========================================================================
  // Decision, stage 1: head of the order FIFO with its response
  // ==========================================================================

  // The rule flags are formed from the FIFO heads as they load, so the
  // stage that decides sees only registers.
  typedef struct packed {
    logic             up_hit;
    logic             up_punt_whole;
    logic             up_punt_snap;
    logic             up_malformed;
    logic             ds_hit;
    logic [LEN_W-1:0] punt_bytes;
  } flags_t;

  logic                 decide_valid;
  item_t                decide_item;
  session_key_t         decide_key;
  logic [SESSION_W-1:0] decide_session;
  logic [VRF_W-1:0]     decide_vrf;
  flags_t               decide_flags;
  flags_t               load_flags;
  logic                 decide_advance;
  logic                 decide_load;

  assign decide_load  = !order_empty && (!order_head.lookup || !response_empty) &&
                        (!decide_valid || decide_advance);
  assign order_pop    = decide_load;
  assign response_pop = decide_load && order_head.lookup;

  always_comb begin
    frame_class_t frame_class;
    logic         up_session_class;
    frame_class      = order_head.frame_class;
    up_session_class = !order_head.downstream &&
                       (frame_class == CLASS_SESSION_IPV4 || frame_class == CLASS_SESSION_IPV6);

    load_flags.up_hit        = up_session_class && response_head.hit && !response_head.iface_mismatch;
    load_flags.up_punt_whole = !order_head.downstream &&
                               (frame_class == CLASS_DISCOVERY || frame_class == CLASS_PPP_CONTROL);
    load_flags.up_punt_snap  = !order_head.downstream &&
                               (frame_class == CLASS_OTHER || frame_class == CLASS_IPOE ||
                                up_session_class && !load_flags.up_hit);
    load_flags.up_malformed  = !order_head.downstream && frame_class == CLASS_MALFORMED;
    load_flags.punt_bytes    = load_flags.up_punt_whole || order_head.length < snap_length
                               ? order_head.length : snap_length;

    load_flags.ds_hit = order_head.downstream && order_head.lookup && response_head.fetch &&
                        response_head.hit && !response_head.iface_mismatch &&
                        response_head.entry.valid &&
                        response_head.entry.session == order_head.session &&
                        response_head.entry.iface == order_head.port;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)              decide_valid <= 1'b0;
    else if (decide_load)    decide_valid <= 1'b1;
    else if (decide_advance) decide_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_item    <= order_head;
      decide_key     <= response_head.entry.key;
      decide_session <= response_head.entry.session;
      decide_vrf     <= response_head.entry.vrf;
      decide_flags   <= load_flags;
    end
  end

  // ==========================================================================
  // Decision, stage 2: rules of the specification
  // ==========================================================================

  // Decisions are made with the tick of this stage, and none is made while
  // a tick or punt refresh holds the stage.
  logic             up_policer_valid;
  logic             up_policer_ready;
  logic             ds_policer_valid;
  logic             ds_policer_ready;
  logic             punt_busy;
  logic             punt_conform;
  logic             decide_hold;
  logic             up_punt;
  logic             punt_drop;
  up_final_t        up_final_in;
  ds_final_t        ds_final_in;

  assign decide_hold = tick_hold || punt_busy;
  assign up_punt     = decide_flags.up_punt_whole || decide_flags.up_punt_snap;
  assign punt_drop   = up_punt && !punt_conform;

  always_comb begin
    // Upstream
    up_final_in                      = '0;
    up_final_in.decision.port        = decide_item.port;
    up_final_in.decision.seq         = decide_item.seq;
    up_final_in.decision.frame_class = decide_item.frame_class;
    up_final_in.decision.length      = decide_item.length;
    up_final_in.decision.action      = ACTION_DROP;
    up_final_in.decision.reason      = REASON_NONE;
    if (decide_flags.up_hit) begin
      up_final_in.pending          = 1'b1;
      up_final_in.decision.session = decide_session;
      up_final_in.decision.vrf     = decide_vrf;
    end else if (punt_drop) begin
      up_final_in.drop            = 1'b1;
      up_final_in.decision.reason = REASON_PUNT_LIMIT;
    end else if (decide_flags.up_punt_whole) begin
      up_final_in.decision.action = ACTION_PUNT_WHOLE;
    end else if (decide_flags.up_punt_snap) begin
      up_final_in.decision.action = ACTION_PUNT_SNAP;
      up_final_in.decision.reason = REASON_MISS;
      up_final_in.decision.length = decide_flags.punt_bytes;
    end else if (decide_flags.up_malformed) begin
      up_final_in.drop            = 1'b1;
      up_final_in.decision.reason = REASON_MALFORMED;
    end else if (decide_item.frame_class == CLASS_MARKER) begin
      up_final_in.decision.reason = REASON_RESET;
    end

    // Downstream
    ds_final_in                         = '0;
    ds_final_in.session                 = decide_item.session;
    ds_final_in.l2_length               = decide_item.l2_length;
    ds_final_in.decision.port           = decide_item.port;
    ds_final_in.decision.seq            = decide_item.seq;
    ds_final_in.decision.marker         = decide_item.marker;
    ds_final_in.decision.ipv6           = decide_item.ipv6;
    ds_final_in.decision.priority_code  = decide_item.priority_code;
    ds_final_in.decision.payload_length = decide_item.payload_length;
    ds_final_in.decision.reason         = REASON_NONE;
    if (decide_flags.ds_hit) begin
      ds_final_in.pending      = 1'b1;
      ds_final_in.decision.key = decide_key;
    end else if (decide_item.marker) begin
      ds_final_in.decision.reason = REASON_RESET;
    end else begin
      ds_final_in.drop            = 1'b1;
      ds_final_in.decision.reason = REASON_FETCH_MISS;
    end
  end

  assign up_policer_valid = decide_valid && decide_flags.up_hit && !decide_hold;
  assign ds_policer_valid = decide_valid && decide_flags.ds_hit && !decide_hold;
  assign decide_advance   = decide_valid && !decide_hold &&
                            (!decide_flags.up_hit || up_policer_ready) &&
                            (!decide_flags.ds_hit || ds_policer_ready);

  // ==========================================================================
  // Punt policer
  // ==========================================================================

  logic [15:0] punt_frame_tokens;
  logic [15:0] punt_byte_tokens;

  core_punt_policer #(
    .FRAME_BURST_RESET (16'd16),
    .BYTE_BURST_RESET  (16'd4096)
  ) punt_policer (
    .clk          (clk),
    .rst_n        (rst_n),
    .now          (now),
    .tick         (tick_pulse),
    .config_write (punt_config_write),
    .frame_burst  (punt_frame_burst),
    .frame_k      (punt_frame_k),
    .frame_m      (punt_frame_m),
    .byte_burst   (punt_byte_burst),
    .byte_k       (punt_byte_k),
    .byte_m       (punt_byte_m),
    .punt_valid   (decide_advance && up_punt),
    .punt_bytes   (decide_flags.punt_bytes),
    .punt_conform (punt_conform),
    .busy         (punt_busy),
    .frame_tokens (punt_frame_tokens),
    .byte_tokens  (punt_byte_tokens)
  );

  // ==========================================================================
  // Session policers
  // ==========================================================================

  logic                 up_result_valid;
  logic                 up_result_conform;
  logic                 ds_result_valid;
  logic                 ds_result_conform;
  logic                 policer_quiesce;
  logic                 up_policer_drained;
  logic                 ds_policer_drained;

  logic                 pol_busy;
  logic                 pol_downstream;
  logic                 pol_profile;
  logic                 pol_write;
  logic [SESSION_W-1:0] pol_index;
  logic [35:0]          pol_wdata;
  logic                 up_host_done;
  logic                 ds_host_done;
  logic [35:0]          up_host_rdata;
  logic [35:0]          ds_host_rdata;
  logic                 front_empty;

  assign front_empty = issue_idle && order_empty && !decide_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) policer_quiesce <= 1'b0;
    else        policer_quiesce <= quiesce_seen && front_empty;
  end

  core_policer up_policer (
    .clk            (clk),
    .rst_n          (rst_n),
    .board_rst_n    (board_rst_n),
    .now            (now),
    .hold           (policer_hold),
    .frame_valid    (up_policer_valid),
    .frame_ready    (up_policer_ready),
    .frame_session  (decide_session),
    .frame_length   ({1'b0, decide_item.length}),
    .result_valid   (up_result_valid),
    .result_conform (up_result_conform),
    .host_valid     (pol_busy && !pol_downstream),
    .host_write     (pol_write),
    .host_profile   (pol_profile),
    .host_index     (pol_index),
    .host_wdata     (pol_wdata),
    .host_done      (up_host_done),
    .host_rdata     (up_host_rdata),
    .quiesce        (policer_quiesce),
    .drained        (up_policer_drained),
    .clearing       (up_policer_clearing)
  );

  core_policer ds_policer (
    .clk            (clk),
    .rst_n          (rst_n),
    .board_rst_n    (board_rst_n),
    .now            (now),
    .hold           (policer_hold),
    .frame_valid    (ds_policer_valid),
    .frame_ready    (ds_policer_ready),
    .frame_session  (decide_item.session),
    .frame_length   (decide_item.l2_length),
    .result_valid   (ds_result_valid),
    .result_conform (ds_result_conform),
    .host_valid     (pol_busy && pol_downstream),
    .host_write     (pol_write),
    .host_profile   (pol_profile),
    .host_index     (pol_index),
    .host_wdata     (pol_wdata),
    .host_done      (ds_host_done),
    .host_rdata     (ds_host_rdata),
    .quiesce        (policer_quiesce),
    .drained        (ds_policer_drained),
    .clearing       (ds_policer_clearing)
  );

  // Clear after the board reset
  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) clearing <= 1'b1;
    else              clearing <= table_clearing || up_policer_clearing || ds_policer_clearing;
  end

  // ==========================================================================
  // Final FIFOs, one per direction
  // ==========================================================================

  logic      up_final_full;
  logic      up_final_empty;
  up_final_t up_final_head;
  logic      up_final_pop;
  logic      ds_final_full;
  logic      ds_final_empty;
  ds_final_t ds_final_head;
  logic      ds_final_pop;
  logic      up_result_full;
  logic      up_result_empty;
  logic      up_result_head;
  logic      ds_result_full;
  logic      ds_result_empty;
  logic      ds_result_head;

  core_fifo #(
    .WIDTH  ($bits(up_final_t)),
    .ADDR_W (4)
  ) up_final_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (decide_advance && !decide_item.downstream),
    .push_data (up_final_in),
    .full      (up_final_full),
    .pop       (up_final_pop),
    .pop_data  (up_final_head),
    .empty     (up_final_empty)
  );

  core_fifo #(
    .WIDTH  ($bits(ds_final_t)),
    .ADDR_W (4)
  ) ds_final_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (decide_advance && decide_item.downstream),
    .push_data (ds_final_in),
    .full      (ds_final_full),
    .pop       (ds_final_pop),
    .pop_data  (ds_final_head),
    .empty     (ds_final_empty)
  );

  core_fifo #(
    .WIDTH  (1),
    .ADDR_W (4)
  ) up_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (up_result_valid),
    .push_data (up_result_conform),
    .full      (up_result_full),
    .pop       (up_final_pop && up_final_head.pending),
    .pop_data  (up_result_head),
    .empty     (up_result_empty)
  );

  core_fifo #(
    .WIDTH  (1),
    .ADDR_W (4)
  ) ds_result_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ds_result_valid),
    .push_data (ds_result_conform),
    .full      (ds_result_full),
    .pop       (ds_final_pop && ds_final_head.pending),
    .pop_data  (ds_result_head),
    .empty     (ds_result_empty)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Side effects that leave with a decision
  typedef struct packed {
    logic                 count;
    logic                 drop;
    logic [6:0]           drop_index;
    logic [SESSION_W-1:0] session;
    logic [LEN_W-1:0]     bytes;
  } side_t;

  logic                 up_ready_head;
  logic                 up_forward;
  up_decision_t         up_resolved;
  side_t                up_side;
  logic                 ds_ready_head;
  logic                 ds_forward;
  ds_decision_t         ds_resolved;
  side_t                ds_side;

  // Resolution of the FIFO heads with their policer results
  always_comb begin
    up_ready_head = !up_final_empty && (!up_final_head.pending || !up_result_empty);
    up_forward    = up_final_head.pending && up_result_head;
    up_resolved   = up_final_head.decision;
    if (up_final_head.pending && up_forward) begin
      up_resolved.action = ACTION_FORWARD;
      up_resolved.reason = REASON_NONE;
    end else if (up_final_head.pending) begin
      up_resolved.action  = ACTION_DROP;
      up_resolved.reason  = REASON_POLICED;
      up_resolved.session = '0;
      up_resolved.vrf     = '0;
    end
    up_side.count      = up_forward;
    up_side.drop       = up_final_head.drop || up_final_head.pending && !up_forward;
    up_side.drop_index = {1'b0, up_resolved.port, up_resolved.reason};
    up_side.session    = up_final_head.decision.session;
    up_side.bytes      = up_final_head.decision.length;

    ds_ready_head = !ds_final_empty && (!ds_final_head.pending || !ds_result_empty);
    ds_forward    = ds_final_head.pending && ds_result_head;
    ds_resolved   = ds_final_head.decision;
    if (ds_final_head.pending) begin
      ds_resolved.forward = ds_forward;
      if (!ds_forward) begin
        ds_resolved.reason = REASON_POLICED;
        ds_resolved.key    = '0;
      end
    end
    ds_side.count      = ds_forward;
    ds_side.drop       = ds_final_head.drop || ds_final_head.pending && !ds_forward;
    ds_side.drop_index = {1'b1, ds_resolved.port, ds_resolved.reason};
    ds_side.session    = ds_final_head.session;
    ds_side.bytes      = ds_final_head.l2_length[11] ? 11'h7FF : ds_final_head.l2_length[10:0];
  end

  // Resolved heads wait in registers, so the output arbitration starts from
  // flops. The credit of an item returns when it leaves its final FIFO.
  logic                 up_held_valid;
  up_decision_t         up_held;
  side_t                up_held_side;
  logic                 ds_held_valid;
  ds_decision_t         ds_held;
  logic [NUM_PORTS-1:0] ds_held_select;
  side_t                ds_held_side;
  logic                 up_load;
  logic                 ds_load;

  // A decision leaves when its direction's output, count queue and drop
  // register have room, all known from flops. A drain keeps handing
  // decisions over, so only those without room are lost to the reset.
  logic                 up_go;
  logic                 ds_go;
  logic                 cnt_pending;
  count_req_t           cnt_request;

  logic                 up_skid_valid;
  up_decision_t         up_skid;
  logic                 ds_skid_valid;
  ds_decision_t         ds_skid;
  logic [NUM_PORTS-1:0] ds_skid_select;
  logic                 ds_out_valid;
  logic                 up_out_free;
  logic                 ds_out_free;

  logic                 up_count_full;
  logic                 up_count_empty;
  count_req_t           up_count_head;
  logic                 ds_count_full;
  logic                 ds_count_empty;
  count_req_t           ds_count_head;
  logic                 up_drop_valid;
  logic [6:0]           up_drop_index;
  logic                 ds_drop_valid;
  logic [6:0]           ds_drop_index;

  assign up_go = up_held_valid && !up_skid_valid &&
                 (!up_held_side.count || !up_count_full) && (!up_held_side.drop || !up_drop_valid);
  assign ds_go = ds_held_valid && !ds_skid_valid &&
                 (!ds_held_side.count || !ds_count_full) && (!ds_held_side.drop || !ds_drop_valid);

  // A held register loads only when empty, so a decision leaves every other
  // cycle per direction, four times the rate a direction can need. Loading
  // behind a leaving decision made the final FIFO pop wait on the outputs.
  assign up_load      = up_ready_head && !up_held_valid;
  assign ds_load      = ds_ready_head && !ds_held_valid;
  assign up_final_pop = up_load;
  assign ds_final_pop = ds_load;

  // Credits return a cycle after the pop, which only delays a new grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_release <= 1'b0;
      ds_release <= 1'b0;
    end else begin
      up_release <= up_load;
      ds_release <= ds_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_held_valid <= 1'b0;
      ds_held_valid <= 1'b0;
    end else begin
      if (up_load)    up_held_valid <= 1'b1;
      else if (up_go) up_held_valid <= 1'b0;
      if (ds_load)    ds_held_valid <= 1'b1;
      else if (ds_go) ds_held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (up_load) begin
      up_held      <= up_resolved;
      up_held_side <= up_side;
    end
    if (ds_load) begin
      ds_held        <= ds_resolved;
      ds_held_select <= NUM_PORTS'(1) << ds_resolved.port;
      ds_held_side   <= ds_side;
    end
  end

  // Decision outputs
  // Each output register has one skid entry behind it. A ready input then
  // only enables the output register and never reaches the decisions.
  assign up_out_free = !up_dec_valid || up_dec_ready;
  assign ds_out_free = !ds_out_valid || |(ds_dec_valid & ds_dec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_dec_valid  <= 1'b0;
      up_skid_valid <= 1'b0;
      ds_out_valid  <= 1'b0;
      ds_dec_valid  <= '0;
      ds_skid_valid <= 1'b0;
    end else begin
      if (up_out_free) begin
        up_dec_valid  <= up_skid_valid || up_go;
        up_skid_valid <= 1'b0;
      end else if (up_go) begin
        up_skid_valid <= 1'b1;
      end

      if (ds_out_free) begin
        ds_out_valid  <= ds_skid_valid || ds_go;
        ds_dec_valid  <= ds_skid_valid ? ds_skid_select : ds_go ? ds_held_select : '0;
        ds_skid_valid <= 1'b0;
      end else if (ds_go) begin
        ds_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_go) up_skid <= up_held;
    if (up_out_free) up_dec <= up_skid_valid ? up_skid : up_held;

    if (ds_go) begin
      ds_skid        <= ds_held;
      ds_skid_select <= ds_held_select;
    end
    if (ds_out_free) ds_dec <= ds_skid_valid ? ds_skid : ds_held;
  end

  // Count queues per direction
  count_req_t up_count_in;
  count_req_t ds_count_in;

  always_comb begin
    up_count_in.op        = COUNT_ADD;
    up_count_in.direction = DIR_UPSTREAM;
    up_count_in.session   = up_held_side.session;
    up_count_in.bytes     = up_held_side.bytes;
    ds_count_in.op        = COUNT_ADD;
    ds_count_in.direction = DIR_DOWNSTREAM;
    ds_count_in.session   = ds_held_side.session;
    ds_count_in.bytes     = ds_held_side.bytes;
  end

  logic       up_count_pop;
  logic       ds_count_pop;
  logic       up_count_push;
  logic       ds_count_push;
  count_req_t up_count_data;
  count_req_t ds_count_data;

  // A count request enters its queue a cycle after its decision leaves, from
  // a flop, so the handover never reaches the queue pointers and flags. The
  // room test stays exact because a direction hands over at most every other
  // cycle, and the late push has updated the full flag before the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_count_push <= 1'b0;
      ds_count_push <= 1'b0;
    end else begin
      up_count_push <= up_go && up_held_side.count;
      ds_count_push <= ds_go && ds_held_side.count;
    end
  end

  // The held side is stable while a decision waits, so no load enable
  always_ff @(posedge clk) begin
    up_count_data <= up_count_in;
    ds_count_data <= ds_count_in;
  end

  core_fifo #(
    .WIDTH  ($bits(count_req_t)),
    .ADDR_W (2)
  ) up_count_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (up_count_push),
    .push_data (up_count_data),
    .full      (up_count_full),
    .pop       (up_count_pop),
    .pop_data  (up_count_head),
    .empty     (up_count_empty)
  );

  core_fifo #(
    .WIDTH  ($bits(count_req_t)),
    .ADDR_W (2)
  ) ds_count_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ds_count_push),
    .push_data (ds_count_data),
    .full      (ds_count_full),
    .pop       (ds_count_pop),
    .pop_data  (ds_count_head),
    .empty     (ds_count_empty)
  );

  // Count request output: host access first, then the directions in turn,
  // with a skid entry like the decision outputs
  logic       count_skid_valid;
  count_req_t count_skid;
  count_req_t count_in;
  logic       count_push;
  logic       count_host_go;
  logic       count_ds_turn;
  logic       count_out_free;

  assign count_host_go  = !count_skid_valid && cnt_pending;
  assign up_count_pop   = !count_skid_valid && !cnt_pending && !up_count_empty &&
                          (!count_ds_turn || ds_count_empty);
  assign ds_count_pop   = !count_skid_valid && !cnt_pending && !ds_count_empty && !up_count_pop;
  assign count_push     = count_host_go || up_count_pop || ds_count_pop;
  assign count_in       = cnt_pending ? cnt_request : up_count_pop ? up_count_head : ds_count_head;
  assign count_out_free = !count_req_valid || count_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_req_valid  <= 1'b0;
      count_skid_valid <= 1'b0;
      count_ds_turn    <= 1'b0;
    end else begin
      if (count_out_free) begin
        count_req_valid  <= count_skid_valid || count_push;
        count_skid_valid <= 1'b0;
      end else if (count_push) begin
        count_skid_valid <= 1'b1;
      end
      if (up_count_pop) count_ds_turn <= 1'b1;
      if (ds_count_pop) count_ds_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_push) count_skid <= count_in;
    if (count_out_free) count_req <= count_skid_valid ? count_skid : count_in;
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  // Each direction holds one increment, and the two take turns
  logic                 drop_inc_valid;
  logic [6:0]           drop_inc_index;
  logic                 drop_inc_ready;
  logic                 drop_take_ds;
  logic                 drop_ds_turn;
  logic                 drop_host_valid;
  logic                 drop_host_clear;
  logic [6:0]           drop_host_index;
  logic                 drop_host_done;
  logic [31:0]          drop_host_rdata;
  logic                 drop_idle;

  assign drop_take_ds   = ds_drop_valid && (drop_ds_turn || !up_drop_valid);
  assign drop_inc_valid = up_drop_valid || ds_drop_valid;
  assign drop_inc_index = drop_take_ds ? ds_drop_index : up_drop_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_drop_valid <= 1'b0;
      ds_drop_valid <= 1'b0;
      drop_ds_turn  <= 1'b0;
    end else begin
      if (up_go && up_held_side.drop)
        up_drop_valid <= 1'b1;
      else if (drop_inc_valid && drop_inc_ready && !drop_take_ds)
        up_drop_valid <= 1'b0;
      if (ds_go && ds_held_side.drop)
        ds_drop_valid <= 1'b1;
      else if (drop_inc_valid && drop_inc_ready && drop_take_ds)
        ds_drop_valid <= 1'b0;
      if (drop_inc_valid && drop_inc_ready)
        drop_ds_turn <= !drop_take_ds;
    end
  end

  always_ff @(posedge clk) begin
    if (up_go && up_held_side.drop) up_drop_index <= up_held_side.drop_index;
    if (ds_go && ds_held_side.drop) ds_drop_index <= ds_held_side.drop_index;
  end

  core_drop_counters drop_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .inc_valid  (drop_inc_valid),
    .inc_index  (drop_inc_index),
    .inc_ready  (drop_inc_ready),
    .host_valid (drop_host_valid),
    .host_clear (drop_host_clear),
    .host_index (drop_host_index),
    .host_done  (drop_host_done),
    .host_rdata (drop_host_rdata),
    .idle       (drop_idle)
  );

  // ==========================================================================
  // Register window
  // ==========================================================================

  localparam logic [15:0] ADDR_TBL_OP         = 16'h1000;
  localparam logic [15:0] ADDR_TBL_STATUS     = 16'h1001;
  localparam logic [15:0] ADDR_TBL_MAC_LO     = 16'h1002;
  localparam logic [15:0] ADDR_TBL_MAC_HI     = 16'h1003;
  localparam logic [15:0] ADDR_TBL_VIDS       = 16'h1004;
  localparam logic [15:0] ADDR_TBL_SESSION_ID = 16'h1005;
  localparam logic [15:0] ADDR_TBL_ARG        = 16'h1006;
  localparam logic [15:0] ADDR_TBL_LOC        = 16'h1007;
  localparam logic [15:0] ADDR_TBL_DATA0      = 16'h1008;
  localparam logic [15:0] ADDR_TBL_DATA3      = 16'h100B;
  localparam logic [15:0] ADDR_TBL_MAP        = 16'h100C;
  localparam logic [15:0] ADDR_ERRLOG_POP     = 16'h1010;
  localparam logic [15:0] ADDR_IDLE_POP       = 16'h1011;
  localparam logic [15:0] ADDR_SCAN_INTERVAL  = 16'h1012;
  localparam logic [15:0] ADDR_SCAN_POSITION  = 16'h1013;
  localparam logic [15:0] ADDR_TICK           = 16'h1014;
  localparam logic [15:0] ADDR_POL_CTRL       = 16'h1020;
  localparam logic [15:0] ADDR_POL_STATUS     = 16'h1021;
  localparam logic [15:0] ADDR_POL_DATA0      = 16'h1022;
  localparam logic [15:0] ADDR_POL_DATA1      = 16'h1023;
  localparam logic [15:0] ADDR_CNT_CTRL       = 16'h1030;
  localparam logic [15:0] ADDR_CNT_STATUS     = 16'h1031;
  localparam logic [15:0] ADDR_CNT_PACKETS    = 16'h1032;
  localparam logic [15:0] ADDR_CNT_BYTES_LO   = 16'h1033;
  localparam logic [15:0] ADDR_CNT_BYTES_HI   = 16'h1034;
  localparam logic [15:0] ADDR_SNAP_LENGTH    = 16'h1040;
  localparam logic [15:0] ADDR_PUNT_FB        = 16'h1041;
  localparam logic [15:0] ADDR_PUNT_FR        = 16'h1042;
  localparam logic [15:0] ADDR_PUNT_BB        = 16'h1043;
  localparam logic [15:0] ADDR_PUNT_BR        = 16'h1044;
  localparam logic [15:0] ADDR_PUNT_TOKENS    = 16'h1045;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_DROP,
    REG_DONE,
    REG_GAP
  } reg_state_t;

  reg_state_t   reg_state;
  logic         reg_start;
  logic         reg_wr;
  logic         reg_drop_access;
  logic [31:0]  reg_read_value;
  logic [31:0]  errlog_head;
  logic [31:0]  idle_head;

  logic [2:0]   tbl_op;
  logic         tbl_busy;
  logic [31:0]  tbl_mac_lo;
  logic [15:0]  tbl_mac_hi;
  logic [11:0]  tbl_outer_vid;
  logic [11:0]  tbl_inner_vid;
  logic         tbl_key_type;
  logic [15:0]  tbl_session_id;
  logic [11:0]  tbl_vrf;
  logic [2:0]   tbl_iface;
  logic [12:0]  tbl_session;
  logic [12:0]  tbl_loc;
  logic [31:0]  tbl_data [4];
  logic [14:0]  tbl_map;
  logic [2:0]   tbl_moves;
  logic [2:0]   tbl_status;
  logic [12:0]  tbl_rloc;

  logic [31:0]  pol_data0;
  logic [31:0]  pol_data1;

  logic         cnt_busy;
  logic [1:0]   cnt_op;
  logic         cnt_downstream;
  logic [12:0]  cnt_session;
  logic [31:0]  cnt_packets;
  logic [39:0]  cnt_bytes;

  logic         ev_access_error;
  logic         ev_policer_done;
  logic         ev_counter_done;

  assign reg_start       = reg_state == REG_IDLE && reg_valid && core_running;
  assign reg_wr          = reg_start && reg_write;
  assign reg_drop_access = reg_addr[15:7] == 9'h022;
  assign reg_ready       = reg_state == REG_DONE;

  always_comb begin
    reg_read_value = '0;
    case (reg_addr)
      ADDR_TBL_OP:         reg_read_value = {29'd0, tbl_op};
      ADDR_TBL_STATUS:     reg_read_value = {tbl_busy, 8'd0, tbl_moves, 1'b0, tbl_status, 3'd0, tbl_rloc};
      ADDR_TBL_MAC_LO:     reg_read_value = tbl_mac_lo;
      ADDR_TBL_MAC_HI:     reg_read_value = {16'd0, tbl_mac_hi};
      ADDR_TBL_VIDS:       reg_read_value = {4'd0, tbl_outer_vid, 4'd0, tbl_inner_vid};
      ADDR_TBL_SESSION_ID: reg_read_value = {15'd0, tbl_key_type, tbl_session_id};
      ADDR_TBL_ARG:        reg_read_value = {tbl_vrf, 1'b0, tbl_iface, 3'd0, tbl_session};
      ADDR_TBL_LOC:        reg_read_value = {19'd0, tbl_loc};
      ADDR_TBL_MAP:        reg_read_value = {17'd0, tbl_map};
      ADDR_ERRLOG_POP:     reg_read_value = errlog_head;
      ADDR_IDLE_POP:       reg_read_value = idle_head;
      ADDR_SCAN_INTERVAL:  reg_read_value = {16'd0, scan_interval};
      ADDR_SCAN_POSITION:  reg_read_value = 32'(scan_position);
      ADDR_TICK:           reg_read_value = tick_count;
      ADDR_POL_STATUS:     reg_read_value = {pol_busy, 31'd0};
      ADDR_POL_DATA0:      reg_read_value = pol_data0;
      ADDR_POL_DATA1:      reg_read_value = pol_data1;
      ADDR_CNT_STATUS:     reg_read_value = {cnt_busy, 31'd0};
      ADDR_CNT_PACKETS:    reg_read_value = cnt_packets;
      ADDR_CNT_BYTES_LO:   reg_read_value = cnt_bytes[31:0];
      ADDR_CNT_BYTES_HI:   reg_read_value = {24'd0, cnt_bytes[39:32]};
      ADDR_SNAP_LENGTH:    reg_read_value = {21'd0, snap_length};
      ADDR_PUNT_FB:        reg_read_value = {16'd0, punt_frame_burst};
      ADDR_PUNT_FR:        reg_read_value = {12'd0, punt_frame_k, punt_frame_m};
      ADDR_PUNT_BB:        reg_read_value = {16'd0, punt_byte_burst};
      ADDR_PUNT_BR:        reg_read_value = {12'd0, punt_byte_k, punt_byte_m};
      ADDR_PUNT_TOKENS:    reg_read_value = {punt_frame_tokens, punt_byte_tokens};
      default:
        if (reg_addr >= ADDR_TBL_DATA0 && reg_addr <= ADDR_TBL_DATA3)
          reg_read_value = tbl_data[reg_addr[1:0]];
    endcase
  end

  function automatic logic [3:0] clamp_k(input logic [3:0] k);
    return k > 4'd10 ? 4'd10 : k;
  endfunction

  // Access sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_state       <= REG_IDLE;
      drop_host_valid <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE:
          if (reg_start) begin
            if (reg_drop_access) begin
              reg_state       <= REG_DROP;
              drop_host_valid <= 1'b1;
            end else begin
              reg_state <= REG_DONE;
            end
          end
        REG_DROP:
          if (drop_host_done) begin
            reg_state       <= REG_DONE;
            drop_host_valid <= 1'b0;
          end
        REG_DONE: reg_state <= REG_GAP;
        default:  reg_state <= REG_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_start) begin
      reg_rdata       <= reg_write ? 32'd0 : reg_read_value;
      drop_host_clear <= reg_write;
      drop_host_index <= reg_addr[6:0];
    end
    if (reg_state == REG_DROP && drop_host_done && !drop_host_clear) reg_rdata <= drop_host_rdata;
  end

  // The report heads are read from registered copies, which cuts the path
  // from the table's FIFO RAMs. Accesses start at least three cycles apart
  // (REG_GAP), so a copy shows the head left by the previous pop when the
  // table updates its head in the cycle after the pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errlog_head <= '0;
      idle_head   <= '0;
    end else begin
      errlog_head <= errlog_valid ? errlog_data | 32'h8000_0000 : 32'd0;
      idle_head   <= idle_valid ? {1'b1, 18'd0, idle_session} : 32'd0;
    end
  end

  assign errlog_pop = reg_start && !reg_write && reg_addr == ADDR_ERRLOG_POP && errlog_head[31];
  assign idle_pop   = reg_start && !reg_write && reg_addr == ADDR_IDLE_POP && idle_head[31];

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_interval     <= '0;
      snap_length       <= 11'd128;
      punt_frame_burst  <= 16'd16;
      punt_frame_k      <= 4'd6;
      punt_frame_m      <= 16'd4;
      punt_byte_burst   <= 16'd4096;
      punt_byte_k       <= 4'd4;
      punt_byte_m       <= 16'd92;
      punt_config_write <= 1'b0;
    end else begin
      punt_config_write <= 1'b0;
      if (reg_wr) begin
        case (reg_addr)
          ADDR_SCAN_INTERVAL: scan_interval <= reg_wdata[15:0];
          ADDR_SNAP_LENGTH:   snap_length   <= reg_wdata[10:0];
          ADDR_PUNT_FB: begin
            punt_frame_burst  <= reg_wdata[15:0];
            punt_config_write <= 1'b1;
          end
          ADDR_PUNT_FR: begin
            punt_frame_k      <= clamp_k(reg_wdata[19:16]);
            punt_frame_m      <= reg_wdata[15:0];
            punt_config_write <= 1'b1;
          end
          ADDR_PUNT_BB: begin
            punt_byte_burst   <= reg_wdata[15:0];
            punt_config_write <= 1'b1;
          end
          ADDR_PUNT_BR: begin
            punt_byte_k       <= clamp_k(reg_wdata[19:16]);
            punt_byte_m       <= reg_wdata[15:0];
            punt_config_write <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Table commands
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_busy  <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) cmd_valid <= 1'b0;

      if (reg_wr && reg_addr == ADDR_TBL_OP && !tbl_busy) begin
        tbl_busy  <= 1'b1;
        cmd_valid <= 1'b1;
      end

      if (cmd_done) tbl_busy <= 1'b0;
    end
  end

  // Command registers are on the board reset, so that a command's status
  // and results can still be read after a core reset
  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      tbl_op         <= '0;
      tbl_mac_lo     <= '0;
      tbl_mac_hi     <= '0;
      tbl_outer_vid  <= '0;
      tbl_inner_vid  <= '0;
      tbl_key_type   <= 1'b0;
      tbl_session_id <= '0;
      tbl_vrf        <= '0;
      tbl_iface      <= '0;
      tbl_session    <= '0;
      tbl_loc        <= '0;
      for (int i = 0; i < 4; i++) tbl_data[i] <= '0;
      tbl_map        <= '0;
      tbl_moves      <= '0;
      tbl_status     <= '0;
      tbl_rloc       <= '0;
    end else begin
      if (reg_wr) begin
        case (reg_addr)
          ADDR_TBL_OP:         if (!tbl_busy) tbl_op <= reg_wdata[2:0];
          ADDR_TBL_MAC_LO:     tbl_mac_lo <= reg_wdata;
          ADDR_TBL_MAC_HI:     tbl_mac_hi <= reg_wdata[15:0];
          ADDR_TBL_VIDS: begin
            tbl_outer_vid <= reg_wdata[27:16];
            tbl_inner_vid <= reg_wdata[11:0];
          end
          ADDR_TBL_SESSION_ID: begin
            tbl_key_type   <= reg_wdata[16];
            tbl_session_id <= reg_wdata[15:0];
          end
          ADDR_TBL_ARG: begin
            tbl_vrf     <= reg_wdata[31:20];
            tbl_iface   <= reg_wdata[18:16];
            tbl_session <= reg_wdata[12:0];
          end
          ADDR_TBL_LOC:        tbl_loc <= reg_wdata[12:0];
          default:
            if (reg_addr >= ADDR_TBL_DATA0 && reg_addr <= ADDR_TBL_DATA3)
              tbl_data[reg_addr[1:0]] <= reg_wdata;
        endcase
      end

      // A read that fails returns the stored map word in the data bits. A
      // successful one returns the entry there, so its map word, valid and
      // with good parity, is rebuilt from the location.
      if (cmd_done) begin
        tbl_moves  <= cmd_moves;
        tbl_status <= cmd_status;
        tbl_rloc   <= cmd_rloc;
        if (cmd_status == STATUS_OK &&
            (cmd_op == TABLE_READ || cmd_op == TABLE_RAW_READ || cmd_op == TABLE_FIND))
          for (int i = 0; i < 4; i++) tbl_data[i] <= cmd_rdata[32*i +: 32];
        if (cmd_op == TABLE_READ)
          tbl_map <= cmd_status == STATUS_OK ? {^{1'b1, cmd_rloc}, 1'b1, cmd_rloc}
                                             : cmd_rdata[14:0];
      end
    end
  end

  // Arguments are taken when the command starts
  always_ff @(posedge clk) begin
    if (reg_wr && reg_addr == ADDR_TBL_OP && !tbl_busy) begin
      cmd_op      <= table_op_t'(reg_wdata[2:0]);
      cmd_key.key_type   <= tbl_key_type;
      cmd_key.session_id <= tbl_session_id;
      cmd_key.outer_vid  <= tbl_outer_vid;
      cmd_key.inner_vid  <= tbl_inner_vid;
      cmd_key.src_mac    <= {tbl_mac_hi, tbl_mac_lo};
      cmd_session <= tbl_session;
      cmd_iface   <= tbl_iface;
      cmd_vrf     <= tbl_vrf;
      cmd_loc     <= tbl_loc;
      cmd_raw     <= {tbl_data[3], tbl_data[2], tbl_data[1], tbl_data[0]};
    end
  end

  // ==========================================================================
  // Policer access
  // ==========================================================================

  logic [35:0] pol_read_word;

  assign pol_read_word = up_host_done ? up_host_rdata : ds_host_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pol_busy        <= 1'b0;
      pol_downstream  <= 1'b0;
      pol_profile     <= 1'b0;
      pol_write       <= 1'b0;
      pol_index       <= '0;
      pol_wdata       <= '0;
      pol_data0       <= '0;
      pol_data1       <= '0;
      ev_policer_done <= 1'b0;
    end else begin
      ev_policer_done <= 1'b0;
      if (reg_wr && reg_addr == ADDR_POL_DATA0) pol_data0 <= {4'd0, reg_wdata[27:0]};
      if (reg_wr && reg_addr == ADDR_POL_DATA1) pol_data1 <= {12'd0, reg_wdata[19:0]};
      if (reg_wr && reg_addr == ADDR_POL_CTRL && !pol_busy) begin
        pol_busy       <= 1'b1;
        pol_downstream <= reg_wdata[16];
        pol_profile    <= reg_wdata[17];
        pol_write      <= reg_wdata[18];
        pol_index      <= reg_wdata[17] ? {5'd0, reg_wdata[7:0]} : reg_wdata[12:0];
        pol_wdata      <= reg_wdata[17] ? {pol_data0[15:0], clamp_k(pol_data1[19:16]), pol_data1[15:0]}
                                        : {pol_data0[15:0], pol_data0[27:16], pol_data1[7:0]};
      end
      if (up_host_done || ds_host_done) begin
        pol_busy        <= 1'b0;
        ev_policer_done <= 1'b1;
        if (!pol_write) begin
          if (pol_profile) begin
            pol_data0 <= {16'd0, pol_read_word[35:20]};
            pol_data1 <= {12'd0, pol_read_word[19:0]};
          end else begin
            pol_data0 <= {4'd0, pol_read_word[19:8], pol_read_word[35:20]};
            pol_data1 <= {24'd0, pol_read_word[7:0]};
          end
        end
      end
    end
  end

  // ==========================================================================
  // Session counter access
  // ==========================================================================

  always_comb begin
    cnt_request.op        = count_op_t'(cnt_op);
    cnt_request.direction = direction_t'(cnt_downstream);
    cnt_request.session   = cnt_session;
    cnt_request.bytes     = '0;
  end

  // Responses that match no access in progress, such as one issued before
  // a core reset, are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_busy        <= 1'b0;
      cnt_pending     <= 1'b0;
      cnt_op          <= '0;
      cnt_downstream  <= 1'b0;
      cnt_session     <= '0;
      cnt_packets     <= '0;
      cnt_bytes       <= '0;
      ev_counter_done <= 1'b0;
    end else begin
      ev_counter_done <= 1'b0;
      if (reg_wr && reg_addr == ADDR_CNT_CTRL && !cnt_busy && reg_wdata[19:18] != 2'd0) begin
        cnt_busy       <= 1'b1;
        cnt_pending    <= 1'b1;
        cnt_op         <= reg_wdata[19:18];
        cnt_downstream <= reg_wdata[16];
        cnt_session    <= reg_wdata[12:0];
      end
      if (count_host_go) cnt_pending <= 1'b0;
      if (count_resp_valid && cnt_busy && !cnt_pending &&
          count_resp.direction == direction_t'(cnt_downstream) && count_resp.session == cnt_session) begin
        cnt_busy        <= 1'b0;
        ev_counter_done <= 1'b1;
        if (cnt_op != COUNT_CLEAR) begin
          cnt_packets <= count_resp.packets;
          cnt_bytes   <= count_resp.bytes;
        end
      end
    end
  end

  // ==========================================================================
  // Interrupt events
  // ==========================================================================

  assign ev_access_error = reg_wr && (reg_addr == ADDR_TBL_OP && tbl_busy ||
                                      reg_addr == ADDR_POL_CTRL && pol_busy ||
                                      reg_addr == ADDR_CNT_CTRL && cnt_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_events <= '0;
    end else begin
      irq_events     <= '0;
      irq_events[0]  <= cmd_done;
      irq_events[1]  <= ev_corrected;
      irq_events[2]  <= ev_uncorrectable;
      irq_events[3]  <= ev_map_error;
      irq_events[4]  <= ev_map_repair || ev_duplicate;
      irq_events[5]  <= errlog_valid;
      irq_events[6]  <= idle_valid;
      irq_events[7]  <= ev_policer_done;
      irq_events[8]  <= ev_counter_done;
      irq_events[10] <= decide_advance && punt_drop;
      irq_events[20] <= ev_access_error;
      irq_events[23] <= ev_log_overflow;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // A decision handed over has sent its count request, so both must leave
  // before the reset, or a frame could be forwarded and not counted
  logic outputs_empty;

  assign outputs_empty = up_final_empty && ds_final_empty && !up_held_valid && !ds_held_valid &&
                         !up_dec_valid && !up_skid_valid && !ds_out_valid && !ds_skid_valid &&
                         !up_count_push && !ds_count_push && up_count_empty && ds_count_empty &&
                         !count_req_valid && !count_skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) drained <= 1'b0;
    else        drained <= quiesce_seen && front_empty && table_drained && up_policer_drained &&
                           ds_policer_drained && drop_idle && !drop_inc_valid && reg_state != REG_DROP &&
                           outputs_empty;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (core_running && rsp_valid && rsp_tag != response_number)
      $error("core_engine: table response %0d out of order (tag %0d)", response_number, rsp_tag);
    if (core_running && decide_load && order_head.lookup && response_head.fetch != order_head.downstream)
      $error("core_engine: response direction differs from its item");
    if (core_running && decide_valid && decide_item.downstream && !decide_item.lookup && !decide_item.marker)
      $error("core_engine: downstream frame decided without a fetch");
    if (core_running && up_push && up_chosen.port != grant_port)
      $error("core_engine: port %0d sent a descriptor for port %0d", grant_port, up_chosen.port);
    if (core_running && (|up_grant && !up_desc_valid[grant_port] || ds_grant && !ds_desc_valid))
      $error("core_engine: a granted source dropped its descriptor");
    if (core_running && (order_full && issue_go || response_full && rsp_valid ||
                  up_final_full && decide_advance && !decide_item.downstream ||
                  ds_final_full && decide_advance && decide_item.downstream ||
                  up_result_full && up_result_valid || ds_result_full && ds_result_valid))
      $error("core_engine: credit overrun");
  end
`endif

endmodule
