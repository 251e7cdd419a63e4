==========================================
cairngorm-bng Subscriber Session Engine
==========================================

------------------------------
Verification: Top-level Bench
------------------------------

1 Design
========

The top-level testbench drives ``bng_top`` at its pins, with the project's
behavioural models of the vendor primitives, and checks every frame and
counter against the bit-exact C++ model through DPI. Expected behaviour comes
from the engine specification, the interface document and the model only.
The bench is built with Verilator 5.046 (``--binary --timing``) and run by
``scripts/run_tb.sh``. A self-test points the bench's link model at itself
before it is trusted against the engine, and a short four-state run in Icarus
checks the control outputs after the board reset and across one domain reset.

The parts of the bench are listed below.

====================== ==============================================================
File                   Contents
====================== ==============================================================
tb/tb_pkg.sv           model imports, frame builders, scoreboard, bench state
tb/tb_phy.sv           RGMII PHY model, one per port, with its own receive clock and
                       its MDIO registers
tb/tb_flash.sv         serial NOR configuration flash on the flash pins and USRMCLK
tb/tb_link_fd.sv       forwarding device at the LVDS pins, both directions
tb/tb_sram.sv          pipelined synchronous SRAM with two-cycle reads
tb/tb_spi_host.sv      host processor on the SPI register bus
tb/tb_probe.sv         decide-stage tick, decisions and port-B holds in the engine
tb/tb_reset_guard.sv   RAM write ports at the assertion of each domain reset
tb/tb_config_guard.sv  re-wrap settings held from their toggle to each port's load
tb/tb_tests.sv         named tests, host procedures, end-of-test checks
tb/tb_top.sv           pins, reference clock, board reset, instances
tb/tb_selftest.sv      link model looped back onto itself
tb/tb_icarus_smoke.sv  four-state run without the model
tb/dpi/tb_link_ref.cc  the model's link receiver behind DPI
tb/netlist/            model decisions at the pins, in place of the probe on a netlist
tb/primitives/         behavioural models of the vendor primitives (section 4.2)
====================== ==============================================================

The tests are static tasks of one class, so that Verilator compiles each
host procedure once instead of inlining it into every caller.

2 Models at the Pins
====================

2.1 PHYs
--------

Each of the eight PHY models runs its own 125 MHz receive clock. Its
frequency is offset by up to ±100 ppm from the reference, different on every
port (ports 0 and 1 sit at the two extremes when drift is on), and quarter
periods are dithered in whole picoseconds so the offset is exact. The PHY is
in RGMII-ID mode, so RX_CTL and RXD change a quarter period after every RXC
edge. A frame goes out with seven preamble bytes, the start frame delimiter,
its bytes DA through FCS and a gap of at least 12 bytes. Errors are planted
per frame: a bad FCS, RX_ER on one byte, a length outside 64 to 1,526 bytes.
RXC stops while ``phy_rst_n`` is low and when a test stops the clock, and a
frame cut by a stop is marked as one the engine must discard.

On the transmit side the PHY samples TX_CTL and TXD 2 ns after each TXC edge,
as its internal delay does, and checks the preamble, the delimiter, the FCS,
the length, TX_ER and the gap of 12 bytes before every frame.

2.2 Forwarding Device
---------------------

The forwarding-device model implements the link of the specification's
section 13 on its own. Its receiver samples all 16 lanes half a unit interval
after each edge of the engine's forwarded clock, applies a skew of whole bits
per lane, finds each lane's bit phase from the TRAIN_A and TRAIN_B nibbles,
aligns the lanes on the a b b marker and declares alignment after two whole
training blocks with a good IDLE word. It then checks every control word
(CRC-8, type, burst length, reserved bits, sof and eof order), the CRC-32 and
byte count of every frame and the header of every upstream frame, follows the
engine's training blocks and reads its aligned bit. It also checks that no
upstream frame of a port starts more than 2 µs after the device set that
port's XOFF bit (a bench figure, the specification gives none). Any fault is
an error unless the test has announced a disturbance of the link.

The receiver takes a sample after every edge of the forwarded clock, a short
pulse included, as the capture flops of a device would. The lane skew in
whole bits is applied behind the sampling, so it is assumed to lie inside
the device. When the engine's clock stops while the device is aligned, the
bits of the last edges that are still in the skew stages are therefore
passed on, and the last word is checked like every other. The stop must
leave no part of a word, and the lanes and the clock must then be low
(specification, section 15.3). A stop during the board reset is exempt.
``+PLANT_LINK=stop_level`` makes the device expect both high, for a check of
that check.

Its transmitter runs its own 300 MHz clock, offset by up to ±100 ppm, and
sends edge-aligned data. Each lane is delayed by its own board skew, taken
from one of three values per seed between 0 and 1.45 ns, or set by a test.
The test ``link_lane_skew`` uses 0, 1.1, 4.4 and 8.2 unit intervals, against
the 3 words (12 unit intervals) that the engine's deskew removes. Every lane
keeps a queue of its pending edges with their due times and a process of its
own that drives them in order. An intra-assignment delay longer than the edge
spacing loses edges in the Verilator build (section 7.2), so a lane skewed
by more than one unit interval could not be represented that way.

The transmitter sends whole training blocks while its receiver is not
aligned or the engine reports aligned 0, then IDLE and BURST words with the
frames of eight queues, round robin, never interleaved, each cut into bursts
of at most 32 words. It starts no frame for a port whose downstream XOFF bit
it has seen, 0.5 µs after seeing it (the assumed reaction time of the
flow-control budget), and finishes a frame it has started. The reaction time
is the parameter ``REACTION_NS`` of the model. A test may shorten the wait
(``fd_react_ns``), and a frame that the device starts more than
``REACTION_NS`` after it saw its port's bit fails the run. ``+FD_REACT_NS=n``
sets the wait to n ns for a check of that check. With ``+FD_REACT_NS=3000``
the run of ``ci_stalls`` (seed 1, 21 December 2026, 04:07 UTC) failed on it
first, with a port 4 frame started 627 ns after the device saw its bit. Tests
set the upstream XOFF bits it sends, corrupt one control word, corrupt a
frame's CRC-32 or stop its clock.

After a corrupted control word the frames that must still arrive are decided
by the model's own link receiver (``bng::LinkReceiver``), which is fed every
word the device sends from a frame boundary on. The receiver can start only
after a control-word position with no frame to close, so a requested
corruption waits until it has started.

2.3 SRAM
--------

The SRAM model takes address, control and write data on the rising edge of
``sram_clk``. It sees every pin at the FPGA and applies the pin, board and
part figures of the SRAM timing budget itself, each at its worst case. Read
data is correct at the FPGA pins only inside the window of the budget's
section 5.3, narrowed by the input register's setup and hold and the drift of
the delay line, and is noise outside it. The model checks setup and hold at
its own inputs, and that no write cycle starts before its outputs turn off
(section 5.4). It takes the FPGA's bus drive from the write cycles, because a
released bus does not read as high impedance through the engine's hierarchy
in Verilator. It also checks that ``sram_ce2``,
``sram_ce3_n``, ``sram_cke_n``, ``sram_zz`` and ``sram_mode`` hold their
levels, that every access loads its address, that the byte enables of a
write are all low and that no access leaves the counter records. Its contents
start as noise at every board reset, so a missed clearing is seen.

2.4 Host
--------

The host model runs SPI mode 0 at 10 MHz with a 45 ns low and a 55 ns high
time and the shortest ``spi_cs_n`` lead, lag and gap of the interface
document's section 3.2 (50, 50 and 100 ns). It changes MOSI 10 ns after the
falling edge and samples MISO on the rising edge. The engine's inputs arrive
late by the longest routed input path of the host SPI budget plus 1 ns, and
MISO by the longest output path plus 1 ns. The model checks 5 ns of MISO
setup at every rising edge, 5 ns of hold with the path spread subtracted,
and a low MISO before the first read bit and during writes. Transactions are
queued and carried out one at a time, so any number of test processes can
use the bus.

2.5 PHY Management
------------------

Every PHY model also answers MDIO clause 22 frames at its own address. The
specification gives no PHY addresses, so the bench straps PHY p at address
1 + p and leaves address 0 unused. A PHY samples MDIO on the rising MDC edge,
needs a preamble of 32 ones before the start bits 01, and takes the opcodes
01 (write) and 10 (read). It answers a read 300 ns after the rising edge that
samples the first turnaround bit, with a 0 and then 16 data bits, each
changed 300 ns after a rising edge. That is the clause 22 maximum, so the
engine's read setup is tried at its worst. The register file of each PHY is
listed below. Writes to the read-only registers are ignored, and a write of
bit 15 of register 0 returns every register to its reset value.

========== ========== ======== ================================
Register   Reset      Access   Contents
========== ========== ======== ================================
0          0x1140     RW       control, bit 15 resets the PHY
1          0x796D     RO       status, link up
2          0x0362     RO       identifier 1 (bench value)
3          0x5E91     RO       identifier 2 (bench value)
4          0x01E1     RW       advertisement
9          0x0300     RW       1000BASE-T control
15         0x3000     RO       extended status
others     0x0000     RW
========== ========== ======== ================================

While ``phy_rst_n`` is low a PHY holds its registers at their reset values
and does not answer, so a read returns 0xFFFF from the board pull-up, which
the bench models with a weak driver. PHY 0 reports bus faults for all eight:
a short preamble, bad start or opcode bits, a wrong write turnaround, MDIO
held low in the first turnaround bit of a read, and any MDC period below
400 ns, MDC high or low time below 160 ns, and MDIO setup or hold below
10 ns at the rising edge. These are the IEEE 802.3 clause 22 limits, because
the specification gives none of its own. Setup and hold are measured only on
bits that the host drives. PHY 0 also keeps the smallest and largest MDC
period, the shortest high and low times, the shortest setup and hold and the
times of every edge of ``phy_rst_n``, for the tests to check against the
specification.

