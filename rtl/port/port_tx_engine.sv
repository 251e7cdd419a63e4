// ============================================================================
// port_tx_engine.sv : decision pairing, re-wrap and inject arbiter
// ============================================================================

module port_tx_engine
  import bng_pkg::*;
(
  input  logic        clk,
  input  logic        board_rst_n,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        halt,
  output logic        drained,

  // TX buffer head
  input  logic        buffer_valid,
  input  logic [71:0] buffer_word,
  output logic        buffer_pop,
  output logic        buffer_fetch_enable,
  input  logic        buffer_idle,
  input  logic        buffer_empty,

  // Inject buffer head
  input  logic        inject_valid,
  input  logic [35:0] inject_word,
  output logic        inject_pop,
  output logic        inject_fetch_enable,
  input  logic        inject_idle,

  // Decisions, {seq, marker, forward, session, outer VID, inner VID, MAC}
  input  logic        decision_valid,
  input  logic [97:0] decision_word,
  output logic        decision_pop,
  input  logic [7:0]  queue_drops_gray,

  // Configuration held in the core clock domain
  input  logic        config_pulse,
  input  logic [47:0] held_gateway_mac,
  input  logic [15:0] held_outer_tpid,

  // Transmit MAC
  output logic        frame_ready,
  output logic [7:0]  out_byte,
  output logic        out_last,
  input  logic        take,
  input  logic        mac_idle,

  output logic        ev_frame,
  output logic        ev_unpaired,
  output logic        ev_inject
);

  localparam int SOF_BIT   = 64;
  localparam int EOF_BIT   = 65;
  localparam int BYTES_LSB = 66;
  localparam int HEADER_BYTES = 30;
  localparam int MIN_BYTES    = 60;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ACT,
    ENGINE_SKIP,
    ENGINE_PRIME,
    ENGINE_SEND
  } engine_state_t;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_PAD
  } phase_t;

  engine_state_t state;
  phase_t        phase;
  logic          is_inject;
  logic [5:0]    position;
  logic [2:0]    lane;
  logic          advance;
  logic          stopped;

  // ==========================================================================
  // Configuration capture
  // ==========================================================================

  // The settings are sampled from the core's held copy on the synchronised
  // pulse itself and on no other condition, because the core may load the
  // held copy again nine core cycles later (Clock and Reset Plan, section 5).
  // A frame reads the local copy whole when its header is loaded.
  logic        config_load;
  logic [47:0] gateway_mac;
  logic [15:0] outer_tpid;

  assign config_load = config_pulse;

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      gateway_mac <= '0;
      outer_tpid  <= 16'h88A8;
    end else if (config_load) begin
      gateway_mac <= held_gateway_mac;
      outer_tpid  <= held_outer_tpid;
    end
  end

  // ==========================================================================
  // Pairing
  // ==========================================================================

  logic [SEQ_W-1:0] head_seq;
  logic [SEQ_W-1:0] decision_seq;
  logic [SEQ_W-1:0] distance;
  logic             decision_marker;
  logic             decision_forward;
  logic             head_not_newer;
  logic             can_start;
  logic             inject_first;
  logic             start_inject;
  logic             start_rewrap;
  logic             start_skip;
  logic             skip_unpaired;
  logic             discard_decision;
  logic             action_inject;
  logic             action_rewrap;
  logic             action_skip;
  logic             action_unpaired;

  assign head_seq         = buffer_word[SEQ_W-1:0];
  assign decision_seq     = decision_word[97:90];
  assign decision_marker  = decision_word[89];
  assign decision_forward = decision_word[88];

  // Sequence numbers compare in a window of 128 under modulo-256 arithmetic
  assign distance       = decision_seq - head_seq;
  assign head_not_newer = !distance[SEQ_W-1];

  // The outcome is registered one cycle ahead of its use. Nothing pops or
  // loads a head in ENGINE_IDLE while both heads are valid, so after one
  // such cycle the registered outcome still belongs to the current heads.
  logic pair_ready;
  logic pair_rewrap;
  logic pair_skip;
  logic pair_unpaired;
  logic pair_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pair_ready <= 1'b0;
    else        pair_ready <= state == ENGINE_IDLE && buffer_valid && decision_valid;
  end

  always_ff @(posedge clk) begin
    if (decision_marker || decision_seq != head_seq) begin
      pair_rewrap   <= 1'b0;
      pair_skip     <= head_not_newer;
      pair_unpaired <= head_not_newer;
      pair_discard  <= !head_not_newer;
    end else begin
      pair_rewrap   <= decision_forward;
      pair_skip     <= !decision_forward;
      pair_unpaired <= 1'b0;
      pair_discard  <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  logic [71:0] checked_head;
  logic [9:0]  checked_decision;

  always @(posedge clk) begin
    checked_head     <= buffer_word;
    checked_decision <= decision_word[97:88];
    if (pair_ready && state == ENGINE_IDLE &&
        (buffer_word != checked_head || decision_word[97:88] != checked_decision))
      $error("port_tx_engine %m: heads changed under a registered pairing outcome");
  end
