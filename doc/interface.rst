==========================================
cairngorm-bng Subscriber Session Engine
==========================================

----------------------------------------
Interface: Ports, Host Bus and Registers
----------------------------------------

1 Design
========

The engine is seen from outside through its pins and through the register
file behind the SPI host bus. Eight RGMII ports face the subscribers, an LVDS
link faces the line card's forwarding device, a pipelined synchronous SRAM
holds the session counters and a host processor manages the table, reads the
counters and handles punted frames. Frame formats, link framing and the
decision rules are defined in the engine specification. This document gives
everything that is visible at the ports and registers, and the outcome when
two requests meet on one address.

All registers are 32 bits wide and addressed by a 16-bit word address. The
host unit, which contains the SPI slave, the interrupt logic and every
register below 0x1000, runs on the core clock and is reset only by the board
reset. Registers from 0x1000 upwards belong to the core and are reached
through the core window. They cannot be accessed while the core is in reset,
and most are cleared by a core reset (section 4.1).

2 Top-level Ports
=================

The top-level ports are listed below. LVDS signals are named by their P side,
one signal per pair. Port p of the RGMII buses uses bits 4p+3:4p of the data
buses and bit p of the other buses. Pin numbers and banks are given in the pin
and bank plan, and clock constraints in the clock and reset plan.

=================== ====== =========== ==================================================
Port                Dir    I/O         Function
=================== ====== =========== ==================================================
clk_ref_125         in     LVCMOS25    125 MHz reference, input of PLL A and PLL B
board_rst_n         in     LVCMOS33    board reset, active low, resets every domain
rgmii_rxc[7:0]      in     LVCMOS25    receive clock from each PHY, 125 MHz
rgmii_rx_ctl[7:0]   in     LVCMOS25    RX_DV on the rising edge, RX_DV xor RX_ER on the falling
rgmii_rxd[31:0]     in     LVCMOS25    receive data, 4 bits per port, both edges
rgmii_txc[7:0]      out    LVCMOS25    transmit clock to each PHY, 125 MHz
rgmii_tx_ctl[7:0]   out    LVCMOS25    TX_EN on the rising edge, TX_EN xor TX_ER on the falling
rgmii_txd[31:0]     out    LVCMOS25    transmit data, 4 bits per port, both edges
link_tx_clk         out    LVDS        forwarded 300 MHz clock, edge aligned with the data
link_tx_data[15:0]  out    LVDS        link transmit lanes, 600 Mb/s each
link_rx_clk         in     LVDS        forwarded clock from the forwarding device
link_rx_data[15:0]  in     LVDS        link receive lanes, 600 Mb/s each
sram_clk            out    LVCMOS33    SRAM clock, 150 MHz
sram_a[19:0]        out    LVCMOS33    SRAM word address
sram_dq[35:0]       inout  LVCMOS33    SRAM data
sram_bw_n[3:0]      out    LVCMOS33    byte write enables, all driven together
sram_ce1_n          out    LVCMOS33    chip enable, active low
sram_ce2            out    LVCMOS33    chip enable, active high, driven high
sram_ce3_n          out    LVCMOS33    chip enable, active low, driven low
sram_we_n           out    LVCMOS33    write enable
sram_oe_n           out    LVCMOS33    output enable
sram_adv            out    LVCMOS33    advance/load, low so that every access loads its address
sram_cke_n          out    LVCMOS33    clock enable, held low
sram_zz             out    LVCMOS33    sleep, held low
sram_mode           out    LVCMOS33    burst order select, held low
spi_sck             in     LVCMOS33    host SPI clock, up to 10 MHz
spi_cs_n            in     LVCMOS33    host SPI chip select, active low
spi_mosi            in     LVCMOS33    host to engine data
spi_miso            out    LVCMOS33    engine to host data, driven only while spi_cs_n is low
host_irq_n          out    LVCMOS33    interrupt, active low, level
mdio                inout  LVCMOS25    PHY management data
mdc                 out    LVCMOS25    PHY management clock, 2.34 MHz
phy_rst_n           out    LVCMOS25    reset of all PHYs, active low
flash_cs_n          out    LVCMOS33    configuration flash chip select
flash_mosi          out    LVCMOS33    configuration flash data in
flash_miso          in     LVCMOS33    configuration flash data out
=================== ====== =========== ==================================================

The flash clock has no user pin. It is driven through the USRMCLK primitive
onto the configuration clock pin. The four interfaces take 96 (RGMII), 68
(link), 70 (SRAM) and 5 (host) pins, 239 in all. The eight board signals
(reference clock, board reset, MDIO, MDC, PHY reset and three flash pins)
bring the total to 247 of the package's 259 user I/O.

3 Host SPI Bus
==============

3.1 Protocol
------------

The bus is SPI mode 0 (SCK idle low, data sampled on the rising edge and
changed on the falling edge), most significant bit first. The engine changes
spi_miso after the rising edge on which the host sampled the previous bit,
which a mode 0 host accepts because the bit is held for the time given in
section 3.2. A transaction is framed by spi_cs_n low. The host sends a command
byte and a 16-bit word address. A read then has one dummy byte, after which
the engine returns 32-bit words. A write is followed by 32-bit words from the
host. The address increments after every word, except when it names a FIFO pop
register, where it stays. A burst that reaches a pop register therefore stays
on it.