The PHY model has the following limits. Read data always changes 300 ns after
the rising edge, so a PHY that changes it at once, with no hold, is not
tried. Verilator resolves the shared line in two states, so contention
between the host and a PHY is seen only in the first turnaround bit and in
the data that the host reads. The specification gives no shortest PHY reset
pulse and no wait after the release, so the tests check the order of events
only.

2.6 Configuration Flash
-----------------------

The flash model stands for a generic 128 Mbit (16 MB) serial NOR part in SPI
mode 0. Its clock is the net ``MCLK`` of the USRMCLK model inside the
engine's flash master (``dut.host.flash.clock_out``), because the
configuration clock pin is no port of the design. ``flash_miso`` carries a
weak pull-up while the flash does not drive it. The model samples MOSI on the
rising edge and changes MISO 8 ns after the falling edge, the assumed output
delay of the flash timing budget. The commands it takes are listed below.

======= ========================== ==================================================
Code    Command                    Model
======= ========================== ==================================================
0x9F    read identification        0x5A 0x40 0x18 (bench value, 2\ :sup:`24` bytes)
0x03    read                       24-bit address, continues past the page
0x05    read status                bit 0 busy (WIP), bit 1 write enable (WEL)
0x06    write enable               sets WEL when deselected after exactly 8 bits
0x04    write disable              clears WEL
0x02    page program               1 to 256 bytes, wraps inside the page
0x20    4 KB sector erase          aligned down to 4 KB
0xD8    64 KB block erase          aligned down to 64 KB
======= ========================== ==================================================

Program and erase take effect when ``flash_cs_n`` rises, only with WEL set,
and clear WEL when they end. Their busy times are the typical figures of
such a part, listed below. The tests divide them by 1,000
(``+FLASH_TIME_DIVISOR`` sets another divisor, 1 gives the typical figures),
because a 64 KB erase at full length would take about seven hours of
simulation at the bench's 6 µs of engine time per second.

==================== ============ ===============
Operation            Typical      Tests
==================== ============ ===============
page program         0.4 ms       0.4 µs
4 KB sector erase    45 ms        45 µs
64 KB block erase    150 ms       150 µs
==================== ============ ===============

The model fails the run on any command other than read status while a
program or erase runs, an unknown command, a program or erase without WEL or
cut inside a byte, and a program that would set a bit which is not erased,
because a NOR flash only clears bits. It also checks mode 0 at select and
deselect, 5 ns from select to the first rising edge and from the last rising
edge to deselect, 50 ns of deselect between commands, a read clock period of
at least 20 ns, and MOSI setup of 2 ns and hold of 3 ns (the assumed figures
of the flash timing budget). It counts every program or erase that reaches
the sectors of the fallback image, which for the bench are all sectors below
the update image.

The model drives MISO from 8 ns after the falling edge until 8 ns after the
next one, so it holds data longer than a part whose output may change at the
falling edge. Images in the tests are 260 bytes long, not the 281,097 bytes
of a packed update image, because the host reads back four bytes in about
17 µs.

The specification does not fix the flash map. The bench puts the fallback
image at address 0 and the update image at 0x400000, the address used in the
release document's packing run, and ``+FLASH_UPDATE_ADDRESS`` moves it.

The flash tests drive the flash through FLASH_CTRL, FLASH_TX, FLASH_RX and
FLASH_STATUS only. A command of more than four bytes is a series of
transfers with FLASH_CTRL[8] set on all but the last. The host waits 1 µs
after a transfer whose bytes it reads, then reads FLASH_RX and FLASH_STATUS
in one burst and fails the run if the status is still busy. Writes are sent
without a poll, because each register write takes 5.8 µs on the host bus and
the longest transfer takes 2.8 µs. The tests then check that ACCESS_ERROR was
never set.

2.7 Planted Faults of the Management Checks
-------------------------------------------

``+PLANT_MGMT=<name>`` plants one fault for the checks of the PHY and flash
models and of the four management tests of section 5. The runs listed below
were made on 21 December 2026 with seed 1, each with ``+FLASH_IMAGE_BYTES=16``
(a 16-byte image), on the bench of this document and the RTL of commit
d634863. Every run failed with the first error shown. The MDIO setup and hold
check against half the MDC period and the flash setup and hold check against
half the flash clock period needed no plant, because the engine fails them
(section 5).

=================== ==================== =====================================================
Test                Plant                First error
=================== ==================== =====================================================
ci_mdio             mdio_read_data       MDIO read of PHY address 1 register 4 gives 01e0,
                                         01e1 expected
ci_mdio             mdc_period           MDC period 426666 to 426667 ps, 436667 expected
ci_mdio             phy_reset            phy_rst_n is 0 0.5 us into a board reset, 1 expected
ci_mdio             mdc_period_limit     MDIO: MDC period 426667 ps, clause 22 needs 1000000
ci_mdio             mdc_pulse_limit      MDIO: MDC high for 213333 ps, clause 22 needs 300000
ci_mdio             mdio_setup_limit     MDIO: MDIO setup 202666 ps before MDC rises
ci_mdio             mdio_hold_limit      MDIO: MDIO hold 224000 ps after MDC rises
ci_mdio             preamble_limit       MDIO: frame started after a preamble of 32 ones
flash_update_image  flash_read_data      flash read back e2 at 400005, e3 expected
flash_update_image  flash_no_erase       flash program of de over 41 at 400000, a byte that
                                         is not erased
flash_update_image  flash_no_poll        flash command 06 while a program or erase runs
flash_update_image  flash_no_wren        erase d8 at 400000 without the write enable latch,
                                         ignored
flash_update_image  mosi_setup_limit     flash MOSI setup 32000 ps, 100000 needed
flash_update_image  mosi_hold_limit      flash MOSI hold 53333 ps, 100000 needed
flash_update_image  select_setup_limit   first flash clock rise 42667 ps after select
flash_update_image  select_hold_limit    flash deselected 53333 ps after the last clock rise
flash_update_image  deselect_limit       flash deselected for 24096000 ps between commands
flash_update_image  read_period_limit    flash read clock period 85333 ps
=================== ==================== =====================================================

A plant named ``*_limit`` raises that limit of the model past any real bus.
The MDIO start, opcode and turnaround checks, the flash checks of mode 0 at
select and deselect, of unknown commands and of commands cut inside a byte,
and the fallback-image check of ``flash_update_image`` were not seen to fail.
The check of ``flash_fallback_guard`` was seen to fail on the engine only,
and was never seen to pass, because nothing in the engine refuses the
commands.

3 Checks
========

3.1 Decision Point and Tick
---------------------------

The model needs the policer tick of each decision. The specification fixes it
as the tick when a request enters the policer pipeline, which is the decide
stage of the core. The probe takes the tick there (``decide_advance``,
``decide_item`` and ``tick_count`` of the core engine instance
``dut.core``) and takes each decision at the core's decision outputs. The
model is called once per decision, in the engine's order, with that tick.
The model's punt buckets are refreshed at every tick of the engine while no
decision is on its way from the decide stage to the outputs, and otherwise
only up to the tick of the decision being handed over. A refresh past the
tick of a decision still in flight would give that decision a 12-bit
timestamp ahead of its own tick, which the refill arithmetic reads as a whole
wrap of refill.

The probe also times every port-B access of the session table, from the
first cycle in which it could go to its grant, and fails the run if it waits
longer than 4 + d cycles (specification, section 8.4). d is the pipeline's own
stage for the reverse map and the bank rows (``table_pkg::STAGE_MAP_READ`` and
``STAGE_BANK_READ``). The engine names no stage for the age-mark write, so its
bound uses the specification's largest stage, 12.

3.2 Reset Guard
---------------

The reset guard is the testbench assertion of design review row DR-14. For
every reset other than the board reset, the specification (section 15.2)
requires the domain to disable its RAM ports synchronously before the reset
asserts. The guard watches the write port of every RAM whose contents must
outlive a domain reset, and fails the run when a write is enabled in the cycle
in which that domain's reset asserts. It looks at the write enable twice:
as held when the reset net from the reset controller (``domain_arst_n``)
falls, and as taken at the first edge of the RAM's write clock after that.
The board reset and a reset forced by a missing clock or an unlocked PLL are
exempt, because the specification allows both. A drain time-out is not
exempt, and a report names it.

The write ports watched are listed below.

=========== ===================================================================================
Domain      Write ports
=========== ===================================================================================
core        four table banks, reverse map, age RAM (either port), table work RAM, error log,
            idle report FIFO, state and profile RAMs of both policers, drop counters, counter
            request FIFO, upstream decision FIFO, and per port the inject buffer and the
            downstream decision FIFO
link RX     downstream descriptor FIFO, the TX buffer of every port
link TX     link decision queue RAM, punt buffer
sram        external SRAM (``sram_ce1_n`` and ``sram_we_n`` low at the rising edge of
            ``sram_clk``), counter response FIFO
port RX p   RX buffer and upstream descriptor FIFO of port p
=========== ===================================================================================

A port TX domain writes no RAM, so its reset has nothing to watch. The
register FIFOs of the core engine (``core_fifo``) and the host unit's RAMs,
which only the board reset reaches, are not watched. The guard is a plain
module with hierarchical references, read by both Verilator and Icarus. The
SUMMARY line of every run gives the number of resets it saw
(``guarded_resets``).

``+PLANT_RESET_WRITE`` forces the write enable of the drop counter RAM high
for two core cycles from the assertion of every core reset, and that of the
punt buffer from every link TX reset. With it the run of ``ci_reset`` (seed 1,
21 December 2026, 00:04 UTC) failed with the first error below, while the
same test without it passed the guard on both of its resets in the runs of
section 8.

.. code-block:: text

   ERROR: reset guard: RAM write port drop counters (tb_top.guard.drop_counters)
   is enabled when the reset asserts, domain 0, at 971852000 ps

The Icarus run with the same plusarg failed on the punt buffer
(``tb_icarus_smoke.guard.punt_buffer``) at the first link TX clock edge after
its reset asserted, and passed without it.

