// ============================================================================
// host_unit.sv : host SPI bus, registers, interrupt, punt and inject
// ============================================================================

module host_unit
  import bng_pkg::*;
  import host_pkg::*;
(
  input  logic                 clk,
  input  logic                 board_arst_n,

  // Host pins
  input  logic                 spi_sck,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  output logic                 host_irq_n,

  // PHY management and flash pins
  output logic                 mdc,
  output logic                 mdio_out,
  output logic                 mdio_oe,
  input  logic                 mdio_in,
  output logic                 phy_rst_n,
  output logic                 flash_cs_n,
  output logic                 flash_mosi,
  input  logic                 flash_miso,

  // Core window
  output logic                 reg_valid,
  output logic                 reg_write,
  output logic [15:0]          reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic                 reg_ready,
  input  logic [31:0]          reg_rdata,
  input  logic [31:0]          core_events,
  input  logic                 core_available,
  input  logic                 core_in_reset,
  output logic                 table_idle,
  output logic [LEN_W-1:0]     snap_length,

  // Reset controller
  output logic [23:0]          reset_request,
  output logic [15:0]          drain_timeout,
  input  logic [23:0]          reset_status,
  input  logic [NUM_PORTS-1:0] rx_clock_present,
  input  logic                 link_clock_present,
  input  logic                 pll_a_locked,
  input  logic                 pll_b_locked,
  input  logic                 ev_clock_lost,
  input  logic                 ev_clock_back,
  input  logic                 ev_reset_done,
  input  logic                 ev_drain_timeout,

  // Link status and events
  input  logic                 link_up,
  input  logic                 link_rx_aligned,
  input  logic                 link_peer_aligned,
  input  logic                 link_training,
  input  logic [NUM_PORTS-1:0] link_remote_xoff,
  input  logic [NUM_PORTS-1:0] link_local_xoff,
  input  logic                 ev_link_crc_error,
  input  logic                 ev_link_cw_error,
  input  logic                 ev_link_realign,
  input  logic                 ev_punt_dropped,

  // Punt frames
  input  logic                 punt_valid,
  input  logic [63:0]          punt_data,
  input  logic                 punt_sof,
  input  logic                 punt_eof,
  input  logic [2:0]           punt_bytes,
  output logic                 punt_ready,

  // Inject FIFOs of the ports
  output logic [NUM_PORTS-1:0] inj_valid,
  output logic [31:0]          inj_data,
  output logic                 inj_last,
  output logic [1:0]           inj_bytes,
  input  logic [NUM_PORTS-1:0] inj_ready,

  // Re-wrap settings
  output logic [47:0]          cfg_gateway_mac,
  output logic [15:0]          cfg_outer_tpid,
  output logic                 cfg_strobe,

  // Port events
  input  logic [NUM_PORTS-1:0] ev_rx_good,
  input  logic [NUM_PORTS-1:0] ev_rx_fcs_error,
  input  logic [NUM_PORTS-1:0] ev_rx_length_error,
  input  logic [NUM_PORTS-1:0] ev_rx_overflow,
  input  logic [NUM_PORTS-1:0] ev_tx_frame,
  input  logic [NUM_PORTS-1:0] ev_tx_unpaired,
  input  logic [NUM_PORTS-1:0] ev_tx_dropped,
  input  logic [NUM_PORTS-1:0] ev_inject,
  input  logic [NUM_PORTS-1:0] ev_up_unpaired,
  input  logic [NUM_PORTS-1:0] ev_punt_full
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n;

  reset_sync reset (
    .clk    (clk),
    .arst_n (board_arst_n),
    .rst_n  (rst_n)
  );

  // ==========================================================================
  // SPI slave
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_held;
  logic        read_commit;
  logic [15:0] read_commit_address;
  logic        transaction_end;

  host_spi_slave spi (
    .clk                 (clk),
    .rst_n               (rst_n),
    .spi_sck             (spi_sck),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_held         (access_held),
    .read_commit         (read_commit),
    .read_commit_address (read_commit_address),
    .transaction_end     (transaction_end)
  );

  // ==========================================================================
  // Pop registers
  // ==========================================================================

  logic        punt_word_valid;
  logic [31:0] punt_word;
  logic [10:0] punt_word_original;
  logic [10:0] punt_word_captured;
  logic        punt_word_take;

  logic unused_punt_bytes;
  assign unused_punt_bytes = ^punt_bytes;

  host_punt_reader punt_reader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .punt_valid           (punt_valid),
    .punt_data            (punt_data),
    .punt_sof             (punt_sof),
    .punt_eof             (punt_eof),
    .punt_ready           (punt_ready),
    .word_valid           (punt_word_valid),
    .word_data            (punt_word),
    .word_original_length (punt_word_original),
    .word_captured_length (punt_word_captured),
    .word_take            (punt_word_take)
  );

  // Each pop register holds its words from the pop until they have been
  // clocked out. Index 0 is PUNT_DATA, 1 ERRLOG_POP, 2 IDLE_POP.
  localparam int POP_PUNT   = 0;
  localparam int POP_ERRLOG = 1;
  localparam int POP_IDLE   = 2;

  logic [2:0]  pop_have;
  logic [53:0] punt_hold_word;
  logic [31:0] errlog_hold_word;
  logic [31:0] idle_hold_word;
  logic [2:0]  pop_head_valid;
  logic [53:0] punt_hold_head;
  logic [2:0]  pop_take;
  logic [2:0]  pop_push;
  logic [2:0]  pop_commit;

  always_comb begin
    pop_commit = '0;
    if (read_commit) begin
      pop_commit[POP_PUNT]   = read_commit_address == ADDR_PUNT_DATA;
      pop_commit[POP_ERRLOG] = read_commit_address == ADDR_ERRLOG_POP;
      pop_commit[POP_IDLE]   = read_commit_address == ADDR_IDLE_POP;
    end
  end

  // The punt entries carry the lengths of their frame for PUNT_STATUS
  host_pop_hold #(
    .WIDTH (54)
  ) punt_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .have_word  (pop_have[POP_PUNT]),
    .word       (punt_hold_word),
    .head_valid (pop_head_valid[POP_PUNT]),
    .head_word  (punt_hold_head),
    .take       (pop_take[POP_PUNT]),
    .push       (pop_push[POP_PUNT]),
    .push_word  ({punt_word_original, punt_word_captured, punt_word}),
    .commit     (pop_commit[POP_PUNT]),
    .rewind     (transaction_end)
  );

  logic [31:0] errlog_hold_head;
  logic [31:0] idle_hold_head;

  host_pop_hold #(
    .WIDTH (32)
  ) errlog_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .have_word  (pop_have[POP_ERRLOG]),
    .word       (errlog_hold_word),
    .head_valid (pop_head_valid[POP_ERRLOG]),
    .head_word  (errlog_hold_head),
    .take       (pop_take[POP_ERRLOG]),
    .push       (pop_push[POP_ERRLOG]),
    .push_word  (reg_rdata),
    .commit     (pop_commit[POP_ERRLOG]),
    .rewind     (transaction_end)
  );

  host_pop_hold #(
    .WIDTH (32)
  ) idle_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .have_word  (pop_have[POP_IDLE]),
    .word       (idle_hold_word),
    .head_valid (pop_head_valid[POP_IDLE]),
    .head_word  (idle_hold_head),
    .take       (pop_take[POP_IDLE]),
    .push       (pop_push[POP_IDLE]),
    .push_word  (reg_rdata),
    .commit     (pop_commit[POP_IDLE]),
    .rewind     (transaction_end)
  );

  logic unused_hold_heads;
  assign unused_hold_heads = ^{errlog_hold_head, idle_hold_head, pop_head_valid[POP_IDLE:POP_ERRLOG],
                               punt_hold_word[53:32], punt_hold_head[31:0]};

  // ==========================================================================
  // Register file state
  // ==========================================================================

  logic [31:0]          scratch;
  logic [15:0]          gw_mac_high;
  logic [31:0]          gw_mac_low;
  logic [15:0]          outer_tpid;
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_enable;
  logic                 phy_hold;
  logic [1:0]           flash_byte_count;
  logic                 flash_keep;

  // ==========================================================================
  // Units behind the registers
  // ==========================================================================

  logic                       counter_access;
  logic                       counter_clear;
  logic [COUNTER_INDEX_W-1:0] counter_index;
  logic                       counter_done;
  logic [31:0]                counter_data;
  logic [EVENT_COUNTERS-1:0]  counter_events;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_events
    assign counter_events[PORT_COUNTERS*p + OFFSET_RX_GOOD]          = ev_rx_good[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_RX_ERRORS]        = ev_rx_fcs_error[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_RX_LENGTH_ERRORS] = ev_rx_length_error[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_RX_OVERFLOW]      = ev_rx_overflow[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_TX_FRAMES]        = ev_tx_frame[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_TX_UNPAIRED]      = ev_tx_unpaired[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_TX_BUFFER_DROPS]  = ev_tx_dropped[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_TX_INJECTED]      = ev_inject[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_UP_UNPAIRED]      = ev_up_unpaired[p];
    assign counter_events[PORT_COUNTERS*p + OFFSET_PUNT_FULL]        = ev_punt_full[p];
  end

  assign counter_events[TABLE_COUNTER_0 +: 4] = core_events[IRQ_REPAIR:IRQ_ECC_CORRECTED];
  assign counter_events[TABLE_COUNTER_0 + 4]  = core_events[CORE_LOG_OVERFLOW];
  assign counter_events[LINK_COUNTER_0]       = ev_link_crc_error;
  assign counter_events[LINK_COUNTER_0 + 1]   = ev_link_cw_error;
  assign counter_events[LINK_COUNTER_0 + 2]   = ev_link_realign;

  host_event_counters #(
    .COUNTERS  (EVENT_COUNTERS),
    .INDEX_W   (COUNTER_INDEX_W),
    .PENDING_W (6)
  ) counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .events       (counter_events),
    .access_valid (counter_access),
    .access_clear (counter_clear),
    .access_index (counter_index),
    .access_done  (counter_done),
    .access_data  (counter_data)
  );

  logic        mdio_start;
  logic        mdio_busy;
  logic        mdio_done;
  logic [15:0] mdio_read_data;

  host_mdio mdio (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (mdio_start),
    .read             (access_wdata[27:26] == 2'b10),
    .phy_address      (access_wdata[25:21]),
    .register_address (access_wdata[20:16]),
    .write_data       (access_wdata[15:0]),
    .busy             (mdio_busy),
    .done             (mdio_done),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  logic        flash_start;
  logic        flash_busy;
  logic        flash_done;
  logic        flash_refused;
  logic [31:0] flash_receive;
  logic        flash_selected;

  host_flash flash (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (flash_start),
    .byte_count    (flash_byte_count),
    .keep_selected (flash_keep),
    .transmit      (access_wdata),
    .busy          (flash_busy),
    .done          (flash_done),
    .refused       (flash_refused),
    .receive       (flash_receive),
    .selected      (flash_selected),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso)
  );

  logic                 stage_write;
  logic                 inject_start;
  logic                 inject_busy;
  logic [PORT_W-1:0]    inject_port;
  logic [10:0]          inject_words_left;
  logic                 inject_done;

  host_inject inject (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_running  (core_available),
    .core_in_reset (core_in_reset),
    .stage_write   (stage_write),
    .stage_index   (access_address[8:0]),
    .stage_data    (access_wdata),
    .start         (inject_start),
    .length        (access_wdata[10:0]),
    .port          (access_wdata[18:16]),
    .busy          (inject_busy),
    .busy_port     (inject_port),
    .words_left    (inject_words_left),
    .done          (inject_done),
    .inj_valid     (inj_valid),
    .inj_data      (inj_data),
    .inj_last      (inj_last),
    .inj_bytes     (inj_bytes),
    .inj_ready     (inj_ready)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic is_core;
  logic is_core_pop;
  logic is_port_counter;
  logic is_other_counter;
  logic is_stage;
  logic [COUNTER_INDEX_W-1:0] port_counter_index;
  logic [COUNTER_INDEX_W-1:0] counter_index_next;

  assign is_core          = access_address >= ADDR_CORE_BASE;
  assign is_core_pop      = access_address == ADDR_ERRLOG_POP || access_address == ADDR_IDLE_POP;
  assign is_port_counter  = access_address[15:7] == 9'h002 && access_address[3:0] < 4'(PORT_COUNTERS);
  assign is_other_counter = (access_address >= 16'h0201 && access_address <= 16'h0203) ||
                            (access_address >= 16'h0260 && access_address <= 16'h0264);
  assign is_stage         = access_address[15:9] == 7'h02;

  // Ten counters per port, as port * 8 + port * 2, so no multiplier is
  // inferred
  if (PORT_COUNTERS != 10) begin : port_counters_check
    $error("host_unit: the port counter index assumes ten counters per port");
  end

  assign port_counter_index = (COUNTER_INDEX_W'(access_address[6:4]) << 3) +
                              (COUNTER_INDEX_W'(access_address[6:4]) << 1) +
                              COUNTER_INDEX_W'(access_address[3:0]);

  always_comb begin
    if (is_port_counter)
      counter_index_next = port_counter_index;
    else if (access_address[7:4] == 4'h0)
      counter_index_next = COUNTER_INDEX_W'(LINK_COUNTER_0 - 1) + COUNTER_INDEX_W'(access_address[1:0]);
    else
      counter_index_next = COUNTER_INDEX_W'(TABLE_COUNTER_0) + COUNTER_INDEX_W'(access_address[2:0]);
  end

  // ==========================================================================
  // Local read data
  // ==========================================================================

  logic [31:0] local_read;
  logic [31:0] punt_status;
  logic [31:0] status_word;

  always_comb begin
    if (pop_head_valid[POP_PUNT])
      punt_status = {1'b1, 9'd0, punt_hold_head[53:43], punt_hold_head[42:32]};
    else if (punt_word_valid)
      punt_status = {1'b1, 9'd0, punt_word_original, punt_word_captured};
    else
      punt_status = '0;
  end

  assign status_word = {15'd0, link_up, 5'd0, pll_b_locked, pll_a_locked, link_clock_present, rx_clock_present};

  always_comb begin
    case (access_address)
      ADDR_ID:            local_read = ID_VALUE;
      ADDR_VERSION:       local_read = VERSION_VALUE;
      ADDR_SCRATCH:       local_read = scratch;
      ADDR_RESET_REQ:     local_read = {8'd0, reset_request};
      ADDR_RESET_STATUS:  local_read = {8'd0, reset_status} & RESET_LAYOUT_MASK;
      ADDR_STATUS:        local_read = status_word;
      ADDR_DRAIN_TIMEOUT: local_read = {16'd0, drain_timeout};
      ADDR_IRQ_STATUS:    local_read = 32'(irq_status);
      ADDR_IRQ_ENABLE:    local_read = 32'(irq_enable);
      ADDR_IRQ_PENDING:   local_read = 32'(irq_status & irq_enable);
      ADDR_LINK_STATUS:   local_read = {8'd0, link_local_xoff, link_remote_xoff, 5'd0,
                                        link_training, link_peer_aligned, link_rx_aligned};
      ADDR_PUNT_STATUS:   local_read = punt_status;
      ADDR_INJ_STATUS:    local_read = {inject_busy, 12'd0, inject_port, 5'd0,
                                        inject_busy ? inject_words_left : 11'd0};
      ADDR_MDIO_STATUS:   local_read = {mdio_busy, 15'd0, mdio_read_data};
      ADDR_PHY_CTRL:      local_read = {31'd0, phy_hold};
      ADDR_FLASH_CTRL:    local_read = {23'd0, flash_keep, 6'd0, flash_byte_count};
      ADDR_FLASH_RX:      local_read = flash_receive;
      ADDR_FLASH_STATUS:  local_read = {flash_busy, 30'd0, flash_selected};
      ADDR_GW_MAC_LO:     local_read = gw_mac_low;
      ADDR_GW_MAC_HI:     local_read = {16'd0, gw_mac_high};
      ADDR_OUTER_TPID:    local_read = {16'd0, outer_tpid};
      default:            local_read = '0;
    endcase
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE,
    ACCESS_COUNTER,
    ACCESS_DONE
  } access_state_t;

  // A core-window access completes within 32 cycles. The limit only ends an
  // access that a broken core never answers.
  localparam logic [5:0] CORE_TIMEOUT = 6'd63;

  access_state_t access_state;

  // The index is registered with the start of the access and holds while
  // the counter access waits for its visit
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) counter_index <= counter_index_next;
  end

  logic          access_start;
  logic          access_aborted;
  logic [5:0]    core_wait;
  logic          host_access_error;
  logic          inject_error;
  logic          local_write;

  assign access_start = access_state == ACCESS_IDLE && access_valid;
  assign access_done  = access_state == ACCESS_DONE;
  assign local_write  = access_start && access_write && !is_core;

  // Pop register traffic
  logic core_pop_result;

  assign core_pop_result = access_state == ACCESS_CORE && reg_ready && !access_write && is_core_pop &&
                           reg_rdata[31];

  always_comb begin
    pop_take       = '0;
    pop_push       = '0;
    punt_word_take = 1'b0;

    if (access_start && !access_write) begin
      if (access_address == ADDR_PUNT_DATA) begin
        if (pop_have[POP_PUNT]) begin
          pop_take[POP_PUNT] = 1'b1;
        end else if (punt_word_valid) begin
          pop_take[POP_PUNT] = 1'b1;
          pop_push[POP_PUNT] = 1'b1;
          punt_word_take     = 1'b1;
        end
      end else if (access_address == ADDR_ERRLOG_POP) begin
        pop_take[POP_ERRLOG] = pop_have[POP_ERRLOG];
      end else if (access_address == ADDR_IDLE_POP) begin
        pop_take[POP_IDLE] = pop_have[POP_IDLE];
      end
    end

    // A word popped from the core after its transaction has ended is kept
    // for the next read, not handed to the shifter.
    if (core_pop_result) begin
      pop_push[POP_ERRLOG] = access_address == ADDR_ERRLOG_POP;
      pop_push[POP_IDLE]   = access_address == ADDR_IDLE_POP;
      pop_take[POP_ERRLOG] = pop_push[POP_ERRLOG] && !access_aborted && !transaction_end;
      pop_take[POP_IDLE]   = pop_push[POP_IDLE] && !access_aborted && !transaction_end;
    end
  end

  logic pop_index_have;
  logic [31:0] pop_index_word;

  always_comb begin
    pop_index_have = 1'b0;
    pop_index_word = '0;
    if (access_address == ADDR_PUNT_DATA) begin
      pop_index_have = pop_have[POP_PUNT] || punt_word_valid;
      pop_index_word = pop_have[POP_PUNT] ? punt_hold_word[31:0] : punt_word;
    end else if (access_address == ADDR_ERRLOG_POP) begin
      pop_index_have = pop_have[POP_ERRLOG];
      pop_index_word = errlog_hold_word;
    end else if (access_address == ADDR_IDLE_POP) begin
      pop_index_have = pop_have[POP_IDLE];
      pop_index_word = idle_hold_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state      <= ACCESS_IDLE;
      access_rdata      <= '0;
      access_held       <= 1'b0;
      access_aborted    <= 1'b0;
      core_wait         <= '0;
      reg_valid         <= 1'b0;
      reg_write         <= 1'b0;
      reg_addr          <= '0;
      reg_wdata         <= '0;
      counter_access    <= 1'b0;
      counter_clear     <= 1'b0;
      host_access_error <= 1'b0;
    end else begin
      host_access_error <= 1'b0;
      if (transaction_end) access_aborted <= 1'b1;

      case (access_state)
        ACCESS_IDLE:
          if (access_valid) begin
            access_aborted <= transaction_end;
            access_rdata   <= '0;
            access_held    <= 1'b0;
            access_state   <= ACCESS_DONE;

            if (is_core) begin
              if (!access_write && is_core_pop && pop_index_have) begin
                access_rdata <= pop_index_word;
                access_held  <= 1'b1;
              end else if (!core_available) begin
                host_access_error <= 1'b1;
              end else begin
                reg_valid    <= 1'b1;
                reg_write    <= access_write;
                reg_addr     <= access_address;
                reg_wdata    <= access_wdata;
                core_wait    <= '0;
                access_state <= ACCESS_CORE;
              end
            end else if (is_port_counter || is_other_counter) begin
              counter_access <= 1'b1;
              counter_clear  <= access_write;
              access_state   <= ACCESS_COUNTER;
            end else if (!access_write) begin
              if (access_address == ADDR_PUNT_DATA) begin
                access_rdata <= pop_index_have ? pop_index_word : 32'd0;
                access_held  <= pop_index_have;
              end else begin
                access_rdata <= local_read;
              end
            end
          end

        ACCESS_CORE: begin
          core_wait <= core_wait + 6'd1;
          if (reg_ready) begin
            reg_valid    <= 1'b0;
            access_state <= ACCESS_DONE;
            if (!access_write) begin
              access_rdata <= reg_rdata;
              access_held  <= core_pop_result;
            end
          end else if (core_wait == CORE_TIMEOUT) begin
            reg_valid         <= 1'b0;
            host_access_error <= 1'b1;
            access_state      <= ACCESS_DONE;
          end
        end

        ACCESS_COUNTER:
          if (counter_done) begin
            counter_access <= 1'b0;
            access_rdata   <= access_write ? 32'd0 : counter_data;
            access_state   <= ACCESS_DONE;
          end

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic mdio_command_valid;

  assign mdio_command_valid = access_wdata[27:26] == 2'b01 || access_wdata[27:26] == 2'b10;

  assign stage_write  = local_write && is_stage && !inject_busy;
  assign inject_start = local_write && access_address == ADDR_INJ_END && !inject_busy &&
                        access_wdata[10:0] >= 11'd14 && access_wdata[10:0] <= 11'd1522;
  assign inject_error = local_write && (is_stage || access_address == ADDR_INJ_END) &&
                        (inject_busy || (access_address == ADDR_INJ_END && !inject_start));
  assign mdio_start   = local_write && access_address == ADDR_MDIO_CMD && !mdio_busy && mdio_command_valid;
  assign flash_start  = local_write && access_address == ADDR_FLASH_TX && !flash_busy;

  logic command_busy_error;

  assign command_busy_error = local_write && (access_address == ADDR_MDIO_CMD && mdio_busy ||
                                              access_address == ADDR_FLASH_TX && flash_busy);

  // A port samples its held copy of the settings up to just over four core
  // cycles after the copy is loaded, and the next strobe loads it again, so
  // strobes must be at least five cycles apart (Clock and Reset Plan,
  // section 5).
  localparam int CONFIG_STROBE_GAP     = 9;
  localparam int CONFIG_STROBE_GAP_MIN = 5;
  localparam int SPACING_W             = $clog2(CONFIG_STROBE_GAP);

  logic                 config_pending;
  logic [SPACING_W-1:0] config_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch          <= '0;
      reset_request    <= '0;
      drain_timeout    <= DRAIN_TIMEOUT_INIT;
      irq_enable       <= '0;
      phy_hold         <= 1'b1;
      flash_byte_count <= '0;
      flash_keep       <= 1'b0;
      gw_mac_low       <= '0;
      gw_mac_high      <= '0;
      outer_tpid       <= 16'h88A8;
      cfg_gateway_mac  <= '0;
      cfg_outer_tpid   <= 16'h88A8;
      config_pending   <= 1'b0;
    end else begin
      if (local_write) begin
        case (access_address)
          ADDR_SCRATCH:       scratch       <= access_wdata;
          ADDR_RESET_REQ:     reset_request <= access_wdata[23:0] & RESET_LAYOUT_MASK[23:0];
          ADDR_DRAIN_TIMEOUT: drain_timeout <= access_wdata[15:0];
          ADDR_IRQ_ENABLE:    irq_enable    <= access_wdata[IRQ_BITS-1:0];
          ADDR_PHY_CTRL:      phy_hold      <= access_wdata[0];
          ADDR_FLASH_CTRL: begin
            flash_byte_count <= access_wdata[1:0];
            flash_keep       <= access_wdata[8];
          end
          ADDR_GW_MAC_LO:     gw_mac_low    <= access_wdata;
          ADDR_GW_MAC_HI: begin
            gw_mac_high     <= access_wdata[15:0];
            cfg_gateway_mac <= {access_wdata[15:0], gw_mac_low};
            config_pending  <= 1'b1;
          end
          ADDR_OUTER_TPID: begin
            outer_tpid      <= access_wdata[15:0];
            cfg_outer_tpid  <= access_wdata[15:0];
            config_pending  <= 1'b1;
          end
          default: ;
        endcase
      end
      if (cfg_strobe) config_pending <= 1'b0;
    end
  end

  // Strobes are CONFIG_STROBE_GAP cycles apart, and two writes in a row give
  // one strobe of the newer values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_strobe     <= 1'b0;
      config_spacing <= '0;
    end else begin
      cfg_strobe <= config_pending && config_spacing == '0 && !cfg_strobe;
      if (cfg_strobe)                config_spacing <= SPACING_W'(CONFIG_STROBE_GAP - 2);
      else if (config_spacing != '0) config_spacing <= config_spacing - 1'b1;
    end
  end

  if (CONFIG_STROBE_GAP < CONFIG_STROBE_GAP_MIN) begin : g_strobe_gap_check
    $error("host_unit: CONFIG_STROBE_GAP is below the ports' minimum");
  end

`ifndef SYNTHESIS
  int strobe_age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_age <= CONFIG_STROBE_GAP;
    end else begin
      if (cfg_strobe && strobe_age < CONFIG_STROBE_GAP_MIN)
        $error("host_unit %m: re-wrap settings strobe %0d cycles after the last", strobe_age);
      if (cfg_strobe)                          strobe_age <= 1;
      else if (strobe_age < CONFIG_STROBE_GAP) strobe_age <= strobe_age + 1;
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phy_rst_n <= 1'b0;
    else        phy_rst_n <= !phy_hold;
  end

  // ==========================================================================
  // Core window shadows
  // ==========================================================================

  // SNAP_LENGTH lives in the core, and the link unit needs a copy. The copy
  // follows every write that the core accepts and the core reset.
  logic core_write_done;
  logic table_command_open;

  assign core_write_done = reg_valid && reg_ready && reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                                 snap_length <= SNAP_LENGTH_INIT;
    else if (core_in_reset)                                     snap_length <= SNAP_LENGTH_INIT;
    else if (core_write_done && reg_addr == ADDR_SNAP_LENGTH)   snap_length <= reg_wdata[LEN_W-1:0];
  end

  // A table command is open from its TBL_OP write to TABLE_DONE. A write that
  // the core discards as busy ends in the cycle of the running command's
  // TABLE_DONE at the earliest, so TABLE_DONE wins when both are seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                          table_command_open <= 1'b0;
    else if (core_in_reset || core_events[IRQ_TABLE_DONE]) table_command_open <= 1'b0;
    else if (core_write_done && reg_addr == ADDR_TBL_OP) table_command_open <= 1'b1;
  end

  assign table_idle = !table_command_open;

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic                link_up_last;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) link_up_last <= 1'b0;
    else        link_up_last <= link_up;
  end

  always_comb begin
    irq_set                        = core_events[IRQ_BITS-1:0] & CORE_IRQ_MASK[IRQ_BITS-1:0];
    irq_set[IRQ_PUNT_READY]        = pop_head_valid[POP_PUNT] || punt_word_valid;
    irq_set[IRQ_PUNT_DROP]         = core_events[IRQ_PUNT_DROP] || ev_punt_dropped;
    irq_set[IRQ_INJECT_DONE]       = inject_done;
    irq_set[IRQ_INJECT_ERROR]      = inject_error;
    irq_set[IRQ_LINK_UP]           = link_up && !link_up_last;
    irq_set[IRQ_LINK_DOWN]         = !link_up && link_up_last;
    irq_set[IRQ_LINK_ERROR]        = ev_link_crc_error || ev_link_cw_error;
    irq_set[IRQ_CLOCK_LOST]        = ev_clock_lost;
    irq_set[IRQ_CLOCK_BACK]        = ev_clock_back;
    irq_set[IRQ_RESET_DONE]        = ev_reset_done;
    irq_set[IRQ_DRAIN_TIMEOUT]     = ev_drain_timeout;
    irq_set[IRQ_ACCESS_ERROR]      = core_events[IRQ_ACCESS_ERROR] || host_access_error || command_busy_error ||
                                     flash_refused;
    irq_set[IRQ_MDIO_DONE]         = mdio_done;
    irq_set[IRQ_FLASH_DONE]        = flash_done;
  end

  assign irq_clear = (local_write && access_address == ADDR_IRQ_STATUS) ? access_wdata[IRQ_BITS-1:0] : '0;

  // A clear and an event in one cycle leave the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      host_irq_n <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      host_irq_n <= (irq_status & irq_enable) == '0;
    end
  end

  logic unused_core_events;
  assign unused_core_events = ^core_events[31:CORE_LOG_OVERFLOW + 1];

endmodule
