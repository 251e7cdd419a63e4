==========================================
cairngorm-bng Subscriber Session Engine
==========================================

-----------
Release Run
-----------

1  Design
=========

``make full`` runs the release steps one after another from a clean checkout.
Every step runs even when an earlier one fails, and each leaves its exit
status, its run time and its log in ``build/release``. The last command,
``scripts/release_summary.sh``, prints one line per step and fails unless every
step has a verdict from this run and every verdict is a pass. The summary also
names the commit and says whether tracked files were changed.

The steps and their pass rules are listed below.

=============  =====================================  ==========================================================
Step           Command                                Pass rule
=============  =====================================  ==========================================================
lint           ``make lint``                          Verilator, Icarus and slang accept the RTL with the listed waivers
constraints    ``make constraints``                   LPF and hash package match their generators, constraints check passes
model-test     ``make model-test``                    every model unit test passes
unit           ``make unit``                          the port smoke, table clear, descriptor queue and link refusal benches pass
sim            ``make sim``                           CI list judged against ``tests/known_misses.txt``
sim-full       ``make sim-full``                      the 10 ms run (``full``) judged against ``tests/known_misses.txt``
coverage       ``make coverage``                      merged RTL line coverage of the whole list is 90 % or more
judge          ``make judge``                         the whole list's coverage runs judged against
                                                      ``tests/known_misses.txt`` (section 5.1)
icarus         ``make icarus``                        the planted unknown is caught, then the clean run passes
faults-top     ``make faults-top``                    every active row of the top set is caught
netlist-smoke  ``make netlist-smoke``                 ``netlist_smoke`` passes on the synthesized netlist
pnr            ``make pnr``                           the rule of ``flow/pnr.sh`` over four seeds
bitstream      ``flow/bitstream.sh``                  seed 1 met every clock, both images fit the flash map
                                                      and the fallback image's boot address reads back
checks         ``scripts/test_release_checks.sh``     the crossing and hold checks and the image packing pass
                                                      on the good test design and fail on every bad input
crossings      ``scripts/crossing_report.py``         every crossing ends in a library cell and meets its bound
hold           ``scripts/check_hold.py``              no hold violation on seed 1 and on one other seed
=============  =====================================  ==========================================================

The bitstream step calls its script directly, because ``make bitstream``
would place and route again after a failed ``pnr`` target.

``scripts/check_pnr_log.py`` judges a routed seed from its log and its JSON
report. A log without nextpnr's closing line, or with an error other than a
missed clock, fails. Every clock of the clock table on a primary network must
appear in the report, and every clock in the report must meet its target.
The summary of all clocks is written before the verdict, so a seed that
misses a clock still shows its figures.

2  Configuration Image
======================

``flow/bitstream.sh`` packs ``build/pnr/seed1/bng_top.config`` twice into
``build/bitstream``. ``bng_top_update.bit`` is the update image, and
``bng_top_fallback.bit`` is the same configuration packed with ``--bootaddr``
at the update slot, 0x400000 in the specification's flash map.
``bng_top_flash.bin`` holds both at their flash addresses, with 0xFF between
them. The images are never committed.

The script fails when the configuration is missing, when
``scripts/check_pnr_log.py`` finds a clock of seed 1 below its target, when
ecppack fails, when either image overruns its slot, and when the boot address
that ecpunpack reads back from the fallback image is not the update slot's.
It also refuses an address that is not 64 KB aligned or needs more than 24
bits, because ecppack keeps bits 23:16 of the address and drops the rest
without a message. ``UPDATE_ADDRESS`` overrides the address for the tests
only.

nextpnr copies the SYSCONFIG settings of the LPF into the configuration, and
ecppack applies them, so compression and the 38.8 MHz boot clock need no
option. No ``--spimode`` is given, because the device boots in SPI x1 mode.

The script was run on the test design ``tests/cases/crossing/good.sv``, placed
and routed with seed 1, by ``scripts/test_release_checks.sh``. The results are
listed below.

