// ============================================================================
// host_pkg.sv : host register addresses and interrupt bits
// ============================================================================

package host_pkg;

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_VERSION       = 16'h0001;
  localparam logic [15:0] ADDR_SCRATCH       = 16'h0002;
  localparam logic [15:0] ADDR_RESET_REQ     = 16'h0010;
  localparam logic [15:0] ADDR_RESET_STATUS  = 16'h0011;
  localparam logic [15:0] ADDR_STATUS        = 16'h0012;
  localparam logic [15:0] ADDR_DRAIN_TIMEOUT = 16'h0013;
  localparam logic [15:0] ADDR_IRQ_STATUS    = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h0021;
  localparam logic [15:0] ADDR_IRQ_PENDING   = 16'h0022;
  localparam logic [15:0] ADDR_LINK_STATUS   = 16'h0200;
  localparam logic [15:0] ADDR_PUNT_STATUS   = 16'h0210;
  localparam logic [15:0] ADDR_PUNT_DATA     = 16'h0211;
  localparam logic [15:0] ADDR_INJ_END       = 16'h0220;
  localparam logic [15:0] ADDR_INJ_STATUS    = 16'h0221;
  localparam logic [15:0] ADDR_MDIO_CMD      = 16'h0230;
  localparam logic [15:0] ADDR_MDIO_STATUS   = 16'h0231;
  localparam logic [15:0] ADDR_PHY_CTRL      = 16'h0232;
  localparam logic [15:0] ADDR_FLASH_CTRL    = 16'h0240;
  localparam logic [15:0] ADDR_FLASH_TX      = 16'h0241;
  localparam logic [15:0] ADDR_FLASH_RX      = 16'h0242;
  localparam logic [15:0] ADDR_FLASH_STATUS  = 16'h0243;
  localparam logic [15:0] ADDR_GW_MAC_LO     = 16'h0250;
  localparam logic [15:0] ADDR_GW_MAC_HI     = 16'h0251;
  localparam logic [15:0] ADDR_OUTER_TPID    = 16'h0252;

  // Core window
  localparam logic [15:0] ADDR_CORE_BASE     = 16'h1000;
  localparam logic [15:0] ADDR_TBL_OP        = 16'h1000;
  localparam logic [15:0] ADDR_ERRLOG_POP    = 16'h1010;
  localparam logic [15:0] ADDR_IDLE_POP      = 16'h1011;
  localparam logic [15:0] ADDR_SNAP_LENGTH   = 16'h1040;

  localparam logic [31:0] ID_VALUE           = 32'h4342_4E47;
  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
  localparam logic [31:0] RESET_LAYOUT_MASK  = 32'h00FF_FF0F;
  localparam logic [15:0] DRAIN_TIMEOUT_INIT = 16'h2000;
  localparam logic [10:0] SNAP_LENGTH_INIT   = 11'd128;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Counter index: port p offset o at 10p + o, then the table and link
  // counters. The port block offsets follow the register map.
  localparam int PORT_COUNTERS    = 10;
  localparam int TABLE_COUNTER_0  = 80;
  localparam int LINK_COUNTER_0   = 85;
  localparam int EVENT_COUNTERS   = 88;
  localparam int COUNTER_INDEX_W  = 7;

  localparam int OFFSET_RX_GOOD          = 0;
  localparam int OFFSET_RX_ERRORS        = 1;
  localparam int OFFSET_RX_LENGTH_ERRORS = 2;
  localparam int OFFSET_RX_OVERFLOW      = 3;
  localparam int OFFSET_TX_FRAMES        = 4;
  localparam int OFFSET_TX_UNPAIRED      = 5;
  localparam int OFFSET_TX_BUFFER_DROPS  = 6;
  localparam int OFFSET_TX_INJECTED      = 7;
  localparam int OFFSET_UP_UNPAIRED      = 8;
  localparam int OFFSET_PUNT_FULL        = 9;

  // ==========================================================================
  // IRQ_STATUS bits
  // ==========================================================================

  localparam int IRQ_TABLE_DONE        = 0;
  localparam int IRQ_ECC_CORRECTED     = 1;
  localparam int IRQ_ECC_UNCORRECTABLE = 2;
  localparam int IRQ_MAP_ERROR         = 3;
  localparam int IRQ_REPAIR            = 4;
  localparam int IRQ_ERRLOG_NONEMPTY   = 5;
  localparam int IRQ_IDLE_REPORT       = 6;
  localparam int IRQ_POLICER_DONE      = 7;
  localparam int IRQ_COUNTER_DONE      = 8;
  localparam int IRQ_PUNT_READY        = 9;
  localparam int IRQ_PUNT_DROP         = 10;
  localparam int IRQ_INJECT_DONE       = 11;
  localparam int IRQ_INJECT_ERROR      = 12;
  localparam int IRQ_LINK_UP           = 13;
  localparam int IRQ_LINK_DOWN         = 14;
  localparam int IRQ_LINK_ERROR        = 15;
  localparam int IRQ_CLOCK_LOST        = 16;
  localparam int IRQ_CLOCK_BACK        = 17;
  localparam int IRQ_RESET_DONE        = 18;
  localparam int IRQ_DRAIN_TIMEOUT     = 19;
  localparam int IRQ_ACCESS_ERROR      = 20;
  localparam int IRQ_MDIO_DONE         = 21;
  localparam int IRQ_FLASH_DONE        = 22;
  localparam int IRQ_BITS              = 23;

  // Bits of the core's irq_events that the host unit takes over
  localparam logic [31:0] CORE_IRQ_MASK = 32'h0010_05FF;

  // Core event above the interrupt bits, counted only
  localparam int CORE_LOG_OVERFLOW     = 23;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Pop registers keep their address during a burst
  function automatic logic is_pop_register(input logic [15:0] address);
    return address == ADDR_PUNT_DATA || address == ADDR_ERRLOG_POP || address == ADDR_IDLE_POP;
  endfunction

  function automatic logic [15:0] next_word_address(input logic [15:0] address);
    return is_pop_register(address) ? address : address + 16'd1;
  endfunction

endpackage
