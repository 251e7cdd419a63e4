==================================
External Interface Timing Budgets
==================================

1  Method
=========

Each budget compares the window that the external device and the board
guarantee at the FPGA pins with the window that the FPGA needs. A margin is the
slack left with every term at its worst case, and a budget passes when every
margin is zero or more. Figures of external parts and of the board are marked
(assumed) until the parts and the board layout are fixed.

nextpnr-ecp5 does not time paths through the pads against external clocks,
and its model gives the primary and edge clock trees no delay. Paths between a
fabric register and a pad, and clock entry paths such as the GR_PCLK input,
are therefore taken from the routed design. They are read pin by pin from the
SDF of the committed seed (seed 1) of the whole-design run named in each
section, as minimum and maximum of nextpnr's corners, with the clock-to-output
time of the launching flip-flop included. Figures of the I/O cells and buffers
themselves come from the ECP5 and ECP5-5G Family Data Sheet, section DC and
Switching Characteristics (External Switching Characteristics, sysI/O buffer
and sysCLOCK PLL timing), for speed grade 8, with the interface built as the
datasheet configuration describes.

The datasheet tables could not be read for this evaluation. Every device
figure below is therefore an assumed value, marked assumed, and must be
replaced by the datasheet figure before release. t_AP2 and t_SK2 are the
400 MHz examples that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note, section 5.13, quotes for the GDDRX2 receive and transmit
configurations (0.32 ns of setup and of hold, 0.16 ns either side of the
clock). The device figures are listed below.

============  =============================================================  =============  =======
Symbol        Meaning                                                        Value          Source
============  =============================================================  =============  =======
t_SU1, t_HO1  setup and hold at the pins, IDDRX1F with DELAYG SCLK_CENTERED  0.52 ns each   assumed
t_SK1         TXD to TXC skew at the pins, ODDRX1F outputs of one bank       0.30 ns        assumed
t_AP2         aperture of IDDRX2F, setup plus hold, ECLK-centred             0.64 ns        assumed
t_SK2         dynamic skew of ODDRX2F lanes against the forwarded clock      0.16 ns        assumed
t_JIT         peak-to-peak period jitter of PLL B CLKOP                      0.10 ns        assumed
t_tap         one step of DELAYF and DELAYG                                  25 ps          assumed
t_CO, t_CK    I/O register or ODDRX1F clock edge to pad, LVCMOS33 8 mA fast  1.3 to 2.5 ns  assumed
t_SK          skew between two I/O register outputs of banks 0 and 1         0.25 ns        assumed
t_SU, t_H     I/O input register setup and hold at the pin                   1.0 ns, 0 ns   assumed
t_IB          LVCMOS input buffer                                            0.5 to 0.9 ns  assumed
t_OB          LVCMOS output buffer, fast slew                                1.0 to 2.0 ns  assumed
t_OBS         LVCMOS output buffer, slow slew                                1.5 to 4.0 ns  assumed
t_PCK         primary clock insertion from DCCA to a register                0.5 to 1.0 ns  assumed
t_BM          mismatch of two buffers of one type                            0.1 ns         assumed
t_DC          high time of a PLL output clock                                45 to 55 %     assumed
t_UM          USRMCLK input to the configuration clock pin                   0.5 to 3.0 ns  assumed
t_FF          setup and hold of a fabric flip-flop                           0.232 ns       routed
============  =============================================================  =============  =======

The clock-to-pad figures of the I/O cells are taken from the clock at the
register, as are the routed figures, so the primary clock insertion cancels
wherever both ends of a path sit on one primary clock. It enters only where
one end leaves the primary network, as the fabric ``sram_clk`` output of
section 5.5 does.

The derived FPGA figures of the interfaces are listed below.

======  ================================================================
Symbol  Meaning
======  ================================================================
t_GR    extra delay of the GR_PCLK entry path over a PCLK path
t_OS    ``core_clk`` edge to pad through a fabric register, slow slew
t_MC    ``core_clk`` edge to the configuration clock pin through USRMCLK
======  ================================================================

2  RGMII Receive
================