3.3 Scoreboard
--------------

The checks made on every run are listed below.

=============================== ==============================================================
Item                            Check
=============================== ==============================================================
upstream decision               action, reason, class, session, VRF and length against
                                ``bng_upstream`` with the decide-stage tick; sequence numbers
                                consecutive per port
upstream link frame             header word and every byte against the model's header and the
                                frame sent; latency from the last byte in to the last data word
                                on the link
downstream decision             forward, reason, key, ipv6 and priority against
                                ``bng_downstream``
frame on a PHY                  every byte against the model's re-wrapped frame, or against an
                                injected frame padded to 60 bytes with its FCS; at most one frame
                                from the TX buffer while an injected frame waits
punt read by the host           reason, port, original and captured length, every captured byte
                                and zero fill of the last word
session counters                packets and bytes read through the counter registers against
                                the model, plus any preloaded record
SRAM records                    all 16,384 records against the model at the end of a test, and
                                every word zero when RESET_STATUS shows the clearing done
drop counters                   every used reason per port and direction against the model
port counters                   RX_GOOD, RX_ERRORS, RX_LENGTH_ERRORS, RX_OVERFLOW, TX_FRAMES,
                                TX_INJECTED, TX_BUFFER_DROPS and PUNT_FULL against the bench's
                                own counts
link counters                   LINK_CRC_ERRORS and LINK_CW_ERRORS against the frames and
                                control words the forwarding device corrupted
table commands                  status, location and moves of every insert, status of every
                                delete and find, raw words, map words
port-B holds                    every wait within 4 + d cycles (section 3.1)
domain resets                   no RAM write when a reset asserts (section 3.2)
re-wrap settings                held copy unchanged from its toggle to each port's load
                                (section 3.5)
link protocol                   as in section 2.2, both ways
end of test                     no frame sent by the bench left without its decision, its link
                                frame, its punt or its PHY frame; a frame still leaving a PHY
                                model or the forwarding device counts as waiting
=============================== ==============================================================

A frame that the engine may lose (inside a reset window, after a planted
control-word error) is marked optional or its port is opened for losses for
that window only, and every loss is counted. A frame dropped for a full
buffer or a full descriptor FIFO takes no sequence number, so a decision that
fits a later frame marks the frames before it as overflowed, and the count
must equal RX_OVERFLOW or TX_BUFFER_DROPS. Because payload lengths repeat, a
downstream decision on a port open for losses is matched on its ipv6 and
priority fields as well as its length, and the search for the matching frame
reaches 256 frames back instead of 64. Tests that drop many frames in a row
(``ci_stalls``, the same-session tests and ``reset_each_domain``) also send
no two frames of a port among the last 64 downstream, or the last 256
upstream, that a decision could not tell apart.

Where the TX buffer refuses frames (a port TX reset) or the downstream
crossing FIFO fills (a core reset), the tests of ``tb_tests_downstream.sv``
send each port's downstream frames with a payload length, ipv6 bit and
priority that cycle through 128 combinations, eight payload lengths of the
same link and buffer cost (1 to 8 bytes for the shortest frames, 23 to 30
bytes for 64-byte frames). A refused run of up to 127 frames is then told
apart from the frame after it. The tests also check TX_UNPAIRED and
UP_UNPAIRED against the frames that lost their decision.

Short downstream frames sent at link rate are held by the frame level of
XOFF (8 waiting frames), and each port keeps its descriptors in its own
queue of 64 in the core clock, so a device that honours XOFF loses no
downstream frame (specification, section 14.5). ``ci_stalls`` and
``same_session_line_rate`` (with ``ci_same_session``) still accept
TX_BUFFER_DROPS and check the count against the bench's own.

The short runs of the CI list read the port and drop counters of two ports
(port 0 and port ``seed % 7 + 1``) and the records of one session through the
host, because the host bus takes about 40 µs per port. The SRAM records are
compared in full on every run.

The model takes GW_MAC and OUTER_TPID when it decides a downstream frame,
while a port takes them when it starts the frame, which can be a whole
TX buffer later. On a port whose settings a test changes under traffic
(``rewrap_settings_open``) a frame is therefore compared with the source MAC
and outer TPID that it carries, its FCS computed again, and the test judges
those eight bytes against the values that it wrote.

3.4 Run Result
--------------

Every run prints ``TEST <name> PASS`` or ``TEST <name> FAIL: <first error>``
and one line ``SUMMARY test=<name> ... result=PASS|FAIL ...``. A simulated
time limit (``+TIMEOUT_MS``, 12 ms by default, 5 ms for the CI list) fails a
run that hangs. ``+PLANT_BYTE=n`` makes every compared frame expect byte n
one higher than the model says, which must turn a passing run into a
failing one, and ``+PLANT_RESET_WRITE`` does the same for the reset guard.

3.5 Configuration Guard
-----------------------

The configuration guard checks the rule of the Clock and Reset Plan, section
5, for the re-wrap settings, which cross from the core clock to every port
as a held value and a toggle (crossing 15). For each port it watches the held
copy in the core clock (``held_gateway_mac`` and ``held_outer_tpid`` of the
port unit) and the load in the transmit clock (``config_load`` of the port's
TX engine). A new value of the held copy starts a crossing, which ends at the
``rgmii_tx_clk`` edge at which the load samples the copy. A further change
before that edge stops the run at once with an error that names the port and
both values, whichever register the change came from. A second toggle that
carries equal values leaves the copy as it is and is not seen. The board
reset ends every crossing. The guard runs in every test and is left out of
the netlist build.

On the RTL of commit 0d40338 the guard stopped ``rewrap_config_burst`` at
the OUTER_TPID word of its first burst (seed 1, 23 December 2026).

.. code-block:: text

   ERROR: configuration guard: port 3 held gateway MAC 02dbc6f1e453 and outer
   TPID 88a8 changed to 02dbc6f1e453 and e41f at 472620000 ps, 3.200 us after
   their toggle and before the port loaded them

4 Running
=========

The run script builds the model library with g++, verilates the RTL of
``rtl/files.f``, ``tb/primitives`` and the bench, runs the named tests in
parallel and writes one log per test. It fails a test on a FAIL line, a
missing SUMMARY line, a non-zero exit, a crash or its wall-clock limit, and
exits non-zero unless every test passed. A missing RTL file or a failed build
fails every test that needs it. Everything goes into one output folder,
``build/tb`` unless ``--out`` or ``TB_OUT`` names another, so that two runs
at once do not share their objects. ``scripts/run_sim_ci.sh`` runs the CI
list and judges it against ``tests/known_misses.txt`` with
``scripts/judge_results.py``, which fails on a test that fails and is not
listed, and on a listed test that passes.

The commands are listed below.

=============================================== ==========================================
Command                                         Runs
=============================================== ==========================================
``scripts/run_tb.sh ci``                        self-test, Icarus run and the CI list
``scripts/run_tb.sh all``                       every test of section 5
``scripts/run_tb.sh full``                      10 ms at full rate on every port
``scripts/run_tb.sh <name> ...``                the named tests
``--seed N``, ``--jobs N``, ``--timeout S``     seed, runs in parallel (8), wall-clock limit
``--out DIR``                                   output folder (``build/tb``)
``--plusargs "+PLANT_BYTE=20"``                 planted fault for every run
``--coverage``                                  RTL line coverage into ``<out>/coverage``
``--threads N``                                 Verilator threads, own object folder
``--netlist FILE``                              synthesized netlist in place of the RTL
``--plusargs "+FULL_US=500"``                   shorter slice of the 10 ms run
=============================================== ==========================================

The coverage summary counts the lines of ``rtl/`` that the merged
``--coverage-line`` data of the runs reaches, unit by unit, and leaves the
bench's own lines out.

4.1 Release Checks
------------------

The release checks run outside CI. Their commands and bars are listed below.

=============================== ========================================= ===========================================
Check                           Command                                   Pass
=============================== ========================================= ===========================================
10 ms run                       ``make sim-full`` (``run_tb.sh --out      no conforming frame lost, every frame within
                                build/full full``)                        12 µs from its last byte in to its last byte
                                                                          on the link, all checks of section 3.3
line coverage                   ``make coverage`` (``run_tb.sh            at least 90 % of the RTL lines of every unit
                                --coverage all``, then                    (the folders of ``rtl/``)
                                ``check_coverage.py``)
netlist smoke test              ``make netlist-smoke``                    ``netlist_smoke`` passes on the netlist of
                                (``run_netlist_smoke.sh``)                ``flow/synth.sh``, and fails with a planted
                                                                          byte
four-state run                  ``make icarus``                           no unknown control output, and fails with a
                                                                          planted unknown
=============================== ========================================= ===========================================

The 10 ms run (``full``) sends session frames of 64 sessions on all eight
ports both ways at line rate for 10 ms of engine time. A quarter of the
upstream frames are 64 bytes, a quarter 1,518 bytes and the rest of a length
between the two, and downstream payloads are chosen the same way between 30
and 1,492 bytes. The forwarding device never pauses the upstream link. Every
frame must be forwarded, every upstream frame is measured at the link, and
the run prints its progress every 500 µs. Its wall-clock limit is 24 hours.

``check_coverage.py`` merges the ``coverage.dat`` of every run in
``results.txt`` and fails on a run without data (the Icarus run excepted),
on a line of a coverage file or of the merged lcov file that it cannot parse,
and on any unit below the bar. ``rtl/common`` is reported but not judged,
because its package functions only build constants during elaboration and
never run in simulation. The script writes the summary and the uncovered
lines of every file to ``build/release/coverage``. Failing runs count, as
their lines were executed.

4.2 Netlist Smoke Test
----------------------

