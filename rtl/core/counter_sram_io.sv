// ============================================================================
// counter_sram_io.sv : SRAM pin registers and forwarded clock
// ============================================================================

module counter_sram_io #(
  parameter bit IO_CELLS   = 1'b1,
  parameter int INPUT_TAPS = 45
) (
  input  logic        clk,
  input  logic        board_rst_n,

  input  logic        select,
  input  logic        write,
  input  logic [19:0] address,
  input  logic [35:0] wdata,
  input  logic        drive,
  input  logic        output_enable,
  output logic [35:0] rdata,

  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce1_n,
  output logic        sram_ce2,
  output logic        sram_ce3_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  // Static pins: every access loads its address, all bytes are written
  assign sram_bw_n  = 4'b0000;
  assign sram_ce2   = 1'b1;
  assign sram_ce3_n = 1'b0;
  assign sram_adv   = 1'b0;
  assign sram_cke_n = 1'b0;
  assign sram_zz    = 1'b0;
  assign sram_mode  = 1'b0;

  logic [35:0] dq_out;
  logic [35:0] dq_tristate;
  logic [35:0] dq_in;
  logic        board_rst;

  assign board_rst = !board_rst_n;

  if (IO_CELLS) begin : cells

    // The clock leaves inverted, so the SRAM samples in the middle of each
    // command and data cycle launched from the output registers.
    ODDRX1F clock_out (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (sram_clk)
    );

    for (genvar i = 0; i < 20; i++) begin : address_reg
      OFS1P3DX out_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(address[i]), .Q(sram_a[i]));
    end

    // Control registers come up deselected, from the board reset only
    OFS1P3BX ce1_reg (.SCLK(clk), .SP(1'b1), .PD(board_rst), .D(!select), .Q(sram_ce1_n));
    OFS1P3BX we_reg  (.SCLK(clk), .SP(1'b1), .PD(board_rst), .D(!write), .Q(sram_we_n));
    OFS1P3BX oe_reg  (.SCLK(clk), .SP(1'b1), .PD(board_rst), .D(!output_enable), .Q(sram_oe_n));

    // The tristate register must drive the pad's T directly to be packed
    // into the I/O cell, so the buffer is instantiated rather than inferred.
    // The three registers of a pin share one LSR in the I/O cell, so all
    // take the board reset.
    //
    // The input register samples 1.5 periods after the SRAM edge that
    // launched the data, late in its window at the pin. The input delay
    // moves the sampling point back to the middle of the window, where the
    // SRAM timing budget leaves equal setup and hold.
    logic [35:0] dq_delayed;

    for (genvar i = 0; i < 36; i++) begin : data_reg
      OFS1P3DX out_reg  (.SCLK(clk), .SP(1'b1), .CD(board_rst), .D(wdata[i]), .Q(dq_out[i]));
      OFS1P3BX ts_reg   (.SCLK(clk), .SP(1'b1), .PD(board_rst), .D(!drive), .Q(dq_tristate[i]));
      BB       pad      (.I(dq_out[i]), .T(dq_tristate[i]), .O(dq_in[i]), .B(sram_dq[i]));
      DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (INPUT_TAPS)
      ) in_delay (.A(dq_in[i]), .Z(dq_delayed[i]));
      IFS1P3DX in_reg   (.SCLK(clk), .SP(1'b1), .CD(board_rst), .D(dq_delayed[i]), .Q(rdata[i]));
    end

  end else begin : fabric

    for (genvar i = 0; i < 36; i++) begin : dq_pad
      assign sram_dq[i] = dq_tristate[i] ? 1'bz : dq_out[i];
    end

    assign dq_in    = sram_dq;
    assign sram_clk = !clk;

    always_ff @(posedge clk) begin
      sram_a <= address;
      dq_out <= wdata;
      rdata  <= dq_in;
    end

    always_ff @(posedge clk or posedge board_rst) begin
      if (board_rst) begin
        sram_ce1_n  <= 1'b1;
        sram_we_n   <= 1'b1;
        sram_oe_n   <= 1'b1;
        dq_tristate <= '1;
      end else begin
        sram_ce1_n  <= !select;
        sram_we_n   <= !write;
        sram_oe_n   <= !output_enable;
        dq_tristate <= {36{!drive}};
      end
    end

  end

endmodule