The command bytes are listed below.

======= ======= ===========================================================
Code    Name    Sequence on the bus
======= ======= ===========================================================
0x02    WRITE   command, address[15:8], address[7:0], data words
0x03    READ    command, address[15:8], address[7:0], dummy byte, data words
======= ======= ===========================================================

spi_miso is low from spi_cs_n falling until the first bit of read data, and
through the whole of a write. Any other command byte makes the engine ignore
the rest of the transaction and leave spi_miso low. A write takes effect when
the 32nd bit of its word has been sampled. A word that is cut short by
spi_cs_n rising is discarded. Each read word is taken from its register in the
eight SCK cycles before its first bit is driven, that is during the dummy byte
for the first word and during the last byte of the previous word for later
words.

A word read from a pop register leaves its FIFO only when all 32 of its bits
have been clocked out. The host unit holds a popped word until then, and a
transaction that ends earlier leaves the word at the head, to be returned by
the next read of that register. At most one word per pop register is held this
way. Writes to read-only registers and to unused addresses are ignored, and
reads of write-only registers and unused addresses return zero.

3.2 Timing
----------

The slave samples spi_sck, spi_cs_n and spi_mosi with the core clock
(93.75 MHz, period 10.67 ns) through two-flop synchronizers, so its timing is
set by that sampling. The figures below are at the engine's pins.

=================================================== ======== ======== ======
Parameter                                           Min      Max      Unit
=================================================== ======== ======== ======
SCK frequency                                                10       MHz
SCK high time, SCK low time                         45                ns
spi_cs_n low to first SCK rising edge               50                ns
last SCK falling edge to spi_cs_n high              50                ns
spi_cs_n high between transactions                  100               ns
spi_mosi setup before SCK rising edge               15                ns
spi_mosi hold after SCK rising edge                 25                ns
spi_miso valid after SCK rising edge                         50       ns
spi_miso hold after SCK rising edge                 25                ns
spi_miso valid after SCK falling edge                        40       ns
spi_miso valid after spi_cs_n low (first bit)                40       ns
spi_miso high impedance after spi_cs_n high                  40       ns
=================================================== ======== ======== ======

spi_miso changes two to three core periods (21 to 32 ns) after the rising
edge reaches the synchronizer, plus the input and output paths. The bit is
therefore held long after the host has sampled it, and it is valid about
50 ns before the next rising edge at 10 MHz, whatever the SCK duty cycle.
With the shortest high time it is also valid within 5 ns of the falling
edge.

The host unit has eight SCK cycles to fetch a read word, 800 ns or 75 core
cycles at 10 MHz. A core-window access completes within 32 core cycles, so a
read never returns stale or partial data. A core-window access while the core
is in reset is not accepted by the core. The host unit then returns zero for a
read, discards a write and sets ACCESS_ERROR.

3.3 Interrupt
-------------

host_irq_n is low while any bit of IRQ_STATUS is set together with its bit in
IRQ_ENABLE. It is driven from a register in the core clock domain and changes
at most one core cycle after the status or enable bit changes.

4 Register Map
==============

4.1 Address Ranges
------------------

The address ranges are listed below. Every register is reset by the board
reset to the value given in its table. Core registers are also reset by a core
reset, except the table command registers (section 4.12) and TICK.

=============== =========== ================================================
Range           Block       Contents
=============== =========== ================================================
0x0000-0x002F   host        identification, reset control, status, interrupts
0x0100-0x017F   host        per-port frame counters, 16 words per port
0x0200-0x020F   host        link status and error counters
0x0210-0x021F   host        punt queue status and pop
0x0220-0x022F   host        inject control
0x0230-0x023F   host        MDIO and PHY reset
0x0240-0x024F   host        flash access
0x0250-0x025F   host        gateway MAC and outer TPID
0x0260-0x026F   host        table error counters
0x0400-0x05FF   host        inject staging buffer, 512 words
0x1000-0x100F   core        table commands
0x1010-0x101F   core        error log, idle report, scanner, tick counter
0x1020-0x102F   core        policer state and profile access
0x1030-0x103F   core        session counter access
0x1040-0x104F   core        snap length and punt policer
0x1100-0x117F   core        drop counters by direction, port and reason
=============== =========== ================================================

Access types are RO (read only), RW (read and write), WO (write only, reads
return zero), W1C (write one to clear), POP (read pops a FIFO, the address
does not increment) and RC (read only, any write clears the register).
Counters wrap at 2\ :sup:`32` unless stated otherwise. Bits outside the fields
listed for a register read zero and are ignored on write.

4.2 Identification, Control and Status
--------------------------------------

The identification and control registers are listed below.

======== =============== ====== ============ ===================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ===================================================
0x0000   ID              RO     0x43424E47   constant "CBNG"
0x0001   VERSION         RO     0x00010000   [31:16] major, [15:0] minor of this register map
0x0002   SCRATCH         RW     0x00000000   [31:0] free for bus tests
0x0010   RESET_REQ       RW     0x00000000   reset request per domain, layout below
0x0011   RESET_STATUS    RO     see text     domain held in reset, same layout as RESET_REQ
0x0012   STATUS          RO     0x00000000   [7:0] rx_clk[p] present, [8] link RX clock
                                             present, [9] PLL A locked, [10] PLL B locked,
                                             [16] link up (aligned both ways)
