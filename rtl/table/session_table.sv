// ============================================================================
// session_table.sv : session hash table, lookup pipeline and RAMs
// ============================================================================

module session_table
  import bng_pkg::*;
  import table_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 board_rst_n,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_fetch,
  input  session_key_t         req_key,
  input  logic [12:0]          req_session,
  input  logic [2:0]           req_port,
  input  logic [31:0]          req_tag,

  output logic                 rsp_valid,
  output logic                 rsp_fetch,
  output logic                 rsp_hit,
  output logic                 rsp_iface_mismatch,
  output logic                 rsp_error,
  output entry_data_t          rsp_entry,
  output logic [31:0]          rsp_tag,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  table_op_t            cmd_op,
  input  session_key_t         cmd_key,
  input  logic [12:0]          cmd_session,
  input  logic [2:0]           cmd_iface,
  input  logic [11:0]          cmd_vrf,
  input  slot_loc_t            cmd_loc,
  input  logic [127:0]         cmd_raw,
  output logic                 cmd_done,
  output table_status_t        cmd_status,
  output logic [127:0]         cmd_rdata,
  output slot_loc_t            cmd_rloc,
  output logic [2:0]           cmd_moves,

  output logic                 errlog_valid,
  output logic [31:0]          errlog_data,
  input  logic                 errlog_pop,
  output logic                 idle_valid,
  output logic [12:0]          idle_session,
  input  logic                 idle_pop,

  output logic                 ev_corrected,
  output logic                 ev_uncorrectable,
  output logic                 ev_map_error,
  output logic                 ev_map_repair,
  output logic                 ev_duplicate,
  output logic                 ev_log_overflow,

  input  logic [15:0]          cfg_scan_interval,
  output slot_loc_t            scan_position,
  input  logic                 quiesce,
  output logic                 drained,
  output logic                 clearing,
  input  logic [11:0]          tick_now
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  localparam int CANDIDATES  = BANKS * SLOTS;
  localparam int LAST        = STAGE_RESPONSE;
  localparam int QUEUE_DEPTH = 16;
  localparam int HOLD_LIMIT  = 4;
  localparam int SMALL_W     = SESSION_W + PORT_W + VRF_W + 2;

  typedef struct packed {
    logic                 fetch;
    session_key_t         key;
    logic [SESSION_W-1:0] session;
    logic [PORT_W-1:0]    port;
    logic [31:0]          tag;
  } request_t;

  typedef struct packed {
    logic                 ok;
    logic                 valid;
    slot_loc_t            loc;
  } map_info_t;

  function automatic slot_loc_t candidate_loc(input logic [2:0] index,
                                              input logic [BANKS*BUCKET_W-1:0] buckets);
    slot_loc_t loc;
    loc.bank   = index[2:1];
    loc.bucket = buckets[index[2:1]*BUCKET_W +: BUCKET_W];
    loc.slot   = index[0];
    return loc;
  endfunction

  // ==========================================================================
  // RAMs
  // ==========================================================================

  logic                    bank_a_en    [BANKS];
  logic [BUCKET_W-1:0]     bank_a_addr  [BANKS];
  logic [BUCKET_BITS-1:0]  bank_a_rdata [BANKS];
  logic                    bank_b_en    [BANKS];
  logic                    bank_b_we;
  logic [BUCKET_W-1:0]     bank_b_addr;
  logic [BUCKET_BITS-1:0]  bank_b_wdata;
  logic [BUCKET_BITS-1:0]  bank_b_rdata [BANKS];

  logic                    map_a_en;
  logic [SESSION_W-1:0]    map_a_addr;
  rmap_word_t              map_a_rdata;
  logic                    map_b_en;
  logic                    map_b_we;
  logic [SESSION_W-1:0]    map_b_addr;
  rmap_word_t              map_b_wdata;
  rmap_word_t              map_b_rdata;

  logic                    age_a_en;
  slot_loc_t               age_a_addr;
  logic                    age_a_rdata;
  logic                    age_b_en;
  logic                    age_b_we;
  slot_loc_t               age_b_addr;
  logic                    age_b_wdata;
  logic                    age_b_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    dp_ram #(
      .ADDR_W (BUCKET_W),
      .DATA_W (BUCKET_BITS)
    ) ram (
      .a_clk   (clk),
      .a_en    (bank_a_en[b]),
      .a_we    (1'b0),
      .a_addr  (bank_a_addr[b]),
      .a_wdata ('0),
      .a_rdata (bank_a_rdata[b]),
      .b_clk   (clk),
      .b_en    (bank_b_en[b]),
      .b_we    (bank_b_we),
      .b_addr  (bank_b_addr),
      .b_wdata (bank_b_wdata),
      .b_rdata (bank_b_rdata[b])
    );
  end

  dp_ram #(
    .ADDR_W (SESSION_W),
    .DATA_W (RMAP_W)
  ) reverse_map (
    .a_clk   (clk),
    .a_en    (map_a_en),
    .a_we    (1'b0),
    .a_addr  (map_a_addr),
    .a_wdata ('0),
    .a_rdata (map_a_rdata),
    .b_clk   (clk),
    .b_en    (map_b_en),
    .b_we    (map_b_we),
    .b_addr  (map_b_addr),
    .b_wdata (map_b_wdata),
    .b_rdata (map_b_rdata)
  );

  dp_ram #(
    .ADDR_W (SLOT_LOC_W),
    .DATA_W (1)
  ) age_marks (
    .a_clk   (clk),
    .a_en    (age_a_en),
    .a_we    (1'b1),
    .a_addr  (age_a_addr),
    .a_wdata (1'b1),
    .a_rdata (age_a_rdata),
    .b_clk   (clk),
    .b_en    (age_b_en),
    .b_we    (age_b_we),
    .b_addr  (age_b_addr),
    .b_wdata (age_b_wdata),
    .b_rdata (age_b_rdata)
  );

  // ==========================================================================
  // Clear after the board reset
  // ==========================================================================

  // Zero is an empty slot with clean check bits, an invalid map word with
  // even parity and a clear age mark. The clear starts in the first cycle
  // after the release and writes nothing while the board reset is asserted,
  // so a lookup caught in flight by the reset never meets a clear write.
  logic                  clear_pending;
  logic                  clear_active;
  logic [SLOT_LOC_W-1:0] clear_addr;

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      clear_pending <= 1'b1;
      clear_active  <= 1'b0;
      clear_addr    <= '0;
    end else begin
      clear_pending <= 1'b0;
      if (clear_pending)                    clear_active <= 1'b1;
      else if (clear_active && &clear_addr) clear_active <= 1'b0;
      if (clear_active) clear_addr <= clear_addr + 1'b1;
    end
  end

  // The last clear write reaches the RAMs a cycle after the counter stops
  logic clear_write;

  always_ff @(posedge clk) clear_write <= clear_active;

  assign clearing = clear_pending || clear_active || clear_write;

  // ==========================================================================
  // Lookup pipeline: request context
  // ==========================================================================

  // Stage 0 is the cycle in which a request is accepted. The registers of
  // stage k hold their value in cycle k.
  logic                                  running;
  logic                                  accept;
  logic [LAST:1]                         stage_valid;
  request_t [LAST:1]                     stage_req;
  logic [LAST-1:2][BANKS*BUCKET_W-1:0]   stage_bucket;
  map_info_t [LAST-1:4]                  stage_map;
  logic                                  bubble;

  // No request or command is taken while the reset is asserted or the
  // clear runs
  assign req_ready = running && !quiesce && !bubble;
  assign accept    = req_valid && req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      stage_valid <= '0;
    end else begin
      running     <= !clearing;
      stage_valid <= {stage_valid[LAST-1:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_req[1] <= {req_fetch, req_key, req_session, req_port, req_tag};
    for (int k = 2; k <= LAST; k++) stage_req[k] <= stage_req[k-1];
  end

  // ==========================================================================
  // Stages 0 to 4: reverse map, hash, bank address
  // ==========================================================================

  // The map's port A is registered from the accepted request, so a fetch
  // reads the map in stage 1. An empty request slot still leaves the port
  // idle, one cycle later.
  always_ff @(posedge clk) begin
    map_a_en   <= accept && req_fetch;
    map_a_addr <= req_session;
  end

  logic [BANKS*10*PARTS-1:0] stage1_hash;
  logic                      stage3_bank_en [BANKS];
  logic [BUCKET_W-1:0]       stage3_bucket  [BANKS];
  rmap_word_t                stage3_map;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      stage1_hash[b*10*PARTS +: 10*PARTS] <= hash_partials(2'(b), req_key);
      stage_bucket[2][b*BUCKET_W +: BUCKET_W] <= hash_combine(stage1_hash[b*10*PARTS +: 10*PARTS]);
    end
    for (int k = 3; k < LAST; k++) stage_bucket[k] <= stage_bucket[k-1];

    // A fetch reads the one bank its map word names
    for (int b = 0; b < BANKS; b++) begin
      stage3_bank_en[b] <= stage_valid[2] &&
                           (!stage_req[2].fetch || map_a_rdata.loc.bank == 2'(b));
      stage3_bucket[b]  <= stage_req[2].fetch ? map_a_rdata.loc.bucket
                                              : stage_bucket[2][b*BUCKET_W +: BUCKET_W];
      bank_a_en[b]      <= stage3_bank_en[b];
      bank_a_addr[b]    <= stage3_bucket[b];
    end
    stage3_map   <= map_a_rdata;
    stage_map[4] <= {rmap_parity_ok(stage3_map), stage3_map.valid, stage3_map.loc};
    for (int k = 5; k < LAST; k++) stage_map[k] <= stage_map[k-1];
  end

  // ==========================================================================
  // Stages 5 to 8: EBR output, syndrome, correction
  // ==========================================================================

  logic [ENTRY_W-1:0]           stage6_word     [CANDIDATES];
  logic [8*PARTS-1:0]           stage7_partials [CANDIDATES];
  logic [ENTRY_DATA_W-1:0]      stage7_data     [CANDIDATES];
  logic [7:0]                   stage7_syndrome [CANDIDATES];
  entry_data_t [CANDIDATES-1:0] stage8_data;
  logic [CANDIDATES-1:0]        stage8_ce;
  logic [CANDIDATES-1:0]        stage8_ue;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) stage7_syndrome[c] = ecc_combine(stage7_partials[c]);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      stage6_word[c]     <= bank_a_rdata[c/SLOTS][(c%SLOTS)*ENTRY_W +: ENTRY_W];
      stage7_partials[c] <= ecc_partials(stage6_word[c]);
      stage7_data[c]     <= stage6_word[c][ENTRY_DATA_W-1:0];
      stage8_data[c]     <= ecc_fix(stage7_data[c], stage7_syndrome[c]);
      stage8_ce[c]       <= stage7_syndrome[c][7];
      stage8_ue[c]       <= ecc_uncorrectable(stage7_syndrome[c]);
    end
  end

  // ==========================================================================
  // Stages 9 to 11: compare, match, select
  // ==========================================================================

  // A fetch looks at the one slot its map word names, a lookup at all eight.
  // Past stage 8 a lookup keeps only the fields that follow the key, since
  // a hit carries the request key.
  logic [2:0]              fetch_index8;
  logic                    fetch_target8;
  logic [CANDIDATES-1:0]   active8;
  logic [GROUPS-1:0]       stage9_groups  [CANDIDATES];
  logic [CANDIDATES-1:0]   stage9_usable;
  logic [CANDIDATES-1:0]   stage9_active;
  logic [CANDIDATES-1:0]   stage9_session;
  logic [CANDIDATES-1:0]   stage9_iface;
  logic [CANDIDATES-1:0]   stage9_ue;
  logic [CANDIDATES-1:0]   stage9_ce;
  logic [SMALL_W-1:0]      stage9_small   [CANDIDATES];
  logic [ENTRY_DATA_W-1:0] stage9_fetched;

  assign fetch_index8  = {stage_map[8].loc.bank, stage_map[8].loc.slot};
  assign fetch_target8 = stage_map[8].ok && stage_map[8].valid;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++)
      active8[c] = !stage_req[8].fetch || (fetch_target8 && fetch_index8 == 3'(c));
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      stage9_groups[c]  <= group_equal({stage8_data[c].valid, stage8_data[c].key},
                                       {1'b1, stage_req[8].key}) &
                           {{(GROUPS-1){1'b1}}, !stage8_ue[c]};
      stage9_usable[c]  <= stage8_data[c].valid && !stage8_ue[c];
      stage9_active[c]  <= active8[c];
      stage9_session[c] <= stage8_data[c].session == stage_req[8].session;
      stage9_iface[c]   <= stage8_data[c].iface == stage_req[8].port;
      stage9_ue[c]      <= active8[c] && stage8_ue[c];
      stage9_ce[c]      <= active8[c] && stage8_ce[c];
      stage9_small[c]   <= {stage8_data[c].session, stage8_data[c].iface, stage8_data[c].vrf,
                            stage8_data[c].reserved};
    end
    stage9_fetched <= stage8_data[fetch_index8];
  end

  // Stage 10: the lowest matching candidate wins, so bank 0 slot 0 first
  logic [CANDIDATES-1:0]   match9;
  logic [CANDIDATES-1:0]   first9;
  logic [CANDIDATES-1:0]   stage10_onehot;
  logic                    stage10_found;
  logic [CANDIDATES-1:0]   stage10_iface;
  logic [SMALL_W-1:0]      stage10_small  [CANDIDATES];
  logic [ENTRY_DATA_W-1:0] stage10_fetched;
  logic                    stage10_error;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++)
      if (stage_req[9].fetch) match9[c] = stage9_active[c] && stage9_usable[c] &&
                                          stage9_session[c];
      else                    match9[c] = &stage9_groups[c];
    for (int c = 0; c < CANDIDATES; c++)
      first9[c] = match9[c] && (match9 & ((8'd1 << c) - 8'd1)) == '0;
  end

  always_ff @(posedge clk) begin
    stage10_onehot  <= first9;
    stage10_found   <= |match9;
    stage10_iface   <= stage9_iface;
    for (int c = 0; c < CANDIDATES; c++) stage10_small[c] <= stage9_small[c];
    stage10_fetched <= stage9_fetched;
    stage10_error   <= |stage9_ue || (stage_req[9].fetch && !stage_map[9].ok);
  end

  // Stage 11: interface check, hit location
  logic                    select_iface;
  slot_loc_t               select_loc;
  logic                    stage11_found;
  logic                    stage11_iface;
  logic                    stage11_error;
  logic                    stage11_mark;
  slot_loc_t               stage11_hit_loc;
  logic [CANDIDATES-1:0]   stage11_onehot;
  logic [SMALL_W-1:0]      stage11_small  [CANDIDATES];
  logic [ENTRY_DATA_W-1:0] stage11_fetched;

  always_comb begin
    select_iface = |(stage10_onehot & stage10_iface);
    select_loc   = '0;
    for (int c = 0; c < CANDIDATES; c++)
      if (stage10_onehot[c]) select_loc = select_loc | candidate_loc(3'(c), stage_bucket[10]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage11_mark <= 1'b0;
    else        stage11_mark <= stage_valid[10] && !stage_req[10].fetch && stage10_found &&
                                select_iface;
  end

  always_ff @(posedge clk) begin
    stage11_found   <= stage10_found;
    stage11_iface   <= select_iface;
    stage11_error   <= stage10_error;
    stage11_onehot  <= stage10_onehot;
    stage11_hit_loc <= select_loc;
    for (int c = 0; c < CANDIDATES; c++) stage11_small[c] <= stage10_small[c];
    stage11_fetched <= stage10_fetched;
  end

  // ==========================================================================
  // Stage 12: response and the age mark of the hit slot
  // ==========================================================================

  logic [SMALL_W-1:0] selected_small;

  always_comb begin
    selected_small = '0;
    for (int c = 0; c < CANDIDATES; c++)
      if (stage11_onehot[c]) selected_small = selected_small | stage11_small[c];
  end

  always_ff @(posedge clk) begin
    rsp_hit            <= stage11_found;
    rsp_iface_mismatch <= stage11_found && !stage11_iface;
    rsp_error          <= stage11_error;
    if (!stage11_found)           rsp_entry <= '0;
    else if (stage_req[11].fetch) rsp_entry <= stage11_fetched;
    else                          rsp_entry <= {1'b1, stage_req[11].key, selected_small};
    age_a_en   <= stage11_mark;
    age_a_addr <= stage11_hit_loc;
  end

  assign rsp_valid = stage_valid[LAST];
  assign rsp_fetch = stage_req[LAST].fetch;
  assign rsp_tag   = stage_req[LAST].tag;

  // ==========================================================================
  // Maintenance events
  // ==========================================================================

  // One request per lookup: the lowest candidate with an ECC error. A map
  // parity error of a fetch goes straight to the error log. The buckets in
  // flight are hashed from the request's key, which a fetch does not use,
  // so a fetch's request takes the slot that its map word names.
  logic [CANDIDATES-1:0] error_onehot;
  logic [CANDIDATES-1:0] stage10_error_onehot;
  logic                  stage10_error_found;
  logic                  stage10_map_error;
  slot_loc_t             error_loc;
  logic                  stage11_event;
  slot_loc_t             stage11_event_loc;
  logic                  stage11_map_error;
  logic [SESSION_W-1:0]  stage11_map_session;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++)
      error_onehot[c] = (stage9_ue[c] || stage9_ce[c]) &&
                        ((stage9_ue | stage9_ce) & ((8'd1 << c) - 8'd1)) == '0;
    error_loc = '0;
    for (int c = 0; c < CANDIDATES; c++)
      if (stage10_error_onehot[c]) error_loc = error_loc | candidate_loc(3'(c), stage_bucket[10]);
    if (stage_req[10].fetch) error_loc = stage_map[10].loc;
  end

  always_ff @(posedge clk) begin
    stage10_error_onehot <= error_onehot;
    stage11_event_loc    <= error_loc;
    stage11_map_session  <= stage_req[10].session;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_error_found <= 1'b0;
      stage10_map_error   <= 1'b0;
      stage11_event       <= 1'b0;
      stage11_map_error   <= 1'b0;
    end else begin
      stage10_error_found <= stage_valid[9] && |(stage9_ue | stage9_ce);
      stage10_map_error   <= stage_valid[9] && stage_req[9].fetch && !stage_map[9].ok;
      stage11_event       <= stage10_error_found;
      stage11_map_error   <= stage10_map_error;
    end
  end

  assign ev_map_error = stage11_map_error;

  // ==========================================================================
  // Maintenance queue
  // ==========================================================================

  // A slot already queued is not queued again. The compare against the
  // queue is a cycle ahead of the write, and the request written in between
  // is compared separately. A request that meets a full queue is dropped,
  // and the error is found again by a later lookup or the scanner.
  logic [QUEUE_DEPTH-1:0]  queue_used;
  slot_loc_t               queue_loc [QUEUE_DEPTH];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic [4:0]              queue_count;
  logic                    queue_full;
  logic                    queue_valid;
  logic                    queue_pop;
  logic                    stage12_event;
  slot_loc_t               stage12_event_loc;
  logic [QUEUE_DEPTH-1:0]  stage12_queued;
  logic                    stage12_repeat;
  logic                    push;
  logic [QUEUE_DEPTH-1:0]  used_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage12_event <= 1'b0;
    else        stage12_event <= stage11_event;
  end

  always_ff @(posedge clk) begin
    stage12_event_loc <= stage11_event_loc;
    stage12_repeat    <= stage12_event && stage12_event_loc == stage11_event_loc;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      stage12_queued[i] <= queue_used[i] && queue_loc[i] == stage11_event_loc;
  end

  assign push = stage12_event && !stage12_repeat && stage12_queued == '0 && !queue_full;

  always_comb begin
    used_next = queue_used;
    if (queue_pop) used_next[queue_head] = 1'b0;
    if (push)      used_next[queue_tail] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used  <= '0;
      queue_count <= '0;
      queue_full  <= 1'b0;
      queue_valid <= 1'b0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_used  <= used_next;
      queue_count <= queue_count + {4'd0, push} - {4'd0, queue_pop};
      queue_full  <= queue_count == 5'(QUEUE_DEPTH) && !queue_pop ||
                     queue_count == 5'(QUEUE_DEPTH - 1) && push && !queue_pop;
      queue_valid <= queue_count > 5'd1 || push || queue_count == 5'd1 && !queue_pop;
      if (queue_pop) queue_head <= queue_head + 1'b1;
      if (push)      queue_tail <= queue_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) queue_loc[queue_tail] <= stage12_event_loc;
  end

  // ==========================================================================
  // Port B and collision hold
  // ==========================================================================

  logic                   pb_valid;
  logic [1:0]             pb_target;
  logic [BANK_W-1:0]      pb_bank;
  logic [12:0]            pb_addr;
  logic                   pb_we;
  logic [BUCKET_BITS-1:0] pb_wdata;
  logic [RMAP_W-1:0]      pb_small;
  logic                   pb_accept;
  logic                   pb_held;
  logic                   bank_go;
  logic                   map_go;
  logic                   age_go;
  logic                   pb_settled;
  logic                   bank_collide;
  logic                   map_collide;
  logic                   age_collide;
  logic [2:0]             hold_count;
  logic                   hold_bubble_sent;
  logic                   engine_idle;

  // Every port-B pin is registered, so each access is decided a cycle
  // ahead against the port-A access of the next cycle: the bank row in
  // stage 3, the fetch accepted now (its map read is in stage 1) and the
  // hit in stage 11. The bank row is compared a further cycle ahead, from
  // the inputs of the stage 3 registers, and a new bank request waits one
  // cycle before its first decision so that this compare saw it. A fetch's
  // row comes straight from the reverse map's output, so only two-bit
  // compares are registered from it and they are joined in stage 3.
  localparam int ROW_W = BANK_W + BUCKET_W;

  logic [ROW_W-1:0]   pb_row;
  logic [ROW_W-1:0]   fetch_row;
  logic [ROW_W/2-1:0] fetch_row_equal;
  logic               fetch_row_valid;
  logic               lookup_row_collide;

  assign pb_row    = {pb_bank, pb_addr[BUCKET_W-1:0]};
  assign fetch_row = {map_a_rdata.loc.bank, map_a_rdata.loc.bucket};

  always_ff @(posedge clk) begin
    fetch_row_valid    <= stage_valid[2] && stage_req[2].fetch;
    lookup_row_collide <= stage_valid[2] && !stage_req[2].fetch &&
                          stage_bucket[2][pb_bank*BUCKET_W +: BUCKET_W] == pb_addr[BUCKET_W-1:0];
    for (int i = 0; i < ROW_W / 2; i++)
      fetch_row_equal[i] <= fetch_row[2*i +: 2] == pb_row[2*i +: 2];
  end

  always_comb begin
    bank_collide = lookup_row_collide || fetch_row_valid && &fetch_row_equal;
    map_collide  = accept && req_fetch && req_session == pb_addr;
    age_collide  = stage11_mark && stage11_hit_loc == pb_addr;
    case (pb_target)
      TARGET_BANK: pb_held = pb_settled && bank_collide;
      TARGET_MAP:  pb_held = map_collide;
      TARGET_AGE:  pb_held = age_collide;
      default:     pb_held = 1'b0;
    endcase
  end

  // Each RAM's enable depends on its own compare only
  assign bank_go   = pb_valid && pb_target == TARGET_BANK && pb_settled && !bank_collide;
  assign map_go    = pb_valid && pb_target == TARGET_MAP && !map_collide;
  assign age_go    = pb_valid && pb_target == TARGET_AGE && !age_collide;
  assign pb_accept = bank_go || map_go || age_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pb_settled <= 1'b0;
    else        pb_settled <= pb_valid && !pb_accept;
  end

  // The engine is held while the clear runs, so the clear needs no hold
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_b_en[b] <= clear_active || bank_go && pb_bank == 2'(b);
    bank_b_we    <= clear_active || pb_we;
    bank_b_addr  <= clear_active ? clear_addr[BUCKET_W-1:0] : pb_addr[BUCKET_W-1:0];
    bank_b_wdata <= clear_active ? '0 : pb_wdata;

    map_b_en    <= clear_active || map_go;
    map_b_we    <= clear_active || pb_we;
    map_b_addr  <= clear_active ? clear_addr : pb_addr;
    map_b_wdata <= clear_active ? '0 : pb_small;

    age_b_en    <= clear_active || age_go;
    age_b_we    <= clear_active || pb_we;
    age_b_addr  <= clear_active ? clear_addr : pb_addr;
    age_b_wdata <= !clear_active && pb_small[0];
  end

  // After HOLD_LIMIT held cycles the arbiter refuses one request. The empty
  // slot reaches every port-A stage in turn, so the held access then goes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count       <= '0;
      hold_bubble_sent <= 1'b0;
      bubble           <= 1'b0;
    end else begin
      bubble <= 1'b0;
      if (pb_valid && pb_held) begin
        if (hold_count != 3'(HOLD_LIMIT)) hold_count <= hold_count + 1'b1;
        if (hold_count == 3'(HOLD_LIMIT - 1) && !hold_bubble_sent) begin
          bubble           <= 1'b1;
          hold_bubble_sent <= 1'b1;
        end
      end else begin
        hold_count       <= '0;
        hold_bubble_sent <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Hits in flight for the scanner
  // ==========================================================================

  // The scanner reads and clears an age mark in one access in cycle T.
  // Lookups between their bank read and their mark write are then in stages
  // 4 to 11. Those before select match on the scanner's bank row, compared
  // in cycle T-1 while they are in stages 3 to 9 and summed in cycle T. The
  // one past select, in stage 11 in cycle T, matches on its hit slot.
  logic [STAGE_SELECT-2:STAGE_BANK_READ-1] stage_fetch;
  logic [STAGE_SELECT-2:STAGE_BANK_READ-1] row_match;
  logic                                    inflight_rows;
  logic                                    inflight_hit;
  logic                                    age_inflight;

  for (genvar k = STAGE_BANK_READ - 1; k <= STAGE_SELECT - 2; k++) begin : row
    assign stage_fetch[k] = stage_req[k].fetch;

    always_ff @(posedge clk)
      row_match[k] <= stage_valid[k] && !stage_fetch[k] &&
                      stage_bucket[k][pb_addr[12:11]*BUCKET_W +: BUCKET_W] == pb_addr[10:1];
  end

  always_ff @(posedge clk) begin
    inflight_rows <= |row_match;
    inflight_hit  <= stage11_mark && stage11_hit_loc == age_b_addr;
  end

  assign age_inflight = inflight_rows || inflight_hit;

  // ==========================================================================
  // Maintenance engine
  // ==========================================================================

  // The engine takes its quiesce from a local flop, a cycle after the
  // pipeline, because the request's flop sits with the core's issue logic.
  // A job chosen in that cycle holds engine_idle low, so the drain still
  // waits for it.
  logic engine_quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) engine_quiesce <= 1'b1;
    else        engine_quiesce <= quiesce || clearing || !running;
  end

  table_engine engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .quiesce           (engine_quiesce),
    .engine_idle       (engine_idle),

    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_key           (cmd_key),
    .cmd_session       (cmd_session),
    .cmd_iface         (cmd_iface),
    .cmd_vrf           (cmd_vrf),
    .cmd_loc           (cmd_loc),
    .cmd_raw           (cmd_raw),
    .cmd_done          (cmd_done),
    .cmd_status        (cmd_status),
    .cmd_rdata         (cmd_rdata),
    .cmd_rloc          (cmd_rloc),
    .cmd_moves         (cmd_moves),

    .queue_valid       (queue_valid),
    .queue_loc         (queue_loc[queue_head]),
    .queue_pop         (queue_pop),

    .parity_error      (stage11_map_error),
    .parity_session    (stage11_map_session),
    .age_inflight      (age_inflight),

    .pb_valid          (pb_valid),
    .pb_target         (pb_target),
    .pb_bank           (pb_bank),
    .pb_addr           (pb_addr),
    .pb_we             (pb_we),
    .pb_wdata          (pb_wdata),
    .pb_small          (pb_small),
    .pb_accept         (pb_accept),
    .bank_rdata        ({bank_b_rdata[3], bank_b_rdata[2], bank_b_rdata[1], bank_b_rdata[0]}),
    .map_rdata         (map_b_rdata),
    .age_rdata         (age_b_rdata),

    .errlog_valid      (errlog_valid),
    .errlog_data       (errlog_data),
    .errlog_pop        (errlog_pop),
    .idle_valid        (idle_valid),
    .idle_session      (idle_session),
    .idle_pop          (idle_pop),

    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable),
    .ev_map_repair     (ev_map_repair),
    .ev_duplicate      (ev_duplicate),
    .ev_log_overflow   (ev_log_overflow),

    .cfg_scan_interval (cfg_scan_interval),
    .scan_position     (scan_position)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = clearing || |stage_valid || map_a_en || map_b_en || age_a_en || age_b_en ||
                    stage11_mark;
    for (int b = 0; b < BANKS; b++)
      pipeline_busy |= stage3_bank_en[b] || bank_a_en[b] || bank_b_en[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) drained <= 1'b0;
    else        drained <= quiesce && engine_quiesce && engine_idle && !pipeline_busy;
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (pb_valid && pb_target == TARGET_BANK && pb_settled &&
        bank_collide != (stage3_bank_en[pb_bank] && stage3_bucket[pb_bank] == pb_addr[BUCKET_W-1:0]))
      $error("session_table: early bank compare differs from stage 3 at bucket %0h", pb_addr);
    for (int b = 0; b < BANKS; b++)
      if (bank_a_en[b] && bank_b_en[b] && bank_a_addr[b] == bank_b_addr)
        $error("session_table: bank %0d collision at bucket %0h", b, bank_b_addr);
    if (map_a_en && map_b_en && map_a_addr == map_b_addr)
      $error("session_table: reverse map collision at session %0h", map_b_addr);
    if (age_a_en && age_b_en && age_a_addr == age_b_addr)
      $error("session_table: age RAM collision at slot %0h", age_b_addr);
  end
`endif

  // Unused by the table: age port A data, policer time
  logic unused;
  assign unused = ^{age_a_rdata, tick_now};

endmodule