=================================================  =================================
Run                                                Result
=================================================  =================================
fallback image, boot address 0x400000              281,188 bytes, reads back 0x40
update image                                       281,187 bytes
``UPDATE_ADDRESS=0x410100``                        fails, not 64 KB aligned
``UPDATE_ADDRESS=0x1400000``                       fails, more than 24 bits
``UPDATE_ADDRESS=0x800000``                        fails, beyond the flash
``UPDATE_ADDRESS=0x010000``                        fails, fallback overlaps the slot
configuration file missing                         fails
unknown tile name in the configuration             fails in ecppack
=================================================  =================================

The whole design of commit bb40f09 misses its clocks on every seed, so the
script stops at the timing check there. ecppack run directly on seed 1 of that
commit gave 1,703,217 bytes compressed and 2,293,969 bytes without
compression, and the fallback image one byte more when compressed.

3  Clock Crossing Report
========================

3.1  Method
-----------

``scripts/crossing_report.py`` reads the synthesized netlist and the clock
table. Each flop, block RAM port, distributed RAM write port and I/O register
takes the domain of its clock pin. The combinational cone of every clocked
input is walked back to its launching registers, pins and PLL lock outputs,
and each input reached from another domain is a crossing endpoint. Endpoints
are grouped by launch clock, capture clock, cell, source instance and
destination instance.

A synchronizer stage is recognised by the source file of the flop, because net
names do not follow flops through technology mapping. The ``async_reg``
attribute is then looked up on the nets of the same instance. The cells are
listed below with their routed bound.

==========  ==========================================================  ===============
Cell        Recognised when                                             Bound
==========  ==========================================================  ===============
pointer     first stage of ``cdc_sync`` fed by a register of            smaller period
            ``async_fifo``
bus         first stages of one ``cdc_sync`` of several bits            smaller period
level       first stage of a one-bit ``cdc_sync``                       capture period
pulse       first stage of the ``cdc_sync`` inside ``cdc_pulse``        capture period
reset       asynchronous reset of a ``reset_sync`` stage                capture period
held        a register loaded under an enable in which every local      capture period
            register is a synchronizer stage of the launch clock or is
            fed only by such stages through at most two registers
handshake   a register with the net attribute ``cdc_acknowledged``,     capture period
            loaded under an enable that a synchronizer of the launch
            clock reaches through at most two local registers
fifo data   capture of the distributed RAM of an ``async_fifo``         none
ram         a block RAM written on one clock and read on another        none
pin, async  first stage of ``cdc_sync`` fed by a pin or a PLL lock      none
==========  ==========================================================  ===============

The source of held data keeps its value for a fixed time after each toggle,
so the destination must load it within a fixed number of cycles of the
synchronizer. A register that appears in its own enable is taken as its load
multiplexer. Any other register in the enable that feeds itself, or that is a
state, a pending flag or a reset copy, can hold the load off without limit,
and the crossing fails unless the destination register is declared
acknowledged. The attribute states that the source holds the value until the
destination's acknowledge has returned, which the report cannot see. Only
the snap length (``link.tx_core.snap_current``) carries it. The register also
needs ``keep``, because synthesis can drop its name and the attribute with
it, and the crossing then fails.

Every ``cdc_sync`` first stage must be fed straight from one register of one
clock and must drive exactly one second stage. Logic ahead of the first stage,
two launch clocks at one stage, a synchronizer entered on another pin and a
crossing that matches no row above fail. Input pins that belong to a
synchronous interface are named with ``--interface PORT=CLOCK``, and the
release run names ``sram_dq`` on ``sram_clk_int``. Such pins are listed apart,
and they fail when captured on another clock. Control inputs of DELAYF,
CLKDIVF, ECLKSYNCB and the PLLs are listed and not judged.

Note that a bus crossing is bounded as a Gray pointer, but the report cannot
see whether the bits are Gray coded or held.

3.2  Routed Delays
------------------

The routed delay of a crossing is the latest arrival at its endpoints in the
nextpnr JSON report of seed 1. With ``--detailed-timing-report`` nextpnr
0.11.1 writes the arrival of every endpoint for every launch and capture
clock, and each crossing gets its own figure. Without that option the report
holds only the worst path of each clock pair (its ``critical_paths`` entries),
and that figure is given to every crossing of the pair, which can only
overstate a delay. ``flow/pnr.sh`` passes the option.