``run_netlist_smoke.sh`` writes the netlist of ``build/synth/bng_top.json``
as Verilog and builds the bench on it with ``TB_NETLIST`` defined. Fabric
cells (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4) come from the yosys library
(``common_sim.vh`` and ``ccu2c_sim.vh`` of ``yosys-config --datdir``, and
``simcells.v`` for the tristate buffers), read in place. Yosys gives
DP16KD and MULT18X18D only as boxes, so they and the I/O cells come from
``tb/primitives``. The DP16KD model covers every width (1, 2, 4, 9 and 18
bits per port, 36 bits in the pseudo dual-port use), the three write modes,
OUTREG and both reset modes. The MULT18X18D model covers the unregistered
use and the input, pipeline and output registers. The script fails when a
cell type of the netlist has no model.

The netlist has no hierarchy, so ``tb_netlist_probe`` takes the place of the
probe and the reset guard. It hands each frame to the model as soon as the
bench has sent it, in its port's order and at tick 0, and the frames, counters
and records at the pins are checked as in every run. This holds for session
frames only, fewer bytes per session than a policer burst and no punts, which
is what ``netlist_smoke`` sends: four frames of 64 to 128 bytes each way on
every port for eight sessions. A first run with ``+PLANT_BYTE=20
+STOP_AT_ERROR`` must fail on the planted byte before the real run counts.

5 Tests
=======

The tests are listed below with the specification section each covers,
whether it is in the CI list and its result in the last run of section 8. A
failing test is listed in ``tests/known_misses.txt`` with its first failing
check.

========================================= ============================================== ============ === ======================================
Test                                      What it checks                                 Section      CI  Result
========================================= ============================================== ============ === ======================================
selftest                                  link model against itself, the model's control 13.1 to 13.4 yes pass
                                          words and link receiver, lanes skewed by up to
                                          8 unit intervals
icarus_smoke                              four-state run: no unknown control output      15.2, 15.6   yes pass
                                          after the board reset and across a link TX
                                          reset, spi_miso released when deselected,
                                          reset guard
ci_short                                  30 frames per port of 64 to 1,518 bytes both   2, 4, 11, 12 yes pass
                                          ways, punts and misses, drifting clocks, lane
                                          skew
ci_errors                                 bad FCS, RX_ER, short, long and malformed      3, 13.2,     yes pass
                                          frames, downstream frames with a bad CRC-32,   13.4
                                          one control word error
ci_stalls                                 64 to 128-byte frames upstream with XOFF holds 13.6,        yes pass (rerun, section 8.1)
                                          of 12 µs on four ports, short downstream       interface
                                          frames at link rate, then MALFORMED frames at  4.17
                                          line rate on every port against downstream
                                          FETCH_MISS frames, drop counters exact
ci_reset                                  core and sram resets alone in mid-traffic,     15.2 to 15.5 yes pass
                                          first access after each release
ci_cw_error                               one corrupted control word, losses as the      8.3, 13.3,   yes pass
                                          model's receiver decides, one skew group a     13.4
                                          lane word later; after the end checks an
                                          uncorrectable entry refused, invalidated,
                                          logged, counted and raising its interrupt
ci_same_session                           one key at 64-byte line rate on all ports,     8.4, 10.1    yes pass (rerun, section 8.1)
                                          short downstream frames of its session
ci_mdio                                   phy_rst_n low from the board reset until       interface    yes fail: MDIO setup 202.7 ns at the
                                          PHY_CTRL[0] is cleared, set and cleared by     4.8, timing      pins, 213.3 ns expected (known
                                          the register, low at once in a board reset;    budget 8         miss)
                                          MDIO reads and writes of PHY 0 and one other,
                                          identifiers, a read-only register, an empty
                                          address, a command while busy; MDC period,
                                          high and low time, MDIO setup and hold
table_stages                              lookup pipeline stages within the              8.2, 8.4     no  pass (rerun, section 8.1)
                                          specification's limits
link_lane_skew                            lanes towards the engine skewed by 0, 1.1, 4.4 13.3         no  pass
                                          and 8.2 unit intervals
fill_buckets                              all candidate buckets of a key filled,         9.1          no  pass
                                          TABLE_FULL, relocation, DUPLICATE,
                                          SESSION_USED, finds, lookups and fetches
same_session_line_rate                    one key at line rate on all ports, its         8.4, 10.1    no  pass (rerun, section 8.1)
                                          downstream frames, inserts and deletes in the
                                          same rows, scanner running
counter_wrap                              records preloaded just below the wrap, traffic 11           no  pass
                                          both ways, read and read-and-clear
relocating_inserts                        a relocating insert while every moved key is   9.1          no  pass
                                          looked up at line rate
uncorrectable_error                       two bit errors written raw, entry invalidated, 8.3, 9.4     no  pass
                                          logged, interrupt, FETCH_MISS, restored
correctable_error                         one bit error corrected in flight and scrubbed 8.3, 9.4     no  pass
age_scan_race                             eight sessions at line rate against the        9.5          no  pass
                                          scanner at its fastest, two passes
phy_clock_stop                            RXC of port 3 stopped during a held frame, a   15.3, 15.6   no  pass
                                          read-out and mid-frame, its return
link_loss_mid_frame                       forwarded clock stopped in a downstream frame  13.5, 15.3   no  pass
                                          with full TX buffers, realignment within 1 ms
reset_each_domain                         core, sram, port 2 RX, port 5 TX, link TX and  15.2 to 15.5 no  pass
                                          link RX reset alone in mid-traffic, access
                                          right after each release
core_reset_during_insert                  core reset requested during a relocating       9.1, 15.3    no  pass
                                          insert, table whole afterwards
core_reset_long_downstream                core reset with six 1,492-byte frames buffered 15.4         no  pass
                                          for one port
collision_latency                         eight ports at 1,518 bytes with no pause,      14.4         no  pass
                                          every frame within 12 µs
mixed_collision_latency                   every port at line rate with its own cycle of  2.1, 14.4    no  pass (record of the 10 ms
                                          short and long frames, several frames queued                    run, section 6)
                                          on some ports, every frame within 12 µs
punt_and_inject                           PADI, PADR and LCP punted whole, misses cut,   12           no  pass
                                          PADO injected, punt policer burst
policer_rates                             64 kb/s and 1 Gb/s profiles, admitted rate of  10.1, 10.3   no  pass
                                          500 Mb/s over 9,000 frames
stale_invalidation                        uncorrectable slot seen by lookups on every    9.4          no  pass
                                          port, slot reused by an insert
link_control_word_error                   four corrupted control words under multi-burst 13.4         no  pass
                                          frames
downstream_moves                          relocations of sessions under downstream line  8.2, 9.1     no  pass
                                          rate on their port
mdio_every_phy                            ``ci_mdio`` with all eight PHYs                interface    no  fail: MDIO setup 202.7 ns at the
                                                                                         4.8, timing      pins, 213.3 ns expected (known
                                                                                         budget 8         miss)
flash_update_image                        identification, status and WEL, a 64 KB erase  16,          no  fail: MOSI setup 32.0 ns at the
                                          seen busy, a 260-byte update image at          interface        pins, 42.7 ns expected (known
                                          0x400000 in two page programs, read back       4.9, timing      miss), every other check passes
                                          through the host and compared, fallback        budget 9
                                          untouched; flash clock period, MOSI setup and
                                          hold
flash_fallback_guard                      4 KB erase, 64 KB erase and page program       16,          no  fail: fallback sector reached by a
                                          aimed at the fallback image must not reach     interface        4 KB erase at 001000 (known miss)
                                          the flash, fallback read back                  4.9
script:tests/cases/tb/two_sessions.txt    script of two sessions both ways               2            no  pass
murphi:fetch_during_move.txt              downstream fetches of a session that is        8.4, 9       no  pass
                                          relocated
murphi:invalidation_finds_correctable.txt queued invalidation meets a new entry          8.4, 9       no  pass (rerun, section 8.1)
murphi:no_idle_cycle.txt                  port-B accesses against requests on every      8.4, 9       no  pass (case changed, section 8.2)
                                          cycle
murphi:reset_keeps_status.txt             command status across a core reset             8.4, 9       no  pass
murphi:reset_mid_insert.txt               core reset requested inside a direct insert    8.4, 9       no  pass
murphi:reset_mid_move.txt                 core reset requested between the two writes of 8.4, 9       no  pass
                                          a move
murphi:scan_in_flight_mark.txt            scanner visit while a hit's mark is in flight  8.4, 9       no  pass (rerun, section 8.1)
murphi:scan_late_clear.txt                scanner clear issued after its read            8.4, 9       no  pass (rerun, section 8.1)
murphi:single_hold_bank_write.txt         bank write against reads of one row            8.4, 9       no  pass
murphi:single_hold_map_write.txt          map write against fetches of one session       8.4, 9       no  pass
murphi:stale_invalidation.txt             queued invalidation overtaken by a new entry   8.4, 9       no  pass (rerun, section 8.1)
murphi:stale_scrub.txt                    queued scrub overtaken by a delete             8.4, 9       no  pass
full                                      10 ms at full rate both ways on every port     14           no  pass (section 8.4)
netlist_smoke                             four short frames each way on every port, on   2, 11        no  pass (section 8.4)
                                          the synthesized netlist (section 4.2)
downstream_oversubscribed                 port 3 sent 64-byte frames back to back at     13.6, 14.5   no  pass (rerun without the wall-clock
                                          link rate for 1 ms, the other ports at line                     limit, 1.4874 Mpps on every port)
                                          rate, upstream at line rate: no loss, no
                                          TX_BUFFER_DROPS, every port within 1 % of
                                          line rate
downstream_oversubscribed_ipv4            the same with 20-byte IPv4 packets             13.6, 14.5   no  pass (commit 01d5f67); earlier run cut
                                                                                                          limit in its end checks, no error
                                                                                                          through the burst
downstream_oversubscribed_byte            the same with 1-byte payloads                  13.6, 14.5   no  pass (rerun without the wall-clock
                                                                                                          limit)