0x0013   DRAIN_TIMEOUT   RW     0x00002000   [15:0] core cycles to wait for a domain to drain
======== =============== ====== ============ ===================================================

RESET_REQ, RESET_STATUS and the reset fields of IRQ_STATUS share one layout,
given below.

======= ===========================================================
Bits    Domain
======= ===========================================================
0       core
1       link RX
2       link TX
3       sram
15:8    port RX, bit 8+p for port p
23:16   port TX, bit 16+p for port p
======= ===========================================================

Writing 1 to a RESET_REQ bit starts the reset sequence of that domain. The
reset controller stops new requests into the domain, waits until the domain
reports that it has drained (or until DRAIN_TIMEOUT core cycles have passed,
which sets IRQ_STATUS.DRAIN_TIMEOUT), and then asserts the reset. After a
time-out a port or sram domain is still reset only once its frame or counter
update in progress has ended (Specification, section 15.2). A core
reset always waits for the table's command boundary and starts its time-out
only there. The reset value of DRAIN_TIMEOUT (87 us) covers the drain of a
full TX buffer while the forwarding device honours XOFF. The reset
stays asserted while the bit is 1. Writing 0 releases it synchronously in the
domain's own clock. A domain is also held in reset while its clock is missing
or its PLL is unlocked, whatever RESET_REQ holds. RESET_STATUS shows the
resulting state, including resets from missing clocks. Its value after the
board reset therefore depends on the clocks present. Because PHY_CTRL holds
the PHYs in reset, the port RX bits normally read 1 until the host releases
the PHYs and their receive clocks are declared present. After the board
reset the core and sram bits also read 1 until the table and counter records
have been cleared (87 us and 218 us).

4.3 Interrupts
--------------

The interrupt registers are listed below.

======== =============== ====== ============ ==========================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ==========================================
0x0020   IRQ_STATUS      W1C    0x00000000   event bits, table below
0x0021   IRQ_ENABLE      RW     0x00000000   one enable per IRQ_STATUS bit
0x0022   IRQ_PENDING     RO     0x00000000   IRQ_STATUS and IRQ_ENABLE
======== =============== ====== ============ ==========================================

The IRQ_STATUS bits are listed below. An event bit is set in the cycle of its
event. A condition bit is set in every cycle in which its condition holds, so
clearing it while the condition holds has no effect.

==== =================== ========= =========================================================
Bit  Name                Kind      Set when
==== =================== ========= =========================================================
0    TABLE_DONE          event     a table command completes
1    ECC_CORRECTED       event     a scrub rewrites a slot with a correctable error
2    ECC_UNCORRECTABLE   event     an uncorrectable entry error is invalidated and logged
3    MAP_ERROR           event     a reverse-map parity error is seen by a fetch
4    REPAIR              event     the scanner repairs a map entry or invalidates a duplicate
5    ERRLOG_NONEMPTY     condition the error log holds an entry
6    IDLE_REPORT         condition the idle report FIFO holds an entry
7    POLICER_DONE        event     a policer access completes
8    COUNTER_DONE        event     a session counter access completes
9    PUNT_READY          condition the punt queue holds a frame
10   PUNT_DROP           event     a punt is dropped by the punt policer or a full punt buffer
11   INJECT_DONE         event     the staged frame has been copied to its port
12   INJECT_ERROR        event     a staging write or INJ_END while a copy runs, or a bad length
13   LINK_UP             event     the link receiver becomes aligned and the peer reports aligned
14   LINK_DOWN           event     the link leaves the aligned state
15   LINK_ERROR          event     a link frame dropped for CRC-32, header type or length, or a
                                   control word CRC-8 error
16   CLOCK_LOST          event     a monitored clock is declared missing or a PLL loses lock
17   CLOCK_BACK          event     a missing clock is declared present again, or a watched
                                   clock for the first time after the board reset
18   RESET_DONE          event     a requested reset is asserted, or a release completes
19   DRAIN_TIMEOUT       event     a domain did not drain within DRAIN_TIMEOUT
20   ACCESS_ERROR        event     a core-window access while the core is in reset, a
                                   command register written while its unit is busy, or a
                                   refused flash transfer (section 4.9)
21   MDIO_DONE           event     an MDIO transaction completes
22   FLASH_DONE          event     a flash transfer completes
==== =================== ========= =========================================================

4.4 Port Frame Counters
-----------------------

Each port has a block of counters at 0x0100 + 16p, listed below. They are
counted in the host unit, survive every reset but the board reset, and are
cleared by a write of any value (RC).

======= =================== ======================================================
Offset  Name                Counts
======= =================== ======================================================
0       RX_GOOD             received frames that passed the MAC checks and were written
                            into the RX buffer
1       RX_ERRORS           received frames dropped for a bad FCS or RX_ER
2       RX_LENGTH_ERRORS    received frames shorter than 64 or longer than 1,526 bytes
3       RX_OVERFLOW         received frames that passed the MAC checks and were dropped
                            because the RX buffer was full
4       TX_FRAMES           frames sent from the TX buffer
5       TX_UNPAIRED         downstream frames dropped without a decision, except the
                            frames whose descriptors a full descriptor queue dropped
