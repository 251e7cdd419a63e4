=====================
Clock and Reset Plan
=====================

1  Design
=========

The clocks made inside the device come from one 125 MHz board oscillator on
W25, the dedicated input of the lower-right PLL. PLL A makes the core, RGMII transmit
and SRAM clocks from one 750 MHz VCO. PLL B makes the 300 MHz edge clock of the
link transmitter, which CLKDIVF divides to the 150 MHz link system clock. The
eight PHYs supply their own 125 MHz receive clocks, and the forwarding device
supplies the 300 MHz clock of the link receiver. No two of these groups are
related in phase, so every path between domains passes through one of the
synchronizers of section 5.

Each domain has its own reset, asserted asynchronously and released
synchronously in its own clock. A reset of one domain first quiesces it, so the
session table, policer state and counters survive every reset but the board
reset (section 6). The core watches every clock that comes from outside and
holds the domain of a missing clock in reset until the clock returns
(section 7).

2  Clocks
=========

The clocks and their constraints are listed below. The table reproduces
``constraints/clocks.csv``, from which ``scripts/gen_lpf.py`` writes the
FREQUENCY lines of the LPF, and the constraints check fails if the two differ.
A port clock is constrained with FREQUENCY PORT at the pin, and a net clock
with FREQUENCY NET on the named net of ``bng_top``.

============  ====  =====  =======================================  =========================================
Clock         Kind  MHz    Source                                   Buffer
============  ====  =====  =======================================  =========================================
clk_ref_125   port  125    board oscillator on W25 (LRC_GPLL0T_IN)  PLL A and PLL B CLKI
core_clk      net   93.75  PLL A CLKOP (VCO 750 MHz / 8)            primary clock
rgmii_tx_clk  net   125    PLL A CLKOS (VCO 750 MHz / 6)            primary clock
sram_clk_int  net   150    PLL A CLKOS2 (VCO 750 MHz / 5)           primary clock
rgmii_rxc[0]  port  125    PHY 0 RXC on K23 (PCLKT2_1)              primary clock
rgmii_rxc[1]  port  125    PHY 1 RXC on N21 (PCLKT2_0)              primary clock
rgmii_rxc[2]  port  125    PHY 2 RXC on H24 (PCLKT3_1)              primary clock
rgmii_rxc[3]  port  125    PHY 3 RXC on H25 (PCLKT3_0)              primary clock
rgmii_rxc[4]  port  125    PHY 4 RXC on K24 (GR_PCLK3_1)            primary clock through general routing
rgmii_rxc[5]  port  125    PHY 5 RXC on H2 (PCLKT6_0)               primary clock
rgmii_rxc[6]  port  125    PHY 6 RXC on K4 (PCLKT7_1)               primary clock
rgmii_rxc[7]  port  125    PHY 7 RXC on N6 (PCLKT7_0)               primary clock
link_tx_eclk  net   300    PLL B CLKOP (VCO 600 MHz / 2)            ECLKSYNCB to the bank 2 and 3 edge clocks
link_tx_sclk  net   150    CLKDIVF /2 of link_tx_eclk               primary clock
link_rx_clk   port  300    forwarded clock on H3/J3 (PCLKT6_1)      ECLKSYNCB, straight from the pad
link_rx_eclk  net   300    link_rx_clk, not shifted                 ECLKSYNCB to the bank 6 edge clock
link_rx_sclk  net   150    CLKDIVF /2 of link_rx_eclk               primary clock
============  ====  =====  =======================================  =========================================

The forwarded link clock is constrained at 300 MHz, the frequency at which it
toggles on the pins. Each lane carries 600 Mb/s, two bits per clock period, and
the 150 MHz divided clock exists only inside the device as ``link_rx_sclk``.

3  PLLs
=======

3.1  PLL A
----------

PLL A uses internal feedback from CLKOP, so its output frequency is
f_CLKOP = 125 MHz x CLKFB_DIV / CLKI_DIV and its VCO runs at f_CLKOP x
CLKOP_DIV. Its settings are listed below.

===================  ======  =====================
Parameter            Value   Result
===================  ======  =====================
CLKI_DIV             4       PFD at 31.25 MHz
CLKFB_DIV            3       CLKOP at 93.75 MHz
FEEDBK_PATH          INT_OP  internal, from CLKOP
VCO                  --      750 MHz
===================  ======  =====================

The outputs of PLL A are listed below. CLKOS3 is disabled.