The PHY runs in RGMII-ID mode and delays RXC internally, so the data is centred
on both clock edges at its pins. The FPGA captures RX_CTL and RXD in IDDRX1F
cells clocked by the port's RXC through its PCLK input and the primary network.
Each data input passes a DELAYG of 39 taps, the value that nextpnr writes for
the SCLK_CENTERED mode, so the datasheet figures for that mode apply. This
covers ports 0 to 3 and 5 to 7. The routed figures are those of commit bb40f09,
seed 1, and are the same on every port and every seed because both paths are
dedicated. The terms are listed below.

==========================================  ==========  =======
Term                                        Value       Source
==========================================  ==========  =======
RXC period                                  8.0 ns      --
RXC duty cycle                              45 to 55 %  assumed
data valid before each RXC edge at the PHY  1.2 ns      assumed
data valid after each RXC edge at the PHY   1.2 ns      assumed
board skew of RX_CTL and RXD against RXC    0.1 ns      assumed
RXC pad to DCCA, PCLK input                 0.250 ns    routed
data pad to IDDRX1F, through DELAYG         0.150 ns    routed
t_SU1                                       0.52 ns     assumed
t_HO1                                       0.52 ns     assumed
==========================================  ==========  =======

The window at the pins is 1.1 ns either side of each edge. The margins are
M_setup = 1.1 ns - t_SU1 = 0.58 ns and M_hold = 1.1 ns - t_HO1 = 0.58 ns.

3  RGMII Receive on the GR_PCLK Input
=====================================

The RXC of port 4 enters on K24 (GR_PCLK3_1), which reaches the primary network
through general routing. Its internal clock edge is later than on a PCLK port
by t_GR. The routed pad-to-DCCA delay of commit bb40f09, seed 1, is
0.742 to 0.885 ns against 0.250 ns on every PCLK port, so t_GR = 0.492 to
0.635 ns (0.563 ns at the typical corner). In the clock probe of the Clock
and Reset Plan, section 4.1, the same path took 1.025 ns on four seeds
(t_GR = 0.775 ns), so t_GR follows the DCCA that the placer picks.

Left uncompensated, the late clock moves the window by t_GR. The margins are
M_setup = 1.1 ns - t_SU1 + t_GR,min and M_hold = 1.1 ns - t_HO1 - t_GR,max.

Compensation delays the five data inputs of port 4 by n taps more than the
other ports, DEL_VALUE = 39 + n with n = round(t_GR,typ / t_tap). The residual
is the spread of t_GR about n t_tap, plus a variation of the unmatched delay
line over voltage and temperature of 20 % of n t_tap (assumed). The terms are
listed below.

=====================================  ========================  =======
Term                                   Value                     Source
=====================================  ========================  =======
RXC pad to DCCA, port 4                0.742 to 0.885 ns routed
RXC pad to DCCA, PCLK ports            0.250 ns                  routed
t_GR                                   0.492 to 0.635 ns routed
DEL_VALUE of port 4 in the RTL         39                        RTL
n for t_GR,typ = 0.563 ns              23 (0.575 ns)             --
delay line variation, 20 % of n t_tap  0.115 ns                  assumed
=====================================  ========================  =======

The margins for three settings are listed below.

===============================  =======  ========
DEL_VALUE of port 4              M_setup  M_hold
===============================  =======  ========
39, as built (no compensation)   1.07 ns  -0.06 ns
62, from this run                0.38 ns  0.41 ns
70, from the clock probe figure  0.14 ns  0.57 ns
===============================  =======  ========

Port 4 as built fails hold by 0.06 ns, because the top level passes no
RX_DELAY to port 4 and every port gets 39 taps. With DEL_VALUE = 62 both
margins are positive on this run. Seeds 2 to 4 of the same commit routed the
entry path in 0.646 to 0.815 ns (t_GR = 0.396 to 0.565 ns). There port 4
as built keeps 0.02 ns of hold, and DEL_VALUE = 62 leaves 0.29 ns of setup
and 0.48 ns of hold. The compensation holds only while the DCCA
of port 4 keeps its place, so DEL_VALUE must be worked out again from the
committed seed of every release run, or the DCCA must be fixed by a placement
constraint.

4  RGMII Transmit
=================

All ports transmit on ``rgmii_tx_clk``. TXC comes from an ODDRX1F with D0 = 1
and D1 = 0, and TX_CTL and TXD from ODDRX1F cells in the same bank, so clock and
data leave edge aligned. The PHY's RGMII-ID mode delays TXC internally and
centres the data. The terms are listed below, with the routed figures of
commit bb40f09, seed 1.