6       TX_BUFFER_DROPS     downstream frames refused by the TX buffer (2,560 bytes of
                            fill or port TX reset, with no descriptor), dropped for a
                            full descriptor crossing, or whose descriptors a full
                            descriptor queue dropped, each frame once
7       TX_INJECTED         injected frames sent
8       UP_UNPAIRED         upstream frames dropped without a decision
9       PUNT_FULL           punts dropped because the punt buffer was full
10-15   reserved            read zero
======= =================== ======================================================

4.5 Link
--------

The link registers are listed below. The counters are RC.

======== ================= ====== ============ =====================================================
Address  Name              Access Reset        Fields
======== ================= ====== ============ =====================================================
0x0200   LINK_STATUS       RO     0x00000000   [0] receiver aligned, [1] peer reports aligned,
                                               [2] sending training, [15:8] XOFF received from the
                                               peer (upstream hold per port), [23:16] XOFF sent
                                               (TX buffer above its byte or frame level, or port
                                               TX reset, per port)
0x0201   LINK_CRC_ERRORS   RC     0x00000000   link frames dropped for CRC-32, header type or length
0x0202   LINK_CW_ERRORS    RC     0x00000000   control words failing CRC-8
0x0203   LINK_REALIGNS     RC     0x00000000   losses of alignment of the link receiver after its
                                               first alignment, a link RX reset included
======== ================= ====== ============ =====================================================

4.6 Punt Queue
--------------

The punt queue registers are listed below.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x0210   PUNT_STATUS     RO     0x00000000   [31] a frame is at the head, [21:11] original length
                                             of the head frame, [10:0] its captured length
0x0211   PUNT_DATA       POP    0x00000000   frame header word, then data words, formats below
======== =============== ====== ============ ======================================================

A punted frame is read from PUNT_DATA as one header word followed by
ceil(captured length / 4) data words. The header word is given below. A read
of an empty queue returns zero, which has bit 31 clear.

======= ================ =======================================================
Bits    Field            Meaning
======= ================ =======================================================
31      valid            1 for a header word
30:28   reason           reason_t: NONE for whole punts, MISS for snap punts
27:25   port             arrival port
24:22   reserved         zero
21:11   original length  frame length DA through FCS, bytes
10:0    captured length  bytes that follow, whole length or min(length, SNAP_LENGTH)
======= ================ =======================================================

Data word i holds frame bytes 4i to 4i+3, the first in bits 7:0. Bytes past
the captured length in the last word read as zero. The host should read a
whole frame in one burst, but a frame may also be read across several
transactions, because the queue position is kept between them.

4.7 Inject
----------

The host sends a frame to a port by writing it into the staging buffer and
then writing INJ_END. The host unit copies the staged frame into that port's
inject FIFO (512 words of 32 bits in the port) as fast as the port accepts it,
marking the last word with its byte count. The port sends the frame as
written, padded with zeros to 60 bytes if shorter, with the FCS appended,
between two frames from its TX buffer. A staged frame is never cut: if the
port's FIFO is full or its TX side is in reset, the copy waits. The copy also
waits while the core domain drains or is in reset, and after a core reset it
starts again from the first word, because the reset drops the part already
copied.

======== =============== ====== ============ =====================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ =====================================================
0x0220   INJ_END         WO     0x00000000   [10:0] frame length in bytes without FCS, 14 to
                                             1,522, [18:16] port; starts the copy
0x0221   INJ_STATUS      RO     0x00000000   [31] copy in progress, [18:16] port of the copy,
                                             [10:0] words still to copy
0x0400   INJ_DATA        WO     undefined    staging word i (0 to 511) at 0x0400 + i, frame
                                             bytes 4i to 4i+3, the first in bits 7:0
======== =============== ====== ============ =====================================================

A write to INJ_DATA or INJ_END while a copy is in progress is discarded and
sets INJECT_ERROR. An INJ_END length outside 14 to 1,522 starts no copy and
sets INJECT_ERROR. INJECT_DONE is set when the last word has entered the
port's FIFO. The staging buffer keeps its contents after a copy, so a frame
can be sent again by another INJ_END.

4.8 PHY Management
------------------

The PHY management registers are listed below. MDIO uses clause 22 frames
with MDC at the core clock divided by 40 (2.34 MHz).

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x0230   MDIO_CMD        WO     0x00000000   [27:26] op (01 write, 10 read), [25:21] PHY address,
                                             [20:16] register, [15:0] write data; starts the frame
0x0231   MDIO_STATUS     RO     0x00000000   [31] busy, [15:0] data of the last read
0x0232   PHY_CTRL        RW     0x00000001   [0] hold phy_rst_n low
======== =============== ====== ============ ======================================================

A write to MDIO_CMD while busy is discarded and sets ACCESS_ERROR. The PHYs
stay in reset after the board reset until the host clears PHY_CTRL[0].

MDIO changes on the core clock edge that lowers MDC, so every bit that the
host unit drives is set up and held for half an MDC period (213.3 ns) around
the rising edge. The first bit of a frame is driven when the frame starts,
20 core cycles before the first rising edge of MDC. In a read, the host unit
releases MDIO for the turnaround and takes each data bit on the core cycle
that raises MDC.