======  =======  ======  ======  ==========  ================
Output  Divider  CPHASE  FPHASE  Frequency   Net
======  =======  ======  ======  ==========  ================
CLKOP   8        7       0       93.75 MHz   ``core_clk``
CLKOS   6        5       0       125 MHz     ``rgmii_tx_clk``
CLKOS2  5        4       0       150 MHz     ``sram_clk_int``
======  =======  ======  ======  ==========  ================

3.2  PLL B
----------

PLL B also uses internal feedback from CLKOP. Its settings are listed below.
CLKOS, CLKOS2 and CLKOS3 are disabled. The 150 MHz link clock comes from
CLKDIVF and not from a PLL output, because ODDRX2F needs a system clock that
CLKDIVF keeps in phase with the edge clock.

===================  ======  ==================================
Parameter            Value   Result
===================  ======  ==================================
CLKI_DIV             5       PFD at 25 MHz
CLKFB_DIV            12      CLKOP at 300 MHz
FEEDBK_PATH          INT_OP  internal, from CLKOP
CLKOP_DIV            2       VCO at 600 MHz
CLKOP_CPHASE         1       zero phase
CLKOP_FPHASE         0
===================  ======  ==================================

3.3  Derivation and Checks
--------------------------

Each setting started from an ecppll run (Trellis 1.4) with a 125 MHz input and
one output. The runs are listed below, with the same results under
``--internal_feedback``.

============  ========  =========  =========  =========  ===========
Output (MHz)  CLKI_DIV  CLKFB_DIV  CLKOP_DIV  VCO (MHz)  Used for
============  ========  =========  =========  =========  ===========
93.75         4         3          6          562.5      PLL A ratio
125           1         1          5          625        --
150           5         6          4          600        --
300           5         12         2          600        PLL B
============  ========  =========  =========  =========  ===========

Every run picks the VCO for its own output, so the three outputs of PLL A need
one VCO chosen by hand. The VCO must be a common multiple of 93.75, 125 and
150 MHz between 400 and 800 MHz. The least common multiple is 750 MHz
(8 x 93.75, 6 x 125, 5 x 150) and the next one, 1,500 MHz, is out of range, so
750 MHz is the only choice. The 93.75 MHz run gives the ratio 3/4, and
CLKOP_DIV = 8 then places the VCO at 750 MHz. Note that ecppll accepts
secondary outputs but fixes the VCO from the primary output alone. Asked for
93.75, 125 and 150 MHz together it chose a 562.5 MHz VCO and gave 140.625 and
187.5 MHz on CLKOS and CLKOS2.

The settings were checked by nextpnr-ecp5 0.11.1 on a probe netlist holding
both PLLs with these parameters, constrained by the FREQUENCY PORT lines alone.
It
derived 93.8, 125.0 and 150.0 MHz for ``core_clk``, ``rgmii_tx_clk`` and
``sram_clk_int``, 300 MHz for the PLL B output and both edge clocks, and
150 MHz for both CLKDIVF outputs.

CPHASE is set to the divider minus one with FPHASE 0, the zero-phase setting.
ecppll writes other CPHASE values (2 for a divider of 6), and no path depends
on the phase between PLL A outputs, because every crossing between them is
synchronized.

The EHXPLLL instances must carry the loop filter attributes that ecppll writes:
ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2.
nextpnr-ecp5 writes zero for any of them that is missing, and the PLL would
then be configured with no loop filter current.

In the probe nextpnr placed PLL B at EHXPLL_LR, next to W25, where the
reference enters on the dedicated input path. PLL A went to EHXPLL_UR and takes
the reference through general routing. PLL B sets the jitter of the link
transmitter, so the top level should fix it to EHXPLL_LR with a BEL attribute
rather than leave the choice to the placer.

4  Clock Buffers
================

4.1  Primary Clocks
-------------------

Thirteen clocks run on the primary network, each through its own DCCA. They
are listed below with the path by which they enter it.

=========================  ==================================  ===================================
Clock                      Enters at                           Loads
=========================  ==================================  ===================================
``core_clk``               PLL A CLKOP                         core, host unit, reset controller
``rgmii_tx_clk``           PLL A CLKOS                         TX MACs, ODDRX1F of the RGMII pins
``sram_clk_int``           PLL A CLKOS2                        SRAM controller, SRAM I/O registers
``rgmii_rxc[p]``, 7 ports  PCLKT pin, dedicated path           port RX MAC, IDDRX1F
``rgmii_rxc[4]``           GR_PCLK3_1 pin, general routing     port 4 RX MAC, IDDRX1F
``link_tx_sclk``           CLKDIVF of the transmit edge clock  link transmitter, ODDRX2F
``link_rx_sclk``           CLKDIVF of ``link_rx_eclk``         link receiver, IDDRX2F
=========================  ==================================  ===================================

