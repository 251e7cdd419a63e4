// ============================================================================
// tb_tests_host.sv : register map, drain time-out and link retry tests
// ============================================================================

// This file is included inside class tb_env of tb_tests.sv, so its tasks are
// static methods beside the other tests and use the same host procedures.

  // ==========================================================================
  // Register map of the interface document
  // ==========================================================================

  typedef struct {
    string       name;
    int          address;
    string       access;
    int unsigned reset_value;
    int unsigned fields;
    bit          live;
  } register_t;

  static register_t register_map[$];

  // Planted bench faults (+PLANT_HOST=<name>), each must fail its test
  static string plant_host;

  // live marks a register that follows the hardware from the first cycle,
  // whose reset value cannot be read back
  static function automatic void add_register(string name, int address, string access,
                                              int unsigned reset_value, int unsigned fields,
                                              bit live);
    register_t entry;
    entry.name        = name;
    entry.address     = address;
    entry.access      = access;
    entry.reset_value = reset_value;
    entry.fields      = fields;
    entry.live        = live;
    register_map.push_back(entry);
  endfunction

  static function automatic void build_register_map();
    if (!$value$plusargs("PLANT_HOST=%s", plant_host)) plant_host = "";
    register_map.delete();

    // Host unit
    add_register("ID",                16'h0000, "RO",  32'h4342_4E47, 32'hFFFF_FFFF, 0);
    add_register("VERSION",           16'h0001, "RO",  32'h0001_0000, 32'hFFFF_FFFF, 0);
    add_register("SCRATCH",           16'h0002, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("RESET_REQ",         16'h0010, "RW",  32'h0000_0000, 32'h00FF_FF0F, 0);
    add_register("RESET_STATUS",      16'h0011, "RO",  32'h0000_0000, 32'h00FF_FF0F, 1);
    add_register("STATUS",            16'h0012, "RO",  32'h0000_0000, 32'h0001_07FF, 1);
    add_register("DRAIN_TIMEOUT",     16'h0013, "RW",  32'h0000_2000, 32'h0000_FFFF, 0);
    add_register("IRQ_STATUS",        16'h0020, "W1C", 32'h0000_0000, 32'h007F_FFFF, 1);
    add_register("IRQ_ENABLE",        16'h0021, "RW",  32'h0000_0000, 32'h007F_FFFF, 0);
    add_register("IRQ_PENDING",       16'h0022, "RO",  32'h0000_0000, 32'h007F_FFFF, 0);
    add_register("LINK_STATUS",       16'h0200, "RO",  32'h0000_0000, 32'h00FF_FF07, 1);
    add_register("LINK_CRC_ERRORS",   16'h0201, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("LINK_CW_ERRORS",    16'h0202, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("LINK_REALIGNS",     16'h0203, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("PUNT_STATUS",       16'h0210, "RO",  32'h0000_0000, 32'h803F_FFFF, 0);
    add_register("PUNT_DATA",         16'h0211, "POP", 32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("INJ_END",           16'h0220, "WO",  32'h0000_0000, 32'h0007_07FF, 0);
    add_register("INJ_STATUS",        16'h0221, "RO",  32'h0000_0000, 32'h8007_07FF, 0);
    add_register("MDIO_CMD",          16'h0230, "WO",  32'h0000_0000, 32'h0FFF_FFFF, 0);
    add_register("MDIO_STATUS",       16'h0231, "RO",  32'h0000_0000, 32'h8000_FFFF, 0);
    add_register("PHY_CTRL",          16'h0232, "RW",  32'h0000_0001, 32'h0000_0001, 0);
    add_register("FLASH_CTRL",        16'h0240, "RW",  32'h0000_0000, 32'h0000_0103, 0);
    add_register("FLASH_TX",          16'h0241, "WO",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("FLASH_RX",          16'h0242, "RO",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("FLASH_STATUS",      16'h0243, "RO",  32'h0000_0000, 32'h8000_0001, 0);
    add_register("GW_MAC_LO",         16'h0250, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("GW_MAC_HI",         16'h0251, "RW",  32'h0000_0000, 32'h0000_FFFF, 0);
    add_register("OUTER_TPID",        16'h0252, "RW",  32'h0000_88A8, 32'h0000_FFFF, 0);
    add_register("ECC_CORRECTED",     16'h0260, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("ECC_UNCORRECTABLE", 16'h0261, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("MAP_ERRORS",        16'h0262, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("REPAIRS",           16'h0263, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("ERRLOG_OVERFLOWS",  16'h0264, "RC",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("INJ_DATA",          16'h0400, "WO",  32'h0000_0000, 32'hFFFF_FFFF, 0);

    // Core window
    add_register("TBL_OP",            16'h1000, "RW",  32'h0000_0000, 32'h0000_0007, 0);
    add_register("TBL_STATUS",        16'h1001, "RO",  32'h0000_0000, 32'h8077_1FFF, 0);
    add_register("TBL_MAC_LO",        16'h1002, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("TBL_MAC_HI",        16'h1003, "RW",  32'h0000_0000, 32'h0000_FFFF, 0);
    add_register("TBL_VIDS",          16'h1004, "RW",  32'h0000_0000, 32'h0FFF_0FFF, 0);
    add_register("TBL_SESSION_ID",    16'h1005, "RW",  32'h0000_0000, 32'h0001_FFFF, 0);
    add_register("TBL_ARG",           16'h1006, "RW",  32'h0000_0000, 32'hFFF7_1FFF, 0);
    add_register("TBL_LOC",           16'h1007, "RW",  32'h0000_0000, 32'h0000_1FFF, 0);
    add_register("TBL_DATA0",         16'h1008, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("TBL_DATA1",         16'h1009, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("TBL_DATA2",         16'h100A, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("TBL_DATA3",         16'h100B, "RW",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("TBL_MAP",           16'h100C, "RO",  32'h0000_0000, 32'h0000_7FFF, 0);
    add_register("ERRLOG_POP",        16'h1010, "POP", 32'h0000_0000, 32'hF3FF_FFFF, 0);
    add_register("IDLE_POP",          16'h1011, "POP", 32'h0000_0000, 32'h8000_1FFF, 0);
    add_register("SCAN_INTERVAL",     16'h1012, "RW",  32'h0000_0000, 32'h0000_FFFF, 0);
    add_register("SCAN_POSITION",     16'h1013, "RO",  32'h0000_0000, 32'h0000_1FFF, 0);
    add_register("TICK",              16'h1014, "RO",  32'h0000_0000, 32'hFFFF_FFFF, 1);
    add_register("POL_CTRL",          16'h1020, "WO",  32'h0000_0000, 32'h0007_1FFF, 0);
    add_register("POL_STATUS",        16'h1021, "RO",  32'h0000_0000, 32'h8000_0000, 0);
    add_register("POL_DATA0",         16'h1022, "RW",  32'h0000_0000, 32'h0FFF_FFFF, 0);
    add_register("POL_DATA1",         16'h1023, "RW",  32'h0000_0000, 32'h000F_FFFF, 0);
    add_register("CNT_CTRL",          16'h1030, "WO",  32'h0000_0000, 32'h000D_1FFF, 0);
    add_register("CNT_STATUS",        16'h1031, "RO",  32'h0000_0000, 32'h8000_0000, 0);
    add_register("CNT_PACKETS",       16'h1032, "RO",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("CNT_BYTES_LO",      16'h1033, "RO",  32'h0000_0000, 32'hFFFF_FFFF, 0);
    add_register("CNT_BYTES_HI",      16'h1034, "RO",  32'h0000_0000, 32'h0000_00FF, 0);
    add_register("SNAP_LENGTH",       16'h1040, "RW",  32'h0000_0080, 32'h0000_07FF, 0);
    add_register("PUNT_FRAME_BURST",  16'h1041, "RW",  32'h0000_0010, 32'h0000_FFFF, 0);
    add_register("PUNT_FRAME_RATE",   16'h1042, "RW",  32'h0006_0004, 32'h000F_FFFF, 0);
    add_register("PUNT_BYTE_BURST",   16'h1043, "RW",  32'h0000_1000, 32'h0000_FFFF, 0);
    add_register("PUNT_BYTE_RATE",    16'h1044, "RW",  32'h0004_005C, 32'h000F_FFFF, 0);
    add_register("PUNT_TOKENS",       16'h1045, "RO",  32'h0010_1000, 32'hFFFF_FFFF, 0);

    // A wrong reset value and a field one bit too narrow
    foreach (register_map[i]) begin
      if (plant_host == "reset_value" && register_map[i].name == "OUTER_TPID")
        register_map[i].reset_value = 32'h0000_8100;
      if (plant_host == "fields" && register_map[i].name == "SCRATCH")
        register_map[i].fields = 32'h7FFF_FFFF;
    end
  endfunction

  static function automatic register_t register_named(string name);
    foreach (register_map[i]) if (register_map[i].name == name) return register_map[i];
    fail({"register map has no ", name});
    return register_map[0];
  endfunction

  static function automatic int register_address(string name);
    register_t entry;
    entry = register_named(name);
    return entry.address;
  endfunction

  // Value that a read returns after a write of value, k limited to 10
  static function automatic int unsigned read_back_value(register_t entry, int unsigned value);
    int unsigned expected;
    expected = value & entry.fields;
    if ((entry.name == "PUNT_FRAME_RATE" || entry.name == "PUNT_BYTE_RATE") && expected[19:16] > 10)
      expected[19:16] = 4'd10;
    return expected;
  endfunction

  static task automatic register_expect(string name, int unsigned mask, int unsigned expected,
                                        string what);
    int unsigned value;
    rd(register_address(name), value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h %s, %08h expected under mask %08h", name, value, what, expected,
                     mask));
  endtask

  // Bits outside the documented fields of any register read zero
  static task automatic fields_check(register_t entry, int unsigned value, string what);
    if ((value & ~entry.fields) != 0)
      fail($sformatf("%s reads %08h %s, bits outside its fields (%08h) set", entry.name, value, what,
                     entry.fields));
  endtask

  // ==========================================================================
  // Start without the link
  // ==========================================================================

  // Board reset and the table and record clearing, PHYs left in reset
  static task automatic host_start();
    bit ok;
    board_setup(0);
    board_reset();
    wait_us(5.0);
    wait_reg(R_RESET_STATUS, 32'h0000_0009, 0, 400.0, "table and record clearing", ok);
  endtask

  // ==========================================================================
  // Register reset values
  // ==========================================================================

  static task automatic reset_values_check(string what);
    int unsigned value;
    int unsigned values[$];
    foreach (register_map[i]) begin
      register_t entry;
      entry = register_map[i];
      rd(entry.address, value);
      if (entry.live) begin
        fields_check(entry, value, what);
      end else if (value != entry.reset_value) begin
        fail($sformatf("%s reads %08h %s, reset value %08h", entry.name, value, what,
                       entry.reset_value));
      end
    end

    // Port counters and their reserved offsets
    for (int p = 0; p < PORTS; p++) begin
      rd_burst(R_PORT_BASE + 16 * p, 16, values);
      foreach (values[i])
        if (values[i] != 0)
          fail($sformatf("port %0d counter offset %0d reads %08h %s, zero expected", p, i, values[i], what));
    end

    // Drop counters of both directions
    for (int block = 0; block < 2; block++) begin
      rd_burst(R_DROP_BASE + 64 * block, 64, values);
      foreach (values[i])
        if (values[i] != 0)
          fail($sformatf("drop counter %04h reads %08h %s, zero expected", R_DROP_BASE + 64 * block + i,
                         values[i], what));
    end
  endtask

  // Status bits with the PHYs in reset: their receive clocks stopped, the
  // link clock and both PLLs present
  static task automatic status_after_reset_check();
    int unsigned value;
    rd(R_STATUS, value);
    if (value[10:0] != 11'h700)
      fail($sformatf("STATUS reads %08h with the PHYs in reset, 700 expected in bits 10:0", value));
    rd(R_RESET_STATUS, value);
    if (value != 32'h0000_FF00)
      fail($sformatf("RESET_STATUS reads %08h with the PHYs in reset and the clearing done, 0000ff00 expected",
                     value));
  endtask

  // ==========================================================================
  // Read-back of every RW register
  // ==========================================================================

  // Registers whose write starts an action get their own checks
  static function automatic bit plain_rw(register_t entry);
    return entry.access == "RW" && entry.name != "RESET_REQ" && entry.name != "TBL_OP" &&
           entry.name != "PHY_CTRL";
  endfunction

  static task automatic read_back_round(int round);
    int unsigned written [$];
    int unsigned value;
    foreach (register_map[i]) begin
      register_t entry;
      entry = register_map[i];
      if (!plain_rw(entry)) continue;
      value = round == 0 ? 32'hFFFF_FFFF : {16'(rand_range(0, 65535)), 16'(rand_range(0, 65535))};
      written.push_back(value);
      wr(entry.address, value);
    end
    foreach (register_map[i]) begin
      register_t entry;
      int unsigned expected;
      entry = register_map[i];
      if (!plain_rw(entry)) continue;
      expected = read_back_value(entry, written.pop_front());
      rd(entry.address, value);
      if ((value & entry.fields) != expected)
        fail($sformatf("%s reads %08h after a write, %08h expected (round %0d)", entry.name, value, expected,
                       round));
    end
  endtask

  // Reset values back, so the scanner stops and the punt buckets keep
  // their bursts
  static task automatic restore_reset_values();
    foreach (register_map[i])
      if (plain_rw(register_map[i])) wr(register_map[i].address, register_map[i].reset_value);
  endtask

  // Bursts across RW, RO and unused words: the address increments, RO words
  // ignore the data and unused words read zero
  static task automatic burst_check();
    int unsigned values[$];
    int unsigned words[$];
    int unsigned pattern;
    pattern = 32'hC3A5_5A3C;

    words = '{pattern, pattern, pattern, pattern};
    wr_burst(16'h0000, words);
    rd_burst(16'h0000, 4, values);
    if (values[0] != 32'h4342_4E47 || values[1] != 32'h0001_0000 || values[2] != pattern || values[3] != 0)
      fail($sformatf("burst over ID, VERSION, SCRATCH and 0003 reads %08h %08h %08h %08h", values[0],
                     values[1], values[2], values[3]));

    words = '{pattern, 32'h1111_1111, 32'h0000_2222, 32'h0333_0444, 32'h0001_5555, 32'h6660_1777,
              32'h0000_0888, 32'h9999_9999, 32'hAAAA_AAAA, 32'hBBBB_BBBB, 32'hCCCC_CCCC, pattern};
    wr_burst(16'h1001, words);
    rd_burst(16'h1001, 13, values);
    if (values[0] != 0 || values[1] != 32'h1111_1111 || values[2] != 32'h0000_2222 ||
        values[3] != 32'h0333_0444 || values[4] != 32'h0001_5555 || values[5] != 32'h6660_1777 ||
        values[6] != 32'h0000_0888 || values[7] != 32'h9999_9999 || values[8] != 32'hAAAA_AAAA ||
        values[9] != 32'hBBBB_BBBB || values[10] != 32'hCCCC_CCCC || values[11] != 0 || values[12] != 0)
      fail($sformatf("burst over TBL_STATUS to 100D reads %p", values));
  endtask

  // ==========================================================================
  // Read-only, write-only and unused addresses
  // ==========================================================================

  static task automatic read_only_check();
    int unsigned earlier;
    int unsigned value;
    foreach (register_map[i]) begin
      register_t entry;
      entry = register_map[i];
      if (entry.access != "RO" || entry.live || entry.name == "PUNT_TOKENS" || entry.name == "SCAN_POSITION")
        continue;
      rd(entry.address, earlier);
      wr(entry.address, ~earlier);
      rd(entry.address, value);
      if (value != earlier)
        fail($sformatf("%s reads %08h after a write of %08h to the read-only register, %08h before",
                       entry.name, value, ~earlier, earlier));
    end
  endtask

  // One address past the end of each range, and a few far from any
  static int unused_addresses[] = '{16'h0003, 16'h0014, 16'h0023, 16'h0180, 16'h0204, 16'h0212,
                                    16'h0222, 16'h0233, 16'h0244, 16'h0253, 16'h0265, 16'h0600,
                                    16'h100D, 16'h1015, 16'h1024, 16'h1035, 16'h1046, 16'h1180,
                                    16'h8000, 16'hFFFF};

  static task automatic unused_check();
    int unsigned value;
    int unsigned scratch;
    rd(R_SCRATCH, scratch);
    foreach (unused_addresses[i]) begin
      wr(unused_addresses[i], 32'hFFFF_FFFF);
      rd(unused_addresses[i], value);
      if (value != 0)
        fail($sformatf("unused address %04h reads %08h after a write of all ones", unused_addresses[i],
                       value));
    end
    rd(R_SCRATCH, value);
    if (value != scratch) fail($sformatf("SCRATCH reads %08h after writes to unused addresses, %08h before",
                                         value, scratch));
  endtask

  // Each write-only register is written with a harmless command and read
  static task automatic write_only_check();
    int unsigned value;
    bit          ok;
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // MDIO read of an address with no PHY, the pull-up answers
    wr(register_address("MDIO_CMD"), {4'd0, 2'b10, 5'd0, 5'd2, 16'h0000});
    wait_reg(register_address("MDIO_STATUS"), 32'h8000_0000, 0, 200.0, "MDIO read of address 0", ok);
    register_expect("MDIO_STATUS", 32'hFFFF_FFFF, 32'h0000_FFFF, "after a read of an absent PHY");
    register_expect("MDIO_CMD", 32'hFFFF_FFFF, 0, "after a command");

    // One-byte flash status read
    wr(register_address("FLASH_CTRL"), 0);
    wr(register_address("FLASH_TX"), 32'h0500_0000);
    wait_reg(register_address("FLASH_STATUS"), 32'h8000_0001, 0, 50.0, "flash status read", ok);
    register_expect("FLASH_TX", 32'hFFFF_FFFF, 0, "after a transfer");

    // Staging word and an INJ_END with a bad length, which starts no copy
    wr(R_INJ_DATA + 5, 32'h1234_5678);
    register_expect("INJ_DATA", 32'hFFFF_FFFF, 0, "after a staging write");
    rd(R_INJ_DATA + 5, value);
    if (value != 0) fail($sformatf("INJ_DATA word 5 reads %08h after a write, zero expected", value));
    wr(R_INJ_END, 32'h0000_0005);
    register_expect("INJ_STATUS", 32'hFFFF_FFFF, 0, "after INJ_END with length 5");
    register_expect("INJ_END", 32'hFFFF_FFFF, 0, "after a write");
    register_expect("IRQ_STATUS", 32'h0000_1800, 32'h0000_1000, "after INJ_END with length 5");

    // Profile read of the upstream policer, cleared by the board reset
    wr(R_POL_DATA0, 32'h0000_BEEF);
    wr(R_POL_DATA1, 32'h0003_0042);
    wr(R_POL_CTRL, (1 << 17) | 7);
    wait_reg(R_POL_STATUS, 32'h8000_0000, 0, 20.0, "policer profile read", ok);
    register_expect("POL_DATA0", 32'hFFFF_FFFF, 0, "after a read of a cleared profile");
    register_expect("POL_DATA1", 32'hFFFF_FFFF, 0, "after a read of a cleared profile");
    register_expect("POL_CTRL", 32'hFFFF_FFFF, 0, "after an access");
    register_expect("IRQ_STATUS", 32'h0000_0080, 32'h0000_0080, "after a policer access");

    // A profile written with k above 10 keeps k = 10
    wr(R_POL_DATA0, 32'h0000_1234);
    wr(R_POL_DATA1, 32'h000F_0056);
    wr(R_POL_CTRL, (1 << 18) | (1 << 17) | (1 << 16) | 200);
    wait_reg(R_POL_STATUS, 32'h8000_0000, 0, 20.0, "policer profile write", ok);
    wr(R_POL_DATA0, 0);
    wr(R_POL_DATA1, 0);
    wr(R_POL_CTRL, (1 << 17) | (1 << 16) | 200);
    wait_reg(R_POL_STATUS, 32'h8000_0000, 0, 20.0, "policer profile read", ok);
    register_expect("POL_DATA0", 32'hFFFF_FFFF, 32'h0000_1234, "for downstream profile 200 written with burst 1234");
    register_expect("POL_DATA1", 32'hFFFF_FFFF, 32'h000A_0056, "for downstream profile 200 written with k 15");

    // Counter op 0 is ignored, op 1 reads a cleared record
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    wr(R_CNT_CTRL, 32'h0000_0007);
    register_expect("CNT_STATUS", 32'hFFFF_FFFF, 0, "after CNT_CTRL op 0");
    register_expect("IRQ_STATUS", 32'h0000_0100, 0, "after CNT_CTRL op 0");
    wr(R_CNT_CTRL, (1 << 18) | 9);
    wait_reg(R_CNT_STATUS, 32'h8000_0000, 0, 20.0, "counter read", ok);
    register_expect("IRQ_STATUS", 32'h0000_0100, 32'h0000_0100, "after a counter read");
    register_expect("CNT_PACKETS", 32'hFFFF_FFFF, 0, "for a cleared record");
    register_expect("CNT_BYTES_LO", 32'hFFFF_FFFF, 0, "for a cleared record");
    register_expect("CNT_BYTES_HI", 32'hFFFF_FFFF, 0, "for a cleared record");
    register_expect("CNT_CTRL", 32'hFFFF_FFFF, 0, "after an access");
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Interrupt registers and pin
  // ==========================================================================

  static task automatic irq_pin_check(logic expected, string what);
    if (irq_pin !== expected)
      fail($sformatf("host_irq_n is %b %s, %b expected", irq_pin, what, expected));
  endtask

  // TBL_OP 7 completes at once with BAD_ARGUMENT and raises TABLE_DONE
  static task automatic irq_check_sequence();
    int unsigned value;
    bit          ok;
    wr(R_IRQ_ENABLE, 0);
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    wait_us(1.0);
    irq_pin_check(1'b1, "with IRQ_ENABLE clear");

    wr(R_TBL_OP, 32'hFFFF_FFFF);
    wait_reg(R_TBL_STATUS, 32'h8000_0000, 0, 10.0, "TBL_OP 7", ok);
    rd(R_TBL_STATUS, value);
    if (value[18:16] <= 4 || value[22:20] != 0)
      fail($sformatf("TBL_STATUS reads %08h after TBL_OP 7, status BAD_ARGUMENT and no moves expected", value));
    register_expect("TBL_OP", 32'hFFFF_FFFF, 7, "after a write of all ones");
    register_expect("IRQ_STATUS", 32'h0000_0001, 1, "after TBL_OP 7");
    register_expect("IRQ_PENDING", 32'hFFFF_FFFF, 0, "with IRQ_ENABLE clear");
    irq_pin_check(1'b1, "with TABLE_DONE set and not enabled");

    wr(R_IRQ_ENABLE, 32'h0000_0001);
    irq_pin_check(1'b0, "right after TABLE_DONE was enabled");
    register_expect("IRQ_PENDING", 32'hFFFF_FFFF, 1, "with TABLE_DONE set and enabled");

    // Zero bits of a W1C write leave their bits set
    wr(R_IRQ_STATUS, 32'hFFFF_FFFE);
    register_expect("IRQ_STATUS", 32'h0000_0001, 1, "after a write of zero to bit 0");
    irq_pin_check(1'b0, "after a write of zero to bit 0");
    wr(R_IRQ_STATUS, 32'h0000_0001);
    irq_pin_check(1'b1, "right after TABLE_DONE was cleared");
    register_expect("IRQ_PENDING", 32'hFFFF_FFFF, 0, "after TABLE_DONE was cleared");

    // Enable alone, with no event, leaves the pin high
    wr(R_IRQ_ENABLE, 32'h007F_FFFE);
    rd(R_IRQ_STATUS, value);
    wait_us(1.0);
    irq_pin_check(value[22:1] != 0 ? 1'b0 : 1'b1, $sformatf("with IRQ_STATUS %08h and all enabled but bit 0", value));
    wr(R_IRQ_ENABLE, 0);
    wait_us(1.0);
    irq_pin_check(1'b1, "with IRQ_ENABLE cleared again");
  endtask

  // ==========================================================================
  // Scanner interval, TICK and punt policer buckets
  // ==========================================================================

  // Core cycles per scanned slot of an empty table, from two reads of
  // SCAN_POSITION, which wraps at 8,192
  static task automatic scan_rate_check(int unsigned interval, real expected_cycles);
    int unsigned first;
    int unsigned last;
    longint      first_ps;
    longint      last_ps;
    int          slots;
    real         cycles;
    wr(R_SCAN_INTERVAL, interval);
    wait_us(5.0);
    first_ps = now_ps();
    rd(R_SCAN_POSITION, first);
    wait_us(60.0);
    last_ps = now_ps();
    rd(R_SCAN_POSITION, last);
    slots = int'((last - first) & 32'h1FFF);
    if (expected_cycles == 0.0) begin
      if (slots != 0)
        fail($sformatf("SCAN_POSITION moved %0d slots with SCAN_INTERVAL 0, the scanner must stop", slots));
      return;
    end
    cycles = real'(last_ps - first_ps) * 0.09375 / 1000.0 / real'(slots > 0 ? slots : 1);
    note($sformatf("SCAN_INTERVAL %0d: %0d slots in %0.1f us, %0.2f core cycles a slot", interval, slots,
                   real'(last_ps - first_ps) / 1.0e6, cycles));
    if (cycles < expected_cycles * 0.97 || cycles > expected_cycles * 1.03)
      fail($sformatf("SCAN_INTERVAL %0d gives %0.2f core cycles a slot, %0.0f expected", interval, cycles,
                     expected_cycles));
  endtask

  static task automatic scanner_check();
    scan_rate_check(16, 16.0);
    scan_rate_check(1, 16.0);
    scan_rate_check(15, 16.0);
    scan_rate_check(100, 100.0);
    scan_rate_check(0, 0.0);
  endtask

  // TICK counts every 2,048 core cycles (21.845 us)
  static task automatic tick_rate_check();
    int unsigned first;
    int unsigned last;
    longint      first_ps;
    real         expected;
    first_ps = now_ps();
    rd(R_TICK, first);
    wait_us(437.0);
    rd(R_TICK, last);
    expected = real'(now_ps() - first_ps) / 21_845_333.0;
    note($sformatf("TICK moved %0d in %0.1f us", last - first, real'(now_ps() - first_ps) / 1.0e6));
    if (real'(last - first) < expected - 1.0 || real'(last - first) > expected + 1.0)
      fail($sformatf("TICK moved %0d in %0.1f us, %0.1f expected at 2,048 core cycles a tick", last - first,
                     real'(now_ps() - first_ps) / 1.0e6, expected));
  endtask

  // A smaller burst caps the tokens at the next refill, a larger one
  // leaves them until the bucket fills at its rate
  static task automatic punt_bucket_check();
    int unsigned value;
    register_expect("PUNT_TOKENS", 32'hFFFF_FFFF, 32'h0010_1000, "with both buckets full after the board reset");
    wr(R_PUNT_FRAME_BURST, 5);
    wr(R_PUNT_FRAME_BURST + 2, 100);
    wait_us(50.0);
    register_expect("PUNT_TOKENS", 32'hFFFF_FFFF, 32'h0005_0064, "after bursts of 5 frames and 100 bytes");
    wr(R_PUNT_FRAME_BURST, 16);
    wr(R_PUNT_FRAME_BURST + 2, 4096);
    wait_us(25.0);
    rd(register_address("PUNT_TOKENS"), value);
    if (value[31:16] < 5 || value[31:16] > 9 || value[15:0] < 100 || value[15:0] > 100 + 2 * 92)
      fail($sformatf("PUNT_TOKENS reads %08h 25 us after the bursts were raised, tokens must grow at the rate only",
                     value));
  endtask

  // ==========================================================================
  // Core reset of the core registers
  // ==========================================================================

  // A core reset clears the core registers but the table command registers
  // and holds TICK
  static task automatic core_reset_registers_check();
    int unsigned table_values[$];
    int unsigned values[$];
    int unsigned tick_before;
    int unsigned tick_after;
    longint      request_ps;
    longint      release_ps;
    longint      in_reset_ps;
    real         running_ticks;
    bit          ok;

    // Settings away from their reset values
    wr(R_SCAN_INTERVAL, 16'h7FFF);
    values = '{32'h0000_0321, 32'h0000_0033, 32'h0003_0007, 32'h0000_0777, 32'h0002_0011};
    wr_burst(R_SNAP_LENGTH, values);
    wr(R_POL_DATA0, 32'h0123_4567);
    wr(R_POL_DATA1, 32'h0000_0089);
    table_values = '{32'h1357_9BDF, 32'h0000_2468, 32'h0ABC_0DEF, 32'h0001_8642, 32'hABC5_1234,
                     32'h0000_0BAD, 32'hDEAD_BEEF, 32'h0BAD_F00D, 32'hFEED_FACE, 32'hC0FF_EE00};
    wr_burst(R_TBL_MAC_LO, table_values);
    rd_burst(R_TBL_OP, 13, values);

    request_ps = now_ps();
    rd(R_TICK, tick_before);
    wr(R_RESET_REQ, 1 << RST_CORE);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 1 << RST_CORE, 50.0, "core in reset", ok);
    in_reset_ps = now_ps();
    wait_us(300.0);
    wr(R_RESET_REQ, 0);
    wait_reg(R_RESET_STATUS, 1 << RST_CORE, 0, 50.0, "core released", ok);
    release_ps = now_ps();
    rd(R_TICK, tick_after);

    // TICK held: it may count only while the core ran
    running_ticks = real'((in_reset_ps - request_ps) + (now_ps() - release_ps)) / 21_845_333.0;
    note($sformatf("TICK %0d before a core reset of %0.0f us, %0d after", tick_before,
                   real'(release_ps - in_reset_ps) / 1.0e6, tick_after));
    if (tick_after < tick_before || real'(tick_after - tick_before) > running_ticks + 2.0)
      fail($sformatf("TICK moved from %0d to %0d across a core reset, at most %0.1f ticks of running time",
                     tick_before, tick_after, running_ticks));

    // Table command registers kept, the rest at their reset values
    rd_burst(R_TBL_OP, 13, table_values);
    foreach (values[i])
      if (table_values[i] != values[i])
        fail($sformatf("table command register %04h reads %08h after a core reset, %08h before",
                       R_TBL_OP + i, table_values[i], values[i]));
    foreach (register_map[i]) begin
      register_t entry;
      int unsigned value;
      entry = register_map[i];
      if (entry.address < 16'h1010 || entry.live) continue;
      rd(entry.address, value);
      if (value != entry.reset_value)
        fail($sformatf("%s reads %08h after a core reset, reset value %08h", entry.name, value,
                       entry.reset_value));
    end
  endtask

  // ==========================================================================
  // Command byte and pop registers
  // ==========================================================================

  // An unknown command leaves spi_miso low (checked by the host model) and
  // writes nothing
  static task automatic command_byte_check();
    int unsigned data[$];
    wr(R_SCRATCH, 32'h600D_CAFE);
    data = '{32'h0BAD_0BAD};
    spi(8'h0B, R_SCRATCH, 1, data);
    spi(8'h42, R_SCRATCH, 1, data);
    spi(8'h82, R_SCRATCH, 1, data);
    register_expect("SCRATCH", 32'hFFFF_FFFF, 32'h600D_CAFE, "after transactions with unknown command bytes");
  endtask

  static task automatic empty_pop_check();
    int unsigned values[$];
    rd_burst(R_PUNT_DATA, 3, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("PUNT_DATA reads %08h with the queue empty", values[i]));
    rd_burst(R_ERRLOG_POP, 3, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("ERRLOG_POP reads %08h with the log empty", values[i]));
    rd_burst(R_IDLE_POP, 3, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("IDLE_POP reads %08h with the FIFO empty", values[i]));
  endtask

  // ==========================================================================
  // Core-window access time
  // ==========================================================================

  // Core cycles from the host unit's request to the core's ready, longest
  // seen, against the 32 cycles of the interface document
  static int core_access_worst;
  static int core_accesses;

  static task automatic core_access_monitor();
    int cycles;
    cycles = 0;
    core_access_worst = 0;
    core_accesses = 0;
    forever begin
      @(posedge tb_top.dut.core_clk);
      if (tb_top.dut.reg_valid) begin
        cycles++;
        if (tb_top.dut.reg_ready) begin
          core_accesses++;
          if (cycles > core_access_worst) core_access_worst = cycles;
          cycles = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Register test
  // ==========================================================================

  static task automatic test_host_registers();
    int unsigned value;
    build_register_map();
    fork
      core_access_monitor();
    join_none
    host_start();

    reset_values_check("after the board reset");
    status_after_reset_check();
    empty_pop_check();

    // RESET_REQ keeps only the bits of its layout
    wr(R_RESET_REQ, 32'hFF00_00F0);
    register_expect("RESET_REQ", 32'hFFFF_FFFF, 0, "after a write of the bits outside its layout");
    register_expect("RESET_STATUS", 32'hFFFF_FFFF, 32'h0000_FF00, "after a write of RESET_REQ bits outside its layout");

    burst_check();
    for (int round = 0; round < 2; round++) read_back_round(round);
    restore_reset_values();
    read_only_check();
    unused_check();
    command_byte_check();
    write_only_check();
    irq_check_sequence();

    // PHY_CTRL last, its write releases the PHYs
    wr(R_PHY_CTRL, 32'hFFFF_FFFE);
    register_expect("PHY_CTRL", 32'hFFFF_FFFF, 0, "after a write of FFFFFFFE");
    wr(R_PHY_CTRL, 32'hFFFF_FFFF);
    register_expect("PHY_CTRL", 32'hFFFF_FFFF, 1, "after a write of all ones");
    note($sformatf("%0d core-window accesses, the longest %0d core cycles", core_accesses, core_access_worst));
    if (core_accesses == 0) fail("no core-window access seen");
    if (core_access_worst > 32)
      fail($sformatf("a core-window access took %0d core cycles, 32 allowed", core_access_worst));
  endtask

  // Core registers across a core reset, after a command that ends with a
  // status other than OK
  static task automatic test_core_reset_registers();
    bit ok;
    build_register_map();
    host_start();
    wr(R_TBL_OP, 7);
    wait_reg(R_TBL_STATUS, 32'h8000_0000, 0, 10.0, "TBL_OP 7", ok);
    core_reset_registers_check();
  endtask

  // ==========================================================================
  // Rates behind the registers
  // ==========================================================================

  // Punt buckets from the board reset, then the scanner interval and TICK
  static task automatic test_scanner_and_tick_rates();
    build_register_map();
    host_start();
    register_expect("SCAN_POSITION", 32'hFFFF_FFFF, 0, "with the scanner stopped since the board reset");
    punt_bucket_check();
    scanner_check();
    tick_rate_check();
  endtask

  // ==========================================================================
  // Scanner errors, error log and pop registers
  // ==========================================================================

  // Damaged words in the first slots, found by one scanner pass over them:
  // three uncorrectable ones invalidated and logged, one correctable one
  // scrubbed. The all-zero word is an invalid entry with good check bits.
  static int          damaged_slots[]   = '{0, 1, 2, 3};
  static bit [127:0]  damaged_words[]   = '{128'h3, 128'h1, 128'h3 << 40, 128'h5 << 100};
  static bit          damaged_logged[]  = '{1, 0, 1, 1};

  static task automatic test_error_log_pops();
    int unsigned values[$];
    int unsigned value;
    bit [127:0]  word;
    int          logged[$];
    build_register_map();
    if (plant_host == "scrub_logged") damaged_logged[1] = 1;
    host_start();
    wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
    foreach (damaged_slots[i]) table_raw_write(damaged_slots[i], damaged_words[i]);
    foreach (damaged_slots[i]) if (damaged_logged[i]) logged.push_back(damaged_slots[i]);

    // One pass over the first slots
    wr(R_SCAN_INTERVAL, 16);
    wait_us(10.0);
    wr(R_SCAN_INTERVAL, 0);
    wait_us(2.0);
    foreach (damaged_slots[i]) begin
      table_raw_read(damaged_slots[i], word);
      if (word != 0)
        fail($sformatf("slot %0d holds %032h after the scanner passed it, written %032h, the all-zero word expected",
                       damaged_slots[i], word, damaged_words[i]));
    end
    register_expect("ECC_UNCORRECTABLE", 32'hFFFF_FFFF, logged.size(), "after one scanner pass");
    register_expect("ECC_CORRECTED", 32'hFFFF_FFFF, damaged_slots.size() - logged.size(), "after one scanner pass");
    register_expect("IRQ_STATUS", 32'h0000_0026, 32'h0000_0026, "after the invalidations and the scrub");

    // A condition bit stays set while the log holds an entry
    wr(R_IRQ_STATUS, 1 << IRQ_ERRLOG_NONEMPTY);
    register_expect("IRQ_STATUS", 1 << IRQ_ERRLOG_NONEMPTY, 1 << IRQ_ERRLOG_NONEMPTY,
                    "after a clear of ERRLOG_NONEMPTY with the log not empty");

    // A burst of two, then the rest one word at a time. The burst takes its
    // second word while the first is shifted out, so the third must still be
    // in the log or held for the next read.
    rd_burst(R_ERRLOG_POP, 2, values);
    rd(R_ERRLOG_POP, value);
    values.push_back(value);
    rd(R_ERRLOG_POP, value);
    values.push_back(value);
    foreach (logged[i]) begin
      int unsigned expected;
      expected = {1'b1, 3'd1, 2'd0, 13'd0, 13'(logged[i])};
      if (values[i] != expected)
        fail($sformatf("ERRLOG_POP word %0d reads %08h, %08h expected (kind 1 at slot %0d, session unknown)", i,
                       values[i], expected, logged[i]));
    end
    if (values[logged.size()] != 0)
      fail($sformatf("ERRLOG_POP reads %08h after the %0d entries, zero expected", values[logged.size()],
                     logged.size()));
    wr(R_IRQ_STATUS, 1 << IRQ_ERRLOG_NONEMPTY);
    register_expect("IRQ_STATUS", 1 << IRQ_ERRLOG_NONEMPTY, 0, "after the log was emptied and the bit cleared");
    register_expect("IDLE_POP", 32'hFFFF_FFFF, 0, "with no valid entry in the table");
  endtask

  // ==========================================================================
  // Bits outside the fields
  // ==========================================================================

  // Every register after the board reset, and every RW register after a
  // write of all ones, reads zero outside its documented fields
  static task automatic test_register_reserved_bits();
    int unsigned value;
    build_register_map();
    host_start();
    foreach (register_map[i]) begin
      rd(register_map[i].address, value);
      fields_check(register_map[i], value, "after the board reset");
    end
    foreach (register_map[i]) begin
      if (!plain_rw(register_map[i])) continue;
      wr(register_map[i].address, 32'hFFFF_FFFF);
      rd(register_map[i].address, value);
      fields_check(register_map[i], value, "after a write of all ones");
      wr(register_map[i].address, register_map[i].reset_value);
    end
    wr(R_RESET_REQ, 32'hFF00_00F0);
    rd(R_RESET_REQ, value);
    fields_check(register_named("RESET_REQ"), value, "after a write of the bits outside its layout");
    wr(R_TBL_OP, 32'hFFFF_FFFF);
    wait_us(2.0);
    rd(R_TBL_OP, value);
    fields_check(register_named("TBL_OP"), value, "after a write of all ones");
    rd(R_TBL_STATUS, value);
    fields_check(register_named("TBL_STATUS"), value, "after TBL_OP 7");
    wr(R_PHY_CTRL, 32'hFFFF_FFFF);
    rd(R_PHY_CTRL, value);
    fields_check(register_named("PHY_CTRL"), value, "after a write of all ones");
  endtask

  // ==========================================================================
  // Drain time-out
  // ==========================================================================

  // A domain that has not drained within DRAIN_TIMEOUT core cycles is reset
  // anyway and raises DRAIN_TIMEOUT, one that drains in time does not
  static task automatic drain_irq_expect(bit expected, string what);
    int unsigned value;
    rd(R_IRQ_STATUS, value);
    if (value[IRQ_DRAIN_TIMEOUT] != expected || !value[IRQ_RESET_DONE])
      fail($sformatf("IRQ_STATUS %08h after %s, DRAIN_TIMEOUT %0b and RESET_DONE 1 expected", value, what,
                     expected));
    wr(R_IRQ_STATUS, (1 << IRQ_DRAIN_TIMEOUT) | (1 << IRQ_RESET_DONE));
  endtask

  static task automatic test_drain_timeout();
    traffic_t t;
    build_register_map();
    bring_up(1);
    set_sessions(16);
    stop_traffic = 0;
    up_distinct = 1;
    ds_distinct = 1;
    t = traffic(1, 600, 1518);
    job_traffic = t;
    fork
      all_ports(J_MIXED, 8'hFF);
      begin
        wait_us(30.0);

        // Port RX with a long frame arriving, which takes longer than four
        // cycles to finish
        wr(R_DRAIN_TIMEOUT, plant_host == "drain_time" ? 32'h2000 : 4);
        wr(R_IRQ_STATUS, 32'hFFFF_FFFF);
        reset_domain(8 + 2, "port 2 RX, 4-cycle time-out", 8'h04, 8'h00, 8'h00, 8'h00, 0);
        drain_irq_expect(1, "a port RX reset with DRAIN_TIMEOUT 4");
        register_expect("DRAIN_TIMEOUT", 32'hFFFF_FFFF, 4, "after the reset");

        // The reset value covers the drain of one frame
        wr(R_DRAIN_TIMEOUT, 32'h2000);
        reset_domain(8 + 6, "port 6 RX, default time-out", 8'h40, 8'h00, 8'h00, 8'h00, 0);
        drain_irq_expect(0, "a port RX reset with the reset value of DRAIN_TIMEOUT");

        // Core with no time at all past the command boundary
        wr(R_DRAIN_TIMEOUT, 0);
        reset_domain(RST_CORE, "core, time-out 0", 8'h00, 8'h00, 8'hFF, 8'h00, 1);
        drain_irq_expect(1, "a core reset with DRAIN_TIMEOUT 0 in mid-traffic");
        wr(R_DRAIN_TIMEOUT, 32'h2000);
        stop_traffic = 1;
      end
    join
    drain(400.0);
    final_checks(0, 4);
  endtask

  // ==========================================================================
  // Link alignment retry
  // ==========================================================================

  // One lane carries noise through the first eye scans, so no setting
  // passes on it. The receiver must not align while the lane has no eye, and
  // must align once the lane is clean, within the 1 ms of the requirements.
  static task automatic test_link_align_retry();
    int          lane;
    longint      clean_ps;
    int unsigned value;
    bit          aligned_early;
    if (!$value$plusargs("PLANT_HOST=%s", plant_host)) plant_host = "";
    board_setup(1);
    skew_fixed = 1;
    lane = rand_range(0, 15);
    tb_top.fd.noise_lanes = plant_host == "clean_lanes" ? 16'd0 : 16'(1) << lane;
    note($sformatf("lane %0d without an eye for the first 400 us", lane));
    aligned_early = 0;
    clean_ps = 0;
    fork
      bring_up(0);
      begin
        longint noise_end;
        noise_end = now_ps() + 400_000_000;
        while (now_ps() < noise_end) begin
          if (fd_peer_aligned) aligned_early = 1;
          #(100_000);
        end
        tb_top.fd.noise_lanes = 0;
        clean_ps = now_ps();
      end
    join
    skew_fixed = 0;
    if (aligned_early) fail($sformatf("the engine reported aligned while lane %0d had no eye", lane));
    if (link_dead) return;
    note($sformatf("link up %0.1f us after the lane became clean", real'(fd_link_up_time - clean_ps) / 1.0e6));
    if (fd_link_up_time - clean_ps > 1_000_000_000)
      fail($sformatf("link up %0.1f us after the lane became clean, 1 ms allowed",
                     real'(fd_link_up_time - clean_ps) / 1.0e6));
    rd(R_LINK_REALIGNS, value);
    if (value != 0) fail($sformatf("LINK_REALIGNS reads %0d, retries before the first alignment count none", value));

    set_sessions(16);
    fork
      up_traffic_all(traffic(20, 64, 1518), 8'hFF);
      ds_traffic_all(10, 1, 1492, 0, 0.0, 8'hFF);
    join
    drain(300.0);
    final_checks(1, 2);
  endtask
