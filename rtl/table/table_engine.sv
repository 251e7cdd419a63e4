// ============================================================================
// table_engine.sv : maintenance engine, cuckoo search and scanner
// ============================================================================

module table_engine
  import bng_pkg::*;
  import table_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       quiesce,
  output logic                       engine_idle,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  table_op_t                  cmd_op,
  input  session_key_t               cmd_key,
  input  logic [SESSION_W-1:0]       cmd_session,
  input  logic [PORT_W-1:0]          cmd_iface,
  input  logic [VRF_W-1:0]           cmd_vrf,
  input  slot_loc_t                  cmd_loc,
  input  logic [ENTRY_W-1:0]         cmd_raw,
  output logic                       cmd_done,
  output table_status_t              cmd_status,
  output logic [ENTRY_W-1:0]         cmd_rdata,
  output slot_loc_t                  cmd_rloc,
  output logic [2:0]                 cmd_moves,

  input  logic                       queue_valid,
  input  slot_loc_t                  queue_loc,
  output logic                       queue_pop,

  input  logic                       parity_error,
  input  logic [SESSION_W-1:0]       parity_session,
  input  logic                       age_inflight,

  output logic                       pb_valid,
  output logic [1:0]                 pb_target,
  output logic [BANK_W-1:0]          pb_bank,
  output logic [12:0]                pb_addr,
  output logic                       pb_we,
  output logic [BUCKET_BITS-1:0]     pb_wdata,
  output logic [RMAP_W-1:0]          pb_small,
  input  logic                       pb_accept,
  input  logic [BANKS*BUCKET_BITS-1:0] bank_rdata,
  input  rmap_word_t                 map_rdata,
  input  logic                       age_rdata,

  output logic                       errlog_valid,
  output logic [31:0]                errlog_data,
  input  logic                       errlog_pop,
  output logic                       idle_valid,
  output logic [SESSION_W-1:0]       idle_session,
  input  logic                       idle_pop,

  output logic                       ev_corrected,
  output logic                       ev_uncorrectable,
  output logic                       ev_map_repair,
  output logic                       ev_duplicate,
  output logic                       ev_log_overflow,

  input  logic [15:0]                cfg_scan_interval,
  output slot_loc_t                  scan_position
);

  // ==========================================================================
  // Limits and timing
  // ==========================================================================

  localparam int NODE_LIMIT = 512;
  localparam int MOVE_LIMIT = 4;

  // A fetch reads its slot STAGE_BANK_READ - STAGE_MAP_READ = 3 cycles after
  // its map read and is never held. The specification's wait of 16 cycles,
  // counted from the grant of the map write, covers its limit of 8.
  localparam int MOVE_WAIT = 16;
  localparam int FETCH_GAP = STAGE_BANK_READ - STAGE_MAP_READ;

  // Scan intervals below this act as this
  localparam int SCAN_MIN = 16;

  localparam logic [ENTRY_W-1:0] EMPTY_WORD = '0;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Every port-B access waits in its own state, and every next state is a
  // constant, so synthesis can extract the machine and encode it one-hot
  typedef enum logic [6:0] {
    IDLE,
    AWAIT_BFS_NODE_KEY,
    AWAIT_BFS_SLOT_CHECK,
    AWAIT_CAND_CHECK,
    AWAIT_DONE,
    AWAIT_FIX_CHECK,
    AWAIT_INS_MAP_CHECK,
    AWAIT_MOVE_ENCODE,
    AWAIT_RAW_READ_DONE,
    AWAIT_READ_MAP_CHECK,
    AWAIT_READ_SLOT_DONE,
    AWAIT_SCAN_CHECK,
    AWAIT_SCAN_DECIDE,
    AWAIT_SCAN_MAP_CHECK,
    AWAIT_SCAN_OTHER,
    AWAIT_SCAN_REPAIRED,
    AWAIT_WS_AGE,
    AWAIT_WS_DONE,
    AWAIT_WS_MAP,
    AWAIT_WS_WRITE,
    LOG,
    DONE,
    CMD_HASH,
    CMD_HASH_SUM,
    CAND_READ,
    CAND_CHECK,
    CAND_DONE,
    INS_MAP,
    INS_MAP_CHECK,
    RAW_WRITE,
    RAW_READ,
    RAW_READ_DONE,
    MAP_WRITE,
    READ_MAP,
    READ_MAP_CHECK,
    READ_SLOT,
    READ_SLOT_DONE,
    BFS_ROOTS,
    BFS_POP,
    BFS_NODE,
    BFS_NODE_PATH,
    BFS_WALK_ISSUE,
    BFS_WALK,
    BFS_NODE_READ,
    BFS_NODE_KEY,
    BFS_NODE_HASH,
    BFS_NODE_HASH_SUM,
    BFS_CHILD,
    BFS_SLOT_CHECK,
    BFS_SLOT,
    MOVE_READ,
    MOVE_ENCODE,
    MOVE_WAIT_STATE,
    WS_PREPARE,
    WS_READ,
    WS_WRITE,
    WS_AGE,
    WS_MAP,
    WS_DONE,
    FIX_READ,
    FIX_CHECK,
    FIX_SCRUBBED,
    SCAN_READ,
    SCAN_CHECK,
    SCAN_MAP,
    SCAN_MAP_CHECK,
    SCAN_OTHER_READ,
    SCAN_OTHER,
    SCAN_AGE,
    SCAN_DECIDE,
    SCAN_REPORT,
    SCAN_SCRUB,
    SCAN_SCRUBBED,
    SCAN_REPAIR,
    SCAN_REPAIR_WRITE,
    SCAN_REPAIRED,
    SCAN_NEXT
  } state_t;

  // Slot writes, prepared in one state from registered operands. The kind
  // is one-hot, so the prepared write is an AND-OR of the operands.
  typedef enum logic [8:0] {
    WRITE_RAW             = 9'b000000001,
    WRITE_DELETE          = 9'b000000010,
    WRITE_INSERT          = 9'b000000100,
    WRITE_MOVE            = 9'b000001000,
    WRITE_ROOT            = 9'b000010000,
    WRITE_JOB_INVALIDATE  = 9'b000100000,
    WRITE_JOB_SCRUB       = 9'b001000000,
    WRITE_SCAN_INVALIDATE = 9'b010000000,
    WRITE_SCAN_SCRUB      = 9'b100000000
  } write_kind_t;

  typedef struct packed {
    logic                   valid;
    logic [1:0]             target;
    logic [BANK_W-1:0]      bank;
    logic [12:0]            addr;
    logic                   we;
    logic                   returns;
    logic [RMAP_W-1:0]      data;
  } port_request_t;

  typedef struct packed {
    slot_loc_t              loc;
    logic [ENTRY_W-1:0]     word;
    logic                   age_en;
    logic                   age_value;
    logic                   map_en;
    logic [SESSION_W-1:0]   map_addr;
    rmap_word_t             map_word;
  } slot_write_t;

  // What follows a logged entry, and what an action held back by a full
  // log skips to
  typedef enum logic [1:0] {
    LOG_THEN_JOB_WRITE,
    LOG_THEN_SCAN_WRITE,
    LOG_THEN_SCAN_REPAIR
  } log_return_t;

  typedef struct packed {
    logic [2:0]             kind;
    slot_loc_t              loc;
    logic [SESSION_W-1:0]   session;
    log_return_t            next;
  } log_request_t;

  typedef struct packed {
    slot_loc_t              loc;
    logic [8:0]             parent;
    logic [2:0]             depth;
  } node_t;

  function automatic port_request_t bank_access(input logic [BANK_W-1:0] bank,
                                                input logic [BUCKET_W-1:0] bucket,
                                                input logic we);
    port_request_t request;
    request        = '0;
    request.valid  = 1'b1;
    request.target = TARGET_BANK;
    request.bank    = bank;
    request.addr    = {3'b000, bucket};
    request.we      = we;
    request.returns = !we;
    return request;
  endfunction

  function automatic port_request_t map_access(input logic [SESSION_W-1:0] session,
                                               input logic we, input rmap_word_t word);
    port_request_t request;
    request        = '0;
    request.valid  = 1'b1;
    request.target = TARGET_MAP;
    request.addr    = session;
    request.we      = we;
    request.returns = !we;
    request.data    = word;
    return request;
  endfunction

  // A write that returns data gives the old mark, since port B of the age
  // RAM reads before it writes
  function automatic port_request_t age_access(input slot_loc_t loc, input logic value,
                                               input logic returns);
    port_request_t request;
    request         = '0;
    request.valid   = 1'b1;
    request.target  = TARGET_AGE;
    request.addr    = loc;
    request.we      = 1'b1;
    request.returns = returns;
    request.data[0] = value;
    return request;
  endfunction

  function automatic slot_write_t slot_write(input slot_loc_t loc, input logic [ENTRY_W-1:0] word,
                                             input logic age_en, input logic age_value,
                                             input logic map_en,
                                             input logic [SESSION_W-1:0] map_addr,
                                             input rmap_word_t map_word);
    slot_write_t write;
    write.loc       = loc;
    write.word      = word;
    write.age_en    = age_en;
    write.age_value = age_value;
    write.map_en    = map_en;
    write.map_addr  = map_addr;
    write.map_word  = map_word;
    return write;
  endfunction

  function automatic log_request_t log_entry(input logic [2:0] kind, input slot_loc_t loc,
                                             input logic [SESSION_W-1:0] session,
                                             input log_return_t next);
    log_request_t request;
    request.kind    = kind;
    request.loc     = loc;
    request.session = session;
    request.next    = next;
    return request;
  endfunction

  function automatic slot_loc_t make_loc(input logic [BANK_W-1:0] bank,
                                         input logic [BUCKET_W-1:0] bucket, input logic slot);
    slot_loc_t loc;
    loc.bank   = bank;
    loc.bucket = bucket;
    loc.slot   = slot;
    return loc;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  (* fsm_encoding = "one-hot" *)
  state_t                  state;
  logic                    waiting;
  logic                    access_done;
  port_request_t           request;
  logic [BUCKET_BITS-1:0]  request_wdata;
  slot_write_t             write_job;
  write_kind_t             write_kind;
  log_request_t            log_job;

  // Command
  table_op_t               op;
  logic [SESSION_W-1:0]    session;
  slot_loc_t               loc;
  rmap_word_t              map_word;
  entry_data_t             new_entry;
  logic [ENTRY_W-1:0]      raw_word;
  logic [ENTRY_W-1:0]      new_word;
  table_status_t           result_status;
  logic [ENTRY_W-1:0]      result_rdata;
  slot_loc_t               result_loc;
  logic [2:0]              result_moves;

  // Candidates
  session_key_t            compare_key;
  logic [SESSION_W-1:0]    compare_session;
  logic [BANKS*10*PARTS-1:0] hash_parts;
  logic [BUCKET_W-1:0]     buckets [BANKS];
  logic [BANK_W-1:0]       bank_index;
  logic [BUCKET_W-1:0]     bank_bucket;
  logic [7:0]              free_mask;
  logic [7:0]              error_mask;
  logic                    found;
  slot_loc_t               found_loc;
  slot_loc_t               free_loc;
  logic [ENTRY_W-1:0]      found_word;
  logic [SESSION_W-1:0]    found_session;
  logic [2:0]              first_free;

  // Search
  logic [9:0]              node_count;
  logic [9:0]              node_head;
  logic [2:0]              root_index;
  slot_loc_t               node_loc;
  logic [2:0]              node_depth;
  slot_loc_t [MOVE_LIMIT-1:0] path;
  logic [1:0]              walk_level;
  logic [8:0]              walk_index;
  slot_loc_t               child_loc;
  logic                    child_free;
  logic                    child_push;
  logic [1:0]              move_index;
  slot_loc_t               move_source;
  slot_loc_t               move_target;
  logic [4:0]              wait_count;

  // Queue job
  slot_loc_t               job_loc;

  // Scanner
  slot_loc_t               scan_loc;

  assign scan_position = scan_loc;
  logic [15:0]             scan_timer;
  logic [15:0]             scan_interval;
  logic                    scan_due;
  logic [SESSION_W-1:0]    scan_session;
  logic                    scan_corrected;
  logic [ENTRY_W-1:0]      scan_word;
  logic                    scan_map_bad;
  slot_loc_t               scan_other;
  logic                    scan_marked;
  logic                    scan_valid;

  // ==========================================================================
  // Port-B read path
  // ==========================================================================

  // Every bank's output is registered, then the read bank is selected,
  // then two stages of ECC and two of compares. Port B of a bank is used by
  // the engine only, so its output holds between accesses and the first
  // register needs no enable. A map or age read is done once registered.
  logic [7:0]              read_stage;
  logic [2:0]              short_stage;
  logic [1:0]              read_target;
  logic [BANK_W-1:0]       read_bank;
  logic [BANKS*BUCKET_BITS-1:0] bank_capture;
  logic [BUCKET_BITS-1:0]  read_word;
  rmap_word_t              read_map;
  logic                    read_map_ok;
  logic                    read_age;
  logic                    read_inflight;
  logic [8*PARTS-1:0]      read_partials [SLOTS];
  logic [7:0]              read_syndrome [SLOTS];
  entry_data_t [SLOTS-1:0] read_data;
  logic [SLOTS-1:0]        read_ce;
  logic [SLOTS-1:0]        read_ue;
  logic [GROUPS-1:0]       read_groups   [SLOTS];
  logic [SLOTS-1:0]        read_free;
  logic [SLOTS-1:0]        read_used;
  logic [SLOTS-1:0]        read_key_equal;
  logic [SLOTS-1:0]        read_session_equal;
  logic [ENTRY_W-1:0]      read_encoded  [SLOTS];
  logic                    read_done;
  logic                    request_taken;
  logic                    granted;
  logic                    taken;

  assign read_done   = read_target == TARGET_BANK ? read_stage[7] : short_stage[2];
  assign read_map_ok = rmap_parity_ok(read_map);

  // The grant is registered before it reaches any engine register, so an
  // access is seen here a cycle after it is decided. The request holds until
  // the access is done, and stage 0 of each read is formed from it and the
  // grant, which keeps the read stages at their cycle from the RAM access.
  assign taken          = request_taken || granted;
  assign read_stage[0]  = granted && request.returns && request.target == TARGET_BANK;
  assign short_stage[0] = granted && request.returns && request.target != TARGET_BANK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted          <= 1'b0;
      read_stage[7:1]  <= '0;
      short_stage[2:1] <= '0;
    end else begin
      granted          <= pb_accept;
      read_stage[7:1]  <= read_stage[6:0];
      short_stage[2:1] <= short_stage[1:0];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) read_syndrome[s] = ecc_combine(read_partials[s]);
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      read_bank   <= request.bank;
      read_target <= request.target;
    end
    bank_capture <= bank_rdata;

    if (short_stage[1]) begin
      read_map      <= map_rdata;
      read_age      <= age_rdata;
      read_inflight <= age_inflight;
    end

    if (read_stage[2]) read_word <= bank_capture[read_bank*BUCKET_BITS +: BUCKET_BITS];

    if (read_stage[3])
      for (int s = 0; s < SLOTS; s++)
        read_partials[s] <= ecc_partials(read_word[s*ENTRY_W +: ENTRY_W]);

    if (read_stage[4])
      for (int s = 0; s < SLOTS; s++) begin
        read_data[s] <= ecc_fix(read_word[s*ENTRY_W +: ENTRY_DATA_W], read_syndrome[s]);
        read_ce[s]   <= read_syndrome[s][7];
        read_ue[s]   <= ecc_uncorrectable(read_syndrome[s]);
      end

    if (read_stage[5])
      for (int s = 0; s < SLOTS; s++) begin
        read_groups[s]        <= group_equal({read_data[s].valid, read_data[s].key},
                                             {1'b1, compare_key});
        read_free[s]          <= !read_ue[s] && !read_data[s].valid;
        read_used[s]          <= !read_ue[s] && read_data[s].valid;
        read_session_equal[s] <= read_data[s].session == compare_session;
        read_encoded[s]       <= ecc_word(read_data[s]);
      end

    if (read_stage[6])
      for (int s = 0; s < SLOTS; s++) read_key_equal[s] <= read_used[s] && &read_groups[s];
  end

  // ==========================================================================
  // Port-B request
  // ==========================================================================

  assign pb_valid  = request.valid && !taken;
  assign pb_target = request.target;
  assign pb_bank   = request.bank;
  assign pb_addr   = request.addr;
  assign pb_we     = request.we;
  assign pb_small  = request.data;
  assign pb_wdata  = request_wdata;

  // ==========================================================================
  // Hash of the compare key, in two steps
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      hash_parts[b*10*PARTS +: 10*PARTS] <= hash_partials(2'(b), compare_key);
  end

  // ==========================================================================
  // Work RAM of the search
  // ==========================================================================

  logic       work_write;
  logic [8:0] work_write_addr;
  node_t      work_write_data;
  logic       work_read;
  logic [8:0] work_read_addr;
  node_t      work_read_data;

  sdp_ram #(
    .ADDR_W (9),
    .DATA_W ($bits(node_t))
  ) work (
    .wr_clk  (clk),
    .wr_en   (work_write),
    .wr_addr (work_write_addr),
    .wr_data (work_write_data),
    .rd_clk  (clk),
    .rd_en   (work_read),
    .rd_addr (work_read_addr),
    .rd_data (work_read_data)
  );

  assign work_read      = state == BFS_POP || state == BFS_WALK_ISSUE;
  assign work_read_addr = state == BFS_POP ? node_head[8:0] : walk_index;

  always_comb begin
    first_free = '0;
    for (int c = 7; c >= 0; c--)
      if (free_mask[c]) first_free = 3'(c);
  end

  // ==========================================================================
  // Report FIFOs
  // ==========================================================================

  logic        errlog_push;
  logic [31:0] errlog_word;
  logic        errlog_full;
  logic        unused_errlog_nearly_full;
  logic        parity_push;
  logic        idle_push;
  logic        idle_full;
  logic        unused_idle_nearly_full;

  table_fifo #(
    .WIDTH  (32),
    .ADDR_W (LOG_ADDR_W),
    .BLOCK  (1'b1)
  ) error_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (errlog_push),
    .push_data   (errlog_word),
    .full        (errlog_full),
    .nearly_full (unused_errlog_nearly_full),
    .head_valid  (errlog_valid),
    .head_data   (errlog_data),
    .pop         (errlog_pop)
  );

  table_fifo #(
    .WIDTH  (SESSION_W),
    .ADDR_W (IDLE_ADDR_W),
    .BLOCK  (1'b1)
  ) idle_report (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (idle_push),
    .push_data   (scan_session),
    .full        (idle_full),
    .nearly_full (unused_idle_nearly_full),
    .head_valid  (idle_valid),
    .head_data   (idle_session),
    .pop         (idle_pop)
  );

  // The engine writes its entry before the action that it reports, and
  // makes the action only if the entry went in, so a full log holds the
  // action back and no engine entry is lost. A fetch's parity entry has the
  // write port first and is lost only to a full log. The word holds the
  // kind in bits 30:28, the session in 25:13 and the slot in 12:0.
  assign parity_push = parity_error && !errlog_full;
  assign errlog_push = parity_push || state == LOG && !errlog_full;
  assign errlog_word = parity_push ? {1'b0, LOG_MAP_PARITY, 2'b00, parity_session, 13'd0}
                                   : {1'b0, log_job.kind, 2'b00, log_job.session, log_job.loc};
  assign idle_push   = state == SCAN_REPORT && !scan_marked && !idle_full;

  // ==========================================================================
  // Slot write selection
  // ==========================================================================

  slot_write_t prepared_write;

  function automatic slot_write_t when_kind(input write_kind_t current, input write_kind_t kind,
                                            input slot_write_t write);
    return |(current & kind) ? write : '0;
  endfunction

  always_comb begin
    prepared_write =
      when_kind(write_kind, WRITE_RAW,
                slot_write(loc, raw_word, 1'b0, 1'b0, 1'b0, '0, '0)) |
      when_kind(write_kind, WRITE_DELETE,
                slot_write(found_loc, EMPTY_WORD, 1'b1, 1'b0, 1'b1, found_session, '0)) |
      when_kind(write_kind, WRITE_INSERT,
                slot_write(free_loc, new_word, 1'b1, 1'b1, 1'b1, session,
                           rmap_pack(1'b1, free_loc))) |
      when_kind(write_kind, WRITE_MOVE,
                slot_write(move_target, read_encoded[move_source.slot], 1'b1, 1'b1, 1'b1,
                           read_data[move_source.slot].session, rmap_pack(1'b1, move_target))) |
      when_kind(write_kind, WRITE_ROOT,
                slot_write(path[0], new_word, 1'b1, 1'b1, 1'b1, session,
                           rmap_pack(1'b1, path[0]))) |
      when_kind(write_kind, WRITE_JOB_INVALIDATE,
                slot_write(job_loc, EMPTY_WORD, 1'b1, 1'b0, 1'b0, '0, '0)) |
      when_kind(write_kind, WRITE_JOB_SCRUB,
                slot_write(job_loc, read_encoded[job_loc.slot], 1'b0, 1'b0, 1'b0, '0, '0)) |
      when_kind(write_kind, WRITE_SCAN_INVALIDATE,
                slot_write(scan_loc, EMPTY_WORD, 1'b1, 1'b0, 1'b0, '0, '0)) |
      when_kind(write_kind, WRITE_SCAN_SCRUB,
                slot_write(scan_loc, scan_word, 1'b0, 1'b0, 1'b0, '0, '0));
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  always_comb begin
    case (state)
      AWAIT_BFS_NODE_KEY,
      AWAIT_BFS_SLOT_CHECK,
      AWAIT_CAND_CHECK,
      AWAIT_DONE,
      AWAIT_FIX_CHECK,
      AWAIT_INS_MAP_CHECK,
      AWAIT_MOVE_ENCODE,
      AWAIT_RAW_READ_DONE,
      AWAIT_READ_MAP_CHECK,
      AWAIT_READ_SLOT_DONE,
      AWAIT_SCAN_CHECK,
      AWAIT_SCAN_DECIDE,
      AWAIT_SCAN_MAP_CHECK,
      AWAIT_SCAN_OTHER,
      AWAIT_SCAN_REPAIRED,
      AWAIT_WS_AGE,
      AWAIT_WS_DONE,
      AWAIT_WS_MAP,
      AWAIT_WS_WRITE: waiting = 1'b1;
      default: waiting = 1'b0;
    endcase
  end

  assign access_done = waiting && taken && (request.we && !request.returns || read_done);

  assign cmd_ready   = state == IDLE && !quiesce && !queue_valid;
  assign queue_pop   = state == IDLE && !quiesce && queue_valid;
  assign engine_idle = state == IDLE && !request.valid && read_stage == '0 && short_stage == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      request.valid    <= 1'b0;
      request_taken    <= 1'b0;
      cmd_done         <= 1'b0;
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_map_repair    <= 1'b0;
      ev_duplicate     <= 1'b0;
      ev_log_overflow  <= 1'b0;
      scan_loc         <= '0;
      scan_timer       <= '0;
      scan_interval    <= '0;
      scan_due         <= 1'b0;
      work_write       <= 1'b0;
    end else begin
      cmd_done         <= 1'b0;
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_map_repair    <= 1'b0;
      ev_duplicate     <= 1'b0;
      work_write       <= 1'b0;

      // Parity entry lost to a full log
      ev_log_overflow <= parity_error && errlog_full;

      if (scan_timer != 16'hFFFF) scan_timer <= scan_timer + 1'b1;
      if (cfg_scan_interval != 16'd0 && cfg_scan_interval < 16'(SCAN_MIN))
        scan_interval <= 16'(SCAN_MIN);
      else
        scan_interval <= cfg_scan_interval;
      // The due flag is registered, so it is raised one count early and
      // dropped on the step, to give exactly scan_interval cycles a slot
      scan_due <= scan_interval != 16'd0 && scan_timer >= scan_interval - 16'd2;

      if (granted) request_taken <= 1'b1;
      if (access_done) begin
        request.valid <= 1'b0;
        request_taken <= 1'b0;
      end

      case (state)

        // Job selection. Command fields are loaded on every idle cycle
        // so that only the state depends on the handshake.
        IDLE: begin
          compare_key  <= cmd_key;
          session      <= cmd_session;
          loc          <= cmd_loc;
          op           <= cmd_op;
          map_word     <= cmd_raw[RMAP_W-1:0];
          new_entry    <= {1'b1, cmd_key, cmd_session, cmd_iface, cmd_vrf, 2'b00};
          raw_word     <= cmd_raw;
          write_kind   <= WRITE_RAW;
          result_rdata <= '0;
          result_loc   <= '0;
          result_moves <= '0;
          job_loc      <= queue_loc;
          if (queue_pop) begin
            state <= FIX_READ;
          end else if (cmd_ready && cmd_valid) begin
            case (cmd_op)
              TABLE_INSERT, TABLE_DELETE, TABLE_FIND: state <= CMD_HASH;
              TABLE_READ:      state <= READ_MAP;
              TABLE_RAW_WRITE: state <= RAW_WRITE;
              TABLE_RAW_READ:  state <= RAW_READ;
              TABLE_MAP_WRITE: state <= MAP_WRITE;
              default: begin
                result_status <= STATUS_BAD_ARGUMENT;
                state         <= DONE;
              end
            endcase
          end else if (scan_due && !quiesce) begin
            scan_timer <= '0;
            scan_due   <= 1'b0;
            state      <= SCAN_READ;
          end
        end

        // Port-B access, then its read data
        AWAIT_BFS_NODE_KEY:      if (access_done) state <= BFS_NODE_KEY;
        AWAIT_BFS_SLOT_CHECK:    if (access_done) state <= BFS_SLOT_CHECK;
        AWAIT_CAND_CHECK:        if (access_done) state <= CAND_CHECK;
        AWAIT_DONE:              if (access_done) state <= DONE;
        AWAIT_FIX_CHECK:         if (access_done) state <= FIX_CHECK;
        AWAIT_INS_MAP_CHECK:     if (access_done) state <= INS_MAP_CHECK;
        AWAIT_MOVE_ENCODE:       if (access_done) state <= MOVE_ENCODE;
        AWAIT_RAW_READ_DONE:     if (access_done) state <= RAW_READ_DONE;
        AWAIT_READ_MAP_CHECK:    if (access_done) state <= READ_MAP_CHECK;
        AWAIT_READ_SLOT_DONE:    if (access_done) state <= READ_SLOT_DONE;
        AWAIT_SCAN_CHECK:        if (access_done) state <= SCAN_CHECK;
        AWAIT_SCAN_DECIDE:       if (access_done) state <= SCAN_DECIDE;
        AWAIT_SCAN_MAP_CHECK:    if (access_done) state <= SCAN_MAP_CHECK;
        AWAIT_SCAN_OTHER:        if (access_done) state <= SCAN_OTHER;
        AWAIT_SCAN_REPAIRED:     if (access_done) state <= SCAN_REPAIRED;
        AWAIT_WS_AGE:            if (access_done) state <= WS_AGE;
        AWAIT_WS_DONE:           if (access_done) state <= WS_DONE;
        AWAIT_WS_MAP:            if (access_done) state <= WS_MAP;
        AWAIT_WS_WRITE:          if (access_done) state <= WS_WRITE;

        // Entry first, then the action. A parity entry in the same cycle
        // goes first, and if it takes the last word the action is held back.
        LOG: begin
          if (!parity_push && !errlog_full) begin
            case (log_job.next)
              LOG_THEN_SCAN_REPAIR: state <= SCAN_REPAIR_WRITE;
              default:              state <= WS_PREPARE;
            endcase
          end else if (!parity_push) begin
            case (log_job.next)
              LOG_THEN_JOB_WRITE:  state <= IDLE;
              LOG_THEN_SCAN_WRITE: state <= SCAN_NEXT;
              default:             state <= SCAN_REPORT;
            endcase
          end
        end

        DONE: begin
          cmd_done   <= 1'b1;
          cmd_status <= result_status;
          cmd_rdata  <= result_rdata;
          cmd_rloc   <= result_loc;
          cmd_moves  <= result_moves;
          state      <= IDLE;
        end

        // ====================================================================
        // Host commands by key
        // ====================================================================

        CMD_HASH: begin
          new_word   <= ecc_word(new_entry);
          bank_index <= '0;
          found      <= 1'b0;
          state      <= CMD_HASH_SUM;
        end

        CMD_HASH_SUM: begin
          for (int b = 0; b < BANKS; b++)
            buckets[b] <= hash_combine(hash_parts[b*10*PARTS +: 10*PARTS]);
          bank_bucket <= hash_combine(hash_parts[0 +: 10*PARTS]);
          state       <= CAND_READ;
        end

        CAND_READ: begin
          request <= bank_access(bank_index, bank_bucket, 1'b0);
          state   <= AWAIT_CAND_CHECK;
        end

        CAND_CHECK: begin
          free_mask[{bank_index, 1'b0}]  <= read_free[0];
          free_mask[{bank_index, 1'b1}]  <= read_free[1];
          error_mask[{bank_index, 1'b0}] <= read_ue[0];
          error_mask[{bank_index, 1'b1}] <= read_ue[1];
          if (!found && read_key_equal != '0) begin
            found         <= 1'b1;
            found_loc     <= make_loc(bank_index, bank_bucket, !read_key_equal[0]);
            found_word    <= read_key_equal[0] ? read_encoded[0] : read_encoded[1];
            found_session <= read_key_equal[0] ? read_data[0].session : read_data[1].session;
          end
          bank_index  <= bank_index + 1'b1;
          bank_bucket <= buckets[bank_index + 1'b1];
          if (bank_index == 2'(BANKS - 1)) state <= CAND_DONE;
          else                             state <= CAND_READ;
        end

        CAND_DONE: begin
          result_loc    <= found_loc;
          write_kind    <= WRITE_DELETE;
          result_status <= STATUS_NOT_FOUND;
          case (op)
            TABLE_INSERT: begin
              if (found) begin
                result_status <= STATUS_DUPLICATE;
                state         <= DONE;
              end else begin
                state <= INS_MAP;
              end
            end
            TABLE_DELETE: begin
              if (found) begin
                result_status <= STATUS_OK;
                state         <= WS_PREPARE;
              end else begin
                state <= DONE;
              end
            end
            default: begin
              if (found) begin
                result_status <= STATUS_OK;
                result_rdata  <= found_word;
              end
              state <= DONE;
            end
          endcase
        end

        INS_MAP: begin
          free_loc    <= make_loc(first_free[2:1], buckets[first_free[2:1]], first_free[0]);
          request <= map_access(session, 1'b0, '0);
          state   <= AWAIT_INS_MAP_CHECK;
        end

        INS_MAP_CHECK: begin
          result_loc <= free_loc;
          write_kind <= WRITE_INSERT;
          node_count <= '0;
          root_index <= '0;
          result_status <= STATUS_OK;
          if (!read_map_ok || read_map.valid) begin
            result_status <= STATUS_SESSION_USED;
            state         <= DONE;
          end else if (free_mask != '0) begin
            state <= WS_PREPARE;
          end else begin
            state <= BFS_ROOTS;
          end
        end

        // ====================================================================
        // Raw access
        // ====================================================================

        RAW_WRITE: begin
          result_status <= STATUS_OK;
          result_loc    <= loc;
          state         <= WS_PREPARE;
        end

        RAW_READ: begin
          request <= bank_access(loc.bank, loc.bucket, 1'b0);
          state   <= AWAIT_RAW_READ_DONE;
        end

        RAW_READ_DONE: begin
          result_status <= STATUS_OK;
          result_rdata  <= read_word[loc.slot*ENTRY_W +: ENTRY_W];
          result_loc    <= loc;
          state         <= DONE;
        end

        MAP_WRITE: begin
          request       <= map_access(session, 1'b1, map_word);
          result_status <= STATUS_OK;
          state         <= AWAIT_DONE;
        end

        // Read by session through the reverse map
        READ_MAP: begin
          request <= map_access(session, 1'b0, '0);
          state   <= AWAIT_READ_MAP_CHECK;
        end

        // A word that is invalid or fails parity is returned as it is stored
        READ_MAP_CHECK: begin
          result_loc   <= read_map.loc;
          result_rdata <= {{(ENTRY_W-RMAP_W){1'b0}}, read_map};
          if (read_map_ok && read_map.valid) begin
            state <= READ_SLOT;
          end else begin
            result_status <= STATUS_NOT_FOUND;
            state         <= DONE;
          end
        end

        READ_SLOT: begin
          request <= bank_access(result_loc.bank, result_loc.bucket, 1'b0);
          state   <= AWAIT_READ_SLOT_DONE;
        end

        READ_SLOT_DONE: begin
          result_status <= STATUS_OK;
          result_rdata  <= read_encoded[result_loc.slot];
          state         <= DONE;
        end

        // ====================================================================
        // Breadth-first search
        // ====================================================================

        // Candidates that fail ECC are never moved
        BFS_ROOTS: begin
          work_write      <= !error_mask[root_index];
          work_write_addr <= node_count[8:0];
          work_write_data <= {make_loc(root_index[2:1], buckets[root_index[2:1]], root_index[0]),
                              9'd0, 3'd1};
          if (!error_mask[root_index]) node_count <= node_count + 1'b1;
          root_index <= root_index + 1'b1;
          if (root_index == 3'd7) begin
            node_head <= '0;
            state     <= BFS_POP;
          end
        end

        BFS_POP: begin
          if (node_head == node_count) begin
            result_status <= STATUS_TABLE_FULL;
            state         <= DONE;
          end else begin
            state <= BFS_NODE;
          end
        end

        // The work RAM word is registered before its depth selects anything
        BFS_NODE: begin
          node_loc   <= work_read_data.loc;
          node_depth <= work_read_data.depth;
          walk_index <= work_read_data.parent;
          state      <= BFS_NODE_PATH;
        end

        // A root has no path to walk
        BFS_NODE_PATH: begin
          path[2'(node_depth - 1'b1)] <= node_loc;
          walk_level <= 2'(node_depth - 1'b1);
          if (node_depth == 3'd1) state <= BFS_NODE_READ;
          else                    state <= BFS_WALK_ISSUE;
        end

        BFS_WALK_ISSUE: state <= BFS_WALK;

        BFS_WALK: begin
          path[walk_level - 1'b1] <= work_read_data.loc;
          walk_index <= work_read_data.parent;
          walk_level <= walk_level - 1'b1;
          if (walk_level == 2'd1) state <= BFS_NODE_READ;
          else                    state <= BFS_WALK_ISSUE;
        end

        BFS_NODE_READ: begin
          request <= bank_access(node_loc.bank, node_loc.bucket, 1'b0);
          state   <= AWAIT_BFS_NODE_KEY;
        end

        BFS_NODE_KEY: begin
          compare_key <= read_data[node_loc.slot].key;
          if (!read_used[node_loc.slot]) begin
            node_head <= node_head + 1'b1;
            state     <= BFS_POP;
          end else begin
            state <= BFS_NODE_HASH;
          end
        end

        BFS_NODE_HASH: state <= BFS_NODE_HASH_SUM;

        BFS_NODE_HASH_SUM: begin
          for (int b = 0; b < BANKS; b++)
            buckets[b] <= hash_combine(hash_parts[b*10*PARTS +: 10*PARTS]);
          bank_bucket <= hash_combine(hash_parts[0 +: 10*PARTS]);
          bank_index  <= '0;
          state       <= BFS_CHILD;
        end

        BFS_CHILD: begin
          child_loc     <= make_loc(bank_index, bank_bucket, 1'b0);
          request       <= bank_access(bank_index, bank_bucket, 1'b0);
          request.valid <= bank_index != node_loc.bank;
          if (bank_index == node_loc.bank) begin
            if (bank_index == 2'(BANKS - 1)) begin
              node_head <= node_head + 1'b1;
              state     <= BFS_POP;
            end else begin
              bank_index  <= bank_index + 1'b1;
              bank_bucket <= buckets[bank_index + 1'b1];
            end
          end else begin
            state <= AWAIT_BFS_SLOT_CHECK;
          end
        end

        // The slot is judged in one cycle and acted on in the next
        BFS_SLOT_CHECK: begin
          child_free <= read_free[child_loc.slot];
          child_push <= read_used[child_loc.slot] && node_depth != 3'(MOVE_LIMIT) &&
                        node_count != 10'(NODE_LIMIT);
          for (int i = 0; i < MOVE_LIMIT; i++)
            if (i < int'(node_depth) && path[i] == child_loc) child_push <= 1'b0;
          state <= BFS_SLOT;
        end

        BFS_SLOT: begin
          work_write_addr <= node_count[8:0];
          work_write_data <= {child_loc, node_head[8:0], node_depth + 3'd1};
          result_moves    <= node_depth;
          move_index      <= 2'(node_depth - 1'b1);
          move_source     <= node_loc;
          move_target     <= child_loc;
          child_loc.slot  <= 1'b1;
          if (child_free) begin
            state <= MOVE_READ;
          end else begin
            work_write <= child_push;
            if (child_push) node_count <= node_count + 1'b1;
            if (!child_loc.slot) begin
              state <= BFS_SLOT_CHECK;
            end else if (bank_index == 2'(BANKS - 1)) begin
              node_head <= node_head + 1'b1;
              state     <= BFS_POP;
            end else begin
              bank_index  <= bank_index + 1'b1;
              bank_bucket <= buckets[bank_index + 1'b1];
              state       <= BFS_CHILD;
            end
          end
        end

        // ====================================================================
        // Moves, from the free end back to the root
        // ====================================================================

        MOVE_READ: begin
          request <= bank_access(move_source.bank, move_source.bucket, 1'b0);
          state   <= AWAIT_MOVE_ENCODE;
        end

        MOVE_ENCODE: begin
          write_kind <= WRITE_MOVE;
          wait_count <= '0;
          state      <= WS_PREPARE;
        end

        // The old slot is overwritten only after every fetch that read the
        // old map word has read its slot
        MOVE_WAIT_STATE: begin
          wait_count    <= wait_count + 1'b1;
          result_status <= STATUS_OK;
          result_loc    <= path[0];
          write_kind    <= WRITE_ROOT;
          if (wait_count == 5'(MOVE_WAIT - 1)) begin
            move_target <= move_source;
            move_source <= path[move_index - 1'b1];
            if (move_index == 2'd0) begin
              state <= WS_PREPARE;
            end else begin
              move_index <= move_index - 1'b1;
              state      <= MOVE_READ;
            end
          end
        end

        // ====================================================================
        // Slot write: bucket read-modify-write, age mark, map word
        // ====================================================================

        WS_PREPARE: begin
          write_job <= prepared_write;
          state     <= WS_READ;
        end

        WS_READ: begin
          request <= bank_access(write_job.loc.bank, write_job.loc.bucket, 1'b0);
          state   <= AWAIT_WS_WRITE;
        end

        WS_WRITE: begin
          request       <= bank_access(write_job.loc.bank, write_job.loc.bucket, 1'b1);
          request_wdata <= write_job.loc.slot ? {write_job.word, read_word[ENTRY_W-1:0]}
                                              : {read_word[ENTRY_W +: ENTRY_W], write_job.word};
          state         <= AWAIT_WS_AGE;
        end

        WS_AGE: begin
          request       <= age_access(write_job.loc, write_job.age_value, 1'b0);
          request.valid <= write_job.age_en;
          if (write_job.age_en) state <= AWAIT_WS_MAP;
          else                  state <= WS_MAP;
        end

        WS_MAP: begin
          request       <= map_access(write_job.map_addr, 1'b1, write_job.map_word);
          request.valid <= write_job.map_en;
          if (write_job.map_en) state <= AWAIT_WS_DONE;
          else                  state <= WS_DONE;
        end

        WS_DONE: begin
          case (write_kind)
            WRITE_MOVE:            state <= MOVE_WAIT_STATE;
            WRITE_JOB_INVALIDATE: begin
              ev_uncorrectable <= 1'b1;
              state            <= IDLE;
            end
            WRITE_SCAN_INVALIDATE: begin
              ev_uncorrectable <= log_job.kind == LOG_UNCORRECTABLE;
              ev_duplicate     <= log_job.kind == LOG_DUPLICATE;
              state            <= SCAN_NEXT;
            end
            WRITE_JOB_SCRUB:       state <= FIX_SCRUBBED;
            WRITE_SCAN_SCRUB:      state <= SCAN_SCRUBBED;
            default:               state <= DONE;
          endcase
        end

        // ====================================================================
        // Queued scrub or invalidation: the slot is re-read and the action
        // follows what the re-read finds
        // ====================================================================

        FIX_READ: begin
          request <= bank_access(job_loc.bank, job_loc.bucket, 1'b0);
          state   <= AWAIT_FIX_CHECK;
        end

        FIX_CHECK: begin
          log_job <= log_entry(LOG_UNCORRECTABLE, job_loc, '0, LOG_THEN_JOB_WRITE);
          if (read_ue[job_loc.slot]) write_kind <= WRITE_JOB_INVALIDATE;
          else                       write_kind <= WRITE_JOB_SCRUB;
          if (read_ue[job_loc.slot])      state <= LOG;
          else if (read_ce[job_loc.slot]) state <= WS_PREPARE;
          else                            state <= IDLE;
        end

        FIX_SCRUBBED: begin
          ev_corrected <= 1'b1;
          state        <= IDLE;
        end

        // ====================================================================
        // Scanner
        // ====================================================================

        SCAN_READ: begin
          request <= bank_access(scan_loc.bank, scan_loc.bucket, 1'b0);
          state   <= AWAIT_SCAN_CHECK;
        end

        SCAN_CHECK: begin
          scan_session    <= read_data[scan_loc.slot].session;
          compare_session <= read_data[scan_loc.slot].session;
          scan_corrected  <= read_ce[scan_loc.slot];
          scan_valid      <= read_data[scan_loc.slot].valid;
          scan_word       <= read_encoded[scan_loc.slot];
          log_job         <= log_entry(LOG_UNCORRECTABLE, scan_loc, '0, LOG_THEN_SCAN_WRITE);
          if (read_ue[scan_loc.slot]) write_kind <= WRITE_SCAN_INVALIDATE;
          else                        write_kind <= WRITE_SCAN_SCRUB;
          if (read_ue[scan_loc.slot]) begin
            state <= LOG;
          end else if (read_data[scan_loc.slot].valid) begin
            state <= SCAN_MAP;
          end else if (read_ce[scan_loc.slot]) begin
            state <= WS_PREPARE;
          end else begin
            state <= SCAN_NEXT;
          end
        end

        SCAN_MAP: begin
          request <= map_access(scan_session, 1'b0, '0);
          state   <= AWAIT_SCAN_MAP_CHECK;
        end

        SCAN_MAP_CHECK: begin
          scan_map_bad <= !read_map_ok || !read_map.valid || read_map.loc != scan_loc;
          scan_other   <= read_map.loc;
          if (read_map_ok && read_map.valid && read_map.loc != scan_loc)
            state <= SCAN_OTHER_READ;
          else
            state <= SCAN_AGE;
        end

        SCAN_OTHER_READ: begin
          request <= bank_access(scan_other.bank, scan_other.bucket, 1'b0);
          state   <= AWAIT_SCAN_OTHER;
        end

        // A duplicate that cannot be logged is left for the next pass, and
        // the step changes nothing
        SCAN_OTHER: begin
          log_job    <= log_entry(LOG_DUPLICATE, scan_loc, scan_session, LOG_THEN_SCAN_WRITE);
          write_kind <= WRITE_SCAN_INVALIDATE;
          if (read_used[scan_other.slot] && read_session_equal[scan_other.slot])
            state <= LOG;
          else
            state <= SCAN_AGE;
        end

        // The mark is read and cleared in one access. A hit whose mark write
        // is still in flight lands after the clear.
        SCAN_AGE: begin
          request <= age_access(scan_loc, 1'b0, 1'b1);
          state   <= AWAIT_SCAN_DECIDE;
        end

        // An entry to report that meets a full idle FIFO stops the step, and
        // the slot is visited again at the next step. Its mark is clear by
        // then unless a hit has set it.
        SCAN_DECIDE: begin
          scan_marked <= read_age || read_inflight;
          if (!read_age && !read_inflight && idle_full) state <= IDLE;
          else                                          state <= SCAN_SCRUB;
        end

        SCAN_SCRUB: begin
          write_kind <= WRITE_SCAN_SCRUB;
          if (scan_corrected) state <= WS_PREPARE;
          else                state <= SCAN_REPAIR;
        end

        SCAN_SCRUBBED: begin
          ev_corrected <= 1'b1;
          if (scan_valid) state <= SCAN_REPAIR;
          else            state <= SCAN_NEXT;
        end

        // A repair that cannot be logged is skipped
        SCAN_REPAIR: begin
          log_job <= log_entry(LOG_MAP_REPAIRED, scan_loc, scan_session, LOG_THEN_SCAN_REPAIR);
          if (scan_map_bad) state <= LOG;
          else              state <= SCAN_REPORT;
        end

        SCAN_REPAIR_WRITE: begin
          request <= map_access(scan_session, 1'b1, rmap_pack(1'b1, scan_loc));
          state   <= AWAIT_SCAN_REPAIRED;
        end

        SCAN_REPAIRED: begin
          ev_map_repair <= 1'b1;
          state         <= SCAN_REPORT;
        end

        SCAN_REPORT: begin
          if (scan_marked || !idle_full) state <= SCAN_NEXT;
        end

        SCAN_NEXT: begin
          scan_loc <= scan_loc + 1'b1;
          state    <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  initial if (MOVE_WAIT <= FETCH_GAP) $error("table_engine: MOVE_WAIT does not cover the fetch gap");
`endif

endmodule