=============================================  ========  =======
Term                                           Value     Source
=============================================  ========  =======
transmitter skew the PHY accepts at its pins   ±0.5 ns   assumed
board skew of TXD and TX_CTL against TXC       0.1 ns    assumed
IOLOGIC to pad, every TXC, TX_CTL and TXD pin  0.100 ns  routed
``rgmii_tx_clk`` to every transmit IOLOGIC     0 ns      routed
t_SK1                                          0.30 ns   assumed
=============================================  ========  =======

The routed skew between TXC and its data is zero, so the whole skew at the pins
is the datasheet's. The margin is M = 0.5 ns - 0.1 ns - t_SK1 = 0.10 ns. A PHY
without the transmit delay would instead need TXC delayed by about 2 ns, which
a DELAYG of 80 taps on the TXC output gives. The skew of that delay line over
voltage and temperature then joins the budget.

5  SRAM
=======

5.1  Pin Registers
------------------

The SRAM runs at 150 MHz (T = 6.667 ns). Address, control and write data leave
from output registers in the I/O cells, the data output enables from the
tristate registers of the same cells, and read data is taken in their input
registers behind a DELAYG, all clocked by ``sram_clk_int``. ``sram_clk`` comes
from an ODDRX1F with D0 = 0 and D1 = 1, so its rising edge leaves on the
falling edge of ``sram_clk_int``, half a period after the edge that launches
the command. Every
SRAM pin therefore leaves through the same cell type on the same primary clock,
and the skew between them is the datasheet's t_SK. Section 5.5 evaluates the
earlier build with fabric pin registers.

The SRAM figures, for a pipelined part rated at 200 MHz, and the board figures
are listed below.

======================================  =============  =======
Item                                    Value          Source
======================================  =============  =======
clock to output, tCO                    3.0 ns max     assumed
output hold after clock, tDOH           1.3 ns min     assumed
setup of address, control, data, tS     1.4 ns         assumed
hold of address, control, data, tH      0.4 ns         assumed
clock to output high impedance, tCHZ    3.0 ns max     assumed
one-way trace delay                     0.4 to 0.6 ns  assumed
skew of any SRAM line against sram_clk  0.1 ns         assumed
======================================  =============  =======

The SRAM clock edge sits on the falling edge of ``sram_clk_int``, so the
spread of the PLL output's high time moves it by up to
δ = 0.05 T = 0.333 ns either way. Note that ``sram_clk_int`` comes from an
odd divider (VCO 750 MHz divided by 5), and the datasheet must confirm that
such an output keeps t_DC.

The routed figures of the I/O-cell build come from the pin-constrained probe
of runs/io_budget.md, seed 1, because the whole design with the pins in the
I/O cells has been packed but not yet routed. Every SRAM pin leaves its
IOLOGIC through the dedicated 0.100 ns path, and nextpnr gives the clock no
delay to any IOLOGIC, so the routed skew is zero. The input delays and the
eleven-cycle frame of sections 5.3 and 5.4 were built after that run. They
change no path between a pin and its IOLOGIC, and the routed figures of the
whole design with them are still to come.

5.2  Write
----------

Address, control and write data reach the SRAM half a period before its clock
edge. The margins at the SRAM are M_setup = T/2 - δ - t_SK - 0.1 ns - tS =
1.25 ns and M_hold = T/2 - δ - t_SK - 0.1 ns - tH = 2.25 ns.

5.3  Read
---------

Read data launched by an SRAM clock edge is captured in the input registers on
the ``sram_clk_int`` edge one and a half periods after that SRAM edge left the
FPGA, three cycles after the command's pin cycle (READ_DELAY = 3 of the
counter unit). The round trip of clock out and data back takes 0.8 to 1.2 ns
on the board. With the pin going straight to the input register the margins
at the FPGA are:

- M_setup = 1.5 T - δ - t_CK,max - 1.2 ns - tCO - t_SU = 1.97 ns;
- M_hold = t_CK,min + 0.8 ns + tDOH - T/2 - δ - t_H = -0.27 ns.

