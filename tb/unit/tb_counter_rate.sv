// ============================================================================
// tb_counter_rate.sv : counter unit at the worst-case update rate
// ============================================================================

`timescale 1ps / 1ps

module tb_counter_rate;

  import bng_pkg::*;
  import tb_pkg::*;

  // BURST requests every PERIOD_PS, as fast as the queue takes them. 16 per
  // 672 ns is eight ports both ways at 64-byte line rate.
  parameter int BURST     = 16;
  parameter int PERIOD_PS = 672_000;
  parameter int BURSTS    = 600;

  logic core_clk = 0;
  logic sram_clk_int = 0;
  logic board_arst_n = 0;

  always #5333 core_clk = !core_clk;
  always #3333 sram_clk_int = !sram_clk_int;

  logic        count_req_valid = 0;
  count_req_t  count_req;
  logic        count_req_ready;
  logic        count_resp_valid;
  count_resp_t count_resp;
  logic        sram_drained;
  logic        sram_clearing;

  wire         sram_clk;
  wire  [19:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_ce1_n, sram_ce2, sram_ce3_n, sram_we_n, sram_oe_n;
  wire         sram_adv, sram_cke_n, sram_zz, sram_mode;

  counter_unit dut (
    .core_clk (core_clk), .sram_clk_int (sram_clk_int), .board_arst_n (board_arst_n),
    .core_arst_n (board_arst_n), .sram_arst_n (board_arst_n),
    .count_req_valid (count_req_valid), .count_req (count_req), .count_req_ready (count_req_ready),
    .count_resp_valid (count_resp_valid), .count_resp (count_resp),
    .sram_clk (sram_clk), .sram_a (sram_a), .sram_dq (sram_dq), .sram_bw_n (sram_bw_n),
    .sram_ce1_n (sram_ce1_n), .sram_ce2 (sram_ce2), .sram_ce3_n (sram_ce3_n), .sram_we_n (sram_we_n),
    .sram_oe_n (sram_oe_n), .sram_adv (sram_adv), .sram_cke_n (sram_cke_n), .sram_zz (sram_zz),
    .sram_mode (sram_mode), .sram_quiesce (1'b0), .sram_drained (sram_drained),
    .sram_clearing (sram_clearing)
  );

  tb_sram sram (
    .board_rst_n (board_arst_n), .clk (sram_clk), .a (sram_a), .dq (sram_dq), .bw_n (sram_bw_n),
    .ce1_n (sram_ce1_n), .ce2 (sram_ce2), .ce3_n (sram_ce3_n), .we_n (sram_we_n), .oe_n (sram_oe_n),
    .adv (sram_adv), .cke_n (sram_cke_n), .zz (sram_zz), .mode (sram_mode)
  );

  int     adds [2][8192];
  longint stalls;
  longint worst_burst_ps;
  longint sent;

  initial begin
    longint start;
    longint late_bursts;
    int     errors;
    stalls = 0;
    worst_burst_ps = 0;
    sent = 0;
    late_bursts = 0;
    errors = 0;
    #100_000 board_arst_n = 1;
    wait (sram_clearing === 1'b0);
    #1_000_000;

    // Requests change on the falling edge and are taken on the rising edge
    // when ready, which is registered, is high
    for (int b = 0; b < BURSTS; b++) begin
      @(negedge core_clk);
      start = $time;
      for (int i = 0; i < BURST; i++) begin
        count_req.op        = COUNT_ADD;
        count_req.direction = direction_t'(sent[0]);
        count_req.session   = SESSION_W'((sent / 2) % 8192);
        count_req.bytes     = LEN_W'(64);
        count_req_valid     = 1'b1;
        #1;
        while (!count_req_ready) begin
          stalls++;
          @(negedge core_clk);
          #1;
        end
        adds[sent[0]][(sent / 2) % 8192]++;
        sent++;
        @(negedge core_clk);
      end
      count_req_valid = 1'b0;
      if ($time - start > worst_burst_ps) worst_burst_ps = $time - start;
      if ($time - start >= PERIOD_PS) late_bursts++;
      while ($time < start + PERIOD_PS - 6000) @(negedge core_clk);
    end

    #5_000_000;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 8192; s++) begin
        bit [35:0] word0, word1;
        word0 = sram_memory[(d << 14) | (s << 1)];
        word1 = sram_memory[(d << 14) | (s << 1) | 1];
        if (word1[35:4] != 32'(adds[d][s]) || {word1[3:0], word0} != 40'(64 * adds[d][s])) begin
          errors++;
          if (errors <= 5) $display("ERROR: record %0d/%0d holds %0d packets, %0d added", d, s,
                                    word1[35:4], adds[d][s]);
        end
      end
    end
    $display("RATE requests=%0d bursts=%0d burst=%0d period_ps=%0d rate_mps=%0.2f stalled_cycles=%0d worst_burst_ns=%0.1f late_bursts=%0d record_errors=%0d sram_accesses=%0d",
             sent, BURSTS, BURST, PERIOD_PS, real'(BURST) * 1.0e6 / real'(PERIOD_PS), stalls,
             real'(worst_burst_ps) / 1000.0, late_bursts, errors + fail_count, sram_accesses);
    if (late_bursts == 0 && errors == 0 && fail_count == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