4.9 Flash Access
----------------

The flash registers are listed below. The host unit is an SPI master in
mode 0 with flash_cs_n, flash_mosi and flash_miso on user pins and the clock
driven through USRMCLK at the core clock divided by 8 (11.7 MHz).

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x0240   FLASH_CTRL      RW     0x00000000   [1:0] bytes per transfer minus 1, [8] keep
                                             flash_cs_n low after the transfer
0x0241   FLASH_TX        WO     0x00000000   bytes to send, the first in bits 31:24; starts the
                                             transfer
0x0242   FLASH_RX        RO     0x00000000   bytes received in the last transfer, the last in
                                             bits 7:0
0x0243   FLASH_STATUS    RO     0x00000000   [31] busy, [0] flash_cs_n is held low
======== =============== ====== ============ ======================================================

flash_cs_n falls at the start of a transfer and rises at its end unless
FLASH_CTRL[8] is set, so a flash command of any length is sent as a series of
transfers. flash_mosi takes the first bit of a transfer as the transfer
starts, with the fall of flash_cs_n for a command, and every later bit on
the falling edge of the flash clock, half a clock period (42.7 ns) before the
rising edge. A write to FLASH_TX while busy is discarded and sets
ACCESS_ERROR.

The 8 MB flash holds the fallback image at 0x000000 to 0x3FFFFF and the
update image at 0x400000 to 0x7FFFFF, in 64 KB blocks with 3-byte addresses
(engine specification, section 16.1). The host unit keeps the fallback image whole by checking each command before
it is sent. A transfer that starts while flash_cs_n is high is a command
transfer, and its first byte is the command. A program or erase must carry
its 3-byte address in that transfer (FLASH_CTRL[1:0] set to 3), and it is
sent only when the address lies in the update image. An address at or above
0x800000 is refused as well, because the flash ignores the upper address
bits and would take it as an address in the fallback image. The refused
commands are listed below.

=================================== ===================================== ===========================================
Command                             Operation                             Refused
=================================== ===================================== ===========================================
0x02, 0x32                          page program, quad page program       address outside 0x400000 to 0x7FFFFF, or
                                                                          fewer than 4 bytes in the transfer
0x20, 0x52, 0xD8                    4 KB, 32 KB and 64 KB erase           address outside 0x400000 to 0x7FFFFF, or
                                                                          fewer than 4 bytes in the transfer
0x60, 0xC7                          chip erase                            always
0x01, 0x31, 0x11                    status register 1, 2 and 3 write      always
0x36, 0x39, 0x7E, 0x98              block lock and unlock, single and     always
                                    global
0x12, 0x34, 0x21, 0x5C, 0xDC        program and erase, 4-byte address     always
0xB7, 0xC5                          4-byte mode, extended address write   always
=================================== ===================================== ===========================================

A refused transfer is not sent. flash_cs_n stays high, flash_mosi does not
change, FLASH_STATUS[0] reads 0 and FLASH_RX keeps its value. ACCESS_ERROR is
set and FLASH_DONE is not. When the refused transfer has FLASH_CTRL[8] set,
the transfers that follow are refused in the same way up to and including
the first with FLASH_CTRL[8] clear, so the rest of a refused command (page
data, for example) never reaches the flash as a new command. Every other
command, and every transfer that continues a command while flash_cs_n is
held low, is sent unchecked. Note that a write enable (0x06) sent ahead of a
refused command leaves the flash's write enable latch set until the host
sends a write disable (0x04).

4.10 Re-wrap Settings
---------------------

The re-wrap settings are listed below. A port takes new values at the start
of its next re-wrapped frame.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x0250   GW_MAC_LO       RW     0x00000000   [31:0] gateway MAC bits 31:0
0x0251   GW_MAC_HI       RW     0x00000000   [15:0] gateway MAC bits 47:32; a write applies the pair
0x0252   OUTER_TPID      RW     0x000088A8   [15:0] outer tag TPID of re-wrapped frames; a write
                                             applies it
======== =============== ====== ============ ======================================================

A write to GW_MAC_LO alone changes nothing at the ports. The ports capture
both halves together when GW_MAC_HI is written, so no frame carries half an
old and half a new address. The first byte of the source address on the wire
is GW_MAC bits 47:40.

4.11 Table Error Counters
-------------------------

The table error counters are listed below. They are counted in the host unit
and are RC.

======== =================== ====== ============ ==============================================
Address  Name                Access Reset        Counts
======== =================== ====== ============ ==============================================
0x0260   ECC_CORRECTED       RC     0x00000000   slots scrubbed for a correctable error
0x0261   ECC_UNCORRECTABLE   RC     0x00000000   entries invalidated for an uncorrectable error
0x0262   MAP_ERRORS          RC     0x00000000   reverse-map parity errors seen by fetches
0x0263   REPAIRS             RC     0x00000000   scanner map repairs and duplicate removals
0x0264   ERRLOG_OVERFLOWS    RC     0x00000000   error log entries lost because the log was full
======== =================== ====== ============ ==============================================

An invalidation or repair that would log while the error log is full is held
back until its error is found again, so only the entry of a fetch's map
parity error can be lost (engine specification, section 8.3).

4.12 Table Commands
-------------------