The sampling point therefore lies late in the window at the pin. A DELAYG of n
taps in USER_DEFINED mode ahead of each input register delays the data by
d = n t_tap and moves the sampling point back by d. Nothing in the clock path
matches the delay line, so it varies by the 20 % of section 3 (assumed). The
margins become M_setup = 1.97 ns - 1.2 d and M_hold = -0.27 ns + 0.8 d, which
are equal at n = 44.7. The counter unit's data pins use n = 45 (INPUT_TAPS of
``counter_sram_io``). The settings are compared below.

=======================================  ========  ========  ======
Capture                                  M_setup   M_hold    Result
=======================================  ========  ========  ======
READ_DELAY 2, no delay (commit 8ec4aa9)  -4.70 ns  --        fail
READ_DELAY 3, no delay                   1.97 ns   -0.27 ns  fail
READ_DELAY 3, 20 taps                    1.37 ns   0.13 ns   pass
READ_DELAY 3, 45 taps, as built          0.62 ns   0.63 ns   pass
=======================================  ========  ========  ======

READ_DELAY = 2 captured half a period after the SRAM edge and failed on any
board. Of the passing settings, 45 taps is kept because the hold margin rests
on minimum figures (t_CK,min, tDOH, the shortest trace), which are the least
certain, and 20 taps would leave only 0.13 ns there. The DELAYG packs with the
input register into the top banks' I/O cells (runs/io_budget.md, section 6.3).
When the datasheet value of t_tap is entered, n must be worked out again.

The testbench's SRAM model applies every term of this section at its worst
case to every read. At the FPGA pins it drives the read data only from
t_CK,max + 1.2 ns + δ + tCO + t_SU + 0.2 d after the launching edge until
t_CK,min + 0.8 ns - δ + tDOH - t_H - 0.2 d after the next edge, and random
data outside that window, so a capture that misses either margin reads wrong
counters.

5.4  Bus Turn-Around
--------------------

When a write follows a read, the FPGA starts to drive the data pins at the
start of the write's pin cycle, T/2 before the SRAM edge that takes the write
data. The SRAM stops driving tCHZ after the edge that follows its last data
launch. With k idle cycles between the read and the write on the pins, the
margin against contention at the SRAM pins is
M_turn = (k - 1.5) T - δ - tCHZ - 0.1 ns - t_SK. Two idle cycles give
-0.35 ns and three give 6.32 ns, so the controller leaves three. Note that at
the FPGA pins the SRAM's last bit arrives one trace delay later still, so the
margin seen there is smaller by 0.4 to 0.6 ns.

The controller's frame is therefore eleven cycles long: four reads, three
idle cycles and four writes. Eight accesses take eleven cycles, 109.1 M
accesses/s, and the counter traffic of the specification's worst case,
95.2 M accesses/s, fills 87.3 % of the frames (Specification, section 14.3).
The testbench's SRAM model stops driving the bus δ + tCHZ + 0.1 ns + t_SK
after the edge that follows its last launch and reports a pin fault if a
write cycle starts on the pins before then.

5.5  Fabric Pin Registers
-------------------------

The routed runs up to commit e631ca5 built the SRAM pins with fabric registers,
the output enables through two LUTs after a shared register, and ``sram_clk``
through a LUT fed from PLL A CLKOS2 over general routing. That clock never
passes the primary network, while the data registers sit behind it, so the
insertion t_PCK enters the skew. The routed terms of commit bb40f09, seed 1,
are listed below, measured from the PLL output.

==============================================  =================  ===============
Term                                            Value              Source
==============================================  =================  ===============
PLL A CLKOS2 to the ``sram_clk_int`` DCCA       0.150 ns           routed
PLL A CLKOS2 through the inverter to sram_clk   3.552 to 4.063 ns  routed
register to pad, address, control and data      0.837 to 4.255 ns  routed
register through the enable LUTs to a data pad  1.733 to 4.003 ns  routed
data pad to the input register                  0.669 to 2.278 ns  routed
t_PCK                                           0.5 to 1.0 ns      assumed
t_IB, t_OB, t_BM, t_FF                          section 1          assumed, routed
==============================================  =================  ===============

The margins of the two builds are listed below, both with READ_DELAY = 3, no
input delay and two idle cycles before a write.