downstream_oversubscribed_tx_reset        the same with shortest frames, port 3's burst  13.6, 15.3   no  pass (commit 01d5f67); on 6891a94 failed:
                                          starting as its TX reset request lands and                      differ from the model (refused frames
                                          its TX side held in reset for 0.77 ms:                          keep their descriptors), run cut by
                                          refused frames counted exactly and within                       the wall-clock limit
                                          one loop (51), no TX_UNPAIRED, port 3 at
                                          line rate after the release
downstream_tx_reset_bursts                three TX resets of port 6, each during a       13.6, 14.5,  no  pass (commit 01d5f67); on 6891a94 failed:
                                          burst of shortest frames with the port idle    15.3             the model; 29, 35 and 19 decided
                                          between, then 600 frames: refused frames                        frames never sent, equal to the
                                          counted and within one loop, no                                 refused frames
                                          TX_UNPAIRED, session counters
core_reset_first_cycle                    frames both ways while the core is held:       15.5         no  fail: upstream heads offered in cycle
                                          each FIFO head taken in the core cycle in                       2 taken in cycle 4 (downstream 2
                                          which it is first offered after the release,                    and 2)
                                          no frame lost
core_reset_decisions_in_flight            core reset under line rate both ways with      15.3, 15.4   no  pass (commit 64e597b)
                                          port 3 back to back: no upstream loss,
                                          downstream loss within 94 per port,
                                          TX_UNPAIRED and UP_UNPAIRED, no drain
                                          time-out
snap_length_change                        SNAP_LENGTH changed from 64 to 32 and from 32  12.1, 12.2   no  pass
                                          to 56 while punts are copied: every punt cut
                                          whole to one of the two lengths, the old ones
                                          first, punts started 2 µs after the write
                                          cut to the new one
host_registers                            reset value of every register of the           interface 3, no  pass
                                          interface document after the board reset,      4
                                          port and drop counters included; every RW
                                          register written with all ones and a random
                                          word and read back within its fields (k
                                          limited to 10); RO registers ignore writes,
                                          WO registers and 20 unused addresses read
                                          zero; bursts over RW, RO and unused words;
                                          unknown command bytes; one command through
                                          each WO register; TBL_OP 7, IRQ_STATUS,
                                          IRQ_ENABLE, IRQ_PENDING and host_irq_n;
                                          core-window accesses within 32 core cycles
register_reserved_bits                    every register after the board reset, and      interface 4  no  fail: POL_DATA0 and POL_DATA1 keep
                                          every RW register after a write of all ones,                    bits outside their fields (known
                                          reads zero outside its documented fields                        miss)
scanner_and_tick_rates                    PUNT_TOKENS full after the board reset and     9.5, 10.1,   no  fail: 17.02 core cycles a slot at
                                          capped by smaller bursts; SCAN_POSITION        12.1             SCAN_INTERVAL 16, 1 and 15 (known
                                          advance at SCAN_INTERVAL 16, 1, 15, 100 and                     miss); buckets and TICK pass
                                          0, within 3 %; TICK at 2,048 core cycles
core_reset_registers                      TBL_OP 7, arguments and settings written,      15.3,        no  fail: table command registers
                                          then a core reset of 300 µs: table command     interface        cleared by the core reset (known
                                          registers kept, the other core registers at    4.1, 4.12        miss); the rest passes
                                          their reset values, TICK held
error_log_pops                            three uncorrectable and one correctable word   9.4, 9.5,    no  pass
                                          written raw in slots 0 to 3, one scanner       interface
                                          pass: slots rewritten as the all-zero word,    4.13
                                          ECC counters and interrupt bits,
                                          ERRLOG_NONEMPTY kept while the log holds an
                                          entry, entries read in a burst of two and
                                          singly, empty log and idle FIFO read zero
drain_timeout                             port 2 RX reset with DRAIN_TIMEOUT 4 and       15.3,        no  pass
                                          port 6 RX reset with its reset value in        interface
                                          mid-traffic, then a core reset with            4.2
                                          DRAIN_TIMEOUT 0: DRAIN_TIMEOUT raised only
                                          when the time runs out, RESET_DONE, every
                                          frame checked
link_align_retry                          one lane without an eye (noise from the        13.3, 13.5   no  pass
                                          forwarding device) for the first 400 µs:
                                          never aligned while the lane has no eye,
                                          link up within 1 ms of the lane becoming
                                          clean, LINK_REALIGNS 0, traffic both ways
downstream_queue_full_count               port 1 sent 200 frames of a 1-byte payload     2.2, 14.5,   no  pass (rerun, runs/queue_full_count.md):
                                          back to back by a device that ignores XOFF:    interface        100 frames lost (66 to the full queue,
                                          descriptor queue full, every lost frame        4.4              34 refused), TX_BUFFER_DROPS 100,
                                          counted once, in TX_BUFFER_DROPS, none in                       TX_UNPAIRED 0
                                          TX_UNPAIRED
downstream_queue_full_release             the burst of downstream_queue_full_count,      14.5, 15.4   no  pass (runs/queue_full_count.md): 66
                                          then a device that honours XOFF: port 1's                       descriptors dropped, XOFF clear after
                                          XOFF clear once the port settles, 20 later                      the burst, 20 later frames sent
                                          frames sent, every lost frame counted once in
                                          TX_BUFFER_DROPS, none in TX_UNPAIRED
downstream_refused_bad_crc                port 6 in TX reset sent six good and three     2.2, 15.3    no  pass
                                          bad-CRC frames by a device that ignores XOFF:
                                          TX_BUFFER_DROPS 9, LINK_CRC_ERRORS 3,
                                          TX_UNPAIRED 0
upstream_xoff_punt                        port 2 held by its upstream XOFF bit with a    2.1, 13.6    no  fail: punt copied while the bit is
                                          PADI, an LCP frame, a miss and a session                        set (known miss)
                                          frame: no punt copied, nothing on the link,
                                          all handled once the bit clears
downstream_waiting_frames                 port 5 busy with a maximum frame while         13.6, 14.5   no  pass, at most 42 frames waiting
                                          frames of a 1-byte payload arrive back to
                                          back from a device that reacts to XOFF after
                                          0.5 µs, three rounds: at most 59 frames
                                          waiting, none lost
punt_buffer_full                          four whole 1,518-byte punts into the empty     12.2         no  fail: PUNT_FULL 0, two punts
                                          punt buffer with the punt policer open:                         dropped (known miss)
                                          PUNT_FULL 2, PUNT_DROP, a whole punt at the
                                          head
error_log_overflow                        error log filled by 511 map parity errors of   8.3, 9.4,    no  pass
                                          one session's fetches and one scanner          9.5,
                                          invalidation; 24 more parity errors dropped as interface
                                          FETCH_MISS, MAP_ERROR set, counted in          4.11, 5.3
                                          MAP_ERRORS and ERRLOG_OVERFLOWS; a queued
                                          invalidation, a scanner invalidation, a map
                                          repair and a duplicate removal held back, a
                                          scrub made; after pops the invalidation found
                                          by the next lookup and the rest by the next
                                          scanner pass; every entry checked; both
                                          counters cleared by a write; the repaired
                                          sessions forwarded both ways
error_log_parity_fill                     514 map parity errors of 1-byte frames into    8.3,         no  pass (section 8.1)
                                          the empty log, not read until the end:         interface
                                          FETCH_MISS, MAP_ERRORS 514, ERRLOG_OVERFLOWS   4.13
                                          2, 512 entries popped
fetch_ecc_errors                          a data bit and a check bit flipped in fetched  4.2, 8.3,    no  pass (section 8.1)
                                          slots: frames forwarded, slots scrubbed and    9.3, 9.4
                                          counted; a double error: FETCH_MISS, all-zero
                                          word, age mark cleared (seen by the scanner
                                          after a raw write back), one kind 1 entry,
                                          counted
table_repairs_and_moves                   TBL_OP 7, find and delete of an absent key,    9.1 to 9.5   no  pass
                                          DUPLICATE ahead of SESSION_USED, SESSION_USED
                                          on a map word failing parity, TABLE_READ and
                                          delete of a present session; at SCAN_INTERVAL
                                          1 the scanner scrubs a valid entry and repairs
                                          map words naming an empty slot and another
                                          session's slot, logged and reported idle; an
                                          insert that needs two moves, with an
                                          uncorrectable candidate neither free nor moved
table_read_bad_map                        TABLE_READ of six map words: 1480 of session   9.3,         no  pass (section 8.1)
                                          7400 and 4A95 of session 6063 (valid clear,    interface
                                          parity failing), two more failing parity and   4.12
                                          two invalid with good parity: NOT_FOUND and
                                          the stored word in TBL_MAP
core_reset_link_events                    core reset with the link aligned: STATUS bit   15.3,        no  pass (section 8.1)
                                          16 set and LINK_STATUS 00000003 in and after   interface
                                          the reset, RESET_DONE without LINK_DOWN or     4.2, 4.3,
                                          LINK_UP, LINK_REALIGNS 0, no training word     4.5
                                          at the forwarding device, traffic both ways
core_reset_punt_read                      punts of 351, 438, 576 and 200 bytes, each     15.3,        no  pass (section 8.1)
                                          read as its header and part of its data words, interface
                                          a core reset of 1 to 5 µs, then the rest and   4.6
                                          the punt queued behind: every byte as sent,
                                          zeros past the captured length, the queue
                                          empty at the end
link_tx_reset_word_boundary               a link TX reset on an idle link, then ten      5.7, 13.2,   no  pass (section 8.1)
                                          requests 0.4 µs apart across the end of a      15.3
                                          1,518-byte frame on the link, each released,
                                          realigned and followed by frames: whole words
                                          up to every stop, each control word passing
                                          CRC-8, lanes and clock low, no device error,
                                          at most one frame lost a reset
inject_short_frames                       frames of 40, 14, 59 and 60 bytes injected on  12.3,        no  pass (section 8.1)
                                          port 2: 64 bytes after the SFD, the written    interface
                                          bytes, zeros to byte 59 and a good FCS;        4.7
                                          INJECT_DONE and TX_INJECTED for each