In the probe the PCLK paths from pad to DCCA were routed with 0.250 ns and the
GR_PCLK path with 1.025 ns on every one of four seeds. The difference of
0.775 ns is budgeted in the External Interface Timing Budgets, section 3.
nextpnr models the primary network beyond the DCCA with no delay, so these
figures compare the two entry paths only.

4.2  Link Transmit Edge Clock
-----------------------------

PLL B CLKOP (``link_tx_eclk``) drives one ECLKSYNCB. nextpnr promotes its
output to ECLK0 of bank 2 and ECLK0 of bank 3, so one edge clock reaches all 17
ODDRX2F cells, and one CLKDIVF in bank 2 makes ``link_tx_sclk`` for all of
them. The start-up sequence of section 6.5 stops the edge clock with the
ECLKSYNCB STOP input while CLKDIVF is held in reset, and restarts it
afterwards, so that every ODDRX2F sees the same phase of the divided clock.

4.3  Link Receive Edge Clock
----------------------------

The forwarded clock goes from its PCLK pad straight to an ECLKSYNCB, whose
output, ``link_rx_eclk``, is promoted to ECLK0 of bank 6 and clocks the 16
IDDRX2F cells and a CLKDIVF that makes ``link_rx_sclk``. The same STOP and
reset sequence (section 6.5) aligns the divided clock. No DDRDLLA or
DLLDELD is used, and the clock is not shifted.

The forwarding device sends clock and data edge aligned, so the 90 degrees
(0.833 ns at 300 MHz, half a unit interval) are made in the data lanes. Each
lane's DELAYF starts at the ECLK_CENTERED value, 11 taps, and the training
sweeps it through one unit interval and keeps the centre of the eye
(Specification, section 13.3). The same sweep removes the static lane skew.
The lane delay added above the ECLK_CENTERED value has no counterpart in the
clock path, so it drifts against the clock over voltage and temperature. The
receive timing budget covers that drift with a fixed margin, and the link is
not retrained periodically.

The clock is left unshifted because this flow cannot build a shift.
nextpnr-ecp5 0.11.1 stops on DLLDELD with "cell type 'DLLDELD' is
unsupported", and a DELAYF between the clock pad and the ECLKSYNCB fails with
"Unable to route edge clock source ... using dedicated routing". A probe of
the structure above (H3 to ECLKSYNCB and CLKDIVF, and one lane on L2 through
a DELAYF in ECLK_CENTERED mode into IDDRX2F) placed and routed with this
nextpnr, which wrote DEL_VALUE 11 for the DELAYF.

5  Clock Domain Crossings
=========================

Every crossing uses one of four cells: an asynchronous FIFO with Gray-coded
pointers, a two-flop level synchronizer, a toggle pulse synchronizer or a reset
synchronizer. The crossings are listed below.

