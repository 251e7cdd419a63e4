// ============================================================================
// tb_spi_host.sv : host processor on the SPI register bus
// ============================================================================

`timescale 1ps / 1ps

module tb_spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import tb_pkg::*;

  // ==========================================================================
  // Budget figures
  // ==========================================================================

  // Host bus at 10 MHz with the shortest low time, and the shortest spi_cs_n
  // lead, lag and gap of the interface
  localparam int HIGH_PS       = 55_000;
  localparam int LOW_PS        = 45_000;
  localparam int CS_LEAD_PS    = 50_000;
  localparam int CS_LAG_PS     = 50_000;
  localparam int CS_GAP_PS     = 100_000;

  // Host and board, assumed
  localparam int MOSI_DELAY_PS = 10_000;
  localparam int MISO_SETUP_PS = 5_000;
  localparam int MISO_HOLD_PS  = 5_000;
  localparam int BOARD_MIN_PS  = 0;
  localparam int BOARD_MAX_PS  = 1_000;

  // FPGA paths of the bb40f09 seed 1 routing with the assumed buffers: pad
  // to synchronizer (t_IB and route, plus t_FF at the maximum) and register
  // to pad (route and slow output buffer)
  localparam int IN_MIN_PS     = 500 + 3_342;
  localparam int IN_MAX_PS     = 900 + 3_686 + 232;
  localparam int OUT_MIN_PS    = 4_263 + 1_500;
  localparam int OUT_MAX_PS    = 4_880 + 4_000;

  // The engine's pins see the host's lines late by the longest input path
  // and the host sees spi_miso late by the longest output path, so the
  // setup check at the host is exact. A change can reach the host earlier
  // by the spread of both paths, which the hold check subtracts.
  localparam int TO_ENGINE_PS  = BOARD_MAX_PS + IN_MAX_PS;
  localparam int TO_HOST_PS    = OUT_MAX_PS + BOARD_MAX_PS;
  localparam int SPREAD_PS     = (IN_MAX_PS - IN_MIN_PS) + (OUT_MAX_PS - OUT_MIN_PS) +
                                 2 * (BOARD_MAX_PS - BOARD_MIN_PS);

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic   host_sck;
  logic   host_cs_n;
  logic   host_mosi;
  logic   host_miso;
  longint miso_change;
  longint rise_last;
  longint rise_before;
  int     timing_faults;

  /* verilator lint_off ASSIGNDLY */
  assign #(TO_ENGINE_PS) sck  = host_sck;
  assign #(TO_ENGINE_PS) cs_n = host_cs_n;
  assign #(TO_ENGINE_PS) mosi = host_mosi;
  assign #(TO_HOST_PS)   host_miso = miso;
  /* verilator lint_on ASSIGNDLY */

  initial begin
    host_sck = 1'b0;
    host_cs_n = 1'b1;
    host_mosi = 1'b0;
    miso_change = 0;
    rise_last = -1_000_000;
    rise_before = -1_000_000;
    timing_faults = 0;
  end

  function automatic void timing_fault(string message);
    timing_faults++;
    if (timing_faults <= 5) fail({"SPI host: ", message});
  endfunction

  always @(host_miso) begin
    longint earliest;
    miso_change = $time;
    earliest = $time - SPREAD_PS;
    if (host_cs_n === 1'b0 &&
        ((earliest >= rise_last && earliest < rise_last + MISO_HOLD_PS) ||
         (earliest >= rise_before && earliest < rise_before + MISO_HOLD_PS)))
      timing_fault($sformatf("spi_miso can change %0d ps after the SCK rising edge, %0d needed",
                             earliest >= rise_last ? earliest - rise_last : earliest - rise_before,
                             MISO_HOLD_PS));
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Sample on the rising edge, change MOSI after the falling edge
  task automatic shift_byte(input bit [7:0] out_value, output bit [7:0] in_value);
    for (int b = 7; b >= 0; b--) begin
      host_mosi = out_value[b];
      #(LOW_PS - MOSI_DELAY_PS);
      host_sck = 1'b1;
      rise_before = rise_last;
      rise_last = $time;
      if ($time - miso_change < MISO_SETUP_PS)
        timing_fault($sformatf("spi_miso set up %0d ps before the SCK rising edge, %0d needed",
                               $time - miso_change, MISO_SETUP_PS));
      in_value[b] = host_miso === 1'b1;
      #(HIGH_PS);
      host_sck = 1'b0;
      #(MOSI_DELAY_PS);
    end
  endtask

  task automatic shift_word(input int unsigned out_value, output int unsigned in_value);
    bit [7:0] in_byte;
    for (int k = 3; k >= 0; k--) begin
      shift_byte(out_value[8*k +: 8], in_byte);
      in_value[8*k +: 8] = in_byte;
    end
  endtask

  task automatic expect_low(spi_request request, string part, bit [7:0] in_byte);
    if (in_byte != 8'h00)
      fail($sformatf("spi_miso not low during the %s of command %02x (byte %02x)", part,
                     request.command, in_byte));
  endtask

  // spi_miso must stay low until a read's first data bit
  task automatic carry_out(spi_request request);
    bit [7:0]    in_byte;
    int unsigned word;
    spi_transactions++;
    host_mosi = request.command[7];
    host_cs_n = 1'b0;
    #(CS_LEAD_PS - LOW_PS + MOSI_DELAY_PS);
    shift_byte(request.command, in_byte);
    expect_low(request, "command", in_byte);
    shift_byte(request.address[15:8], in_byte);
    expect_low(request, "address", in_byte);
    shift_byte(request.address[7:0], in_byte);
    expect_low(request, "address", in_byte);
    if (request.command == 8'h03) begin
      shift_byte(8'h00, in_byte);
      expect_low(request, "dummy byte", in_byte);
      request.data.delete();
      for (int i = 0; i < request.count; i++) begin
        shift_word(0, word);
        request.data.push_back(word);
      end
    end else if (request.command == 8'h02) begin
      foreach (request.data[i]) begin
        shift_word(request.data[i], word);
        if (word != 0)
          fail($sformatf("spi_miso not low during the data of a write (word %08x)", word));
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        shift_byte(8'hA5, in_byte);
        expect_low(request, "ignored bytes", in_byte);
      end
    end
    #(CS_LAG_PS - MOSI_DELAY_PS);
    host_cs_n = 1'b1;
    host_mosi = 1'b0;
    #(CS_GAP_PS);
  endtask

  // Transactions are queued by the tests and carried out one at a time
  initial forever begin
    spi_request request;
    while (spi_requests.size() == 0) #(20_000);
    request = spi_requests.pop_front();
    carry_out(request);
    request.done = 1;
  end

endmodule