The host manages the table through the command registers below. The
argument registers are written first, then TBL_OP starts the command, and
TBL_STATUS shows its result. TABLE_DONE is set when it completes. The codes
of table_status_t are 0 OK, 1 TABLE_FULL, 2 DUPLICATE, 3 SESSION_USED,
4 NOT_FOUND and 5 BAD_ARGUMENT.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x1000   TBL_OP          RW     0x00000000   [2:0] table_op_t; a write starts the command
0x1001   TBL_STATUS      RO     0x00000000   [31] busy, [22:20] moves made, [18:16]
                                             table_status_t, [12:0] slot location
0x1002   TBL_MAC_LO      RW     0x00000000   [31:0] key source MAC bits 31:0
0x1003   TBL_MAC_HI      RW     0x00000000   [15:0] key source MAC bits 47:32
0x1004   TBL_VIDS        RW     0x00000000   [27:16] outer VID, [11:0] inner VID
0x1005   TBL_SESSION_ID  RW     0x00000000   [16] key type, [15:0] PPPoE session ID
0x1006   TBL_ARG         RW     0x00000000   [31:20] VRF, [18:16] interface, [12:0] session index
0x1007   TBL_LOC         RW     0x00000000   [12:0] slot location {bank, bucket, slot}
0x1008   TBL_DATA0       RW     0x00000000   entry word bits 31:0
0x1009   TBL_DATA1       RW     0x00000000   entry word bits 63:32
0x100A   TBL_DATA2       RW     0x00000000   entry word bits 95:64
0x100B   TBL_DATA3       RW     0x00000000   entry word bits 127:96, check bits in 31:24
0x100C   TBL_MAP         RO     0x00000000   [14:0] reverse-map word {parity, valid, location}
======== =============== ====== ============ ======================================================

The operations are listed below. The entry word in TBL_DATA0 to TBL_DATA3 is
the stored format {check[7:0], entry_data_t} of the engine specification.

=============== ====== ====================== =========================================================
Operation       Code   Uses                   Effect and result
=============== ====== ====================== =========================================================
TABLE_INSERT    0      key, TBL_ARG           inserts with the duplicate and session checks; status OK,
                                              TABLE_FULL, DUPLICATE or SESSION_USED; TBL_STATUS gives the
                                              location and the moves made
TABLE_DELETE    1      key                    invalidates the first candidate holding the key, clears
                                              its age mark and the reverse map entry of its session;
                                              status OK or NOT_FOUND
TABLE_READ      2      TBL_ARG session        reads the reverse map into TBL_MAP and, if valid, the slot
                                              it names, corrected, into TBL_DATA; NOT_FOUND if the map
                                              entry is invalid or fails parity
TABLE_RAW_WRITE 3      TBL_LOC, TBL_DATA      writes the 128 bits exactly as given, check bits included;
                                              age mark and reverse map unchanged
TABLE_RAW_READ  4      TBL_LOC                reads the stored 128 bits without correction into TBL_DATA
TABLE_MAP_WRITE 5      TBL_ARG session,       writes TBL_DATA0[14:0] exactly as given into the reverse
                       TBL_DATA0              map entry of the session
TABLE_FIND      6      key                    compares the 8 candidates; the location and the corrected
                                              entry on a hit, NOT_FOUND otherwise
(unused)        7                             status BAD_ARGUMENT, nothing done
=============== ====== ====================== =========================================================

A write to TBL_OP while busy is discarded and sets ACCESS_ERROR. Writes to
the argument registers while busy are accepted and affect only the next
command, because the command takes its arguments when it starts.

The registers of this section are not cleared by a core reset, so the
status of a command written before a core reset request can be read after
the release. The engine specification, section 15.3, gives the order of the
command and the reset.

4.13 Error Log, Idle Report, Scanner and Tick
---------------------------------------------

The registers of the maintenance engine's reports are listed below.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x1010   ERRLOG_POP      POP    0x00000000   [31] valid, [30:28] kind, [25:13] session,
                                             [12:0] slot location
0x1011   IDLE_POP        POP    0x00000000   [31] valid, [12:0] session index of an idle entry
0x1012   SCAN_INTERVAL   RW     0x00000000   [15:0] core cycles per scanned slot, 0 stops the
                                             scanner, 1 to 15 act as 16
0x1013   SCAN_POSITION   RO     0x00000000   [12:0] next slot the scanner visits
0x1014   TICK            RO     0x00000000   [31:0] policer tick counter, held during a core
                                             reset, cleared only by the board reset
======== =============== ====== ============ ======================================================

The error log holds 512 entries and the idle report FIFO 512 entries. A read
of an empty one returns zero. The error log kinds are listed below. The
session field is zero where it is not known.

====== ================================================================
Kind   Entry
====== ================================================================
1      uncorrectable entry at the location, invalidated, with session zero
2      reverse-map parity error for the session, seen by a fetch, with location zero
3      reverse-map entry of the session repaired to point at the location
4      duplicate entry of the session at the location, invalidated
====== ================================================================

Map parity entries of fetches and the maintenance engine's own entries
share one write port of the log. The engine writes its entry before it makes
the invalidation or repair that the entry reports, and makes it only if the
entry was written. An engine entry is therefore never lost, and its action
is held back while the log is full. The action's interrupt event
(ECC_UNCORRECTABLE or REPAIR) and its count are set when the action is done.

