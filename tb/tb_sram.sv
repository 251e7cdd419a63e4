// ============================================================================
// tb_sram.sv : pipelined synchronous SRAM with two-cycle reads
// ============================================================================

`timescale 1ps / 1ps

module tb_sram #(
  parameter int WORDS = 32768
) (
  input  logic        board_rst_n,
  input  logic        clk,
  input  logic [19:0] a,
  inout  wire  [35:0] dq,
  input  logic [3:0]  bw_n,
  input  logic        ce1_n,
  input  logic        ce2,
  input  logic        ce3_n,
  input  logic        we_n,
  input  logic        oe_n,
  input  logic        adv,
  input  logic        cke_n,
  input  logic        zz,
  input  logic        mode
);

  import tb_pkg::*;

  // ==========================================================================
  // Budget figures
  // ==========================================================================

  // Part and board, all assumed
  localparam int T_CO_PS      = 3000;
  localparam int T_DOH_PS     = 1300;
  localparam int T_CHZ_PS     = 3000;
  localparam int T_S_PS       = 1400;
  localparam int T_H_PS       = 400;
  localparam int TRACE_MIN_PS = 400;
  localparam int TRACE_MAX_PS = 600;
  localparam int LINE_SKEW_PS = 100;

  // FPGA pins, all assumed. DRIFT_PS is 20 % of the 45-tap input delay of
  // the counter unit's data pins.
  localparam int CK_MIN_PS    = 1300;
  localparam int CK_MAX_PS    = 2500;
  localparam int PIN_SKEW_PS  = 250;
  localparam int HIGH_PS      = 333;
  localparam int IN_SETUP_PS  = 1000;
  localparam int IN_HOLD_PS   = 0;
  localparam int DRIFT_PS     = 225;

  // The bench sees every pin at the FPGA, where the clock and the lines
  // leave with no delay. The clock and line delays common to both cancel at
  // the SRAM, so its inputs are checked against tS and tH widened by the
  // high-time spread and the two skews.
  localparam int SETUP_NEED_PS = T_S_PS + HIGH_PS + PIN_SKEW_PS + LINE_SKEW_PS;
  localparam int HOLD_NEED_PS  = T_H_PS + HIGH_PS + PIN_SKEW_PS + LINE_SKEW_PS;

  // Read data is correct at the FPGA pins only between these offsets from
  // its launching edge (first) and the edge after it (second), with every
  // term at its worst. The input register's setup and hold and the drift of
  // its delay line narrow the window further, so that a register sampling
  // the delayed pin with no aperture of its own sees correct data exactly
  // when the budget passes. Outside the window the pins carry random data.
  localparam int VALID_FROM_PS  = CK_MAX_PS + 2 * TRACE_MAX_PS + HIGH_PS + T_CO_PS +
                                  IN_SETUP_PS + DRIFT_PS;
  localparam int VALID_UNTIL_PS = CK_MIN_PS + 2 * TRACE_MIN_PS - HIGH_PS + T_DOH_PS -
                                  IN_HOLD_PS - DRIFT_PS;

  // The outputs turn off tCHZ after the edge that follows the last launch.
  // The FPGA must not start a write cycle before then, less the two skews.
  localparam int RELEASE_PS = HIGH_PS + T_CHZ_PS + PIN_SKEW_PS + LINE_SKEW_PS;

  localparam int PERIOD_PS = 6667;

  // ==========================================================================
  // State
  // ==========================================================================

  bit [35:0] read_stage1;
  bit        read_valid1;
  bit [35:0] out_data;
  bit        driving;
  longint    reads;
  longint    writes;
  int        pin_faults;

  longint    last_edge;
  longint    period;
  longint    last_launch_edge;
  longint    launch_count;
  longint    shown;
  longint    input_change;
  longint    data_change;
  bit        command_edge;
  bit        write_edge;
  longint    release_time;
  bit        write_cycle;
  longint    write_start;
  bit [63:0] noise_state;

  assign dq = (driving && oe_n === 1'b0) ? out_data : 36'hz_zzzz_zzzz;

  initial begin
    read_valid1 = 0;
    driving = 0;
    reads = 0;
    writes = 0;
    pin_faults = 0;
    last_edge = -1;
    period = PERIOD_PS;
    last_launch_edge = -1;
    launch_count = 0;
    shown = 0;
    input_change = 0;
    data_change = 0;
    command_edge = 0;
    write_edge = 0;
    release_time = 0;
    write_cycle = 0;
    write_start = 0;
    noise_state = 64'h9E37_79B9_7F4A_7C15;
  end

  function automatic void pin_fault(string message);
    pin_faults++;
    if (pin_faults <= 5) fail({"SRAM pins: ", message});
  endfunction

  // Own generator, so the bus noise leaves the tests' random stream alone
  function automatic bit [35:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[35:0];
  endfunction

  // ==========================================================================
  // Setup and hold at the SRAM inputs
  // ==========================================================================

  always @(a or bw_n or ce1_n or ce2 or ce3_n or we_n or adv or cke_n or zz or mode) begin
    if (board_rst_n === 1'b1 && command_edge && $time - last_edge < HOLD_NEED_PS)
      pin_fault($sformatf("address or control changed %0d ps after the clock, %0d needed",
                          $time - last_edge, HOLD_NEED_PS));
    input_change = $time;
  end

  // The FPGA's drive is taken from the command pins, because a bus released
  // inside the engine's hierarchy does not read as high impedance in this
  // simulator. Its data outputs are enabled in exactly the write cycles.
  always @(ce1_n or we_n) begin
    bit writing;
    writing = ce1_n === 1'b0 && we_n === 1'b0;
    if (writing && !write_cycle) write_start = $time;
    write_cycle = writing;
  end

  // Only the FPGA changes the bus while the SRAM does not drive it
  always @(dq) begin
    if (!driving) begin
      if (board_rst_n === 1'b1 && write_edge && $time - last_edge < HOLD_NEED_PS)
        pin_fault($sformatf("write data changed %0d ps after the clock, %0d needed",
                            $time - last_edge, HOLD_NEED_PS));
      data_change = $time;
    end
  end

  // ==========================================================================
  // Clock edge
  // ==========================================================================

  always @(posedge clk) begin
    bit [35:0] launch_data;
    bit        launch_valid;

    if (last_edge >= 0) period = $time - last_edge;
    last_edge = $time;

    launch_data = read_stage1;
    launch_valid = read_valid1;
    read_valid1 = 0;
    command_edge = 0;
    write_edge = 0;

    if (board_rst_n === 1'b1) begin
      if (ce2 !== 1'b1 || ce3_n !== 1'b0 || cke_n !== 1'b0 || zz !== 1'b0 || mode !== 1'b0)
        pin_fault($sformatf("static pins ce2 %b ce3_n %b cke_n %b zz %b mode %b", ce2, ce3_n,
                            cke_n, zz, mode));

      if (ce1_n === 1'b0) begin
        command_edge = 1;
        if ($time - input_change < SETUP_NEED_PS)
          pin_fault($sformatf("address or control set up %0d ps before the clock, %0d needed",
                              $time - input_change, SETUP_NEED_PS));
      end

      if (ce1_n === 1'b0 && adv === 1'b0) begin
        if (a >= WORDS) pin_fault($sformatf("access to address %05h outside the records", a));
        else if (we_n === 1'b0) begin
          write_edge = 1;
          if (bw_n !== 4'b0000) pin_fault($sformatf("write with byte enables %b", bw_n));
          if (driving)
            pin_fault("write while the SRAM drives the bus");
          else if (write_start < release_time)
            pin_fault($sformatf(
              "write cycle starts %0d ps after the edge that follows the last read, %0d needed",
              write_start - (release_time - RELEASE_PS), RELEASE_PS));
          else if ($time - data_change < SETUP_NEED_PS)
            pin_fault($sformatf("write data set up %0d ps before the clock, %0d needed",
                                $time - data_change, SETUP_NEED_PS));
          sram_memory[a] = dq;
          writes++;
          sram_accesses++;
        end else begin
          read_stage1 = sram_memory[a];
          read_valid1 = 1;
          reads++;
          sram_accesses++;
        end
      end else if (ce1_n === 1'b0 && adv !== 1'b0) begin
        pin_fault("burst continuation is never used");
      end
    end

    // Output of the read taken one edge earlier
    if (launch_valid) begin
      longint from_ps;
      longint until_ps;
      longint count;

      if (!driving) begin
        if (write_cycle) pin_fault("read data launched during a write cycle");
        out_data = noise();
        driving = 1;
      end
      launch_count++;
      count = launch_count;
      last_launch_edge = $time;
      release_time = 64'h7FFF_FFFF_FFFF_FFFF;
      from_ps = VALID_FROM_PS;
      until_ps = period + VALID_UNTIL_PS;

      // A window that closes before it opens never shows the data
      fork
        automatic bit [35:0] value = launch_data;
        automatic longint    id    = count;
        automatic longint    opens  = from_ps;
        automatic longint    closes = until_ps;
        if (closes > opens) begin
          #(opens);
          out_data = value;
          shown = id;
          #(closes - opens);
          if (shown == id) out_data = noise();
        end
      join_none
    end else if (driving && last_launch_edge >= 0 &&
                 $time - last_launch_edge < period + period / 2) begin
      longint count;
      count = launch_count;
      release_time = $time + RELEASE_PS;

      fork
        automatic longint id = count;
        begin
          #(RELEASE_PS);
          if (launch_count == id) driving = 0;
        end
      join_none
    end
  end

endmodule