`endif

  // A drain takes the TX buffer's frames only, and injected frames wait in
  // their FIFO for the release
  assign can_start        = state == ENGINE_IDLE && !stopped && !halt;
  assign inject_first     = inject_valid && !quiesce;
  assign start_inject     = can_start && inject_first;
  assign start_rewrap     = can_start && !inject_first && pair_ready && pair_rewrap;
  assign start_skip       = can_start && !inject_first && pair_ready && pair_skip;
  assign skip_unpaired    = can_start && !inject_first && pair_ready && pair_unpaired;
  assign discard_decision = can_start && !inject_first && pair_ready && pair_discard;

  // ==========================================================================
  // Frames of descriptors dropped by the queue
  // ==========================================================================

  // Such a frame is already counted in TX_BUFFER_DROPS, so as many unpaired
  // frames as the queue has dropped descriptors of this port are discarded
  // without a TX_UNPAIRED event. Which unpaired frame is charged to which
  // counter does not matter, only the two totals do.
  logic [7:0] discarded;
  logic [7:0] discarded_gray;
  logic [7:0] discarded_next;
  logic       drop_credit;
  logic       discard_quietly;

  assign drop_credit     = queue_drops_gray != discarded_gray;
  assign discard_quietly = state == ENGINE_ACT && action_unpaired && drop_credit;
  assign discarded_next  = discarded + 1'b1;

  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      discarded      <= '0;
      discarded_gray <= '0;
    end else if (discard_quietly) begin
      discarded      <= discarded_next;
      discarded_gray <= discarded_next ^ (discarded_next >> 1);
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  // The whole header is loaded in ENGINE_ACT and shifted out one byte per
  // advance, so no wide multiplexer sits in front of the byte register.
  // Byte 0 is the lowest byte.
  logic [8*HEADER_BYTES-1:0] header;
  logic [8*HEADER_BYTES-1:0] header_load;
  logic [15:0]               pppoe_length;
  logic [2:0]                priority_code;
  logic                      context_empty;

  assign pppoe_length  = 16'(buffer_word[18:8]) + 16'd2;
  assign priority_code = buffer_word[22:20];

  assign header_load = {
    buffer_word[19] ? 8'h57 : 8'h21, 8'h00,                             // PPP protocol
    pppoe_length[7:0], pppoe_length[15:8],                              // PPPoE length
    decision_word[79:72], decision_word[87:80],                         // session ID
    8'h00, 8'h11,                                                       // code, ver/type
    8'h64, 8'h88,                                                       // type
    decision_word[55:48], {priority_code, 1'b0, decision_word[59:56]},  // inner tag
    8'h00, 8'h81,
    decision_word[67:60], {priority_code, 1'b0, decision_word[71:68]},  // outer tag
    outer_tpid[7:0], outer_tpid[15:8],
    gateway_mac[7:0], gateway_mac[15:8], gateway_mac[23:16],           // SA
    gateway_mac[31:24], gateway_mac[39:32], gateway_mac[47:40],
    decision_word[7:0], decision_word[15:8], decision_word[23:16],      // DA
    decision_word[31:24], decision_word[39:32], decision_word[47:40]
  };

  // Shifted on every advance to keep the enable short, which is harmless
  // because the header is read only in PHASE_HEADER
  always_ff @(posedge clk) begin
    if (state == ENGINE_ACT) header <= header_load;
    else if (advance)        header <= {8'h00, header[8*HEADER_BYTES-1:8]};
  end

  always_ff @(posedge clk) begin
    if (state == ENGINE_ACT && action_rewrap) context_empty <= buffer_word[EOF_BIT];
  end

  // ==========================================================================
  // Byte generator
  // ==========================================================================

  logic [7:0] next_byte;
  logic       next_last;
  logic       word_end;
  logic       frame_end;
  logic       header_final;
  logic       position_done;
  logic       payload_load;
  logic       inject_load;

  // The word in use is copied out of its buffer head. word_left counts the
  // bytes after the current one, and inject words use the low four lanes.
  logic [63:0] word;
  logic        word_eof;
  logic [2:0]  word_left;

  assign word_end  = word_left == 3'd0;
  assign frame_end = word_end && word_eof;

  // An injected frame starts in PHASE_PAYLOAD, so it is padded like a
  // re-wrapped one
  always_comb begin
    next_byte = word[8*lane +: 8];
    case (phase)
      PHASE_HEADER: begin
        next_byte = header[7:0];
        next_last = 1'b0;
      end
      PHASE_PAYLOAD: begin
        next_last = frame_end && position_done;
      end
      default: begin
        next_byte = 8'h00;
        next_last = position_done;
      end
    endcase
  end

  // The MAC takes the presented byte; the next one is formed in the same cycle
  assign advance = state == ENGINE_PRIME || (state == ENGINE_SEND && take && !out_last);

  // ==========================================================================
  // Word copies and pops
  // ==========================================================================

  // A payload word is copied when the word before it (or the header) sends
  // its last byte, and an inject word when the frame starts or the word
  // before it ends. The head is popped one cycle after its copy, so the pops
  // come from registers and the start decision and the byte count stay off
  // the buffer's read queue. The next copy is at least four cycles later,
  // and the queue refills within that.
  assign payload_load = advance && !is_inject &&
                        ((phase == PHASE_HEADER && header_final && !context_empty) ||
                         (phase == PHASE_PAYLOAD && word_end && !word_eof));
  assign inject_load  = (state == ENGINE_ACT && action_inject) ||
                        (advance && is_inject && word_end && !word_eof);

  always_ff @(posedge clk) begin
    if (payload_load) begin
      word      <= buffer_word[63:0];
      word_eof  <= buffer_word[EOF_BIT];
      word_left <= buffer_word[EOF_BIT] ? buffer_word[BYTES_LSB +: 3] - 1'b1 : 3'd7;
    end else if (inject_load) begin
      word      <= {32'h0, inject_word[31:0]};
      word_eof  <= inject_word[33];
      word_left <= inject_word[33] ? {1'b0, inject_word[35:34] - 1'b1} : 3'd3;
    end else if (advance) begin
      word_left <= word_left - 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (payload_load && !buffer_valid) $error("port_tx_engine %m: payload copy from an empty TX buffer");
    if (inject_load && !inject_valid)  $error("port_tx_engine %m: copy from an empty inject buffer");
  end
`endif

  // Every pop is a register set in the cycle before. The buffer ignores a
  // pop while its head is not valid, which covers the pops of ENGINE_SKIP.
  logic pop_buffer;
  logic pop_inject;
  logic pop_decision;

  assign buffer_pop = pop_buffer;
  assign inject_pop = pop_inject;
  assign decision_pop = pop_decision;

  assign buffer_fetch_enable = !stopped;
  assign inject_fetch_enable = !quiesce || state != ENGINE_IDLE;
  assign frame_ready         = state == ENGINE_SEND;

  // ==========================================================================
  // Engine state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ENGINE_IDLE;
      phase           <= PHASE_HEADER;
      is_inject       <= 1'b0;
      position        <= '0;
      header_final    <= 1'b0;
      position_done   <= 1'b0;
      lane            <= '0;
      out_byte        <= '0;
      out_last        <= 1'b0;
      ev_frame        <= 1'b0;
      ev_unpaired     <= 1'b0;
      ev_inject       <= 1'b0;
      action_inject   <= 1'b0;
      action_rewrap   <= 1'b0;
      action_skip     <= 1'b0;
      action_unpaired <= 1'b0;
      pop_buffer      <= 1'b0;
      pop_inject      <= 1'b0;
      pop_decision    <= 1'b0;
    end else begin
      ev_frame     <= state == ENGINE_ACT && action_rewrap;
      ev_unpaired  <= state == ENGINE_ACT && action_unpaired && !drop_credit;
      ev_inject    <= state == ENGINE_ACT && action_inject;
      pop_buffer   <= payload_load;
      pop_inject   <= inject_load;
      pop_decision <= 1'b0;

      case (state)
        ENGINE_IDLE: begin
          position        <= '0;
          header_final    <= 1'b0;
          position_done   <= 1'b0;
          lane            <= '0;
          phase           <= PHASE_HEADER;
          action_inject   <= start_inject;
          action_rewrap   <= start_rewrap;
          action_skip     <= start_skip;
          action_unpaired <= skip_unpaired;
          pop_buffer      <= start_rewrap;
          pop_decision    <= discard_decision;
          if (start_inject || start_rewrap || start_skip || discard_decision) state <= ENGINE_ACT;
        end

        ENGINE_ACT: begin
          is_inject <= action_inject;
          if (action_inject) phase <= PHASE_PAYLOAD;
          if (action_inject || action_rewrap) begin
            state <= ENGINE_PRIME;
          end else if (action_skip) begin
            state      <= ENGINE_SKIP;
            pop_buffer <= 1'b1;
          end else begin
            state <= ENGINE_IDLE;
          end
        end

        ENGINE_SKIP: begin
          if (buffer_valid && buffer_word[EOF_BIT]) state <= ENGINE_IDLE;
          else                                      pop_buffer <= 1'b1;
        end

        ENGINE_PRIME: begin
          state <= ENGINE_SEND;
        end

        default: begin
          if (take && out_last) state <= ENGINE_IDLE;
        end
      endcase

      if (advance) begin
        out_byte <= next_byte;
        out_last <= next_last;
        if (position != '1) position <= position + 1'b1;
        header_final  <= position == 6'(HEADER_BYTES - 2);
        position_done <= position >= 6'(MIN_BYTES - 2);

        case (phase)
          PHASE_HEADER: begin
            lane <= '0;
            if (header_final) begin
              if (context_empty) phase <= PHASE_PAD;
              else               phase <= PHASE_PAYLOAD;
            end
          end
          PHASE_PAYLOAD: begin
            lane <= word_end ? 3'd0 : lane + 1'b1;
            if (frame_end) phase <= PHASE_PAD;
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // Under quiesce the engine goes on sending the TX buffer's frames as
  // their decisions arrive, and stops once the buffer is empty. On halt,
  // which the reset controller raises when the drain times out, it stops
  // after the frame in progress, so the reset never cuts a frame. A stop
  // holds until quiesce falls, because the controller sees drained late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      drained <= 1'b0;
    end else begin
      stopped <= quiesce && (stopped || (state == ENGINE_IDLE && (halt || buffer_empty)));
      drained <= quiesce && stopped && mac_idle && buffer_idle && inject_idle;
    end
  end

  logic unused_bits;
  assign unused_bits = ^{buffer_word[71:69], buffer_word[SOF_BIT], inject_word[32]};

endmodule
