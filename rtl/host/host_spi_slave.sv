// ============================================================================
// host_spi_slave.sv : SPI mode 0 register bus slave
// ============================================================================

module host_spi_slave
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_held,

  output logic        read_commit,
  output logic [15:0] read_commit_address,
  output logic        transaction_end
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // ==========================================================================
  // Pin sampling
  // ==========================================================================

  // The synchronizer resets to cs_n low, so a transaction already running
  // at the release is ignored until cs_n has been seen high.
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;
  logic sck_last;
  logic sck_rise;

  cdc_sync #(.WIDTH(3)) pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sck, spi_cs_n, spi_mosi}),
    .q     ({sck_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sck_last <= 1'b0;
    else        sck_last <= sck_sync;
  end

  assign sck_rise = sck_sync && !sck_last;

  // ==========================================================================
  // Transaction state
  // ==========================================================================

  typedef enum logic [2:0] {
    SPI_WAIT_HIGH,
    SPI_IDLE,
    SPI_COMMAND,
    SPI_ADDRESS,
    SPI_DUMMY,
    SPI_READ,
    SPI_WRITE,
    SPI_IGNORE
  } spi_state_t;

  spi_state_t  state;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic        reading;
  logic [15:0] word_address;
  logic [31:0] shift_out;
  logic        current_held;
  logic [31:0] fetched_word;
  logic        fetched_held;
  logic        fetched_ready;
  logic        fetch_live;
  logic        access_read_pending;

  logic [31:0] word_in;
  logic        in_transaction;

  assign word_in        = {shift_in, mosi_sync};
  assign in_transaction = state != SPI_WAIT_HIGH && state != SPI_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= SPI_WAIT_HIGH;
      bit_count           <= '0;
      shift_in            <= '0;
      reading             <= 1'b0;
      word_address        <= '0;
      shift_out           <= '0;
      current_held        <= 1'b0;
      fetched_word        <= '0;
      fetched_held        <= 1'b0;
      fetched_ready       <= 1'b0;
      fetch_live          <= 1'b0;
      access_valid        <= 1'b0;
      access_write        <= 1'b0;
      access_address      <= '0;
      access_wdata        <= '0;
      access_read_pending <= 1'b0;
      read_commit         <= 1'b0;
      read_commit_address <= '0;
      transaction_end     <= 1'b0;
    end else begin
      read_commit     <= 1'b0;
      transaction_end <= 1'b0;

      // Access completion
      if (access_valid && access_done) begin
        access_valid        <= 1'b0;
        access_read_pending <= 1'b0;
        if (access_read_pending && fetch_live) begin
          fetched_word  <= access_rdata;
          fetched_held  <= access_held;
          fetched_ready <= 1'b1;
        end
      end

      if (cs_n_sync) begin
        if (in_transaction) transaction_end <= 1'b1;
        state        <= SPI_IDLE;
        shift_out    <= '0;
        current_held <= 1'b0;
        fetch_live   <= 1'b0;
      end else if (state == SPI_IDLE) begin
        state     <= SPI_COMMAND;
        bit_count <= '0;
        shift_out <= '0;
      end else if (sck_rise && in_transaction) begin
        shift_in  <= word_in[30:0];
        bit_count <= bit_count + 5'd1;

        case (state)
          SPI_COMMAND:
            if (bit_count == 5'd7) begin
              bit_count <= '0;
              reading   <= word_in[7:0] == COMMAND_READ;
              if (word_in[7:0] == COMMAND_READ || word_in[7:0] == COMMAND_WRITE) state <= SPI_ADDRESS;
              else                                                               state <= SPI_IGNORE;
            end

          SPI_ADDRESS:
            if (bit_count == 5'd15) begin
              bit_count    <= '0;
              word_address <= word_in[15:0];
              if (reading) begin
                state         <= SPI_DUMMY;
                fetched_ready <= 1'b0;
                fetch_live    <= !access_valid;
                if (!access_valid) begin
                  access_valid        <= 1'b1;
                  access_write        <= 1'b0;
                  access_address      <= word_in[15:0];
                  access_read_pending <= 1'b1;
                end
              end else begin
                state <= SPI_WRITE;
              end
            end

          SPI_DUMMY:
            if (bit_count == 5'd7) begin
              bit_count    <= '0;
              state        <= SPI_READ;
              shift_out    <= fetched_ready ? fetched_word : 32'd0;
              current_held <= fetched_ready && fetched_held;
            end

          // The next word is fetched during the last byte of this one. A
          // fetch that cannot start (SCK above its limit) returns zero.
          SPI_READ: begin
            if (bit_count == 5'd23) begin
              fetched_ready <= 1'b0;
              fetch_live    <= !access_valid;
              if (!access_valid) begin
                access_valid        <= 1'b1;
                access_write        <= 1'b0;
                access_address      <= next_word_address(word_address);
                access_read_pending <= 1'b1;
              end
            end
            if (bit_count == 5'd31) begin
              read_commit         <= current_held;
              read_commit_address <= word_address;
              word_address        <= next_word_address(word_address);
              shift_out           <= fetched_ready ? fetched_word : 32'd0;
              current_held        <= fetched_ready && fetched_held;
            end else begin
              shift_out <= {shift_out[30:0], 1'b0};
            end
          end

          SPI_WRITE:
            if (bit_count == 5'd31) begin
              word_address <= next_word_address(word_address);
              if (!access_valid) begin
                access_valid   <= 1'b1;
                access_write   <= 1'b1;
                access_address <= word_address;
                access_wdata   <= word_in;
              end
            end

          default: ;
        endcase
      end
    end
  end

  // spi_miso changes after the rising edge on which the host took the
  // previous bit rather than after the falling edge. The synchronizer delay
  // then comes out of the host's hold time, of which mode 0 needs little,
  // and the bit has a whole SCK period to reach the host.
  assign spi_miso = shift_out[31];

endmodule
