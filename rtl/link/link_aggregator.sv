// ============================================================================
// link_aggregator.sv : upstream port arbitration, pairing and punt copy
// ============================================================================

module link_aggregator
  import bng_pkg::*;
  import link_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   quiesce,

  input  logic                   decision_empty,
  input  up_decision_t           decision,
  output logic                   decision_pop,

  input  logic [NUM_PORTS-1:0]   rxb_valid,
  input  logic [64*NUM_PORTS-1:0] rxb_data,
  input  logic [NUM_PORTS-1:0]   rxb_sof,
  input  logic [NUM_PORTS-1:0]   rxb_eof,
  output logic [NUM_PORTS-1:0]   rxb_ready,

  input  logic [NUM_PORTS-1:0]   remote_xoff,
  input  logic [LEN_W-1:0]       snap_length,
  input  logic                   snap_update,

  output logic                   frame_valid,
  output logic [63:0]            frame_data,
  output logic                   frame_sof,
  output logic [2:0]             frame_bytes,
  output logic [7:0]             frame_words,
  input  logic                   frame_ready,

  output logic                   punt_valid,
  output logic [63:0]            punt_data,
  output logic                   punt_sof,
  output logic                   punt_eof,
  output logic [2:0]             punt_bytes,
  input  logic [9:0]             punt_free,

  output logic [NUM_PORTS-1:0]   ev_unpaired,
  output logic                   ev_punt_dropped,
  output logic [NUM_PORTS-1:0]   ev_punt_full,
  output logic                   idle
);

  localparam int QUEUE_W = 6;

  // ==========================================================================
  // Decision demultiplexer
  // ==========================================================================

  logic                 demux_valid;
  logic [PORT_W-1:0]    demux_port;
  logic [QUEUE_W-1:0]   write_index [NUM_PORTS];
  queued_decision_t     demux_entry;
  logic                 demux_accept;
  logic [NUM_PORTS-1:0] queue_near_full;

  // The crossing's empty flag is registered, which is safe because a pop
  // fills the demux register and the next pop waits for it to drain.
  // The room check is registered too, so an entry waits one cycle after
  // its pop. The near-full level leaves room for the cycles it lags by.
  logic decision_waiting;
  logic demux_room;

  assign demux_accept = demux_valid && demux_room && !quiesce;
  assign decision_pop = decision_waiting && !demux_valid && !quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demux_valid      <= 1'b0;
      decision_waiting <= 1'b0;
      demux_room       <= 1'b0;
    end else begin
      decision_waiting <= !decision_empty;
      demux_room       <= !queue_near_full[demux_port] && demux_valid && !demux_accept;
      if (decision_pop)      demux_valid <= 1'b1;
      else if (demux_accept) demux_valid <= 1'b0;
    end
  end

  // The queue slot is taken when the decision is popped. Only the accept of
  // this same entry moves that port's write index.
  logic [8:0] demux_address;

  // Decision tickets
  logic [TICKET_W-1:0] ticket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            ticket <= '0;
    else if (decision_pop) ticket <= ticket + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (decision_pop) begin
      demux_entry.ticket       <= ticket;
      demux_address            <= {decision.port, write_index[decision.port]};
      demux_port               <= decision.port;
      demux_entry.seq          <= decision.seq;
      demux_entry.action       <= decision.action;
      demux_entry.reason       <= decision.reason;
      demux_entry.frame_class  <= decision.frame_class;
      demux_entry.session      <= decision.session;
      demux_entry.vrf          <= decision.vrf;
      demux_entry.length       <= decision.length;
    end
  end

  // ==========================================================================
  // Per-port decision queues
  // ==========================================================================

  logic [QUEUE_W-1:0]   read_index  [NUM_PORTS];
  logic [QUEUE_W:0]     queue_count [NUM_PORTS];

  logic                 refill_issue;
  logic [PORT_W-1:0]    refill_port;
  logic [8:0]           refill_address;
  logic                 refill_address_valid;
  logic [PORT_W-1:0]    refill_address_port;
  logic                 refill_read;
  logic [PORT_W-1:0]    refill_read_port;
  logic                 refill_hold;
  logic [PORT_W-1:0]    refill_hold_port;
  queued_decision_t     refill_held;
  logic                 refill_return;
  logic [PORT_W-1:0]    refill_return_port;
  queued_decision_t     refill_data;
  logic [NUM_PORTS-1:0] refill_busy;
  logic [NUM_PORTS-1:0] refill_need;
  logic                 refill_pick_valid;
  logic [PORT_W-1:0]    refill_pick;

  logic [71:0] queue_read;

  // The RAM's write port is registered once more, off the reset, so that
  // its enable never changes at the asynchronous edge of a domain reset. A
  // slot is read no earlier than five cycles after its write.
  logic        queue_write;
  logic [8:0]  queue_address;
  logic [71:0] queue_data;

  always_ff @(posedge clk) begin
    queue_write   <= demux_accept;
    queue_address <= demux_address;
    queue_data    <= 72'(demux_entry);
  end

  link_queue_ram queue_ram (
    .clk     (clk),
    .wr_en   (queue_write),
    .wr_addr (queue_address),
    .wr_data (queue_data),
    .rd_addr (refill_address),
    .rd_data (queue_read)
  );

  assign refill_data = queue_read[$bits(queued_decision_t)-1:0];

  logic unused_queue_bits;
  assign unused_queue_bits = ^queue_read[71:$bits(queued_decision_t)];

  // Head decisions
  logic [NUM_PORTS-1:0] head_valid;
  queued_decision_t [NUM_PORTS-1:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_need <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        refill_need[p] <= !head_valid[p] && (queue_count[p] != '0) && !refill_busy[p] && !quiesce;
    end
  end

  // Picks are made every other cycle, so the registered need has seen the
  // busy flag of the previous pick and needs no masking.
  logic refill_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) refill_phase <= 1'b0;
    else        refill_phase <= !refill_phase;
  end

  always_comb begin
    refill_pick_valid = 1'b0;
    refill_pick       = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (refill_need[p] && refill_phase) begin
        refill_pick_valid = 1'b1;
        refill_pick       = PORT_W'(p);
      end
    end
  end

  // The pick is registered, the read index and the counts follow one
  // cycle later, and the RAM address is registered from them. The RAM returns data two cycles after
  // the address, through its output register. The near-full level leaves room for the
  // writes still on their way into the count.
  logic              wrote;
  logic [PORT_W-1:0] wrote_port;
  logic [NUM_PORTS-1:0] count_up;
  logic [NUM_PORTS-1:0] count_down;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        write_index[p]     <= '0;
        read_index[p]      <= '0;
        queue_count[p]     <= '0;
        queue_near_full[p] <= 1'b0;
      end
      wrote         <= 1'b0;
      count_up      <= '0;
      count_down    <= '0;
      refill_issue  <= 1'b0;
      refill_address_valid <= 1'b0;
      refill_read   <= 1'b0;
      refill_hold   <= 1'b0;
      refill_return <= 1'b0;
    end else begin
      wrote <= demux_accept;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (demux_accept && demux_port == PORT_W'(p)) write_index[p] <= write_index[p] + 1'b1;
        if (refill_issue && refill_port == PORT_W'(p)) read_index[p] <= read_index[p] + 1'b1;
        count_up[p]        <= wrote && wrote_port == PORT_W'(p);
        count_down[p]      <= refill_issue && refill_port == PORT_W'(p);
        queue_count[p]     <= queue_count[p] + (QUEUE_W+1)'(count_up[p]) - (QUEUE_W+1)'(count_down[p]);
        queue_near_full[p] <= queue_count[p] >= (QUEUE_W+1)'(56);
      end
      refill_issue  <= refill_pick_valid;
      refill_address_valid <= refill_issue;
      refill_read   <= refill_address_valid;
      refill_hold   <= refill_read;
      refill_return <= refill_hold;
    end
  end

  always_ff @(posedge clk) begin
    wrote_port         <= demux_port;
    refill_port        <= refill_pick;
    refill_address     <= {refill_port, read_index[refill_port]};
    refill_address_port <= refill_port;
    refill_read_port   <= refill_address_port;
    refill_hold_port   <= refill_read_port;
    refill_return_port <= refill_hold_port;
    refill_held        <= refill_data;
  end

  // ==========================================================================
  // Buffer heads
  // ==========================================================================

  // The eight RX buffers sit beside their ports at the die edges. Their
  // heads are registered here and the pop leaves through two registers, so
  // every path to or from a buffer is one register to another. A pop issued
  // in cycle t reaches the buffer in cycle t+2, and the word it takes is
  // seen here in cycle t+3.
  logic [NUM_PORTS-1:0] view_valid;
  logic [NUM_PORTS-1:0] view_sof;
  logic [NUM_PORTS-1:0] view_eof;
  logic [63:0]          view_data [NUM_PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) view_valid <= '0;
    else        view_valid <= rxb_valid;
  end

  always_ff @(posedge clk) begin
    view_sof <= rxb_sof;
    view_eof <= rxb_eof;
    for (int p = 0; p < NUM_PORTS; p++) view_data[p] <= rxb_data[64*p +: 64];
  end

  // ==========================================================================
  // Pairing and eligibility
  // ==========================================================================

  // A port's class takes two register stages from its head frame and head
  // decision, and the punt counts three. A port is only eligible when
  // neither has changed in the last four cycles.

  logic [NUM_PORTS-1:0] class_pair;
  logic [NUM_PORTS-1:0] class_skip;
  logic [NUM_PORTS-1:0] class_pop;
  logic [NUM_PORTS-1:0] class_forward;
  logic [7:0]           forward_words  [NUM_PORTS];
  logic [NUM_PORTS-1:0] forward_single;
  logic [LEN_W-1:0]     forward_length [NUM_PORTS];
  logic [LEN_W-1:0]     captured       [NUM_PORTS];
  logic [7:0]           captured_words [NUM_PORTS];
  logic [9:0]           punt_limit;
  logic [7:0]           chosen_words  [NUM_PORTS];
  logic [NUM_PORTS-1:0] chosen_single;
  logic [NUM_PORTS-1:0] chosen_double;
  logic [3:0]           recent         [NUM_PORTS];
  logic [NUM_PORTS-1:0] changed;
  logic [NUM_PORTS-1:0] settled;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] eligible_q;
  logic [NUM_PORTS-1:0] pop_stale;
  logic [NUM_PORTS-1:0] popped;
  logic [NUM_PORTS-1:0] active;
  logic [NUM_PORTS-1:0] fetched_end;

  logic [NUM_PORTS-1:0] present;
  logic [NUM_PORTS-1:0] marker;
  logic [SEQ_W-1:0]     difference [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      present[p]    = view_valid[p] && view_sof[p] && head_valid[p];
      marker[p]     = head[p].frame_class == CLASS_MARKER;
      difference[p] = head[p].seq - view_data[p][SEQ_W-1:0];
    end
  end

  // The sequence difference is registered before the classes are formed
  logic [NUM_PORTS-1:0] present_q;
  logic [NUM_PORTS-1:0] marker_q;
  logic [SEQ_W-1:0]     difference_q [NUM_PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) difference_q[p] <= difference[p];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q  <= '0;
      marker_q   <= '0;
      class_pair <= '0;
      class_skip <= '0;
      class_pop  <= '0;
      eligible_q <= '0;
      for (int p = 0; p < NUM_PORTS; p++) recent[p] <= '1;
    end else begin
      present_q <= present;
      marker_q  <= marker;
      for (int p = 0; p < NUM_PORTS; p++) begin
        class_pair[p] <= present_q[p] && !marker_q[p] && (difference_q[p] == '0);
        class_skip[p] <= present_q[p] && !difference_q[p][SEQ_W-1] && (marker_q[p] || difference_q[p] != '0);
        class_pop[p]  <= present_q[p] && difference_q[p][SEQ_W-1];
        recent[p]     <= {recent[p][2:0], changed[p]};
      end
      eligible_q <= eligible;
    end
  end

  always_ff @(posedge clk) begin
    punt_limit <= (punt_free > 10'd4) ? punt_free - 10'd4 : 10'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      class_forward[p]  <= head[p].action == ACTION_FORWARD;
      forward_length[p] <= view_data[p][8 +: LEN_W];
      forward_words[p]  <= word_count_of(view_data[p][8 +: LEN_W]);
      // One word only for length zero. The count would also wrap to one
      // from 2,041 bytes, a length that no buffer header carries.
      forward_single[p] <= view_data[p][8 +: LEN_W] == '0;
      captured[p]       <= (head[p].action == ACTION_PUNT_SNAP && head[p].length > snap_length)
                           ? snap_length : head[p].length;
      captured_words[p] <= word_count_of(captured[p]);
      chosen_words[p]   <= class_forward[p] ? forward_words[p] : captured_words[p];
      chosen_single[p]  <= class_forward[p] ? (forward_words[p] == 8'd1) : (captured_words[p] == 8'd1);
      chosen_double[p]  <= class_forward[p] ? (forward_words[p] == 8'd2) : (captured_words[p] == 8'd2);
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      settled[p]   = (recent[p] == '0) && !active[p];
      // A port whose XOFF bit is set is not served at all, so its punts,
      // drops and unpaired frames wait at the buffer head like its forwards
      eligible[p]  = settled[p] && !quiesce && !remote_xoff[p] && (class_skip[p] || class_pair[p]);
      pop_stale[p] = settled[p] && class_pop[p] && head_valid[p] && !popped[p];
    end
  end

  // Oldest head first
  // The core decides frames in the order in which they end, to within a few
  // cycles, so serving the oldest head decision sends them in that order
  // whatever their ports and lengths. Round robin alone, one frame a turn,
  // made a port with several short frames queued wait a whole round for each.
  //
  // older[p][q] is set when port p's head decision was numbered before port
  // q's. Each pair is compared once and its mirror takes the complement, so
  // at most one port wins. The win is two cycles behind eligible_q and is
  // used only while the port is still eligible.
  function automatic logic issued_before(input logic [TICKET_W-1:0] first, input logic [TICKET_W-1:0] second);
    logic [TICKET_W-1:0] gap;
    gap    = first - second;
    issued_before = gap[TICKET_W-1];
  endfunction

  logic [NUM_PORTS-1:0] older [NUM_PORTS];
  logic [NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0] oldest;
  logic [NUM_PORTS-1:0] oldest_held;
  logic [PORT_W-1:0]    oldest_encoded;
  logic [PORT_W-1:0]    oldest_port;
  logic                 oldest_found;

  // A new head is compared with the other heads as it loads. The order of
  // two tickets never changes, so only that port's row and column are written.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) older[p][p] <= 1'b1;
    if (refill_return)
      for (int q = 0; q < NUM_PORTS; q++)
        if (PORT_W'(q) != refill_return_port) begin
          older[refill_return_port][q] <= issued_before(refill_held.ticket, head[q].ticket);
          older[q][refill_return_port] <= !issued_before(refill_held.ticket, head[q].ticket);
        end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) winner[p] = eligible_q[p] && ((older[p] | ~eligible_q) == '1);
  end

  // The winner is encoded a stage later, off the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest      <= '0;
      oldest_held <= '0;
    end else begin
      oldest      <= winner;
      oldest_held <= oldest;
    end
  end

  always_comb begin
    oldest_encoded = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (oldest[p]) oldest_encoded = oldest_encoded | PORT_W'(p);
  end

  always_ff @(posedge clk) begin
    oldest_port <= oldest_encoded;
  end

  assign oldest_found = (oldest_held & eligible_q) != '0;

  // Round robin, lowest port above the last one served first, where no
  // eligible port is the oldest. That is the case for two cycles after the
  // oldest port is taken, and when a long XOFF hold has left tickets more
  // than half a range apart.
  logic              pick_found;
  logic [PORT_W-1:0] pick_port;
  logic              pick_valid_q;
  logic [PORT_W-1:0] pick_port_q;
  logic [NUM_PORTS-1:0] pick_onehot;
  logic              pick_skip;
  logic [PORT_W-1:0] last_served;

  // Ports above the last one served, kept as a mask
  logic [NUM_PORTS-1:0] above_last;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) above_last[p] <= PORT_W'(p) > last_served;
  end

  always_comb begin
    pick_found = 1'b0;
    pick_port  = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (eligible_q[p]) begin
        pick_found = 1'b1;
        pick_port  = PORT_W'(p);
      end
    end
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (eligible_q[p] && above_last[p]) pick_port = PORT_W'(p);
    end
    if (oldest_found) pick_port = oldest_port;
  end

  // A second register stage decodes the pick for the fetcher
  logic              pick_ready;
  logic [PORT_W-1:0] pick_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_ready   <= 1'b0;
    end else begin
      pick_valid_q <= pick_found;
      pick_ready   <= pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pick_port_q <= pick_port;
    pick_taken  <= pick_port_q;
    pick_onehot <= NUM_PORTS'(1) << pick_port_q;
    pick_skip   <= class_skip[pick_port_q];
  end

  // ==========================================================================
  // Fetcher
  // ==========================================================================

  // A frame is accepted when the fetcher is free and the reader has taken
  // the operands of the previous one. The fetcher then pops every word of
  // the buffer frame, header included, into the stream queue while the
  // reader may still be sending the previous frame.
  localparam int STREAM_DEPTH = 8;
  localparam int STREAM_W     = $clog2(STREAM_DEPTH);

  logic                 accept;
  logic                 accepted;
  logic [2:0]           accept_history;
  logic                 pending;
  logic                 take;
  logic                 fetch_open;
  logic                 fetch_busy;
  logic                 fetch_last;
  logic [7:0]           fetch_left;
  logic [NUM_PORTS-1:0] fetch_lane;
  logic                 issue;
  logic [NUM_PORTS-1:0] pop_request;
  logic [NUM_PORTS-1:0] pop_out;
  logic [NUM_PORTS-1:0] pop_arrive;
  logic [STREAM_W:0]    space;
  logic [STREAM_W:0]    space_next;
  logic                 space_ok;
  logic                 fire;

  // A pick is three cycles old when it is taken. While a port is eligible
  // nothing but the aggregator itself changes its head frame or head
  // decision, and its own changes mask the port until its eligibility has
  // been recomputed from fresh state. A buffer frame takes at least nine
  // words, so the fetcher is busy past the three cycles, but a pick of the
  // port accepted last still waits out those cycles.
  logic pick_same;

  always_ff @(posedge clk) begin
    pick_same <= pick_port_q == (accept ? pick_taken : last_served);
  end

  // A new snap length reaches the captured lengths and word counts over
  // three register stages, so no frame is accepted while they disagree. A
  // frame accepted before keeps the old length to its end.
  logic [2:0] snap_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) snap_history <= '0;
    else        snap_history <= {snap_history[1:0], snap_update};
  end

  assign accept     = fetch_open && pick_ready && !quiesce && (snap_history == '0)
                      && !((accept_history != '0) && pick_same);
  assign issue      = fetch_busy && space_ok;
  assign space_next = space - (STREAM_W+1)'(issue) + (STREAM_W+1)'(fire);
  assign rxb_ready  = pop_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted       <= 1'b0;
      accept_history <= '0;
      pending        <= 1'b0;
      fetch_open     <= 1'b0;
      fetch_busy     <= 1'b0;
      fetch_last     <= 1'b0;
      fetch_left     <= '0;
      fetch_lane     <= '0;
      pop_request    <= '0;
      pop_out        <= '0;
      pop_arrive     <= '0;
      space          <= (STREAM_W+1)'(STREAM_DEPTH);
      space_ok       <= 1'b1;
      fetched_end    <= '0;
      active         <= '0;
      last_served    <= '0;
      ev_unpaired    <= '0;
    end else begin
      accepted       <= accept;
      accept_history <= {accept_history[1:0], accept};
      ev_unpaired    <= (accept && pick_skip) ? pick_onehot : '0;

      if (accept)    pending <= 1'b1;
      else if (take) pending <= 1'b0;

      fetch_open <= !accept && !(pending && !take) && !(fetch_busy && !(issue && fetch_last));

      if (accept) begin
        fetch_busy  <= 1'b1;
        fetch_left  <= forward_words[pick_taken];
        fetch_last  <= forward_single[pick_taken];
        fetch_lane  <= pick_onehot;
        last_served <= pick_taken;
      end else if (issue) begin
        fetch_left <= fetch_left - 1'b1;
        fetch_last <= fetch_left == 8'd2;
        if (fetch_last) fetch_busy <= 1'b0;
      end

      pop_request <= fetch_lane & {NUM_PORTS{issue}};
      pop_out     <= pop_request;
      pop_arrive  <= pop_out;
      space       <= space_next;
      space_ok    <= space_next != '0;

      // A port stays masked from its accept until the word with its buffer
      // end mark has arrived, and the history then covers the fresh head.
      fetched_end <= pop_arrive & view_valid & view_eof;
      active      <= (active & ~fetched_end) | (accept ? pick_onehot : '0);
    end
  end

  // ==========================================================================
  // Stream queue
  // ==========================================================================

  // Room is claimed when a pop is issued, so a word never finds the queue
  // full. Eight places cover the five cycles from a pop to the read that
  // frees its place.
  logic              arrive_valid;
  logic [64:0]       arrive_word;
  logic [64:0]       stream_entry [STREAM_DEPTH];
  logic [STREAM_W-1:0] stream_write;
  logic [STREAM_W-1:0] stream_read;
  logic [STREAM_W:0] stream_count;
  logic [STREAM_W:0] stream_count_next;
  logic              stream_valid;
  logic [63:0]       stream_data;
  logic              stream_eof;

  // A committed buffer frame is read out of the RAM without a gap, so a pop
  // issued for a word of the frame always finds it, and a word is counted
  // in from the pop alone. The check below reports a pop that finds none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) arrive_valid <= 1'b0;
    else        arrive_valid <= pop_out != '0;
  end

  always_comb begin
    arrive_word = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      arrive_word = arrive_word | ({view_eof[p], view_data[p]} & {65{pop_arrive[p]}});
  end

  assign stream_count_next = stream_count + (STREAM_W+1)'(arrive_valid) - (STREAM_W+1)'(fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_write <= '0;
      stream_read  <= '0;
      stream_count <= '0;
      stream_valid <= 1'b0;
    end else begin
      if (arrive_valid) stream_write <= stream_write + 1'b1;
      if (fire)         stream_read  <= stream_read + 1'b1;
      stream_count <= stream_count_next;
      stream_valid <= stream_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) stream_entry[stream_write] <= arrive_word;
  end

  assign stream_data = stream_entry[stream_read][63:0];
  assign stream_eof  = stream_entry[stream_read][64];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if ((pop_arrive & ~view_valid) != '0)
      $error("link_aggregator: a pop found no word at the buffer head");
  end
`endif

  // ==========================================================================
  // Frame reader
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_PREPARE,
    READ_STREAM,
    READ_PAD
  } read_state_t;

  typedef enum logic [1:0] {
    OPERATION_SKIP,
    OPERATION_FORWARD,
    OPERATION_PUNT
  } operation_t;

  read_state_t      read_state;
  operation_t       operation;
  logic             current_skip;
  queued_decision_t current;
  logic [LEN_W-1:0] current_captured;
  logic [7:0]       current_captured_words;
  logic [7:0]       current_words;
  logic             current_single;
  logic             current_double;
  operation_t       operation_next;
  logic             remaining_two;
  logic             pad_if_eof;
  logic             current_room;
  logic             current_forward;
  logic [LEN_W-1:0] current_length;
  logic [PORT_W-1:0] current_port;
  logic [63:0]      header_word;
  logic [7:0]       output_words;
  logic [2:0]       last_bytes;
  logic [7:0]       remaining;
  logic             first_word;
  logic             final_word;
  logic             emitting;

  logic             fire_eof;
  logic             sink_ready;
  logic             advance;
  logic             emit;

  logic [LEN_W-1:0] head_length;
  logic             punt_fits;
  up_header_t       upstream_header;
  punt_header_t     punt_header;

  // go_stream and go_pad are registered: the reader may move a word this
  // cycle.
  logic go_stream;
  logic go_next;
  logic go_pad;
  logic forward_next;

  assign take         = (read_state == READ_IDLE) && pending;
  assign forward_next = !current_skip && current.action != ACTION_DROP && current_forward;
  assign fire         = go_stream && stream_valid;
  assign fire_eof     = fire && stream_eof;
  assign advance      = fire || go_pad;
  assign emit         = (operation != OPERATION_SKIP) && emitting;
  assign sink_ready   = (operation != OPERATION_FORWARD) || frame_ready;

  always_comb begin
    if (current_skip || current.action == ACTION_DROP) operation_next = OPERATION_SKIP;
    else if (current_forward)                          operation_next = OPERATION_FORWARD;
    else if (punt_fits)                                operation_next = OPERATION_PUNT;
    else                                               operation_next = OPERATION_SKIP;
  end

  always_comb begin
    case (read_state)
      READ_PREPARE: go_next = !forward_next || frame_ready;
      READ_STREAM:  go_next = sink_ready && !fire_eof;
      default:      go_next = 1'b0;
    endcase
  end

  // The decision's length only feeds the captured length, and the original
  // length comes from the buffer header
  logic unused_decision_length;
  assign unused_decision_length = ^current.length;

  // The ticket only orders the heads
  logic unused_ticket;
  assign unused_ticket = ^current.ticket;

  // Headers built in the prepare cycle
  assign head_length = current_length;
  assign punt_fits   = current_room;

  always_comb begin
    upstream_header             = '0;
    upstream_header.hdr_type    = HDR_UPSTREAM;
    upstream_header.frame_class = current.frame_class;
    upstream_header.port        = current_port;
    upstream_header.session     = current.session;
    upstream_header.vrf         = current.vrf;
    upstream_header.length      = head_length;
    upstream_header.seq         = current.seq;

    punt_header                 = '0;
    punt_header.reason          = current.reason;
    punt_header.port            = current_port;
    punt_header.seq             = current.seq;
    punt_header.captured_length = current_captured;
    punt_header.original_length = current_length;
  end

  // Change events reach the history one cycle late, from registers. The
  // active mask covers that cycle.
  always_comb begin
    changed = popped | fetched_end;
    if (refill_return) changed[refill_return_port] = 1'b1;
    if (accepted)      changed[current_port] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state      <= READ_IDLE;
      operation       <= OPERATION_SKIP;
      go_stream       <= 1'b0;
      go_pad          <= 1'b0;
      popped          <= '0;
      head_valid      <= '0;
      refill_busy     <= '0;
      remaining       <= '0;
      remaining_two   <= 1'b0;
      pad_if_eof      <= 1'b0;
      first_word      <= 1'b0;
      final_word      <= 1'b0;
      emitting        <= 1'b0;
      frame_valid     <= 1'b0;
      ev_punt_dropped <= 1'b0;
    end else begin
      ev_punt_dropped <= 1'b0;
      frame_valid     <= advance && emit && (operation == OPERATION_FORWARD);
      popped          <= pop_stale;
      go_stream       <= go_next;

      // Head decision refill and stale pops
      if (refill_pick_valid) refill_busy[refill_pick] <= 1'b1;
      if (refill_return) refill_busy[refill_return_port] <= 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (refill_return && refill_return_port == PORT_W'(p))
          head_valid[p] <= 1'b1;
        else if (popped[p] || (accept && !pick_skip && pick_onehot[p]))
          head_valid[p] <= 1'b0;
      end

      // Word count of the frame out, header included. pad_if_eof is emit
      // and not final_word, kept ahead so the end of a buffer frame only
      // has to look at one register.
      if (advance) begin
        remaining     <= remaining - 1'b1;
        remaining_two <= (remaining == 8'd3);
        first_word    <= 1'b0;
        final_word    <= remaining_two;
        emitting      <= emitting && !final_word;
        pad_if_eof    <= pad_if_eof && !remaining_two;
      end

      case (read_state)
        READ_IDLE: begin
          go_pad <= 1'b0;
          if (take) read_state <= READ_PREPARE;
        end

        READ_PREPARE: begin
          read_state <= READ_STREAM;
          first_word <= 1'b1;
          emitting   <= 1'b1;
          remaining     <= current_words;
          remaining_two <= current_double;
          final_word    <= current_single;
          operation     <= operation_next;
          pad_if_eof    <= (operation_next != OPERATION_SKIP) && !current_single;
          ev_punt_dropped <= !current_skip && current.action != ACTION_DROP && !current_forward && !punt_fits;
        end

        // A buffer frame that ends early is padded, words past the count are read and dropped
        READ_STREAM: begin
          if (fire_eof) begin
            if (pad_if_eof) begin
              read_state <= READ_PAD;
              go_pad     <= sink_ready;
            end else begin
              read_state <= READ_IDLE;
            end
          end
        end

        default: begin
          go_pad <= sink_ready;
          if (go_pad && final_word) begin
            read_state <= READ_IDLE;
            go_pad     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Operands latched at accept. The punt room is judged in the reader's
  // idle cycle, after the previous punt has been written, because a frame
  // can be accepted while the one before it is still being copied. The
  // limit keeps four words for the ones still on their way into the
  // registered free count.
  always_ff @(posedge clk) begin
    if (fetch_open) begin
      current_skip           <= pick_skip;
      current_words          <= chosen_words[pick_taken];
      current_single         <= chosen_single[pick_taken];
      current_double         <= chosen_double[pick_taken];
      current                <= head[pick_taken];
      current_captured       <= captured[pick_taken];
      current_captured_words <= captured_words[pick_taken];
      current_forward        <= class_forward[pick_taken];
      current_length         <= forward_length[pick_taken];
      current_port           <= pick_taken;
    end

    if (read_state == READ_IDLE) current_room <= 10'(current_captured_words) <= punt_limit;

    if (read_state == READ_PREPARE) begin
      output_words <= current_words;
      if (current_forward) begin
        header_word <= upstream_header;
        last_bytes  <= head_length[2:0];
      end else begin
        header_word <= punt_header;
        last_bytes  <= current_captured[2:0];
      end
    end

    if (refill_return) head[refill_return_port] <= refill_held;
  end

  // Full punt buffer, per port
  // The port is decoded a cycle after the drop, from registers, to keep the
  // decode off the reader's prepare cycle.
  logic [PORT_W-1:0] dropped_port;

  always_ff @(posedge clk) begin
    if (read_state == READ_PREPARE) dropped_port <= current_port;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ev_punt_full <= '0;
    else        ev_punt_full <= ev_punt_dropped ? NUM_PORTS'(1) << dropped_port : '0;
  end

  // Output words
  logic [63:0] out_word;

  // Pad words clear the output through its synchronous reset
  assign out_word = first_word ? header_word : stream_data;

  always_ff @(posedge clk) begin
    if (read_state == READ_PAD) begin
      frame_data <= '0;
      punt_data  <= '0;
    end else begin
      frame_data <= out_word;
      punt_data  <= out_word;
    end
  end

  // The punt buffer's write enable is off the reset like the RAM inputs.
  // The reset clears the reader, so it falls at the next clock edge.
  always_ff @(posedge clk) begin
    punt_valid  <= advance && emit && (operation == OPERATION_PUNT);
    frame_sof   <= first_word;
    frame_bytes <= final_word ? last_bytes : 3'd0;
    frame_words <= output_words;
    punt_sof    <= first_word;
    punt_eof    <= final_word;
    punt_bytes  <= final_word ? last_bytes : 3'd0;
  end

  assign idle = (read_state == READ_IDLE) && !pending && !fetch_busy
                && (pop_request == '0) && (pop_out == '0) && (pop_arrive == '0) && (stream_count == '0)
                && !refill_issue && !refill_address_valid && !refill_read
                && !refill_hold && !refill_return
                && !frame_valid && !punt_valid;

endmodule