==  ==================================  ================  ================  ================
#   Crossing                            From              To                Cell
==  ==================================  ================  ================  ================
1   RX buffer, frame data               ``rgmii_rxc[p]``  ``link_tx_sclk``  FIFO
2   TX buffer, frame data               ``link_rx_sclk``  ``rgmii_tx_clk``  FIFO
3   RX descriptors                      ``rgmii_rxc[p]``  ``core_clk``      FIFO
4   upstream decisions                  ``core_clk``      ``link_tx_sclk``  FIFO
5   downstream headers                  ``link_rx_sclk``  ``core_clk``      FIFO
6   downstream decisions                ``core_clk``      ``rgmii_tx_clk``  FIFO, per port
7   counter queue                       ``core_clk``      ``sram_clk_int``  FIFO
8   counter read return                 ``sram_clk_int``  ``core_clk``      FIFO
9   punt data                           ``link_tx_sclk``  ``core_clk``      FIFO
10  injected frames                     ``core_clk``      ``rgmii_tx_clk``  FIFO, per port
11  XOFF bits received on the link      ``link_rx_sclk``  ``link_tx_sclk``  level, per bit
12  TX buffer fill, XOFF request        ``link_rx_sclk``  ``link_tx_sclk``  level, per bit
13  status levels to the host           each domain       ``core_clk``      level
14  event counts to the host            each domain       ``core_clk``      toggle
15  configuration from the host         ``core_clk``      each domain       toggle, held
16  missing-clock toggles               ``rgmii_rxc[p]``  ``core_clk``      level
17  missing-clock toggle, link          ``link_rx_sclk``  ``core_clk``      level
18  PLL lock                            PLL A, PLL B      ``core_clk``      level
19  quiesce and halt, drained report    ``core_clk``      each domain       level, both ways
20  domain resets                       ``core_clk``      each domain       reset
21  board reset                         ``board_rst_n``   every domain      reset
22  host SPI inputs                     pins              ``core_clk``      level
23  TX buffer frames taken, Gray count  ``rgmii_tx_clk``  ``link_rx_sclk``  level, per bit
24  port TX reset hold                  ``rgmii_tx_clk``  ``link_rx_sclk``  level
25  descriptor queue drops, Gray count  ``core_clk``      ``rgmii_tx_clk``  level, per bit
26  link TX gearing stop and start      ``core_clk``      ``link_tx_sclk``  level
==  ==================================  ================  ================  ================

The FIFO pointer paths are bounded by the smaller of the two periods, so that
no more than one pointer bit is in flight. The other cells are bounded by the
destination period. The bounds that the crossing report checks against the
routed delays follow from that rule and are listed below.

=======================  ==================================  =========
Cell                     Clocks                              Bound
=======================  ==================================  =========
FIFO pointer             a 150 MHz clock at either end       6.667 ns
FIFO pointer             a 125 MHz clock and ``core_clk``    8.000 ns
level, toggle, reset     into ``core_clk``                   10.667 ns
level, toggle, reset     into a 125 MHz clock                8.000 ns
level, toggle, reset     into a 150 MHz clock                6.667 ns
=======================  ==================================  =========

A toggle synchronizer needs at least three destination cycles between source
events. The fastest event source is one frame per port at 64 bytes, every
672 ns, against 32 ns for three core cycles.

Configuration (crossing 15) is held in the core and sampled by the destination
under one of two rules. The snap length is held until the link side's
acknowledge has returned (Specification, section 12.2), so its load may wait.
The re-wrap settings have no acknowledge. Each port unit loads its held copy
on the strobe and toggles one core cycle later, and ``port_tx_engine`` samples
the copy into ``rgmii_tx_clk`` registers in the cycle of the synchronised pulse
(``config_load``) and on no other condition. A frame reads that local copy
whole when its header is loaded, so every frame carries all old or all new
values. The sample must come before the held copy changes again. Its latest
time after the core edge that launches the toggle is derived below.

==============================================================  =======
Step                                                            Latest
==============================================================  =======
toggle reaches the first stage (the routed bound above)         8.0 ns
first ``rgmii_tx_clk`` edge that is certain to see it           16.0 ns
second stage changes, the pulse is asserted                     24.0 ns
the pulse cycle ends and the copy is sampled                    32.0 ns
==============================================================  =======

The host unit keeps strobes ``CONFIG_STROBE_GAP`` = 9 core cycles apart, so
the held copy next changes 8 core cycles (85.3 ns) after the toggle is
launched, 53.3 ns after the latest sample. The sample also needs the first
stage's setup time, so a gap of 4 cycles (32.0 ns) leaves no margin, and the
host unit fails elaboration below ``CONFIG_STROBE_GAP_MIN`` = 5 and reports
any closer pair of strobes in simulation. The earliest sample is two
``rgmii_tx_clk`` cycles after the toggle, when the copy has been stable for
26.7 ns, against the 8.0 ns bound that the crossing report checks on the held
data.

6  Resets
=========

6.1  Domains
------------

The reset domains and their sources are those of the Specification, section
15.1. Every reset is asserted asynchronously and released by a reset
synchronizer of two flops in the domain's own clock, listed below, so the
release reaches every flop of the domain on the same edge. The link TX reset
reaches its domain only after the DDR cells have stopped at a word boundary
(section 6.5).