===========  ================  =============
Check        fabric registers  I/O registers
===========  ================  =============
write setup  -0.45 ns          1.25 ns
write hold   -0.18 ns          2.25 ns
read setup   -3.36 ns          1.97 ns
read hold    2.77 ns           -0.27 ns
turn-around  -1.88 ns          -0.35 ns
===========  ================  =============

The fabric build fails the write in both directions, because the address
registers reach the pads over 0.84 to 4.26 ns of general routing against a
clock path of 3.55 to 4.06 ns. It fails the read setup by 3.36 ns because the
clock leaves 4 ns after the PLL edge and the data returns over up to 2.28 ns
of routing. Neither spread can be trimmed at the pins, which is why the pin
registers now sit in the I/O cells.

6  LVDS Link
============

Each lane runs at 600 Mb/s, so one unit interval (UI) is 1.667 ns. The engine
trains every receive lane to the centre of its eye, which removes every static
skew, and the forwarding device is assumed to do the same. The budgets below
hold only the terms that training cannot remove. Every link pin sits in an
IOLOGIC on its edge clock, and nextpnr gives the edge clock trees no delay and
every IOLOGIC-to-pad path 0.100 ns, so no routed term differs between lanes
(commit bb40f09, seed 1).

6.1  Transmit
-------------

ODDRX2F cells in banks 2 and 3 send the data and the forwarded clock edge
aligned, all from one edge clock. The terms are listed below.

===========================================  ========  ====================
Term                                         Value     Source
===========================================  ========  ====================
receiver aperture, jitter included           0.40 ns   assumed
receiver trains each lane to its eye centre  yes       assumed
intersymbol interference and crosstalk       0.10 ns   assumed
static lane skew on the board                0.10 ns   assumed, trained out
edge clock to every transmit IOLOGIC         0 ns      routed
IOLOGIC to pad, every lane and the clock     0.100 ns  routed
t_JIT                                        0.10 ns   assumed
t_SK2                                        0.16 ns   assumed
===========================================  ========  ====================

The margin is M_tx = UI - t_JIT - t_SK2 - 0.10 ns - 0.40 ns = 1.167 ns -
(t_JIT + t_SK2) = 0.91 ns. The two edge clock buffers of banks 2 and 3 are
driven from one ECLKSYNCB and nextpnr models each with 0.100 ns, and any skew
between them is static and trained out.

6.2  Receive
------------

The forwarding device sends clock and data edge aligned. The FPGA takes the
forwarded clock unshifted to its edge clock (Clock and Reset Plan, section
4.3), and each lane's DELAYF makes the 90-degree shift and trims the lane's
skew. Training sweeps the DELAYF through one UI from the ECLK_CENTERED value
and keeps the centre of the widest passing run (Specification, section
13.3). The terms are listed below.

===============================================  ========  ======================
Term                                             Value     Source
===============================================  ========  ======================
jitter of each lane against the forwarded clock  0.10 ns   assumed
dynamic skew of each lane against the clock      ±0.05 ns  assumed
intersymbol interference and crosstalk           0.10 ns   assumed
static skew, transmitter and board               ±0.25 ns  assumed, trained out
ECLK_CENTERED setting of DELAYF                  11 taps   nextpnr
forwarded clock pad to ECLKSYNCB                 0.250 ns  routed
edge clock to every receive IOLOGIC              0 ns      routed
drift of the trained lane delay, t_drift         0.217 ns  assumed, derived below
t_AP2                                            0.64 ns   assumed
t_tap                                            25 ps     assumed
===============================================  ========  ======================

The ECLK_CENTERED setting puts the sampling point in the middle of the eye
when the clock arrives in the middle of the data bit. Here the clock arrives
with the data edges, so the eye centre lies half a UI plus or minus the static
skew above that setting, 0.583 to 1.083 ns or 23 to 43 taps. The sweep covers
one UI, ceil(1.667 ns / t_tap) = 67 steps, so it runs over the 68 settings
11 to 78 of the 128. The whole UI fits in the delay line while t_tap is at
least 1.667 ns / (127 - 11) = 14.4 ps. The setting count must be worked out
again when the datasheet figure of t_tap is entered.

A passing run that is wider than UI - 2 x 0.25 ns = 1.167 ns can reach past
an end of the sweep. The run found then stops at the sweep end, and its
centre still lies more than 0.583 ns inside the passing region, which is
more than t_tap / 2 + t_drift. A cut run therefore costs no margin that the
budget needs.

