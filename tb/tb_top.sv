// ============================================================================
// tb_top.sv : top-level testbench around bng_top at its pins
// ============================================================================

`timescale 1ps / 1ps

module tb_top;

  import tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_ref_125;
  wire         board_rst_n;

  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;

  wire         link_tx_clk;
  wire  [15:0] link_tx_data;
  wire         link_rx_clk;
  wire  [15:0] link_rx_data;

  wire         sram_clk;
  wire  [19:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_ce1_n;
  wire         sram_ce2;
  wire         sram_ce3_n;
  wire         sram_we_n;
  wire         sram_oe_n;
  wire         sram_adv;
  wire         sram_cke_n;
  wire         sram_zz;
  wire         sram_mode;

  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         host_irq_n;

  wire         mdio;
  wire         mdc;
  wire         phy_rst_n;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;

  // Board pull-ups
  assign (weak1, weak0) mdio = 1'b1;
  assign (weak1, weak0) flash_miso = 1'b1;

  // ==========================================================================
  // Reference clock and board reset
  // ==========================================================================

  real    ref_ppm = 0.0;
  longint ref_residue_fs = 0;

  initial begin
    clk_ref_125 = 1'b0;
    forever begin
      longint half_fs;
      longint step_ps;
      half_fs = longint'(4.0e6 / (1.0 + ref_ppm * 1.0e-6));
      ref_residue_fs += half_fs;
      step_ps = ref_residue_fs / 1000;
      ref_residue_fs -= step_ps * 1000;
      #(step_ps);
      clk_ref_125 = ~clk_ref_125;
    end
  end

  assign board_rst_n = board_reset_n;

  initial irq_pin = 1'bx;
  always @(host_irq_n) irq_pin = host_irq_n;

  // ==========================================================================
  // Engine
  // ==========================================================================

  bng_top dut (
    .clk_ref_125  (clk_ref_125),
    .board_rst_n  (board_rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .link_tx_clk  (link_tx_clk),
    .link_tx_data (link_tx_data),
    .link_rx_clk  (link_rx_clk),
    .link_rx_data (link_rx_data),
    .sram_clk     (sram_clk),
    .sram_a       (sram_a),
    .sram_dq      (sram_dq),
    .sram_bw_n    (sram_bw_n),
    .sram_ce1_n   (sram_ce1_n),
    .sram_ce2     (sram_ce2),
    .sram_ce3_n   (sram_ce3_n),
    .sram_we_n    (sram_we_n),
    .sram_oe_n    (sram_oe_n),
    .sram_adv     (sram_adv),
    .sram_cke_n   (sram_cke_n),
    .sram_zz      (sram_zz),
    .sram_mode    (sram_mode),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .host_irq_n   (host_irq_n),
    .mdio         (mdio),
    .mdc          (mdc),
    .phy_rst_n    (phy_rst_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso)
  );

  // ==========================================================================
  // Models at the pins
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    tb_phy #(.PORT(p)) phy (
      .phy_rst_n (phy_rst_n),
      .rxc       (rgmii_rxc[p]),
      .rx_ctl    (rgmii_rx_ctl[p]),
      .rxd       (rgmii_rxd[4*p +: 4]),
      .txc       (rgmii_txc[p]),
      .tx_ctl    (rgmii_tx_ctl[p]),
      .txd       (rgmii_txd[4*p +: 4]),
      .mdc       (mdc),
      .mdio      (mdio)
    );
  end

  // The flash clock leaves through USRMCLK, whose model puts it on MCLK.
  // The netlist smoke test does not use the flash.
  wire flash_sck;
`ifdef TB_NETLIST
  assign flash_sck = 1'b0;
`else
  assign flash_sck = dut.host.flash.clock_out.MCLK;
`endif

  tb_flash flash (
    .cs_n (flash_cs_n),
    .sck  (flash_sck),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  tb_link_fd fd (
    .tx_clk  (link_tx_clk),
    .tx_data (link_tx_data),
    .rx_clk  (link_rx_clk),
    .rx_data (link_rx_data)
  );

  tb_sram sram (
    .board_rst_n (board_rst_n),
    .clk         (sram_clk),
    .a           (sram_a),
    .dq          (sram_dq),
    .bw_n        (sram_bw_n),
    .ce1_n       (sram_ce1_n),
    .ce2         (sram_ce2),
    .ce3_n       (sram_ce3_n),
    .we_n        (sram_we_n),
    .oe_n        (sram_oe_n),
    .adv         (sram_adv),
    .cke_n       (sram_cke_n),
    .zz          (sram_zz),
    .mode        (sram_mode)
  );

  tb_spi_host host (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // Progress lines for long runs
  initial begin
    int step_us;
    if ($value$plusargs("PROGRESS_US=%d", step_us))
      forever begin
        #(longint'(step_us) * 1_000_000);
        $display("[%0t ps] progress", $time);
      end
  end

`ifdef TB_NETLIST
  // Netlist runs have no hierarchy to probe
  tb_netlist_probe probe ();

  // A planted run ends at its first error, as a netlist run is slow
  initial
    if ($test$plusargs("STOP_AT_ERROR")) begin
      wait (fail_count > 0);
      tb_test_pkg::tb_env::finish_run(test_name, -1);
    end
`else
  tb_probe probe ();

  // RAM writes at the assertion of every reset but the board reset
  tb_reset_guard guard ();

  initial guard.print = 0;

  always @(guard.violations) if (guard.violations > 0) fail({"reset guard: ", guard.message});
  always @(guard.resets_seen) guarded_resets = guard.resets_seen;

  // Re-wrap settings held from their toggle to each port's load. A fault
  // ends the run at once.
  tb_config_guard config_guard ();

  always @(config_guard.violations)
    if (config_guard.violations > 0) begin
      fail({"configuration guard: ", config_guard.message});
      tb_test_pkg::tb_env::finish_run(test_name, -1);
    end
`endif

  tb_tests tests ();

endmodule