===========  ===================  ================================================
Domain       Synchronizer clock   Sources besides the board reset
===========  ===================  ================================================
core         ``core_clk``         RESET_REQ bit 0
port RX p    ``rgmii_rxc[p]``     RESET_REQ bit 8+p, missing ``rgmii_rxc[p]``
port TX p    ``rgmii_tx_clk``     RESET_REQ bit 16+p
link RX      ``link_rx_sclk``     RESET_REQ bit 1, missing link receive clock
link TX      ``link_tx_sclk``     RESET_REQ bit 2, loss of PLL B lock
sram         ``sram_clk_int``     RESET_REQ bit 3
===========  ===================  ================================================

The synchronizer output drives asynchronous resets only. A block that
needs its domain reset as a synchronous signal, or that has many flops on
it, takes its own one-flop copy of the synchronizer output (``reset_sync``
with one stage), so that no synchronizer output fans out across the chip.
Such a block leaves reset one cycle after the synchronizer. Block RAM
address, enable and data registers carry no reset.

The reset controller, the host unit and the missing-clock detectors run on
``core_clk`` and are reset only by the board reset, so the host can hold and
release every other domain. The synchronizers that bring status levels and
events into ``core_clk`` for them are on the board reset as well, so a core
reset changes no status that the host reads and raises no link event. The
read side of the punt buffer (crossing 9) has the host unit as its reader
and is on the board reset only.

6.2  Board Reset
----------------

``board_rst_n`` is asserted asynchronously into every domain. Each domain's
synchronizer releases it once the pin is high and both PLLs report lock. A loss
of PLL A lock after start-up is a board reset, because the core clock itself is
lost, and a loss of PLL B lock resets the link TX domain only. The clearing of
the stored state that follows the board reset is given in the Specification,
section 15.6.

6.3  Domain Reset Sequence
--------------------------

Every other reset runs the sequence of the Specification, section 15.2. The
controller raises the domain's quiesce request, the domain finishes its
pipelines, disables its RAM ports synchronously and reports drained, and the
controller then asserts the reset. After DRAIN_TIMEOUT core cycles the core
and link domains are reset at once, while a port TX domain is halted and the
port and sram domains are still reset on drained. A core reset first waits
for the maintenance engine's command boundary. The release is synchronous in
the domain's clock. The sequence uses three crossings of section 5: the
quiesce and halt requests into the domain, the drained report back to the
core and the reset itself.

6.4  Missing Clock
------------------

A missing clock cannot drain, so its reset is asserted at once. No flop of the
domain sees an edge while the clock is missing, and the reset is already
asserted when the clock returns. Only the RAM enable registers, which are not
on the reset, may repeat their last write on the first edge, and that write
stores the same data at the same address again. The reset is released
synchronously once the detector declares the clock present and no request
holds the domain.

6.5  Link Gearing Start-Up
--------------------------

Each link side starts its ECLKSYNCB, CLKDIVF and DDR cells in a fixed order
at every release of its domain reset, whatever the source of the reset
(section 6.1). A sequencer per side in ``link_io`` counts the steps in
``core_clk``, because the divided clock stops during them. While the domain
is held in reset the DDR cells are held in reset and the edge clock and
divider keep running, so the missing-clock detector (section 7) can see the
receive clock return and end the reset. The sequencer leaves reset through
its own two-flop synchronizer in ``core_clk``, and its steps are listed below
in core cycles from that release.

=====  ================================================================
Cycle  Step
=====  ================================================================
1      ECLKSYNCB STOP asserted, the edge clock and divided clock stop
5      CLKDIVF RST asserted
9      CLKDIVF RST released, the edge clock still stopped
13     STOP released, the divider starts from its reset phase
17     DDR cell reset released into a two-flop synchronizer in the
       divided clock, which releases IDDRX2F RST on its second edge
       and ODDRX2F RST on its third
21     domain reset released into the domain's synchronizer (section 6.1)
=====  ================================================================