tx_reset_drain                            six frames of 1,000 to 1,400 bytes for one     15.2, 15.3,  no  pass (section 8.1)
                                          session of port 4, its TX reset requested      interface
                                          0.3 µs before the first one ends on the wire:  4.4
                                          every frame waiting in the TX buffer with its
                                          decision leaves whole before the reset
                                          asserts, the rest after the release, once and
                                          in order; no DRAIN_TIMEOUT; every frame sent
                                          or counted
tx_reset_drain_timeout                    the same with DRAIN_TIMEOUT 91 and the request 15.2, 15.3,  no  pass (section 8.1)
                                          in the first half of the first frame:          interface
                                          DRAIN_TIMEOUT raised, no frame cut, all six    4.4
                                          whole and in order, those left by the time-out
                                          after the release
rewrap_config_burst                       while port 3 sends 1,526-byte frames back to   interface    no  pass (section 8.1)
                                          back: GW_MAC_LO alone, GW_MAC_HI and           4.10, Clock
                                          OUTER_TPID in one burst twice, two GW_MAC_HI   and Reset
                                          writes in one frame; every frame carries one   Plan 5
                                          whole written MAC and TPID, never an older one
                                          after a newer, the newest from 30 µs after the
                                          write; configuration guard
========================================= ============================================== ============ === ======================================

The whole list was run again from a clean export of commit 01d5f67
(section 8.1). Every test passed there except ``core_reset_first_cycle``,
which is listed in ``tests/known_misses.txt``. That run supersedes the
results column above where the two differ.

The eight downstream queue tests (``tb/tb_tests_downstream.sv``) were first
run on 21 December 2026, seed 1, on the RTL of commit 6891a94 with the bench of
this document, and ``core_reset_decisions_in_flight`` again on the RTL of
commit 64e597b. On a loaded machine they ran at 0.5 to 3.5 µs of engine time
per second, and the four 1 ms runs and ``downstream_tx_reset_bursts`` were
cut by the run script's wall-clock limit of 3,600 s in their end checks. The
64-byte and 1-byte runs were repeated without the limit and passed, with
2,931 and 2,944 µs of engine time in 986 and 1,002 s. The tests need
``--timeout 7200`` or an idle machine.

The five tests of ``tb/tb_tests_checks.sv`` and the changed ``ci_stalls``
and ``ci_cw_error`` were run on 21 December 2026, seed 1, on the RTL of
commit 8ec4aa9, each alone on one core shared with other jobs. The counting
tests need a forwarding device that ignores XOFF, which the bench makes by
forcing the device model's two XOFF views to zero for the burst. On that
commit, after the burst of ``downstream_queue_full_count`` port 1 still sent
XOFF (LINK_STATUS 00020003), because the frames whose descriptors were
dropped counted as waiting until a later decision removed them, and a
device that honours XOFF never sends the frame that would carry it. The
test therefore keeps the device ignoring XOFF until 40 more frames have been
sent. The marker that the queue now writes after its drops (specification,
section 14.5) removes those frames without a later frame, and
``downstream_queue_full_release`` checks this with a device that honours
XOFF after the burst. Both tests, ``downstream_waiting_frames``,
``downstream_refused_bad_crc`` and the CI list were run again for that
change (runs/queue_full_count.md). In
``downstream_refused_bad_crc`` the bench adds the refused frames with a bad
CRC-32 to its count of refusals itself, because its scoreboard never holds
frames with a bad CRC-32. ``downstream_waiting_frames`` measures the waiting
frames of port 5 as the frames committed in the TX buffer less the header
words taken, each counted in its own clock and sampled at every link RX
clock edge. It measured at most 42 in each of its three rounds. Run with
the device's reaction lengthened to 1.5 µs (``+FD_REACT_NS=1500``) it
measured 72 and failed, though the error line of its bound was not printed,
because the device model's own reaction check had already filled the
bench's 40 error lines.

The case file ``tests/cases/tb/planted_byte.txt`` is the same script as
``two_sessions.txt`` with a planted wrong expected byte. It is in no list, and
a run of it must fail.

The results of the four management tests come from their own runs with seed
1 on the RTL of commit d634863, not from the runs of section 8. ``ci_mdio``
ran in the CI list run of 21 December 2026, 03:36 UTC, which passed the
judgement with it as the only known miss, and the other three ran from
04:16 UTC. In the order of the table they took 855, 1,779, 1,906 and 622 µs
of engine time and 141, 284, 272 and 91 s of processor time.

The tests of ``tb/tb_tests_host.sv`` were written from the interface
document and the specification for the lines that the coverage run of
commit d634863 left. All but ``drain_timeout`` and ``link_align_retry`` run
without the link or traffic, from the board reset with the PHYs held.
``link_align_retry`` sets ``noise_lanes`` of the forwarding device, which
replaces the bits of the chosen lanes with a pseudo-random sequence. The code
of BAD_ARGUMENT is not given in the documents, so ``host_registers`` checks
only that TBL_OP 7 ends with none of the other five status codes. The
documents do not say that bits outside a register's fields read zero, and
``register_reserved_bits`` takes them to. Five of these tests were seen to
fail with ``+PLANT_HOST=<name>``, a planted bench fault listed with its first
error in ``runs/coverage.md``, section 5, and the other two fail on the RTL.
Their results come from runs with seed 1 on the RTL of commit 8ec4aa9
(``runs/coverage.md``), not from the runs of section 8.

The tests of ``tb/tb_tests_errlog.sv`` were written from specification
section 8.3, the interface document's table of FIFOs and specification
sections 9.1 to 9.5, the last for the table lines that a coverage run of
the table tests on the RTL of commit a3de2f9 left. The error log is filled by the map
parity errors of fetches, one entry for each downstream frame of a session
whose map word fails parity. Words in the low slots of bank 0 are written
through TABLE_RAW_WRITE and TABLE_MAP_WRITE, in the model as well, so that a
short scanner run reaches them, and the other sessions of these tests sit at
slot 1,024 or above. In ``error_log_overflow`` the scanner's next pass runs
while the host reads the rest of the log in one burst, and the model is then
stepped over the same slots, its whole passes taken from the time that the
scanner ran. The log is filled by 511 parity entries and one scanner
invalidation, so that the scanner's entry takes the last word. The queued
invalidation of that test comes from a lookup.

Every check of these tests has a name, and ``+PLANT_ERRLOG=<name>`` inverts
bit 0 of its expected value, or of every expected value with
``+PLANT_ERRLOG=all``. A planted check that passes is reported, and the last
note of the run gives the planted checks caught. Their results come from
runs with seed 1 on the RTL of commit a3de2f9, not from the runs of
section 8. Those of ``error_log_parity_fill``, ``fetch_ecc_errors`` and
``table_read_bad_map`` come from their runs with seed 1 on the RTL in which
TABLE_READ returns a failed map word, a fetch queues the slot that its map
word names and the error log takes 512 parity entries.

The tests of ``tb/tb_tests_link_reset.sv`` were written from specification
section 15.3 and interface sections 4.2, 4.3 and 4.5
(``core_reset_link_events``), and from specification sections 5.7, 13.2 and
15.3 (``link_tx_reset_word_boundary``). The second test first times a
1,518-byte frame from its push to the PHY model to its last word at the
forwarding device, and a request on the idle link to the stop of the
forwarded clock. It places every request of the sweep from those two
figures. The device's checks stay on through every reset, and the device
checks each stop of the clock as described in section 2.2. The checks of
both tests are named and planted as above. ``error_log_parity_fill``,
``fetch_ecc_errors`` and ``table_read_bad_map`` were extended at the same
time, and the results of all five come from runs on the RTL of commit
0d40338, not from the runs of section 8 (runs/link_reset_tests.md).

``core_reset_punt_read`` (``tb/tb_tests_punt_reset.sv``) was written from
specification section 15.3 and interface section 4.6. The splits fall after
the header alone and on both halves of a 64-bit punt buffer word, and each
check names the frame, the data word and the first wrong byte. The core
reset always falls between two SPI transactions. The test failed on the RTL
of commit 3b02338, where bytes after the reset read as zero, and passes on
that of commit 6de7d14 (runs/punt_core_reset.md).

The tests of ``tb/tb_tests_port_tx.sv`` were written from interface sections
4.4, 4.7 and 4.10, specification sections 12.3, 15.2 and 15.3 and the Clock
and Reset Plan, section 5. Each decodes the transmit pins of its port
itself, 1 ns after every TXC edge, ahead of the PHY model, so that a short
or cut frame fails by name and the whole frames are counted in their order.
The six frames of the drain tests cannot all wait in the TX buffer, because
the port's XOFF stops the device at 1,280 bytes of fill. With seed 1 two of
them wait there with their decisions when the request lands, and the device
holds the other four, through the reset too, because the port sends XOFF
from the request to the release. The device reacts to XOFF at once in these
tests (``fd_react_ns`` 0), and a run fails unless it was idle for the port
for 1 µs before the request. ``tx_reset_drain`` requires the frames that
waited in the TX buffer to leave before the port TX domain's reset
(``domain_arst_n``) asserts, and both drain tests require every frame to
start outside the reset. ``rewrap_config_burst`` counts a value as written
from the start of its burst and gives the port 30 µs, two maximum frames, to
carry the last value written, because a value written while an earlier one
still crosses waits for that one's load.

The four tests were run on 23 December 2026 with seed 1 on the RTL of commit
0d40338, where each fails at the check listed in ``tests/known_misses.txt``.
The CI list (``run_tb.sh ci``) passed 9 of 9 on that RTL with the
configuration guard in place. With the guard's stop taken out for one run,
``rewrap_config_burst`` passed every check at the pins on that RTL, because
its port loads both settings in one cycle between frames. The checks that
the base RTL does not fail were seen to fail on doctored inputs in a copy of
the bench, which was not kept: a source MAC with the old low half and a
return to the old MAC in the frames seen by ``rewrap_config_burst``, a
written byte and a pad byte of the 60-byte injected frame, and the reset
value of DRAIN_TIMEOUT in ``tx_reset_drain_timeout``. The checks of a frame
sent twice, of a frame started in the reset and of a DRAIN_TIMEOUT event in
``tx_reset_drain`` were not seen to fail.

