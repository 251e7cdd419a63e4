// ============================================================================
// host_event_counters.sv : 32-bit event counters kept in one RAM
// ============================================================================

module host_event_counters #(
  parameter int COUNTERS  = 87,
  parameter int INDEX_W   = 7,
  parameter int PENDING_W = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [COUNTERS-1:0] events,

  input  logic                access_valid,
  input  logic                access_clear,
  input  logic [INDEX_W-1:0]  access_index,
  output logic                access_done,
  output logic [31:0]         access_data
);

  // Each counter collects its events in a small pending count. A sequencer
  // walks the RAM, two counters per word, and adds the pending counts in,
  // so every counter is visited once every WORDS cycles. A host read or
  // clear waits for the visit of its counter and takes the value written
  // back then, which includes every event up to that cycle.
  //
  // PENDING_W = 6 holds an event in every cycle of one 44-cycle pass, so no
  // burst saturates it. The merged TX_BUFFER_DROPS events of a port come
  // about every other cycle while a full descriptor queue drops at the
  // link's frame rate.

  localparam int WORDS  = (COUNTERS + 1) / 2;
  localparam int WORD_W = $clog2(WORDS);
  localparam int SLOTS  = 2 * WORDS;

  localparam logic [PENDING_W-1:0] PENDING_MAX = '1;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The RAM has no reset, so the first pass after reset writes the pending
  // counts onto zero.
  logic [WORD_W-1:0] read_word;
  logic              writeback;
  logic [WORD_W-1:0] writeback_word;
  logic              first_pass;
  logic [63:0]       ram_read_data;
  logic [63:0]       writeback_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word      <= '0;
      writeback      <= 1'b0;
      writeback_word <= '0;
      first_pass     <= 1'b1;
    end else begin
      read_word      <= read_word == WORD_W'(WORDS - 1) ? '0 : read_word + 1'b1;
      writeback      <= 1'b1;
      writeback_word <= read_word;
      if (writeback && writeback_word == WORD_W'(WORDS - 1)) first_pass <= 1'b0;
    end
  end

  sdp_ram #(
    .ADDR_W (WORD_W),
    .DATA_W (64)
  ) counter_ram (
    .wr_clk  (clk),
    .wr_en   (writeback),
    .wr_addr (writeback_word),
    .wr_data (writeback_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (read_word),
    .rd_data (ram_read_data)
  );

  // ==========================================================================
  // Pending counts
  // ==========================================================================

  logic [PENDING_W-1:0] pending [SLOTS];
  logic [SLOTS-1:0]     slot_events;

  assign slot_events = SLOTS'(events);

  // A spare slot of an odd count sees no events and stays zero
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic visited;

    assign visited = writeback && writeback_word == WORD_W'(s / 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)                                           pending[s] <= '0;
      else if (visited)                                     pending[s] <= PENDING_W'(slot_events[s]);
      else if (slot_events[s] && pending[s] != PENDING_MAX) pending[s] <= pending[s] + 1'b1;
    end
  end

  // ==========================================================================
  // Write-back and host access
  // ==========================================================================

  logic              access_here;
  logic              access_half;
  logic [31:0]       new_value [2];

  assign access_half = access_index[0];
  assign access_here = access_valid && writeback && access_index[INDEX_W-1:1] == (INDEX_W-1)'(writeback_word);

  // A clear and an event in the visit cycle leave the event pending, so the
  // counter reads 1 afterwards.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0] base;

    assign base         = first_pass ? 32'd0 : ram_read_data[32*h +: 32];
    assign new_value[h] = (access_here && access_clear && access_half == 1'(h))
                            ? 32'd0
                            : base + 32'(pending[2 * writeback_word + h]);
  end

  assign writeback_data = {new_value[1], new_value[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_data <= '0;
    end else begin
      access_done <= access_here && !access_done;
      if (access_here) access_data <= new_value[access_half];
    end
  end

endmodule