The clock is stopped for 12 core cycles (128 ns), far below the 256 cycles
that declare a clock missing. The divided clock keeps its level while the
edge clock is stopped. In the project's CLKDIVF model it is then held low by
the divider reset and restarts low, so each of its phases can only lengthen
and no short pulse reaches the fabric. Logic on the same clock outside the
link domain (the port units' buffer sides and the board-reset flops) sees
the pause as missing edges only. STOP and the divider RST are driven by
``core_clk`` flops and are listed by the crossing report as hard-block
controls. The receive DDR cell reset and each domain reset are released by a
reset synchronizer in the divided clock, so those resets are reset crossings
of section 5 (crossing 20). The transmit side takes its DDR cell reset and
the sequencer's started flag through level synchronizers (crossing 26).

The transmit DDR cells enter reset at a word boundary. An asynchronous RST
would clear the serializers in the middle of a word and end the forwarded
clock early, and the peer would take the rest of that word as zeros. The
steps are listed below in ``link_tx_sclk`` cycles from the edge at which the
two-flop synchronizer first shows the request.

=====  ================================================================
Cycle  Step
=====  ================================================================
0      request seen in ``link_tx_sclk``
1      framer told to send zero words
2      last word taken by the ODDRX2F cells, with its forwarded clock
3      last word on the lanes
4      lanes and forwarded clock low, ODDRX2F RST asserted on cells
       that hold only zeros
5      link TX domain reset asserted, together with the RX buffer read
       sides of the port units
=====  ================================================================

The domain therefore enters reset at most 7 divided-clock cycles (47 ns)
after the controller asserts its reset, and the ODDRX2F cells are in reset
within 40 ns. The controller holds a reset for at least two core cycles and
the sequencer starts after its own two-flop synchronizer, so STOP comes no
earlier than 5 core cycles (53 ns) after the assertion, when the cells are
already in reset. The board reset and a loss of PLL B lock assert ODDRX2F
RST and the domain reset at once, because no whole word can be promised
without a locked clock. The receive DDR cells keep an asynchronous reset,
because the link RX domain enters reset with them and takes nothing from a
cut word.

The order is the ECP5 start-up order for generic X2 gearing, in which
CLKDIVF is reset with its edge clock stopped, the edge clock restarts after
the divider reset is released, and the DDR cells leave reset after the clock
has restarted. The sequence has been run only in simulation, against the
project's own models of ECLKSYNCB and CLKDIVF, and not on hardware.

7  Missing-Clock Detectors
==========================

The core watches the eight receive clocks and ``link_rx_sclk``. The PLL lock
outputs reach it through two-flop synchronizers (crossing 18). In each watched
clock domain a free-running counter toggles a flop every 8 cycles. The flop is on the board reset only, so it keeps
toggling while the detector holds its domain in reset, and the clock can be
declared present again. Two flops bring the toggle into ``core_clk``, and a
counter restarted by every toggle edge measures the gap. The figures are listed
below.

====================================  =============================================
Item                                  Value
====================================  =============================================
toggle edge in the watched clock      every 8 cycles, 64 ns at 125 MHz, 53.3 ns at 150 MHz
declared missing                      256 core cycles (2.731 us) without an edge
declared present again                4,096 core cycles (43.69 us) with edges and no gap of 256
detection time after a stop           2.68 to 2.77 us
slowest clock still seen as present   2.93 MHz
====================================  =============================================

The last toggle edge comes at most 8 watched cycles before the clock stops, and
the core sees an edge one to three core cycles after it happens. A stopped
clock is therefore declared missing between 257 T_core - 8 T_watched and
259 T_core after it stops, which is 2.68 to 2.77 us for both clock rates. A
clock is seen as present while its toggle edges, 8 cycles apart, come within
256 core cycles, which holds for any clock above 8 / 2.731 us = 2.93 MHz. A PHY
at 10 Mb/s (RXC at 2.5 MHz) is therefore seen as missing, and one at 100 Mb/s
(25 MHz) as present. The return time of 43.69 us leaves the link most of its
1 ms to realign.

8  Net Names
============

The FREQUENCY NET lines name the nets listed below. ``bng_top`` must declare
each as a wire of its own, connected to the named source. A name that exists
only inside a submodule is not enough.

==================  ======================================
Net                 Driven by
==================  ======================================
``core_clk``        PLL A CLKOP
``rgmii_tx_clk``    PLL A CLKOS
``sram_clk_int``    PLL A CLKOS2
``link_tx_eclk``    PLL B CLKOP, into the ECLKSYNCB
``link_tx_sclk``    CLKDIVF output, link transmitter
``link_rx_eclk``    ECLKSYNCB output, link receiver
``link_rx_sclk``    CLKDIVF output, link receiver
==================  ======================================

synth_ecp5 keeps a top-level wire's name when the design is flattened. A probe
with the PLL in a submodule and its output wired to a top-level ``core_clk``
kept the constraint. For a missing net nextpnr-ecp5 only warns "net 'x' does
not exist in design, ignoring clock constraint" and falls back on derived
constraints, so the release flow must treat that warning as an error.
