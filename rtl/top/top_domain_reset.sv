// ============================================================================
// top_domain_reset.sv : quiesce, drain and reset sequence of one domain
// ============================================================================

module top_domain_reset #(
  parameter int SETTLE_CYCLES     = 8,
  parameter int RELEASE_CYCLES    = 4,
  parameter bit FINISH_ON_TIMEOUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        hold,
  input  logic        boundary,
  input  logic        drained,
  input  logic [15:0] drain_timeout,

  output logic        quiesce,
  output logic        halt,
  output logic        reset,
  output logic        in_reset,
  output logic        running,
  output logic        ev_reset_done,
  output logic        ev_drain_timeout,
  output logic        ev_released
);

  typedef enum logic [2:0] {
    DOMAIN_RUN,
    DOMAIN_DRAIN,
    DOMAIN_HALT,
    DOMAIN_HOLD,
    DOMAIN_UNQUIESCE,
    DOMAIN_RELEASE
  } domain_state_t;

  domain_state_t state;
  logic [15:0]   timer;
  logic [3:0]    count;
  logic          requested;
  logic          settled;

  // drained is not trusted until the quiesce request has reached the domain
  // and the answer has come back through both synchronizers.
  assign settled = count == 4'(SETTLE_CYCLES);

  // The domain leaves the board reset through HOLD, so every release takes
  // the same path. Quiesce falls one cycle before the reset is released,
  // which brings it down no later than the release in the domain's clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= DOMAIN_HOLD;
      quiesce          <= 1'b1;
      halt             <= 1'b0;
      reset            <= 1'b1;
      timer            <= '0;
      count            <= '0;
      requested        <= 1'b0;
      ev_reset_done    <= 1'b0;
      ev_drain_timeout <= 1'b0;
      ev_released      <= 1'b0;
    end else begin
      ev_reset_done    <= 1'b0;
      ev_drain_timeout <= 1'b0;
      ev_released      <= 1'b0;

      case (state)
        DOMAIN_RUN:
          if (hold) begin
            state   <= DOMAIN_HOLD;
            quiesce <= 1'b1;
            reset   <= 1'b1;
          end else if (request) begin
            state   <= DOMAIN_DRAIN;
            quiesce <= 1'b1;
            timer   <= '0;
            count   <= '0;
          end

        // A missing clock cannot drain, so it asserts the reset at once
        DOMAIN_DRAIN:
          if (hold || (settled && drained)) begin
            state         <= DOMAIN_HOLD;
            reset         <= 1'b1;
            requested     <= 1'b1;
            ev_reset_done <= 1'b1;
          end else if (!request) begin
            state   <= DOMAIN_RUN;
            quiesce <= 1'b0;
          end else begin
            if (!settled) count <= count + 4'd1;
            if (boundary) begin
              timer <= timer + 16'd1;
              if (timer == drain_timeout) begin
                ev_drain_timeout <= 1'b1;
                if (FINISH_ON_TIMEOUT) begin
                  state <= DOMAIN_HALT;
                  halt  <= 1'b1;
                end else begin
                  state         <= DOMAIN_HOLD;
                  reset         <= 1'b1;
                  requested     <= 1'b1;
                  ev_reset_done <= 1'b1;
                end
              end
            end
          end

        // A halted domain starts nothing new and reports drained once the
        // frame or update in progress has ended
        DOMAIN_HALT:
          if (hold || (settled && drained)) begin
            state         <= DOMAIN_HOLD;
            reset         <= 1'b1;
            requested     <= 1'b1;
            ev_reset_done <= 1'b1;
          end else if (!request) begin
            state   <= DOMAIN_RUN;
            quiesce <= 1'b0;
            halt    <= 1'b0;
          end else if (!settled) begin
            count <= count + 4'd1;
          end

        DOMAIN_HOLD:
          if (!request && !hold) begin
            state   <= DOMAIN_UNQUIESCE;
            quiesce <= 1'b0;
            halt    <= 1'b0;
          end

        DOMAIN_UNQUIESCE:
          if (request || hold) begin
            state   <= DOMAIN_HOLD;
            quiesce <= 1'b1;
          end else begin
            state <= DOMAIN_RELEASE;
            reset <= 1'b0;
            count <= '0;
          end

        DOMAIN_RELEASE:
          if (hold) begin
            state   <= DOMAIN_HOLD;
            quiesce <= 1'b1;
            reset   <= 1'b1;
          end else if (count == 4'(RELEASE_CYCLES)) begin
            state         <= DOMAIN_RUN;
            requested     <= 1'b0;
            ev_reset_done <= requested;
            ev_released   <= requested;
          end else begin
            count <= count + 4'd1;
          end

        default: state <= DOMAIN_HOLD;
      endcase
    end
  end

  assign in_reset = state == DOMAIN_HOLD || state == DOMAIN_UNQUIESCE || state == DOMAIN_RELEASE;
  assign running  = state == DOMAIN_RUN;

endmodule