6 Protocol-Model Cases
======================

Each file in ``tests/cases/murphi`` is one test, ``murphi:<file>``. The case
names keys, sessions and buckets by letter. Letters map to buckets 1, 2, ...
of their bank. With ``setup fill`` slot 1 of every named bucket holds a
filler entry and every key's banks 2 and 3 point at full sink buckets, so
only slot 0 of the named buckets is free, as in the protocol model. Fillers
and ``setup entry`` entries are written raw with their map words, in the
engine and in the model. Steps marked ``-`` run one after another, steps
marked ``c<n>`` are issued back to back, steps marked ``@<phase>`` run
during the table command before them, and a step marked ``*`` runs on every
port as fast as the pins allow until the next check. A lookup is a 64-byte
frame on the key's port, a fetch a downstream frame for the session. A scan
runs the scanner from its position past the slot. ``check mark`` is seen
through the next scanner visit, ``check hold-max`` and ``check arbiter-idle``
through the probe of section 3.1, ``check no-x`` through the ECC counters and
the RAM models, which stop the run on a collision. A command status read
after a core reset is compared with the model, as the table command
registers survive the reset. An upset meant for a phase of a table command
is written right after the command, because the host bus reaches the table
only between commands. The bound in ``check hold-max`` is 4 + d at the
engine's stage d, as in section 8.4 of the specification. Where a case gives
less, the engine's bound is used instead, and the run notes both figures. A
stream gives one lookup per 7.9 core cycles on average and the link at most
one fetch in five, so a port-B access is held only when it meets a burst of
lookups from several ports. The cases cannot force the arbiter's idle cycle,
and they check only that no hold exceeds its bound.

7 Limits
========

7.1 Coverage of the Bench
-------------------------

The bench has the following limits.

- The protocol-model cases give cycle numbers that the pins cannot place.
  Steps meant for one cycle are issued back to back, which is microseconds
  apart on the host bus, so a case such as a queued invalidation overtaken by
  an insert is exercised as a race that may not happen in a given run. The
  end state is checked either way.
- The admitted rate of the 64 kb/s profile cannot be measured in simulation,
  because one refill step takes 22.4 ms. Its decisions are checked bit for
  bit over a window that holds one refill, and the 1 % bound is measured at
  500 Mb/s.
- One session has one interface, so a key sent on all eight ports hits on one
  of them and misses on the others. Back-to-back policer updates of one
  session come from downstream frames.
- Age marks cannot be read through the host. They are checked through the
  scanner's idle reports.
- The model has no way to preload a counter record, so the bench adds the
  preloaded value to the model's count, modulo the counter widths.
- Skew towards the forwarding device is applied in whole bits, and skew
  towards the engine takes one of three values per seed outside
  ``link_lane_skew``, to keep the number of distinct event times, and with it
  the simulation time, low.
- The bound of an age-RAM hold uses stage 12, the specification's largest,
  because the engine names no stage for its mark write.
- The reset guard watches the write ports named in section 3.2 by their
  instance paths. A RAM added elsewhere is not watched until it is added to
  the guard, and a renamed instance stops the build, which fails every run.
- The configuration guard sees only changes of the held copy, so a second
  toggle with equal values is not seen, and it names the held registers and
  the load by their instance paths, as the reset guard does.
- Only ``tb_icarus_smoke.sv`` and ``tb_reset_guard.sv`` are read by Icarus.
  The rest of the bench uses DPI, classes, unpacked structures and
  ``const ref`` arguments, which Icarus 13 does not accept.
- The simulation runs at about 4 to 6 µs of engine time per second
  (``ci_reset`` took 295 s for 1,591 µs on 20 December 2026), so the CI runs
  are short. With all eight ports loaded both ways it runs at about 2 µs per
  second on a shared machine, and the 10 ms run takes about two hours
  (section 8.4). A Verilator build with four threads was slower than one
  thread.

7.2 Forwarding-Device Lane Skew
-------------------------------

The forwarding device first applied each lane's skew as an intra-assignment
delay on a non-blocking assignment. Icarus keeps every scheduled edge, but the
Verilator build loses edges when the delay is longer than the edge spacing,
so a lane skewed by more than one unit interval no longer carried its data,
and the link could fail to align for that reason alone. The per-lane queue of
section 2.2 replaced it. The self-test now ends with a retraining in which
the 16 lanes are skewed by 0 to 8 unit intervals and 16 frames are looped
back. The runs on 20 December 2026 are listed below.

=============================== ====================== ======================================
Run (seed 1)                    Lane delay             Result
=============================== ====================== ======================================
selftest, Verilator             intra-assignment       FAIL: link model did not align to
                                delay                  itself with lanes skewed by up to
                                                       eight unit intervals
selftest, Verilator             per-lane queue         PASS, aligned at 84.0 µs
link_lane_skew, Verilator       per-lane queue         PASS
=============================== ====================== ======================================

8 Results
=========

8.1 Runs
--------

The bench was run on the engine's working tree as it stood at the start of
each run, while other changes to the RTL were in progress, so the runs below
do not all see the same RTL. Every run used seed 1. The runs are listed
below with the number of tests that passed.

============================ ============================================ ========== ==============
Start (UTC)                  Command                                      Passed     Commit below
                                                                                     the tree
============================ ============================================ ========== ==============
20 December 2026, 21:19      ``run_tb.sh --out build/tbv --jobs 6         5 of 8     1fa2cb8
                             --timeout 1500 ci``
20 December 2026, 21:43      ``run_tb.sh --out build/tbv --jobs 8 all``   29 of 41   1fa2cb8
20 December 2026, 23:02      ``run_tb.sh --out build/tbv --jobs 8 all``   31 of 41   33e7576
21 December 2026, 00:00      ``run_tb.sh --out build/tbv --jobs 8 all``   32 of 41   bb40f09
21 December 2026, 01:01      CI list and the nine failing tests           14 of 15   3ae850a
21 December 2026, 06:00      ``run_tb.sh ci``                             9 of 9     e631ca5
21 December 2026, 06:12      ``run_tb.sh --jobs 10 --timeout 7200 all``   52 of 53   01d5f67
                             from a clean export of the commit
21 December 2026, 13:00      CI list and five host, punt and XOFF tests   14 of 14   a3de2f9
21 December 2026, 13:45      ``run_tb.sh --jobs 6`` with the whole list   54 of 56   d22b409
                             but the CI list, from a clean export
21 December 2026, 16:05      ten downstream and core reset tests, from    10 of 10   71ec630
                             a clean export
23 December 2026, 09:03      ``run_tb.sh --jobs 12 --timeout 7200 ci      72 of 74   87b91a4
                             all`` from a clean export, the CI list run
                             twice with equal verdicts
23 December 2026, 09:46      the four port TX tests and both link reset   5 of 6     e116fd1
                             tests
23 December 2026, 10:33      selftest, icarus_smoke, four link tests      6 of 6     091bd86
                             with the ODDRX2F model change
23 December 2026, 20:55      ``run_tb.sh --jobs 9 all`` from a clean      77 of 78   6de7d14
                             export, with the configuration guard
23 December 2026, 21:32      core_reset_punt_read, punt_buffer_full and   2 of 3     3b02338
                             core_reset_link_events
23 December 2026, 21:41      the same three with the RTL of commit        3 of 3     6de7d14
                             6de7d14
23 December 2026, 21:52      core_reset_punt_read, punt_buffer_full,      6 of 6     91fb11a
                             punt_and_inject, core_reset_link_events,
                             core_reset_during_insert and ci_reset, from
                             a clean export
============================ ============================================ ========== ==============

The run of 09:03 UTC on 23 December 2026 failed ``core_reset_first_cycle``,
a listed miss, and ``link_tx_reset_word_boundary``, which stopped 2 bits
into a link word at every reset with every word whole. The 2 bits came
from a zero-width pulse of the bench's ODDRX2F model at each SCLK rising
edge, and the test passed in the run of 10:33 UTC with the model of commit
091bd86. The run of 09:46 UTC failed the same test for the same reason,
and its other five tests passed.

The runs of 13:00 and 13:45 UTC on 21 December 2026 share the RTL of commit
a3de2f9 and together cover the whole list of that commit, 65 of 67 runs.
The two failures were ``core_reset_first_cycle`` and
``downstream_queue_full_count``, both listed as known misses at that
commit. Commit 27570e3 then changed the downstream queue and its counts.
The run of 16:05 UTC on commit 71ec630, whose RTL is that of commit
27570e3, repeated the four oversubscription tests, the TX reset bursts,
both core reset tests of the downstream path and the three queue tests,
``downstream_queue_full_release`` among them. The rest of the whole list
was not run on that RTL.

The run of 06:12 UTC at commit 01d5f67 gives the list of known misses. Its
only failure is ``core_reset_first_cycle``. The runs before it are
described below. It
ran the bench of this document except for the wording of the reset guard's
report, which was changed afterwards and checked with the planted runs of
section 3.2, and except for ``table_stages``, which failed on its own stale
limit and passed when run again at 00:59 UTC after its fix. The run of
01:01 UTC at commit 3ae850a repeated the CI list, ``table_stages``,
``same_session_line_rate`` and the five protocol-model cases after the two
engine faults of section 8.3 were fixed, and its results replace theirs in
section 5. The other tests were not run again at that commit. The 10 ms run
(``full``) is reported in section 8.4.

8.2 Bench Faults Found by the Runs
----------------------------------

Each failure was traced to its first failing check and judged against the
specification. The failures that were the bench's own are listed below with
their fixes. Each fix was seen in a rerun to remove the bench's failure,
after which the test passed or failed on an engine check of section 8.3.