The lane delay above the ECLK_CENTERED setting has no counterpart in the
clock path, so after training it drifts against the clock over voltage and
temperature. The largest such delay is half a UI plus the static skew,
1.083 ns. With the 20 % variation that section 3 assumes for an unmatched
delay, t_drift = 0.2 x 1.083 ns = 0.217 ns either way. Periodic retraining
would remove the drift but is not used. An eye scan takes 120 us
(Specification, section 13.5), during which the engine's transmitter sends
training as well, and a port's 4 KB RX buffer fills in 33 us at 125 bytes/us,
so frames would be lost. The drift is therefore carried as margin.

The eye left at the pins is E = UI - 0.10 - 0.10 - 0.10 = 1.367 ns. Training
places the sampling point within half a tap of the centre, and the drift
moves it by up to t_drift. The margin is M_rx = E - t_AP2 - t_tap -
2 t_drift = 0.908 ns - t_AP2 = 0.27 ns.

7  Host SPI
===========

The host bus runs in SPI mode 0 at up to 10 MHz. The slave samples spi_sck,
spi_cs_n and spi_mosi with ``core_clk`` (T_core = 10.667 ns) through two-flop
synchronizers. It changes spi_miso on the core edge after its synchronizer
shows the SCK rising edge, on which the host has already sampled the previous
bit. The pin figures of the slave are those of the Interface: Ports, Host Bus
and Registers, section 3.2, and are listed below.

=====================================  =========
Parameter at the FPGA pins             Value
=====================================  =========
spi_mosi setup before SCK rising edge  15 ns min
spi_mosi hold after SCK rising edge    25 ns min
spi_miso valid after SCK rising edge   50 ns max
spi_miso hold after SCK rising edge    25 ns min
spi_miso valid after SCK falling edge  40 ns max
spi_miso valid after spi_cs_n low      40 ns max
spi_cs_n low to first SCK rising edge  50 ns min
=====================================  =========

The terms are listed below, with the routed figures of commit bb40f09, seed 1.
That build changed spi_miso after the falling edge. The present slave moves no
pin and adds no logic between a pin and its register, but its placement will
differ, and the routed figures of the new build are still to come.

=====================================  =================  ========================
Term                                   Value              Source
=====================================  =================  ========================
SCK period                             100 ns             --
SCK high or low time                   45 ns min          assumed, 45 to 55 % duty
MOSI valid after SCK falling edge      10 ns max          assumed
MISO setup before SCK rising edge      5 ns               assumed
MISO hold after SCK rising edge        5 ns               assumed
board delay, each way                  0 to 1 ns          assumed
skew of SCK against MOSI at the FPGA   0.5 ns             assumed
spi_cs_n low to first SCK rising edge  50 ns min          assumed
spi_sck pad to its synchronizer        3.342 to 3.686 ns  routed
spi_mosi pad to its synchronizer       3.908 to 4.306 ns  routed
spi_cs_n pad to its synchronizer       3.569 to 3.930 ns  routed
register to spi_miso pad               4.263 to 4.880 ns  routed
t_IB, t_OBS, t_PCK, t_FF               section 1          assumed, routed
=====================================  =================  ========================

The slave itself needs MOSI stable from (mosi - sck)max + t_FF + t_BM =
1.30 ns before to T_core + t_FF + (sck - mosi)max + t_BM = 10.78 ns after the
SCK rising edge at its pins, well inside its 15 ns and 25 ns figures.

An SCK rising edge at the pins reaches the first synchronizer stage, which
takes it on the next core edge. The shift register changes two core periods
later, and the new bit leaves through the routing to the pad and the output
buffer. Both ends sit on ``core_clk``, so t_PCK cancels. spi_miso therefore
changes between t_IB,min + 3.342 ns + 2 T_core + 4.263 ns + t_OBS,min =
30.9 ns and t_IB,max + 3.686 ns + t_FF + 3 T_core + 4.880 ns + t_OBS,max =
45.7 ns after the rising edge at the pins, inside the 25 ns and 50 ns figures.
With the shortest high time of 45 ns the bit is valid at most 0.7 ns after the
falling edge, inside the 40 ns figure.

