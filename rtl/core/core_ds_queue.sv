// ============================================================================
// core_ds_queue.sv : per-port downstream descriptor queues with credit
// ============================================================================

module core_ds_queue
  import bng_pkg::*;
#(
  parameter int QUEUE_ADDR_W = 6,
  parameter int CREDITS      = 30,
  parameter int COUNT_W      = 6
) (
  input  logic                           clk,
  input  logic                           core_arst_n,
  input  logic                           quiesce,

  input  logic                           in_valid,
  input  ds_desc_t                       in_desc,
  output logic                           in_ready,

  output logic                           out_valid,
  output ds_desc_t                       out_desc,
  input  logic                           out_ready,

  input  logic [NUM_PORTS-1:0]           dec_valid,
  input  logic [NUM_PORTS-1:0]           dec_ready,
  input  logic [NUM_PORTS*COUNT_W-1:0]   dec_count,

  output logic [NUM_PORTS-1:0]           ev_dropped
);

  localparam int WORD_W      = SEQ_W + SESSION_W + 1 + 3 + LEN_W;
  localparam int RAM_ADDR_W  = PORT_W + QUEUE_ADDR_W;
  localparam int STAGE_DEPTH = 4;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic enabled;

  reset_sync core_reset_sync (
    .clk    (clk),
    .arst_n (core_arst_n),
    .rst_n  (rst_n)
  );

  // Take enable, a second chain released in the same cycle as rst_n. The
  // quiesce request has fallen before the release, so the crossing FIFO's
  // head is taken in the first cycle after it.
  reset_sync take_enable (
    .clk    (clk),
    .arst_n (core_arst_n),
    .rst_n  (enabled)
  );

  // Neither RAM port is used from two cycles after the quiesce request, so
  // the core reset finds the queue RAM idle. Descriptors then wait in the
  // crossing FIFO.
  logic quiesce_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) quiesce_seen <= 1'b0;
    else        quiesce_seen <= quiesce;
  end

  // ==========================================================================
  // Arrival register
  // ==========================================================================

  // The port comes from the address and a marker is a word with payload
  // length 0, which no frame has, so a queue word is 36 bits wide
  logic                 arrive_valid;
  logic [PORT_W-1:0]    arrive_port;
  logic [WORD_W-1:0]    arrive_word;
  logic [SEQ_W-1:0]     arrive_seq;
  logic                 arrive_marker;

  assign in_ready = enabled && !quiesce_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) arrive_valid <= 1'b0;
    else        arrive_valid <= in_valid && in_ready;
  end

  always_ff @(posedge clk) begin
    arrive_port <= in_desc.port;
    arrive_word <= {in_desc.seq, in_desc.session, in_desc.ipv6, in_desc.priority_code,
                    in_desc.marker ? LEN_W'(0) : in_desc.payload_length};
  end

  assign arrive_seq    = arrive_word[WORD_W-1 -: SEQ_W];
  assign arrive_marker = arrive_word[LEN_W-1:0] == '0;

  // ==========================================================================
  // Per-port state
  // ==========================================================================

  logic [QUEUE_ADDR_W:0]   count      [NUM_PORTS];
  logic [QUEUE_ADDR_W-1:0] head       [NUM_PORTS];
  logic [QUEUE_ADDR_W-1:0] tail       [NUM_PORTS];
  logic [COUNT_W-1:0]      in_flight  [NUM_PORTS];
  logic [NUM_PORTS-1:0]    ready_flag;
  logic [NUM_PORTS-1:0]    served_last;
  logic [NUM_PORTS-1:0]    write_port;
  logic [NUM_PORTS-1:0]    release_port;
  logic [NUM_PORTS-1:0]    issue_port;
  logic [NUM_PORTS-1:0]    handshake;
  logic [NUM_PORTS-1:0]    handshake_last;
  logic [COUNT_W-1:0]      fifo_count [NUM_PORTS];
  logic                    arrive_full;
  logic                    write;
  logic [NUM_PORTS-1:0]    drop_port;

  assign handshake   = dec_valid & dec_ready;
  assign arrive_full = count[arrive_port][QUEUE_ADDR_W];
  assign write       = arrive_valid && !arrive_full;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_port[p] = write && arrive_port == PORT_W'(p);
      drop_port[p]  = arrive_valid && arrive_full && arrive_port == PORT_W'(p);
    end
  end

  // The flags are registered from this cycle's counts, so they lag one
  // cycle. A served port is therefore masked for the cycle after. The lag
  // is safe in every other case, because writes and returned decisions only
  // add entries or credit.
  //
  // The decision FIFO counts come from the ports and are registered here
  // first. A handshake lowers in_flight one cycle late, in the cycle in
  // which the registered count shows that decision, so the sum of the two
  // never drops below the true one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        count[p]      <= '0;
        head[p]       <= '0;
        tail[p]       <= '0;
        in_flight[p]  <= '0;
        fifo_count[p] <= '0;
      end
      handshake_last <= '0;
      ready_flag     <= '0;
      served_last    <= '0;
      ev_dropped     <= '0;
    end else begin
      handshake_last <= handshake;
      for (int p = 0; p < NUM_PORTS; p++) begin
        fifo_count[p] <= dec_count[p*COUNT_W +: COUNT_W];
        count[p]      <= count[p] + (QUEUE_ADDR_W+1)'(write_port[p] || release_port[p])
                                      - (QUEUE_ADDR_W+1)'(issue_port[p]);
        in_flight[p]  <= in_flight[p] + COUNT_W'(issue_port[p]) - COUNT_W'(handshake_last[p]);
        if (write_port[p] || release_port[p]) tail[p] <= tail[p] + 1'b1;
        if (issue_port[p]) head[p] <= head[p] + 1'b1;
        ready_flag[p] <= count[p] != '0 &&
                         (COUNT_W+1)'(in_flight[p]) + (COUNT_W+1)'(fifo_count[p])
                         < (COUNT_W+1)'(CREDITS);
        ev_dropped[p] <= drop_port[p] && !arrive_marker;
      end
      served_last <= issue_port;
    end
  end

  // ==========================================================================
  // Release markers
  // ==========================================================================

  // A port whose newest descriptor was dropped gets a marker with that
  // descriptor's number once fewer than half of its queue is used. The
  // marker removes the frames left without a descriptor even when no later
  // frame of the port comes, so their bytes leave the TX buffer and XOFF
  // can fall. A later descriptor of the port removes them as well and
  // cancels the marker. The wait for half keeps the entries freed during a
  // flood for the device's frames, and it leaves at most one such marker
  // in a queue. Markers use the RAM write port only in cycles without an
  // arrival.
  logic [NUM_PORTS-1:0] release_due;
  logic [SEQ_W-1:0]     release_seq [NUM_PORTS];
  logic [NUM_PORTS-1:0] release_ready;
  logic                 release_write;
  logic [PORT_W-1:0]    release_pick;

  always_comb begin
    release_pick = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      release_ready[p] = release_due[p] && count[p] < (QUEUE_ADDR_W+1)'(1 << (QUEUE_ADDR_W - 1));
    for (int p = NUM_PORTS - 1; p >= 0; p--) if (release_ready[p]) release_pick = PORT_W'(p);
    release_write = |release_ready && !arrive_valid && enabled && !quiesce_seen;
    for (int p = 0; p < NUM_PORTS; p++) release_port[p] = release_write && release_pick == PORT_W'(p);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_due <= '0;
      for (int p = 0; p < NUM_PORTS; p++) release_seq[p] <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (write_port[p] || release_port[p]) begin
          release_due[p] <= 1'b0;
        end else if (drop_port[p]) begin
          release_due[p] <= 1'b1;
          release_seq[p] <= arrive_seq;
        end
      end
    end
  end

  // ==========================================================================
  // Issue, round robin among ports with credit
  // ==========================================================================

  logic [2:0]           staged;
  logic                 stage_room;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] rr_mask;
  logic [NUM_PORTS-1:0] masked;
  logic [NUM_PORTS-1:0] candidates;
  logic [NUM_PORTS-1:0] pick;
  logic [PORT_W-1:0]    pick_port;
  logic                 issue;
  logic [RAM_ADDR_W-1:0] read_address;
  logic                 pop;

  assign stage_room = staged < 3'(STAGE_DEPTH);
  assign eligible   = ready_flag & ~served_last;
  assign masked     = eligible & rr_mask;
  assign candidates = |masked ? masked : eligible;
  assign issue      = stage_room && |eligible && !quiesce_seen;

  always_comb begin
    pick_port    = '0;
    read_address = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick[p] = candidates[p] && (candidates & ((NUM_PORTS'(1) << p) - 1'b1)) == '0;
      if (pick[p]) begin
        pick_port    = pick_port | PORT_W'(p);
        read_address = read_address | {PORT_W'(p), head[p]};
      end
    end
    issue_port = issue ? pick : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_mask <= '0;
      staged  <= '0;
    end else begin
      if (issue)
        for (int p = 0; p < NUM_PORTS; p++) rr_mask[p] <= (pick & ((NUM_PORTS'(1) << p) - 1'b1)) != '0;
      staged <= staged + 3'(issue) - 3'(pop);
    end
  end

  // ==========================================================================
  // Queue RAM, one DP16KD in 512 x 36
  // ==========================================================================

  // The block is placed by hand with its output register, because the
  // inferred one brings a read-during-write bypass into the issue path. A
  // word is written one cycle after it is counted and read at least two
  // cycles after that, so no address is read and written in one cycle.
  // The port registers have no reset, as for every RAM.
  logic                  ram_write;
  logic [RAM_ADDR_W-1:0] ram_write_address;
  logic [WORD_W-1:0]     ram_write_data;
  logic [WORD_W-1:0]     read_word;
  logic                  read_valid;
  logic [PORT_W-1:0]     read_port;
  logic [RAM_ADDR_W-1:0] read_address_q;

  always_ff @(posedge clk) begin
    ram_write <= write || release_write;
    if (release_write) begin
      ram_write_address <= {release_pick, tail[release_pick]};
      ram_write_data    <= {release_seq[release_pick], (WORD_W-SEQ_W)'(0)};
    end else begin
      ram_write_address <= {arrive_port, tail[arrive_port]};
      ram_write_data    <= arrive_word;
    end
    read_valid        <= issue;
    read_port         <= pick_port;
    read_address_q    <= read_address;
  end

  sdp_ram #(
    .ADDR_W     (RAM_ADDR_W),
    .DATA_W     (WORD_W),
    .OUTPUT_REG (1'b1)
  ) queue_ram (
    .wr_clk  (clk),
    .wr_en   (ram_write),
    .wr_addr (ram_write_address),
    .wr_data (ram_write_data),
    .rd_clk  (clk),
    .rd_en   (read_valid),
    .rd_addr (read_address_q),
    .rd_data (read_word)
  );

  // ==========================================================================
  // Staging FIFO to the core engine
  // ==========================================================================

  // The read address is registered after the pick, and a word leaves the
  // RAM's output register two cycles after its read. The FIFO keeps the
  // next descriptor valid in the cycle after the core takes one. Every
  // staged descriptor already holds credit, so the core never waits on it.
  logic              latch_valid;
  logic [PORT_W-1:0] latch_port;
  logic              stage_valid;
  logic [PORT_W-1:0] stage_port;
  logic              stage_marker;
  logic [PORT_W-1:0] out_port;
  logic              out_marker;
  logic [WORD_W-1:0] out_word;
  logic              out_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      latch_valid <= read_valid;
      stage_valid <= latch_valid;
    end
  end

  always_ff @(posedge clk) begin
    latch_port <= read_port;
    stage_port <= latch_port;
  end

  assign stage_marker = read_word[LEN_W-1:0] == '0;

  // Full is never reached, because an issue needs a reserved place
  /* verilator lint_off UNUSEDSIGNAL */
  logic stage_full;
  /* verilator lint_on UNUSEDSIGNAL */

  core_fifo #(
    .WIDTH  (PORT_W + 1 + WORD_W),
    .ADDR_W (2)
  ) stage_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage_valid),
    .push_data ({stage_port, stage_marker, read_word}),
    .full      (stage_full),
    .pop       (pop),
    .pop_data  ({out_port, out_marker, out_word}),
    .empty     (out_empty)
  );

  assign out_valid = !out_empty;
  assign pop       = out_valid && out_ready;

  always_comb begin
    out_desc                = '0;
    out_desc.port           = out_port;
    out_desc.seq            = out_word[WORD_W-1 -: SEQ_W];
    out_desc.session        = out_word[LEN_W + 4 +: SESSION_W];
    out_desc.ipv6           = out_word[LEN_W + 3];
    out_desc.priority_code  = out_word[LEN_W +: 3];
    out_desc.payload_length = out_word[LEN_W-1:0];
    out_desc.marker         = out_marker;
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (enabled) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (dec_valid[p] && !dec_ready[p])
          $error("core_ds_queue: decision for port %0d offered without room", p);
        if (handshake[p] && in_flight[p] == COUNT_W'(handshake_last[p]))
          $error("core_ds_queue: decision for port %0d with no descriptor in flight", p);
      end
      if (in_valid && in_ready && in_desc.marker != (in_desc.payload_length == '0))
        $error("core_ds_queue: marker bit and payload length 0 disagree");
      if (stage_valid && stage_full)
        $error("core_ds_queue: staging FIFO overflow");
    end
  end
`endif

endmodule