An endpoint without a routed figure fails, and so does a clock pair that
nextpnr times across but the netlist shows no crossing for. The RAM classes
and the unclocked sources have no flop-to-flop path in nextpnr's model and are
listed without a bound.

3.3  Results
------------

The report was run on the netlist of a whole-design snapshot taken after
commit 1fa2cb8 with uncommitted changes, and on the reports of its seeds 1
and 2, which hold the worst path of each clock pair only. Both runs gave the
figures below.

=========================================  ==================================
Item                                       Result
=========================================  ==================================
crossings                                  354 groups, 3,562 endpoint bits
failing                                    0
smallest margin, seed 1                    3.275 ns, bus ``snap_length``,
                                           3.392 of 6.667 ns
smallest margin, seed 2                    3.357 ns, bus ``remote_xoff``,
                                           3.310 of 6.667 ns
=========================================  ==================================

``scripts/test_release_checks.sh`` synthesizes, places and routes the test
designs of ``tests/cases/crossing``. The report passes on ``good.sv`` with and
without per-endpoint figures, and fails on an unsynchronized hand-written
netlist, on logic ahead of a synchronizer, on routed delays above a bound, on a
pin missing from the interface list, on a report from another design and on a
missing report. Of two netlist-only cases of held data, the report fails a
load that a toggle-set pending flag holds until a local busy flop clears
(``held_pending.sv``). It passes a request and acknowledge handshake
(``held_acknowledged.sv``), and fails the same design built without the
attribute.

4  Hold
=======

nextpnr-ecp5 0.11.1 computes earliest arrival times, but its log and its JSON
report give no hold result, and its option list has no hold check. Its timer
also starts every path at the clock pin, with no clock network delay.
``scripts/check_hold.py`` therefore takes the earliest arrival of every
endpoint from the report written with ``--detailed-timing-report`` and the hold
time of the same pin from the SDF file written with ``--sdf``.

The routed clock network delay of each register comes from the same SDF. The
check walks back from the clock pin through the INTERCONNECT entries and the
delays of the clock buffers (DCCA, DCSC, ECLKSYNCB and the edge clock buffer)
to the PLL output, pad or divider that drives the tree. The skew of a check is
the capture register's latest delay less the launch register's earliest
delay, both counted from the point where their paths part, so a shared trunk
adds no pessimism. A register that drives the endpoint's net directly is the
launch register. Behind logic the launch register is not known, and the
earliest branch of the clock stands in for it, which can only overstate the
skew. ``--global-skew`` adds a fixed skew to every check for what the SDF does
not hold. The slack is the earliest arrival less the hold time, less the
skew. Paths between clocks and from pins are left to the crossing report and
the interface budgets.

Note that nextpnr gives the primary clock network no delay beyond the DCCA,
because the Trellis timing database has no figures for it. Every primary
clock therefore shows a skew of zero. Only the parts of a tree routed in the
fabric carry a delay (the GR_PCLK input of port 4, 0.646 to 0.885 ns), and
those are shared by all registers of the clock. The worst slack of a clock is
thus also the largest primary network skew that its hold checks tolerate.

The check passes when seed 1 and at least one other seed have no negative
slack. It was run on the four seeds of commit bb40f09 with no added skew, and
all four pass. The results are listed below.

======  ==================  ==================================================
Seed    Worst hold slack    Endpoint
======  ==================  ==================================================
1       0.408 ns            core_clk, a drop counter RAM address register
2       0.408 ns            core_clk, the age mark RAM address pin
3       0.327 ns            core_clk, a policer state RAM address pin
4       0.327 ns            core_clk and rgmii_tx_clk, block RAM address pins
======  ==================  ==================================================

Each seed has 120,679 endpoints with a hold check, of which 33,801 are
launched by a register on the same net. ``scripts/test_release_checks.sh``
shows the check failing on the test design with every hold time ten times
larger, with every second clock pin 1 ns late, with the clock nets removed
from the SDF, with 0.5 ns of added skew, and on a report without
per-endpoint figures.

5  Simulation Steps
===================

5.1  Whole Test List
--------------------