The output enable of spi_miso follows spi_cs_n through one LUT (2.149 to
2.601 ns routed), so the pin is driven at most t_IB + 2.601 ns + t_OBS =
7.5 ns after spi_cs_n falls. The bit driven then is low, because the shift
register is cleared while the synchronizer shows spi_cs_n high, within
3 T_core of its rising edge and long before the 100 ns between transactions
end. spi_miso stays low through the command, the address and the dummy byte.
The first bit of read data is loaded after the rising edge of the last dummy
bit and has the timing of every later bit. The margins are listed below.

=============================  =======================  =======
Check                          Margin                   Value
=============================  =======================  =======
MOSI setup                     45 - 10 - 0.5 - 15       19.5 ns
MOSI hold                      45 - 0.5 - 25            19.5 ns
MISO setup at the host         100 - 2 x 1 - 45.7 - 5   47.3 ns
MISO hold at the host          30.9 - 2 x 0 - 5         25.9 ns
first bit after spi_cs_n low   50 - 2 x 1 - 7.5 - 5     35.5 ns
CS_N lead                      50 - 50                  0 ns
=============================  =======================  =======

Up to commit 8ec4aa9 the slave changed spi_miso after the falling edge, and the
synchronizer delay had to fit into the SCK low time. The margin at the host was
45 - 2 x 1 - 45.7 - 5 = -7.7 ns. Moving the first synchronizer stage and the
spi_miso register into I/O cells would remove most of the routing, but with the
assumed I/O register figures it leaves only 1 to 3 ns, still tied to the SCK
duty cycle, so the change of edge was chosen.

The testbench's host drives SCK with a 45 ns low and a 55 ns high time and
spi_cs_n with the shortest lead, lag and gap. It delays the engine's inputs by
the longest input path above plus the board, and spi_miso by the longest
output path plus the board. It checks the host's setup time at every rising
edge, the hold time with the spread of both paths subtracted, and a low
spi_miso through the command, address and dummy bytes.

8  PHY Management
=================

MDC is ``core_clk`` divided by 40, 2.34 MHz (426.7 ns), below the 2.5 MHz of
IEEE 802.3 clause 22. The host unit changes MDIO on the core edge that lowers
MDC, 20 core cycles (213.3 ns) before the rising edge on which the PHY samples
it and 20 cycles after the rising edge before it. The first bit of a frame is
driven when the frame starts, also 20 cycles before the first rising edge.
The host unit samples a read bit through a two-flop synchronizer on the core
cycle that raises MDC again, so the pin is taken 2 T_core before that edge.
The terms are listed below, with the routed figures of commit bb40f09, seed 1.

=======================================  =================  ==================
Term                                     Value              Source
=======================================  =================  ==================
PHY setup and hold at MDC rising         10 ns              assumed, clause 22
PHY MDIO valid after MDC rising, reads   300 ns max         assumed, clause 22
board and pin skew                       2 ns               assumed
register to mdc pad                      1.320 to 1.584 ns  routed
register to mdio pad                     1.823 to 2.133 ns  routed
register through the enable LUT to mdio  2.383 to 2.838 ns  routed
mdio pad to its synchronizer             3.233 to 3.571 ns  routed
t_IB, t_OBS, t_PCK, t_FF                 section 1          assumed, routed
=======================================  =================  ==================

MDC and MDIO change on the same core edge, so the routed paths enter the write
margins only as skew, at most 2.838 - 1.320 + t_BM = 1.62 ns, which the 2 ns
of skew covers. A read bit must arrive within 300 ns of MDC rising at the PHY,
which lies t_OS = 0.150 ns + t_PCK + 1.584 ns + t_OBS = 6.73 ns after the core
edge at most, and it then needs t_IB + 3.571 ns + t_FF = 4.70 ns to reach the
synchronizer. The margins are:

- write setup and hold: 213.3 - 10 - 2 = 201.3 ns each;
- read setup: 426.7 - 300 - 2 T_core - 2 - 6.73 - 4.70 = 91.9 ns.

The testbench's ``ci_mdio`` and ``mdio_every_phy`` runs (seed 1) measure MDIO
setup and hold of 213.3 ns each at the pins, with no pin or board delay in
the bench.

9  Boot Flash After Configuration
=================================