Where a parity entry and an engine entry are offered in the same cycle, the
parity entry is written. The engine offers its entry again in the next
cycle, so it waits behind a run of parity entries. If the parity entry took
the last free word, the engine finds the log full and holds its action back.
A parity entry is lost only while all 512 words hold entries.

4.14 Policer Access
-------------------

The policer state and profiles of both directions are reached through the
registers below. POL_CTRL starts an access, which passes through the
policer's own read-modify-write pipeline between frames.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x1020   POL_CTRL        WO     0x00000000   [12:0] session index or [7:0] profile index, [16]
                                             direction (0 up, 1 down), [17] target (0 state,
                                             1 profile), [18] write; starts the access
0x1021   POL_STATUS      RO     0x00000000   [31] busy
0x1022   POL_DATA0       RW     0x00000000   state: [15:0] tokens, [27:16] timestamp;
                                             profile: [15:0] burst
0x1023   POL_DATA1       RW     0x00000000   state: [7:0] profile index;
                                             profile: [19:16] k, [15:0] m
======== =============== ====== ============ ======================================================

A read returns the state or profile as the next frame of that session would
find it, before any refill. A write replaces the whole state or profile. A
profile with k above 10 is written with k = 10. A write to POL_CTRL while busy
is discarded and sets ACCESS_ERROR.

4.15 Session Counter Access
---------------------------

The session counters in the SRAM are reached through the registers below.

======== =============== ====== ============ ======================================================
Address  Name            Access Reset        Fields
======== =============== ====== ============ ======================================================
0x1030   CNT_CTRL        WO     0x00000000   [12:0] session, [16] direction (0 up, 1 down),
                                             [19:18] op (1 read, 2 clear, 3 read and clear);
                                             starts the access, op 0 is ignored
0x1031   CNT_STATUS      RO     0x00000000   [31] busy
0x1032   CNT_PACKETS     RO     0x00000000   [31:0] packets of the last read
0x1033   CNT_BYTES_LO    RO     0x00000000   [31:0] bytes 31:0 of the last read
0x1034   CNT_BYTES_HI    RO     0x00000000   [7:0] bytes 39:32 of the last read
======== =============== ====== ============ ======================================================

A read and clear returns the record and leaves it zero, as one step with
respect to frame updates. A write to CNT_CTRL while busy is discarded and sets
ACCESS_ERROR.

4.16 Snap Length and Punt Policer
---------------------------------

The punt settings are listed below. The punt policer has one bucket in frames
and one in bytes, and a punt must conform to both. Each bucket gains m every
2\ :sup:`k` ticks, counted from its own timestamp, up to its burst (engine
specification, section 12.1). The reset values admit 2,861 frames/s and
263 kB/s, about a fifth of what the host bus can read.

======== =================== ====== ============ ==================================================
Address  Name                Access Reset        Fields
======== =================== ====== ============ ==================================================
0x1040   SNAP_LENGTH         RW     0x00000080   [10:0] bytes captured from a snap punt
0x1041   PUNT_FRAME_BURST    RW     0x00000010   [15:0] burst in frames
0x1042   PUNT_FRAME_RATE     RW     0x00060004   [19:16] k, [15:0] m in frames
0x1043   PUNT_BYTE_BURST     RW     0x00001000   [15:0] burst in bytes
0x1044   PUNT_BYTE_RATE      RW     0x0004005C   [19:16] k, [15:0] m in bytes
0x1045   PUNT_TOKENS         RO     0x00101000   [31:16] frame tokens, [15:0] byte tokens
======== =================== ====== ============ ==================================================

Both buckets are full after a reset. A k above 10 is written as 10.

4.17 Drop Counters
------------------

The core counts every frame it drops, by direction, port and reason, at
0x1100 + 64 x direction + 8 x port + reason, with reason the reason_t code.
The counters are RC and 32 bits wide. The ones in use are listed below, and
the others read zero.

=========== ============ ===============================================================
Direction   Reason       Frames dropped
=========== ============ ===============================================================
0 (up)      POLICED      session frames not conforming to the upstream policer
0 (up)      PUNT_LIMIT   punts not conforming to the punt policer
0 (up)      MALFORMED    frames classified MALFORMED
1 (down)    POLICED      frames not conforming to the downstream policer
1 (down)    FETCH_MISS   frames whose session fetch failed
=========== ============ ===============================================================

5 Requests on One Address
=========================

5.1 Table RAMs
--------------

The entry banks, the reverse map and the age RAM are true dual-port block
RAMs. Port A belongs to the lookup pipeline and port B to the maintenance
engine, which is the only writer of entries and of the reverse map. The
outcomes when the two meet on one address are listed below.

=========================== ============================== ====================================================
Resource                    Requests that meet             Outcome
=========================== ============================== ====================================================
entry row (bank, bucket)    lookup or fetch read on A,     the port-B access is held while port A touches the
                            maintenance read or write on B row and goes within 4 + d cycles, d being the
                                                           stage of the bank read (engine specification,
                                                           section 8.4); a lookup sees the whole old or the
                                                           whole new row, never a mix
entry row                   lookup of a key, its insert    order free: the lookup misses (punted as a miss)
                                                           or hits the new entry
