// ============================================================================
// tb_ds_queue.sv : downstream descriptor queue bench
// ============================================================================

`timescale 1ns/1ps

module tb_ds_queue;
  import bng_pkg::*;

  parameter int CREDITS = 30;

  localparam int PORTS       = NUM_PORTS;
  localparam int SLOW_PORT   = 3;
  localparam int CORE_DELAY  = 24;
  localparam int RUN_CYCLES  = 40000;
  localparam int FIFO_DEPTH  = 32;
  localparam int READ_LAG    = 3;
  localparam int LATENCY_CAP = 400;

  // Cycles from the release to the first offer of a descriptor that waits
  // at the release, and to the core stub's take of it
  localparam int FIRST_OFFER = 8;
  localparam int FIRST_TAKE  = 10;

  logic clk = 1'b0;
  logic arst_n = 1'b0;

  always #5.333 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     in_valid;
  ds_desc_t                 in_desc;
  logic                     in_ready;
  logic                     out_valid;
  ds_desc_t                 out_desc;
  logic                     out_ready;
  logic [PORTS-1:0]         dec_valid;
  logic [PORTS-1:0]         dec_ready;
  logic [6*PORTS-1:0]       dec_count;
  logic [PORTS-1:0]         ev_dropped;

  core_ds_queue #(
    .CREDITS (CREDITS)
  ) dut (
    .clk         (clk),
    .core_arst_n (arst_n),
    .quiesce     (1'b0),
    .in_valid    (in_valid),
    .in_desc     (in_desc),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_desc    (out_desc),
    .out_ready   (out_ready),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_count   (dec_count),
    .ev_dropped  (ev_dropped)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL %0t %s", $time, text);
  endtask

  // ==========================================================================
  // Source: crossing FIFO model, one descriptor per two cycles on average
  // ==========================================================================

  int        sent_count    [PORTS];
  int        dropped_count [PORTS];
  int        taken_count   [PORTS];
  logic [7:0] next_seq     [PORTS];
  longint    offered_at    [PORTS][$];
  logic [7:0] expect_seq   [PORTS][$];
  logic [35:0] expect_word [PORTS][$];
  bit        source_on;
  longint    cycle;

  function automatic logic [35:0] word_of(ds_desc_t desc);
    return {desc.seq, desc.session, desc.ipv6, desc.priority_code, desc.payload_length};
  endfunction

  function automatic ds_desc_t new_descriptor();
    ds_desc_t desc;
    int port;
    int pick;
    pick = $urandom_range(0, 99);
    port = pick < 40 ? SLOW_PORT : $urandom_range(0, PORTS - 1);
    desc                   = '0;
    desc.port           = PORT_W'(port);
    desc.seq            = next_seq[port];
    desc.session        = SESSION_W'($urandom);
    desc.ipv6           = 1'($urandom);
    desc.priority_code  = 3'($urandom);
    if ($urandom_range(0, 199) == 0) begin
      desc.marker         = 1'b1;
      desc.session        = '0;
      desc.ipv6           = 1'b0;
      desc.priority_code  = '0;
      desc.payload_length = '0;
    end else begin
      desc.payload_length = LEN_W'($urandom_range(1, 1492));
    end
    next_seq[port] = next_seq[port] + 1'b1;
    return desc;
  endfunction

  always @(posedge clk) begin
    if (arst_n) begin
      if (in_valid && in_ready) begin
        sent_count[in_desc.port]++;
        expect_seq[in_desc.port].push_back(in_desc.seq);
        expect_word[in_desc.port].push_back(word_of(in_desc));
        offered_at[in_desc.port].push_back(cycle);
        in_valid <= 1'b0;
      end
      if ((!in_valid || in_ready) && source_on && $urandom_range(0, 1) == 0) begin
        in_desc  <= new_descriptor();
        in_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Core stub: a take every third cycle at most, decisions in order
  // ==========================================================================

  // The stub grants from a registered copy of valid and skips two cycles
  // after a grant, as the core engine does
  logic       seen;
  logic       grant;
  logic       grant_last;
  ds_desc_t   pipe_desc [$];
  longint     pipe_due  [$];
  logic       out_held;
  ds_desc_t   held_desc;
  ds_desc_t   next_desc;

  assign out_ready = grant;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      seen       <= 1'b0;
      grant      <= 1'b0;
      grant_last <= 1'b0;
    end else begin
      seen       <= out_valid;
      grant      <= seen && !grant && !grant_last;
      grant_last <= grant;
      if (grant && !out_valid) fail("stub granted an empty queue output");
      if (grant && out_valid) begin
        pipe_desc.push_back(out_desc);
        pipe_due.push_back(cycle + CORE_DELAY);
      end
    end
  end

  // One shared decision register, as the core's output
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      out_held  <= 1'b0;
      dec_valid <= '0;
    end else begin
      if (out_held && !dec_ready[held_desc.port])
        fail($sformatf("decision for port %0d stalled", held_desc.port));
      if (!out_held || dec_ready[held_desc.port]) begin
        if (pipe_due.size() > 0 && pipe_due[0] <= cycle) begin
          next_desc  = pipe_desc.pop_front();
          void'(pipe_due.pop_front());
          held_desc <= next_desc;
          out_held  <= 1'b1;
          dec_valid <= PORTS'(1) << next_desc.port;
        end else begin
          out_held  <= 1'b0;
          dec_valid <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // Decision FIFOs of the ports
  // ==========================================================================

  int  occupancy  [PORTS];
  int  write_view [PORTS];
  bit  read_pipe  [PORTS][READ_LAG];
  int  drain_gap  [PORTS];
  int  drain_wait [PORTS];
  bit  slow_stopped;
  bit  fifo_write;
  bit  fifo_read;

  always_comb begin
    for (int p = 0; p < PORTS; p++) dec_count[6*p +: 6] = 6'(write_view[p]);
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        occupancy[p]  = 0;
        write_view[p] = 0;
        drain_wait[p] = 0;
        for (int k = 0; k < READ_LAG; k++) read_pipe[p][k] = 0;
      end
      dec_ready <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        fifo_write = dec_valid[p] && dec_ready[p];
        fifo_read  = 0;

        dec_ready[p] <= write_view[p] < FIFO_DEPTH - 1;

        if (occupancy[p] > 0 && !(p == SLOW_PORT && slow_stopped)) begin
          if (drain_wait[p] == 0) begin
            fifo_read     = 1;
            drain_wait[p] = drain_gap[p];
          end else begin
            drain_wait[p]--;
          end
        end

        if (fifo_write) begin
          occupancy[p]++;
          write_view[p]++;
        end
        if (fifo_read) occupancy[p]--;
        if (read_pipe[p][READ_LAG-1]) write_view[p]--;
        for (int k = READ_LAG - 1; k > 0; k--) read_pipe[p][k] = read_pipe[p][k-1];
        read_pipe[p][0] = fifo_read;
        if (occupancy[p] > FIFO_DEPTH) fail($sformatf("decision FIFO of port %0d overflows", p));
      end
    end
  end

  // ==========================================================================
  // Checks of every decision
  // ==========================================================================

  int max_latency [PORTS];
  int skipped     [PORTS];
  int released    [PORTS];
  bit found;
  int left;
  int quiet;
  int missing;

  // A dropped descriptor leaves a gap in its port's list, so each decision
  // is searched forward and the entries passed over are counted as drops.
  // A marker that matches a dropped descriptor's number, but not its word,
  // is the queue's own release marker for it. A dropped marker has no frame
  // and is not counted.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      if (ev_dropped[p]) dropped_count[p]++;
      if (dec_valid[p] && dec_ready[p]) begin
        found = 0;
        while (expect_seq[p].size() > 0 && !found) begin
          if (expect_seq[p][0] == held_desc.seq && expect_word[p][0] == word_of(held_desc)) begin
            found = 1;
            taken_count[p]++;
            if (held_desc.marker != (held_desc.payload_length == '0))
              fail($sformatf("port %0d marker bit wrong", p));
            if (p != SLOW_PORT && cycle - offered_at[p][0] > LATENCY_CAP)
              fail($sformatf("port %0d descriptor waited %0d cycles", p, cycle - offered_at[p][0]));
            if (cycle - offered_at[p][0] > max_latency[p]) max_latency[p] = int'(cycle - offered_at[p][0]);
          end else if (held_desc.marker && expect_seq[p][0] == held_desc.seq) begin
            found = 1;
            released[p]++;
            skipped[p]++;
          end else if (expect_word[p][0][LEN_W-1:0] != '0) begin
            skipped[p]++;
          end
          void'(expect_seq[p].pop_front());
          void'(expect_word[p].pop_front());
          void'(offered_at[p].pop_front());
        end
        if (!found) fail($sformatf("port %0d decision seq %0d not expected", p, held_desc.seq));
      end
    end
  end

  // ==========================================================================
  // First cycle after the release
  // ==========================================================================

  // A descriptor waits in the crossing FIFO model when the reset ends. The
  // release cycle is the first one in which the queue's own reset is high.
  longint release_cycle = -1;
  longint offer_cycle   = -1;
  longint take_cycle    = -1;

  always @(posedge clk) begin
    if (dut.rst_n === 1'b1 && release_cycle < 0) begin
      release_cycle = cycle + 1;
      if (!(in_valid && in_ready)) fail("crossing FIFO head not taken in the first cycle after the release");
    end
    if (release_cycle >= 0 && offer_cycle < 0 && out_valid) offer_cycle = cycle + 1;
    if (release_cycle >= 0 && take_cycle < 0 && out_valid && out_ready) take_cycle = cycle + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    in_valid     = 1'b0;
    in_desc      = '0;
    source_on    = 1'b0;
    slow_stopped = 1'b1;
    cycle        = 0;
    for (int p = 0; p < PORTS; p++) begin
      sent_count[p]    = 0;
      dropped_count[p] = 0;
      taken_count[p]   = 0;
      next_seq[p]      = '0;
      max_latency[p]   = 0;
      skipped[p]       = 0;
      released[p]      = 0;
      drain_gap[p]     = (p == SLOW_PORT) ? 60 : 3;
    end

    repeat (5) @(posedge clk);
    in_desc  = new_descriptor();
    in_valid = 1'b1;
    arst_n   = 1'b1;
    repeat (5) @(posedge clk);
    source_on = 1'b1;

    // Port 3 takes no decision for the first half, then drains slowly
    repeat (RUN_CYCLES / 2) @(posedge clk);
    slow_stopped = 1'b0;
    repeat (RUN_CYCLES / 2) @(posedge clk);
    source_on = 1'b0;
    @(posedge clk);

    // Drain
    quiet = 0;
    repeat (200000) begin
      @(posedge clk);
      left = int'(dut.staged) + pipe_due.size() + int'(out_held);
      for (int p = 0; p < PORTS; p++) left += int'(dut.count[p]);
      quiet = left == 0 ? quiet + 1 : 0;
      if (quiet == 10) break;
    end
    repeat (20) @(posedge clk);

    for (int p = 0; p < PORTS; p++) begin
      missing = skipped[p] + expect_seq[p].size();
      $display("port %0d sent %0d delivered %0d dropped %0d released %0d max wait %0d cycles",
               p, sent_count[p], taken_count[p], dropped_count[p], released[p], max_latency[p]);
      if (expect_seq[p].size() != 0)
        fail($sformatf("port %0d ends with %0d descriptors neither delivered nor released",
                       p, expect_seq[p].size()));
      if (missing != dropped_count[p])
        fail($sformatf("port %0d lost %0d descriptors, counted %0d drops", p, missing, dropped_count[p]));
      if (p != SLOW_PORT && dropped_count[p] != 0)
        fail($sformatf("port %0d dropped %0d descriptors", p, dropped_count[p]));
      if (dut.in_flight[p] != 0) fail($sformatf("port %0d ends with %0d in flight", p, dut.in_flight[p]));
    end
    if (dropped_count[SLOW_PORT] == 0) fail("the stopped port never filled its queue");
    $display("release to first offer %0d cycles, to first take %0d cycles",
             offer_cycle - release_cycle + 1, take_cycle - release_cycle + 1);
    if (offer_cycle - release_cycle + 1 != FIRST_OFFER || take_cycle - release_cycle + 1 != FIRST_TAKE)
      fail($sformatf("first descriptor offered in cycle %0d and taken in cycle %0d after the release",
                     offer_cycle - release_cycle + 1, take_cycle - release_cycle + 1));

    $display("RESULT: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TIMEOUT");
    $display("RESULT: timeout");
    $finish;
  end

endmodule