The flash engine drives the configuration clock through USRMCLK at
``core_clk`` divided by 8, 11.72 MHz (T_f = 85.3 ns), low for four core
cycles and high for four. It changes MOSI on the core edge that lowers the
clock, and it sets the first bit of a command on the edge that lowers
flash_cs_n, four core cycles before the first rising edge. Every bit is
therefore set up and held for T_f/2 at the output registers. MISO enters a
two-flop synchronizer on the core edge after the one that raises the clock,
five core cycles (53.3 ns) after the falling edge that launched the bit and
three cycles before the next falling edge. nextpnr does not model the
USRMCLK path beyond its input, so t_UM is assumed. The terms are listed
below, with the routed figures of commit bb40f09, seed 1.

==================================  =================  ===============
Term                                Value              Source
==================================  =================  ===============
data in setup before clock rise     2 ns               assumed
data in hold after clock rise       3 ns               assumed
clock low to data out valid         8 ns               assumed
one-way board delay                 1 ns               assumed
register to USRMCLK input           3.595 to 4.154 ns  routed
register to flash_mosi pad          3.608 to 4.180 ns  routed
register to flash_cs_n pad          3.321 to 3.863 ns  routed
flash_miso pad to its synchronizer  2.745 to 3.049 ns  routed
t_UM                                0.5 to 3.0 ns      assumed
t_IB, t_OB, t_OBS, t_PCK, t_FF      section 1          assumed, routed
==================================  =================  ===============

Let s_F be the largest difference between the clock path and the MOSI or
CS_N path to the pins, 4.154 + 3.0 - 3.321 + t_BM = 3.93 ns. t_MC is
0.150 ns + t_PCK + the routed path + t_UM + the output buffer, 5.75 to
12.30 ns. The margins are:

- MOSI setup at the flash: T_f/2 - s_F - 2 ns = 36.7 ns;
- MOSI hold at the flash: T_f/2 - s_F - 3 ns = 35.7 ns;
- MISO setup at the core: 5 T_core - t_MC,max - 8 ns - 2 ns - (t_IB + 3.049 ns + t_FF) = 26.8 ns;
- MISO hold at the core: 3 T_core + t_MC,min - (t_FF - t_IB - 2.745 ns) = 40.8 ns, taking no
  output hold from the flash and no board delay.

The testbench's ``flash_update_image`` and ``flash_fallback_guard`` runs
(seed 1) measure MOSI setup and hold of 42.7 ns each at the pins, with no pin
or board delay in the bench.

The flash clock rate does not limit an update, because the image arrives over
the 10 MHz host bus and each page program takes far longer than its transfer.

10  Summary
===========

The margins of every interface on the figures above are listed below. A
negative margin is a failure of the build or of the assumed figures, and every
assumed device figure must be replaced by the datasheet's before release.

===================================  ========  ========  ======
Interface and check                  Setup     Hold      Result
===================================  ========  ========  ======
RGMII receive, PCLK ports            0.58 ns   0.58 ns   pass
RGMII receive, port 4, as built      1.07 ns   -0.06 ns  fail
RGMII receive, port 4, DEL_VALUE 62  0.38 ns   0.41 ns   pass
RGMII transmit                       0.10 ns   0.10 ns   pass
SRAM write, I/O registers            1.25 ns   2.25 ns   pass
SRAM read, READ_DELAY 3, 45 taps     0.62 ns   0.63 ns   pass
SRAM read, READ_DELAY 2 (8ec4aa9)    -4.70 ns  --        fail
SRAM turn-around, three idle cycles  6.32 ns   --        pass
SRAM turn-around, two (8ec4aa9)      -0.35 ns  --        fail
Link transmit                        0.91 ns   --        pass
Link receive                         0.27 ns   --        pass
SPI MOSI                             19.5 ns   19.5 ns   pass
SPI MISO, rising-edge change         47.3 ns   25.9 ns   pass
SPI MISO, first bit after spi_cs_n   35.5 ns   --        pass
SPI MISO, falling edge (8ec4aa9)     -7.7 ns   --        fail
MDIO write                           201.3 ns  201.3 ns  pass
MDIO read                            91.9 ns   --        pass
Flash MOSI                           36.7 ns   35.7 ns   pass
Flash MISO                           26.8 ns   40.8 ns   pass
===================================  ========  ========  ======