entry row                   lookup of a key, its move      always a hit; between the two writes of a move
                                                           both copies are valid and equal, the lower bank is
                                                           taken
entry row                   lookup or fetch, delete        order free: hit and forwarded, or miss and punted
                                                           (upstream) or dropped as FETCH_MISS (downstream)
reverse-map word            fetch read on A, map read or   same hold rule, at most 5 cycles; a fetch after a
                            write on B (insert, move,      move's map write reads the new slot, a fetch before
                            delete, map write, scanner     it still finds the old slot, which is kept for
                            check and repair)              MOVE_WAIT cycles from the map write's grant
age bit                     hit sets it on A, scanner      same hold rule; the scanner reads and clears the
                            reads and clears it on B       bit in one read-before-write access, so a hit's
                                                           mark that lands later is kept; a slot with a hit in
                                                           flight is not reported idle
age bit                     hit sets it on A, delete       order free; a mark left on a deleted slot is never
                            clears it on B                 reported because the scanner ignores invalid slots,
                                                           and an insert into the slot sets it anyway
entry slot                  queued scrub or invalidation,  the queued request re-reads the slot when it runs
                            insert into the same slot      and acts on what it finds: a clean word is left, a
                                                           correctable one is corrected, so the new entry
                                                           survives unless its own word is uncorrectable
entry slot                  scanner, host command          never together: the scanner runs between commands
=========================== ============================== ====================================================

5.2 Policers and Counters
-------------------------

The outcomes for the policer RAMs and the counter records are listed below.

=========================== ============================== ====================================================
Resource                    Requests that meet             Outcome
=========================== ============================== ====================================================
policer state of a session  back-to-back frames of the     each frame sees the result of the one before through
                            session                        forwarding, as if they ran one after the other
policer state               frame, sweep and host access   all pass through one read-modify-write pipeline in
                                                           order; order between the host and a frame is free,
                                                           and each step is whole
policer profile             host write, frame reading it   order free; a frame uses the whole old or the whole
                                                           new profile
punt policer buckets        refill tick and a punt in one  the refill is applied first, then the punt
                            cycle
punt policer buckets        host profile write, punt       order free; the next punt uses the new profile, the
                                                           tokens and timestamp are kept, the tokens capped at
                                                           the new burst
counter record              frame updates of one record    the update is merged into the one in flight, so
                            in flight together             every frame is counted once and no read is stale
counter record              host read or clear, frame      one queue in order; order between the host and a
                            update                         frame is free, and a read-and-clear loses no frame
                                                           (each is in the value read or after the clear)
RC counter, W1C bit         host clear and an event in one the clear is applied first, then the event, so the
                            cycle                          counter reads 1 or the bit stays set
=========================== ============================== ====================================================

5.3 FIFOs
---------

Every FIFO allows a push and a pop in the same cycle. The outcomes when a
FIFO is full or empty are listed below.

=========================== ====================== ==========================================================
FIFO                        Writer, reader         Outcome when full or empty
=========================== ====================== ==========================================================
port RX buffer              port RX, aggregator    full: the arriving frame is dropped (RX_OVERFLOW); only
                                                   committed frames are visible to the reader
port TX buffer              link RX, re-wrap       2,560 bytes of fill or port TX reset: a new frame is
                                                   refused at its first word, with no descriptor or
                                                   sequence number (TX_BUFFER_DROPS); XOFF at 1,280
                                                   bytes prevents the refusal for fill in operation
upstream descriptor FIFO    port RX, core          full: the arriving frame is dropped (RX_OVERFLOW); happens
                                                   only while the core is in reset or stalled
downstream descriptor FIFO  link RX, core          full: the arriving frame is dropped (TX_BUFFER_DROPS of
                                                   its port); happens only during a core reset and its drain
downstream descriptor queue link RX crossing, core full: the descriptor is dropped (TX_BUFFER_DROPS of its
(64 entries per port)                              port), and the re-wrap later discards its frame with no
                                                   further count, after the port's next descriptor or a
                                                   marker that the queue writes once fewer than 32 entries
                                                   are used; XOFF at 8 waiting frames prevents this in
                                                   operation
upstream decision FIFO      core, aggregator       full: the core stalls its upstream pipeline input
downstream decision FIFOs   core, re-wrap          never full; the queue passes a port's descriptor
                                                   only while its FIFO has room for the decision
counter queue               core, SRAM controller  full: the core stalls; host counter accesses wait
punt buffer                 aggregator, host       full: the punt is dropped (PUNT_FULL); empty: PUNT_DATA
                                                   reads zero
inject FIFO of a port       host copy, port TX     full: the copy waits, nothing is lost
error log                   maintenance, host      full: every action that would log is held back and its
                                                   error found again by a later lookup or scanner pass, and
                                                   a fetch's map parity entry is lost and counted in
                                                   ERRLOG_OVERFLOWS; empty: ERRLOG_POP reads zero
idle report FIFO            scanner, host          full: the scanner stalls, no report is lost; empty:
                                                   IDLE_POP reads zero
scrub queue (16 entries)    lookup, maintenance    full: the new request is dropped; the error is found
                                                   again by a later lookup or the scanner
=========================== ====================== ==========================================================