``make coverage`` runs every test of ``scripts/run_tb.sh all`` once, with
``--coverage`` and a wall-clock limit of 14,400 s for each run, because the
longest runs need more than the default 3,600 s under coverage.
``scripts/check_coverage.py`` then merges the coverage data of the runs in
``build/tb/results.txt`` with ``verilator_coverage``, writes an lcov file and
counts the RTL lines under ``rtl/`` with at least one hit. The step fails
below 90 % or when no data exists. A failing run still counts, as its lines
were executed. On one coverage run of ``ci_cw_error`` the check reported
78.7 % and failed, as it must.

The verdicts of the same runs are judged by ``make judge``. Line coverage adds
counters to the simulation and leaves the logic of the engine and the bench as
it is, so the whole list is not run a second time without it. The CI list
(``make sim``) and the 10 ms run (``make sim-full``) are judged in the same way
on builds without coverage.

``scripts/judge_results.py`` expands each list with the list section of
``scripts/run_tb.sh`` itself and reads the verdicts from the run's
``results.txt``. A listed test that fails is printed with its reason and is
accepted. The judgement fails in the cases listed below.

===============================================  ==================================================
Case                                             Note
===============================================  ==================================================
a test fails and is not listed                   a wall-clock limit, a crash and a missing SUMMARY
                                                 line are failures of the run script
a listed test passes                             the list follows the RTL
a test of the list has no result                 the run did not start or the script stopped
a line of ``results.txt`` does not parse         a second result of one test and a result of a
                                                 test outside the list fail too
a listed test is in no list of the run script    ``ci``, ``all`` and ``full`` are searched, so the
                                                 list holds no renamed or removed test
a listed test has no reason
no ``results.txt``
===============================================  ==================================================

``make coverage`` and ``make sim-full`` remove the old ``results.txt`` before
their runs, so a run script that stops before its runs leaves no file.
For tests of the judgement only, ``RELEASE_LIST`` and ``RELEASE_BENCH`` name
another list and output folder for ``make coverage`` and ``make judge``, and
``KNOWN_MISSES`` another known-miss file for ``make judge`` and ``make
sim-full``.

``scripts/test_judge_results.sh`` (``make judge-test``, part of CI) shows the
judgement passing on good results of a short list, of the whole list and of
the 10 ms run, and failing on every case of the table.

The recipes of ``make coverage`` and ``make judge`` were run on a short list
of ``selftest``, ``table_stages`` and the scripts ``two_sessions.txt`` and
``planted_byte.txt``. The judgement failed on the planted byte of the last,
passed with that script listed as a known miss, and failed again with
``two_sessions.txt`` listed as well.

5.2  Four-State Run
-------------------

``scripts/run_icarus_smoke.sh`` runs ``icarus_smoke`` through
``scripts/run_tb.sh`` twice. The first run forces an unknown onto
``link_tx_data`` and must fail on that output, and the second must pass. Both
were seen on commit 1fa2cb8.

5.3  Netlist Smoke Test
-----------------------

``scripts/run_netlist_smoke.sh`` writes the netlist from
``build/synth/bng_top.json`` with ``write_verilog -noattr`` and runs
``ci_short`` on it through ``scripts/run_tb.sh --netlist``. The fabric cells
come from the tool's models (``ecp5/common_sim.vh``, ``ecp5/ccu2c_sim.vh`` and
``simcells.v`` for the tristate cells), read in place with ``NO_INCLUDES``
defined. The run needs three things that do not exist yet, so the step fails
at present:

- a ``--netlist`` option of ``scripts/run_tb.sh``
- a bench mode without the probes into the engine, whose nets the flattened
  netlist does not keep
- models of DP16KD in every width used (1, 2, 9, 18 and 36 bits) and of the
  unregistered MULT18X18D

Both simulators were timed on the netlist with the four-state bench of commit
1fa2cb8 and stand-in RAM and multiplier models. The results are listed below.

==========  =============  ===================  ====================
Simulator   Build          6.4 us simulated     Speed
==========  =============  ===================  ====================
Verilator   16.0 min       1.9 s                3.3 us/s
Icarus      36.8 min       214 s                0.03 us/s
==========  =============  ===================  ====================

Verilator is used, because it is about a hundred times faster here and the
bench needs it for its DPI model in any case.