============================== ====================================== =====================================
Test                           Fault in the bench                     Fix
============================== ====================================== =====================================
link_lane_skew, selftest       lane skew above one unit interval lost per-lane queue of edges (section 7.2)
                               edges in the Verilator build
ci_errors                      the control word was corrupted before  the corruption waits for the model's
                               the model's link receiver had started, receiver (section 2.2)
                               so the frames it cost were taken as
                               frames the engine had to deliver
ci_same_session, ci_stalls,    descriptor-FIFO drops, which the       drops accepted on those ports and
same_session_line_rate         interface allows, failed as missing    checked against TX_BUFFER_DROPS, and
                               decisions, and decisions matched by    frames made distinct in length, ipv6
                               length alone paired with the wrong     and priority (section 3.3)
                               frame
reset_each_domain              the held link dropped more than 64     matching window of 256 frames on
                               upstream frames of a port in a row,    ports open for losses, and frames
                               beyond the matching window             distinct in length and session
stale_invalidation             the lookups passed the slot before the the error is written before the
                               raw write of the error reached it      lookups start
murphi:single_hold_bank_write  the case's bound of 6 cycles assumes   bound 4 + d at the engine's stage
                               the bank read in stage 2, the engine   (section 6)
                               reads in stage 4
murphi:no_idle_cycle           punt decisions were refused by the     refresh held back while decisions are
                               model after a tick refresh overtook    in flight (section 3.1)
                               them, read as a timestamp wrap
murphi:no_idle_cycle           the case expected an arbiter idle      idle-cycle check removed, hold bounds
                               cycle after a scanner read that met no at the engine's stages (section 6)
                               burst of lookups, so no access was
                               held (case line 22)
ci_short                       the drain ended while a PHY model was  frames being sent count as waiting
                               still sending the last frame           (section 3.3)
table_stages                   the test still required the map read   the map read is checked against
                               in stage 0, after the specification    stage 1
                               moved it to stage 1
============================== ====================================== =====================================

8.3 Engine Failures
-------------------

The engine failures of the run of 00:00 UTC are listed below with their
cause, the rule they broke and their fix. Both fixes were checked by the run
of 01:01 UTC.

========================= =========================================== ====================================
Tests                     First failing check (00:00 run)             Cause and fix
========================= =========================================== ====================================
ci_stalls,                port 0 TX_BUFFER_DROPS 0, 16 (ci_stalls),   ``link_dispatch`` dropped a
ci_same_session,          5 (ci_same_session) and 52                  downstream frame for a full
same_session_line_rate    (same_session_line_rate) frames went        descriptor FIFO with an event that
                          without a number                            named no port, and ``bng_top`` left
                                                                      it unconnected (interface, section
                                                                      5.3). The event is now per port and
                                                                      counted in TX_BUFFER_DROPS.
five ``murphi:`` cases    the scanner stayed at slot 0000 for 2 ms    SCAN_POSITION (0x1013) read
with a scan step          on its way to the case's slot               constant 0 (interface, section
                                                                      4.13). It now reads the scanner's
                                                                      next slot.
========================= =========================================== ====================================

The failure of ``murphi:no_idle_cycle.txt`` at case line 22 was the case's
own (section 8.2), and ``tests/known_misses.txt`` lists no test.

One engine failure of the earlier runs was gone in the last one.
``ci_reset`` in the CI run of 21:19 and the first full run, and
``reset_each_domain`` in a rerun with its bench fault fixed, lost one or two
counter updates at the sram reset (in the CI run session 19 upstream was one
packet and 330 bytes short). A counter request popped into the held
registers was cleared by the reset, because the drain did not wait for it
(specification, section 15.3). The counter unit of the 23:02 tree holds the
pop during quiesce and waits for the held requests, and both tests pass
since. The SRAM clearing check of the board reset, the first failure of
every CI test before these runs, passed in all of them.

The reset guard saw no RAM write at any reset assertion in the last run. It
checked 13 resets: six in ``reset_each_domain``, two in ``ci_reset``, one
core reset in each of ``core_reset_during_insert``,
``core_reset_long_downstream`` and the three ``murphi:reset_`` cases, and
the link TX reset of ``icarus_smoke``. Missing clocks in ``phy_clock_stop``
and ``link_loss_mid_frame`` are exempt.

8.4 Release Checks
------------------

The release checks of section 4.1 were run on the RTL of commit d634863
with the bench of this document, seed 1, on 21 December 2026. Their results
are listed below, and each run has its own record.

=============================== =================================================== ======================
Check                           Result                                              Record
=============================== =================================================== ======================
10 ms run                       pass: 12,320 frames upstream and 12,353             runs/full_run.md
                                downstream, none lost, worst latency 11.649 µs
                                (bound 12 µs), 7,011 s wall time
line coverage                   fail: 92.3 % in total over the 12 runs that ended   runs/coverage.md
                                in time (CI list and four more), host 80.9 %,
                                table 87.5 % and top 86.4 % below the bar
netlist smoke test              pass on the netlist of ``flow/synth.sh``, 32 frames runs/netlist_smoke.md
                                each way, after the planted byte failed as
                                required (``make netlist-smoke``)
four-state run                  pass, and the planted unknown on link_tx_data was   this section
                                caught (``make icarus``)
=============================== =================================================== ======================

9 Planted Faults
================

Faults are planted in copies of the tree by ``scripts/plant_faults.py``. A
draw takes a seed and a list of files, picks one line at random from all
their statements and changes it with one operator of the fixed list below.
It appends a row to ``tests/cases/faults/draws.csv`` with the line's number
and text, the changed text and the check that must fail. The table is
written before any of its rows is run, and later draws only add rows. Rows 5
to 14 were written before their first run at 04:25 UTC on 21 December 2026
but committed only after the runs. A
row leaves the table only if its copy does not build or its line is gone. A
row shown to be equivalent stays, with a note that starts with
``equivalent``, is no longer run, and another row is drawn from the same
files.

The operators are listed below.

================= ========================= ===================================================
Operator          Files                     Change
================= ========================= ===================================================
equality          RTL                       first ``==`` to ``!=``, or ``!=`` to ``==``
invert_condition  RTL                       condition of an ``if`` negated
logic             RTL                       first ``&&`` to ``||``, or ``||`` to ``&&``
off_by_one        RTL                       first plain decimal number plus one
plus_minus        RTL                       first binary ``+`` to ``-``
stuck_zero        RTL                       right-hand side of an assignment to ``'0``
frequency         ``bng_top.lpf``           FREQUENCY value times 0.9
io_type           ``bng_top.lpf``           I/O standard swapped (LVCMOS25, LVCMOS33, LVDS)
site              ``bng_top.lpf``           LOCATE site number plus one
table_frequency   ``clocks.csv``            frequency column times 0.9
================= ========================= ===================================================

Declarations, comments, directives and lint sinks (``unused_`` signals) are
never drawn. A stuck-zero draw on a value that is already zero is refused,
because it changes only the spelling of the line. Rows 5 to 11 were drawn
before that refusal existed, and three of them are such rows.

A run copies the tree once per row into ``build/faults/fault<id>``, finds
the row's line by its drawn text and changes it. The drawn number only
breaks a tie between equal lines, so a row follows its line when other
lines move. Each check first runs on a clean copy, where it must pass. Each
row then gets one of the verdicts below, and the run fails on every verdict
but caught.

=============== ==================================================================
Verdict         Meaning
=============== ==================================================================
caught          the check failed on the changed copy
missed          the check passed on the changed copy
does not build  the check could not build the changed copy (never a catch)
gone            no line reads as drawn, or the operator no longer gives the
                drawn text
timeout         the check ran past its limit
error           the testbench check failed without a failing test
=============== ==================================================================

The rows fall into two sets by their check, as listed below. A top-level
row stops at the first error line that any of its tests prints, because a
test that has printed one can no longer pass.

===== ==================================================== ===================== ================
Set   Check                                                Target                Time per row
===== ==================================================== ===================== ================
ci    ``scripts/run_port_smoke.sh``, or                    ``make faults``, CI   1 to 66 s
      ``python3 scripts/check_constraints.py``
top   ``scripts/run_tb.sh`` with the six ``ci_`` tests     ``make faults-top``,  1,190 to 2,990 s
                                                           in ``make full``
===== ==================================================== ===================== ================

The times are those of the runs of 21 December 2026 at commit 764b66b, two
copies at a time on five cores of a loaded machine. The verdicts of the top
set in those runs are listed below. Rows 5, 6 and 9 are equivalent and were
not run.

===== =================================== ================ ========================================
Row   Line                                Operator         Verdict
===== =================================== ================ ========================================
7     ``core_punt_policer.sv`` 159        stuck_zero       caught by ``ci_same_session``
8     ``counter_unit.sv`` 253             logic            caught by ``ci_reset``
10    ``host_unit.sv`` 290                plus_minus       missed, PUNT_FULL is tied to zero at
                                                           the top level, so the moved event is
                                                           constant (``make lint`` fails on it)
12    ``session_table.sv`` 353            stuck_zero       missed, and caught on 8ec4aa9 by
                                                           ``ci_cw_error`` (uncorrectable entry)
13    ``core_engine.sv`` 1219             logic            missed, and caught on 8ec4aa9 by
                                                           ``ci_stalls`` (drops meeting)
14    ``link_align.sv`` 576               plus_minus       missed, and caught on 8ec4aa9 by
                                                           ``ci_cw_error`` (one-word lane skew)
===== =================================== ================ ========================================

Rows 12, 13 and 14 were run again on commit 8ec4aa9 after checks for them
were added to ``ci_stalls`` and ``ci_cw_error``, each copy with only the
test that holds its check (``runs/faults.md``, section 6). Row 10 stays
active and missed until the top level counts PUNT_FULL, so ``make
faults-top`` still fails. Run once on their rows' copies at 764b66b,
``uncorrectable_error`` failed on row 12 and ``link_lane_skew`` on row 14.
The ci set caught its four active rows (2, 3, 4 and 11) in the same runs.
