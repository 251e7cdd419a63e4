// ============================================================================
// tb_reset_guard.sv : no RAM write when a domain reset asserts
// ============================================================================

`timescale 1ps / 1ps

`ifndef TB_DUT
`define TB_DUT tb_top.dut
`endif

// One RAM write port. The write must be off in the cycle in which its
// domain's reset asserts, both as held when the reset falls and as taken at
// the clock edge that ends that cycle. A reset forced by a missing clock is
// exempt, because the RAM sees no edge to write with, and so is the board
// reset, which clears the RAMs anyway.
module tb_reset_guard_port #(
  parameter string NAME   = "",
  parameter int    DOMAIN = 0
) (
  input logic clk,
  input logic write,
  input logic arst_n,
  input logic board_arst_n,
  input logic hold,
  input logic timed_out
);

  logic armed;

  initial armed = 1'b0;

  always @(negedge arst_n) begin
    if (board_arst_n === 1'b1 && hold !== 1'b1) begin
      armed = 1'b1;
      if (write !== 1'b0) begin
        tb_reset_guard.report(NAME, $sformatf("%m"), DOMAIN, timed_out,
                              "is enabled when the reset asserts");
        armed = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      armed = 1'b0;
      if (write !== 1'b0 && arst_n === 1'b0)
        tb_reset_guard.report(NAME, $sformatf("%m"), DOMAIN, timed_out,
                              "writes at the first clock edge after the reset asserts");
    end
  end

endmodule

module tb_reset_guard;

  localparam int CORE    = 0;
  localparam int LINK_RX = 1;
  localparam int LINK_TX = 2;
  localparam int SRAM    = 3;
  localparam int RX_0    = 8;

  integer violations  = 0;
  integer resets_seen = 0;
  string  message     = "";
  bit     print       = 1;

  task report(input string name, input string path, input integer domain, input logic timed_out,
              input string what);
    string text;
    string cause;
    cause = "";
    if (timed_out === 1'b1) cause = ", after a drain time-out";
    text = $sformatf("RAM write port %s (%s) %s, domain %0d%s, at %0t ps", name, path, what,
                     domain, cause, $time);
    if (print) $display("ERROR: reset guard: %s", text);
    if (violations == 0) message = text;
    violations = violations + 1;
  endtask

  // Requested resets, counted for the record of a run
  for (genvar d = 0; d < 24; d++) begin : g_count
    if (d < 4 || d >= RX_0) begin : g_used
      always @(negedge `TB_DUT.domain_arst_n[d])
        if (`TB_DUT.board_arst_n === 1'b1 && `TB_DUT.reset_control.hold[d] !== 1'b1)
          resets_seen = resets_seen + 1;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tb_reset_guard_port #(.NAME("table bank"), .DOMAIN(CORE)) port_guard (
      .clk          (`TB_DUT.core.table_unit.bank[b].ram.a_clk),
      .write        ((`TB_DUT.core.table_unit.bank[b].ram.a_en && `TB_DUT.core.table_unit.bank[b].ram.a_we) ||
                     (`TB_DUT.core.table_unit.bank[b].ram.b_en && `TB_DUT.core.table_unit.bank[b].ram.b_we)),
      .arst_n       (`TB_DUT.domain_arst_n[CORE]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[CORE]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
    );
  end

  tb_reset_guard_port #(.NAME("reverse map"), .DOMAIN(CORE)) reverse_map (
    .clk          (`TB_DUT.core.table_unit.reverse_map.a_clk),
    .write        ((`TB_DUT.core.table_unit.reverse_map.a_en && `TB_DUT.core.table_unit.reverse_map.a_we) ||
                   (`TB_DUT.core.table_unit.reverse_map.b_en && `TB_DUT.core.table_unit.reverse_map.b_we)),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("age RAM"), .DOMAIN(CORE)) age_marks (
    .clk          (`TB_DUT.core.table_unit.age_marks.a_clk),
    .write        ((`TB_DUT.core.table_unit.age_marks.a_en && `TB_DUT.core.table_unit.age_marks.a_we) ||
                   (`TB_DUT.core.table_unit.age_marks.b_en && `TB_DUT.core.table_unit.age_marks.b_we)),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("table work RAM"), .DOMAIN(CORE)) table_work (
    .clk          (`TB_DUT.core.table_unit.engine.work.wr_clk),
    .write        (`TB_DUT.core.table_unit.engine.work.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("error log"), .DOMAIN(CORE)) error_log (
    .clk          (`TB_DUT.core.table_unit.engine.error_log.block_storage.storage.wr_clk),
    .write        (`TB_DUT.core.table_unit.engine.error_log.block_storage.storage.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("idle report FIFO"), .DOMAIN(CORE)) idle_report (
    .clk          (`TB_DUT.core.table_unit.engine.idle_report.block_storage.storage.wr_clk),
    .write        (`TB_DUT.core.table_unit.engine.idle_report.block_storage.storage.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("upstream policer state"), .DOMAIN(CORE)) up_state (
    .clk          (`TB_DUT.core.up_policer.state_ram.wr_clk),
    .write        (`TB_DUT.core.up_policer.state_ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("upstream policer profiles"), .DOMAIN(CORE)) up_profiles (
    .clk          (`TB_DUT.core.up_policer.profile_ram.wr_clk),
    .write        (`TB_DUT.core.up_policer.profile_ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("downstream policer state"), .DOMAIN(CORE)) ds_state (
    .clk          (`TB_DUT.core.ds_policer.state_ram.wr_clk),
    .write        (`TB_DUT.core.ds_policer.state_ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("downstream policer profiles"), .DOMAIN(CORE)) ds_profiles (
    .clk          (`TB_DUT.core.ds_policer.profile_ram.wr_clk),
    .write        (`TB_DUT.core.ds_policer.profile_ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("drop counters"), .DOMAIN(CORE)) drop_counters (
    .clk          (`TB_DUT.core.drop_counters.ram.wr_clk),
    .write        (`TB_DUT.core.drop_counters.ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("counter request FIFO"), .DOMAIN(CORE)) counter_requests (
    .clk          (`TB_DUT.counters.request_fifo.wr_clk),
    .write        (`TB_DUT.counters.request_fifo.wr_en && !`TB_DUT.counters.request_fifo.wr_full),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("upstream decision FIFO"), .DOMAIN(CORE)) up_decisions (
    .clk          (`TB_DUT.link.tx_core.decision_fifo.wr_clk),
    .write        (`TB_DUT.link.tx_core.decision_fifo.wr_en && !`TB_DUT.link.tx_core.decision_fifo.wr_full),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  tb_reset_guard_port #(.NAME("downstream descriptor queue"), .DOMAIN(CORE)) ds_queue (
    .clk          (`TB_DUT.ds_queue.queue_ram.wr_clk),
    .write        (`TB_DUT.ds_queue.queue_ram.wr_en),
    .arst_n       (`TB_DUT.domain_arst_n[CORE]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[CORE]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
  );

  for (genvar p = 0; p < 8; p++) begin : g_core_port
    tb_reset_guard_port #(.NAME("inject buffer"), .DOMAIN(CORE)) inject_buffer (
      .clk          (`TB_DUT.g_port[p].port.inject_buffer.storage.wr_clk),
      .write        (`TB_DUT.g_port[p].port.inject_buffer.storage.wr_en),
      .arst_n       (`TB_DUT.domain_arst_n[CORE]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[CORE]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
    );

    tb_reset_guard_port #(.NAME("downstream decision FIFO"), .DOMAIN(CORE)) ds_decisions (
      .clk          (`TB_DUT.g_port[p].port.decision_fifo.wr_clk),
      .write        (`TB_DUT.g_port[p].port.decision_fifo.wr_en && !`TB_DUT.g_port[p].port.decision_fifo.wr_full),
      .arst_n       (`TB_DUT.domain_arst_n[CORE]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[CORE]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[CORE])
    );
  end

  // ==========================================================================
  // Link RX domain
  // ==========================================================================

  tb_reset_guard_port #(.NAME("downstream descriptor FIFO"), .DOMAIN(LINK_RX)) ds_descriptors (
    .clk          (`TB_DUT.link.rx_core.desc_fifo.wr_clk),
    .write        (`TB_DUT.link.rx_core.desc_fifo.wr_en && !`TB_DUT.link.rx_core.desc_fifo.wr_full),
    .arst_n       (`TB_DUT.domain_arst_n[LINK_RX]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[LINK_RX]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_RX])
  );

  for (genvar p = 0; p < 8; p++) begin : g_link_rx_port
    tb_reset_guard_port #(.NAME("TX buffer"), .DOMAIN(LINK_RX)) tx_buffer (
      .clk          (`TB_DUT.g_port[p].port.tx_buffer.storage.wr_clk),
      .write        (`TB_DUT.g_port[p].port.tx_buffer.storage.wr_en),
      .arst_n       (`TB_DUT.domain_arst_n[LINK_RX]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[LINK_RX]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_RX])
    );
  end

  // ==========================================================================
  // Link TX domain
  // ==========================================================================

  tb_reset_guard_port #(.NAME("link queue RAM"), .DOMAIN(LINK_TX)) queue_ram (
    .clk          (`TB_DUT.link.tx_core.aggregator.queue_ram.clk),
    .write        (`TB_DUT.link.tx_core.aggregator.queue_ram.wr_en),
    .arst_n       (`TB_DUT.link_tx_domain_arst_n),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[LINK_TX]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_TX])
  );

  tb_reset_guard_port #(.NAME("punt buffer"), .DOMAIN(LINK_TX)) punt_buffer (
    .clk          (`TB_DUT.link.tx_core.punt_buffer.storage.wr_clk),
    .write        (`TB_DUT.link.tx_core.punt_buffer.storage.wr_en),
    .arst_n       (`TB_DUT.link_tx_domain_arst_n),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[LINK_TX]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_TX])
  );

  // The aggregator's write-enable registers, which carry no reset
  tb_reset_guard_port #(.NAME("aggregator queue write"), .DOMAIN(LINK_TX)) aggregator_queue_write (
    .clk          (`TB_DUT.link.tx_core.aggregator.clk),
    .write        (`TB_DUT.link.tx_core.aggregator.queue_write),
    .arst_n       (`TB_DUT.link_tx_domain_arst_n),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[LINK_TX]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_TX])
  );

  tb_reset_guard_port #(.NAME("aggregator punt write"), .DOMAIN(LINK_TX)) aggregator_punt_write (
    .clk          (`TB_DUT.link.tx_core.aggregator.clk),
    .write        (`TB_DUT.link.tx_core.aggregator.punt_valid),
    .arst_n       (`TB_DUT.link_tx_domain_arst_n),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[LINK_TX]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[LINK_TX])
  );

  // ==========================================================================
  // SRAM domain
  // ==========================================================================

  // The external SRAM takes its write at the rising edge of sram_clk
  tb_reset_guard_port #(.NAME("external SRAM"), .DOMAIN(SRAM)) external_sram (
    .clk          (`TB_DUT.sram_clk),
    .write        (!`TB_DUT.sram_ce1_n && !`TB_DUT.sram_we_n),
    .arst_n       (`TB_DUT.domain_arst_n[SRAM]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[SRAM]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[SRAM])
  );

  tb_reset_guard_port #(.NAME("counter response FIFO"), .DOMAIN(SRAM)) counter_responses (
    .clk          (`TB_DUT.counters.response_fifo.wr_clk),
    .write        (`TB_DUT.counters.response_fifo.wr_en && !`TB_DUT.counters.response_fifo.wr_full),
    .arst_n       (`TB_DUT.domain_arst_n[SRAM]),
    .board_arst_n (`TB_DUT.board_arst_n),
    .hold         (`TB_DUT.reset_control.hold[SRAM]),
    .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[SRAM])
  );

  // ==========================================================================
  // Port RX domains
  // ==========================================================================

  for (genvar p = 0; p < 8; p++) begin : g_rx_port
    tb_reset_guard_port #(.NAME("RX buffer"), .DOMAIN(RX_0 + p)) rx_buffer (
      .clk          (`TB_DUT.g_port[p].port.rx_buffer.storage.wr_clk),
      .write        (`TB_DUT.g_port[p].port.rx_buffer.storage.wr_en),
      .arst_n       (`TB_DUT.domain_arst_n[RX_0 + p]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[RX_0 + p]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[RX_0 + p])
    );

    tb_reset_guard_port #(.NAME("upstream descriptor FIFO"), .DOMAIN(RX_0 + p)) up_descriptors (
      .clk          (`TB_DUT.g_port[p].port.desc_fifo.wr_clk),
      .write        (`TB_DUT.g_port[p].port.desc_fifo.wr_en && !`TB_DUT.g_port[p].port.desc_fifo.wr_full),
      .arst_n       (`TB_DUT.domain_arst_n[RX_0 + p]),
      .board_arst_n (`TB_DUT.board_arst_n),
      .hold         (`TB_DUT.reset_control.hold[RX_0 + p]),
      .timed_out    (`TB_DUT.reset_control.domain_drain_timeout[RX_0 + p])
    );
  end

  // ==========================================================================
  // Planted fault
  // ==========================================================================

  // +PLANT_RESET_WRITE holds one RAM write enable high for two clock cycles
  // from the assertion of every core or link TX reset, which must fail the run
  initial if ($test$plusargs("PLANT_RESET_WRITE")) begin
    fork
      forever begin
        @(negedge `TB_DUT.domain_arst_n[CORE]);
        if (`TB_DUT.board_arst_n === 1'b1 && `TB_DUT.reset_control.hold[CORE] !== 1'b1) begin
          force `TB_DUT.core.drop_counters.ram.wr_en = 1'b1;
          repeat (2) @(posedge `TB_DUT.core.drop_counters.ram.wr_clk);
          release `TB_DUT.core.drop_counters.ram.wr_en;
        end
      end
      forever begin
        @(negedge `TB_DUT.link_tx_domain_arst_n);
        if (`TB_DUT.board_arst_n === 1'b1 && `TB_DUT.reset_control.hold[LINK_TX] !== 1'b1) begin
          force `TB_DUT.link.tx_core.punt_buffer.storage.wr_en = 1'b1;
          repeat (2) @(posedge `TB_DUT.link.tx_core.punt_buffer.storage.wr_clk);
          release `TB_DUT.link.tx_core.punt_buffer.storage.wr_en;
        end
      end
    join_none
  end

  // +PLANT_QUEUE_WRITE does the same with the downstream descriptor queue
  // RAM at every core reset
  initial if ($test$plusargs("PLANT_QUEUE_WRITE")) begin
    forever begin
      @(negedge `TB_DUT.domain_arst_n[CORE]);
      if (`TB_DUT.board_arst_n === 1'b1 && `TB_DUT.reset_control.hold[CORE] !== 1'b1) begin
        force `TB_DUT.ds_queue.queue_ram.wr_en = 1'b1;
        repeat (2) @(posedge `TB_DUT.ds_queue.queue_ram.wr_clk);
        release `TB_DUT.ds_queue.queue_ram.wr_en;
      end
    end
  end

endmodule
