# cairngorm-bng

Subscriber session engine for a broadband gateway line card, on an ECP5
LFE5U-85F, speed grade 8, CABGA554. It sits between eight RGMII subscriber
ports and the card's forwarding device. Upstream, it parses every frame,
names its PPPoE session through an ECC-protected four-bank hash table of
8,192 entries, polices and counts the session, and sends the frame over a
16-lane LVDS link behind an 8-byte header. Downstream, it re-wraps each IP
packet from the link in Ethernet, two VLAN tags and PPPoE for the session
that the link header names. Misses, discovery and PPP control frames are
punted to the host over an SPI register bus.

The specification is in doc/specification.rst, the host view in
doc/interface.rst, the pins in doc/pins.rst, the clocks and resets in
doc/clocks.rst and the external timing budgets in doc/timing_budget.rst.

## Build and test

The test command is

    make ci

which `.ci/run` calls on a clean checkout. It lints the RTL, checks the
constraints against the pin plan, builds and tests the bit-exact model, runs
the short top-level testbench, synthesizes and packs the whole design, and
runs the planted-fault check. The build folder is `build/`.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi protocol models (rumur) |
| `make unit` | the port smoke and table clear benches (Icarus), and the downstream descriptor queue, link refusal and counter rate benches (Verilator) |
| `make faults-top` | the planted faults drawn from the whole RTL, each against the CI list of the top-level testbench |
| `make ooc` | each unit alone, placed and routed out of context |
| `make full` | the release run of doc/release.rst: 10 ms Verilator run, coverage of the whole list with its verdicts judged against tests/known_misses.txt, Icarus four-state run, planted faults of the top set, netlist smoke test, four seeds placed and routed, both configuration images, crossing report, hold check |

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, g++ 12, Python 3, rumur.

## Status

The figures below name the run and the commit that made them. Every unit
exists at full size, the upstream and downstream paths run end to end under
the top-level testbench, and the whole design synthesizes and packs. Timing
is not closed and release 1.0 has not been made. The last whole design
routed on every seed is commit bb40f09 (runs/pnr_second.md). Commit 100be25,
whose RTL is that of commit 8a2359a, has its committed seed routed
(runs/pnr_fifth.md). The newest commit that the figures name is 91fb11a.
No design that contains the changes of commits 0d40338 to 6de7d14 has been
placed and routed.

The following are met.

| Item | Figure | Run |
|---|---|---|
| Insert study, 100 random fills | worst first failure at 99.11% occupancy (bar 85%) | runs/insert_study.md |
| Message protocol model | 2,688,340 states, pass | runs/murphi.md |
| Pipeline protocol model, map read in stage 1 | 3,938,951 states, pass | runs/murphi.md, commit 64e597b |
| Model unit tests | 151 of 151 pass | `make model-test` in CI, commit 91fb11a |
| Constraints check | passes, fails on 16 of 16 bad inputs | `make constraints` in CI, commit 91fb11a |
| CI testbench list | 9 of 9 pass (selftest, icarus_smoke and seven short tests) | `scripts/run_tb.sh ci` in CI, commit 91fb11a |
| Whole test list on the RTL of commit 6de7d14 | 77 of 78 runs pass, with the configuration guard; core_reset_first_cycle fails as listed, and the judge passes the list | doc/verification.rst section 8.1, clean export of commit 6de7d14 |
| Punt frame read across a core reset | core_reset_punt_read passes, and fails on commit 3b02338 with byte 340 of a 351-byte punt read as zero | runs/punt_core_reset.md, clean export of commit 91fb11a |
| Port TX padding, drain, settings crossing and core reset link status | inject_short_frames, tx_reset_drain, tx_reset_drain_timeout, rewrap_config_burst and core_reset_link_events pass, each failing on commit 0d40338 | `scripts/run_tb.sh`, commit e116fd1 |
| Host, punt and XOFF fixes | core_reset_registers, register_reserved_bits, scanner_and_tick_rates, punt_buffer_full and upstream_xoff_punt pass | `scripts/run_tb.sh`, commit a3de2f9 |
| CI on a clean checkout, empty HOME | passes in 17 min 29 s on commit 91fb11a, beside a six-test bench run for its first 10 minutes (18 min 0 s on commit 091bd86 alone), planted faults 4 of 4 caught, judge cases 21 of 21 | `.ci/run`, commit 91fb11a |
| One port oversubscribed with 64-byte and 1-byte payload frames for 1 ms | no loss on any port, TX_BUFFER_DROPS 0, every port at line rate | downstream_oversubscribed(_byte, _ipv4, _tx_reset), commit 71ec630 |
| Downstream queue overflow with a device that ignores XOFF | 100 frames lost, TX_BUFFER_DROPS 100, TX_UNPAIRED 0, XOFF falls afterwards | downstream_queue_full_count and _release, commit 71ec630, runs/queue_full_count.md |
| 10 ms full-rate run | 12,322 frames up and 12,301 down, none lost, worst latency 7.162 µs of 12 | runs/full_run.md section 6, RTL of commit a3de2f9 with the aggregator of commit 98be5bf |
| Upstream latency with mixed lengths queued behind long frames | worst 8.611 µs of 12 (15.278 µs before the aggregator change) | mixed_collision_latency, runs/full_run.md section 6.4 |
| Netlist smoke test | passes on the synthesized netlist, fails on a planted byte | runs/netlist_smoke.md, commit 100be25 |
| Icarus four-state run | no unknown control output after reset, planted unknown caught | `make icarus`, commit d634863; icarus_smoke in CI, commit 0e3ad74 |
| Planted faults in CI | 4 of 4 rows caught (port unit and constraints) | `make faults`, runs/faults.md |
| Planted faults of the whole RTL, each by its own run | rows 7, 8 and 10 to 14 caught by CI tests, rows 5, 6 and 9 equivalent | runs/faults.md sections 2, 6 and 7; `make faults-top` not run |
| Unit benches | port smoke, table clear, downstream queue, link refusal and counter rate pass | `make unit`, commit ef7779f |
| Table clear after the board reset | every word clear in 8,195 cycles, fails with the clear disabled | `make unit`, runs/ooc_table.md |
| Counter SRAM at its rate with board delays | 16 record updates per 672 ns pass, 20 fail as they must | `make unit`, runs/io_budget.md section 6.5 |
| Release check cases (crossing, hold, log, images) | 34 of 34 behave, every bad input fails, a held-value load that waits on a state among them | `scripts/test_release_checks.sh`, runs/config_crossing.md, commit 5e354c9 |
| Verdicts of the whole list judged in the release run | 21 of 21 judge cases behave in CI; a planted failing test fails `make judge` | `make judge-test`, runs/release_judge.md, commit ed9de88 |
| Crossing report on the synthesized netlist | 491 crossings classified, none failing (492 on commit 3b02338, where the counter read return's data falls into two groups of 2 and 145 bits instead of one of 147) | `crossing_report.py --netlist-only --interface sram_dq=sram_clk_int`, commit 91fb11a |
| Crossing report on routed delays | 466 crossings pass on seed 1 | runs/pnr_fifth.md, commit 100be25 with the report of commit 10d9406 |
| Port unit alone at a third above each clock | with the TX drain and padding change, rgmii_tx_clk 188.82 to 195.50 MHz and receive 210.66 to 228.10 MHz on four seeds (target 166.67); with the settings crossing change, 186.36 to 193.76 and 189.86 to 222.17 MHz; each change run on its own on the RTL of commit 0d40338, not the two together | runs/port_tx_drain.md, runs/config_crossing.md |
| Session table alone at 125 MHz | 141.1 to 150.0 MHz on four seeds | runs/ooc_table.md, run S |
| SRAM registers in the I/O cells | all 131 pin registers pack into I/O cells, 45 delay taps on each data input | runs/io_budget.md sections 1 and 6.3 |
| SRAM and SPI budgets with the routed paths of commit bb40f09 | read setup 0.62 ns, hold 0.63 ns, turn-around 6.32 ns, MISO setup 47.3 ns | runs/io_budget.md section 6.2, RTL of commit 3e9c301 |
| Whole-design synthesis | 47,321 LUT4, 53,759 TRELLIS_FF, 819 TRELLIS_DPR16X4, 183 DP16KD, 4 MULT18X18D | `make synth` in CI, commit 91fb11a |

The following are open.

| Item | Best figure | Run |
|---|---|---|
| Every clock on the committed seed and one other | seed 1 meets core_clk (94.08 MHz), sram_clk_int and six receive clocks, and misses link_tx_sclk (136.97 of 150), link_rx_sclk (143.31 of 150), rgmii_tx_clk (117.12 of 125), rgmii_rxc[3] (123.20) and rgmii_rxc[6] (117.21) | runs/pnr_fifth.md, commit 100be25 |
| Hold with the clock networks | no violation on seed 1 with ideal primary clocks (worst 0.327 ns); primary network skew unknown | runs/pnr_fifth.md, commit 100be25 |
| Link unit alone at 200 MHz | transmit 196.89 MHz on seed 1, 211.55, 210.93 and 209.34 on seeds 2 to 4; receive 205.09 on seed 1, 198.14, 192.01 and 197.82 on seeds 2 to 4 (commit 3b02338: transmit 216.50, 198.61, 199.08, 212.18, receive 206.70, 205.42, 201.57, 206.48) | runs/punt_core_reset.md, commit 6de7d14, whose link RTL is that of 91fb11a |
| Core engine with the table alone at 125 MHz | 129.55 and 133.35 MHz on seeds 1 and 3, 121.64 on seed 2, seed 4 unrouted | runs/ooc_core.md, run 18, commit 8a2359a |
| RTL line coverage, 90% per unit | every judged unit at 90% or more in some run, but in no single merged run: 92.9% over 10 runs with the table at 72.9% (commit 8ec4aa9); the table alone 96.7% over its 27 table runs (commit a3de2f9) | runs/coverage.md sections 1 and 8 |
| External interface budgets with the routed figures of a current commit | evaluated on the placement of commit bb40f09 only | runs/io_budget.md |
| Configuration images of a seed that meets every clock | not made, no seed meets every clock; ecppack packed seed 1 of commit bb40f09 to 1,703,217 bytes compressed | specification section 16.2 |

## Known issues

1. Timing is not met on any routed seed. Seed 1 of commit 100be25 misses
   link_tx_sclk, link_rx_sclk, rgmii_tx_clk and the receive clocks of ports
   3 and 6, each on a path of 5.5 to 7.2 ns of routing and about 1 ns of
   logic: reset and enable fan-outs inside the port units and the link
   receiver's dispatch to a distant port (runs/pnr_fifth.md). The port units
   are placed across the lower two thirds of the die, away from their pins,
   because the region floorplan of doc/floorplan.rst is off (the static
   placer did not legalise the full region set). Routing took 2 h 13 min on
   seed 1, and seeds 2 to 4 had not finished after 4 hours
   (runs/pnr_fifth.md). The later commits raise the packed logic from 74% to
   77% of the sites (commit 98be5bf) and have not been placed.
2. The link aggregator serves the oldest head decision first since commit
   98be5bf, where the agreed architecture has round robin, because round
   robin let a frame wait one round for every frame queued ahead of it on
   its port (12.912 µs on commit 8a2359a, runs/full_run.md section 6). The
   change has had no design review. No test holds a port under XOFF long
   enough for the tickets to lie half their range apart, where the
   aggregator falls back to round robin. The 10 ms run with the change did
   not include the downstream queue change of commit 27570e3.
3. Out of context the core engine with the table misses 125 MHz on seed 2
   of run 18 (121.64 MHz, the session table's port-B hold, through the age
   and reverse-map compare), and seed 4 did not finish routing
   (runs/ooc_core.md). The link unit alone misses 200 MHz on commit
   6de7d14 on the transmit side of seed 1 (196.89 MHz, the framer's CRC-8)
   and on the receive side of seeds 2 to 4 (192.01 to 198.14 MHz, the
   aligner's sequencer decode), on paths of which over 70% is routing.
   On commit 3b02338 the transmit side missed on seeds 2 and 3 (198.61 and
   199.08 MHz). The fix between them removed 5 logic cells on core_clk, so
   the placement and not the changed logic moved these figures
   (runs/punt_core_reset.md). The board clock is 150 MHz.
4. Hold is not listed as met. `scripts/check_hold.py` traces every clock pin
   to its source, but nextpnr gives the primary clock networks no delay, so
   their skew is not in the check and no sourced skew bound is applied.
5. The external interface budgets of doc/timing_budget.rst pass with the
   routed paths of commit bb40f09 and the RTL of commit 3e9c301, but they
   have not been read from a placement of the present RTL. Every device
   figure is assumed, because the family data sheet could not be read.
   Port 4's receive delay of 62 taps depends on where the placer puts its
   clock buffer.
6. The test listed in tests/known_misses.txt fails against the RTL, with
   its first failing check and the section it violates:
   core_reset_first_cycle (upstream descriptor heads taken in core cycle 4
   after a core reset, specification section 15.5 asks for the first).
   link_tx_reset_word_boundary was not run on commit 0d40338 with the
   ODDRX2F model of commit 091bd86.
7. Since commit 27570e3 a port's XOFF falls after a descriptor queue
   overflow only once its queue has drained below half (about 21 µs of
   64-byte frames), and the order in which the drop count reaches the
   re-wrap ahead of the decisions is argued in specification section 14.5
   but not checked in simulation (runs/queue_full_count.md).
8. No coverage run has merged the whole list. The run of commit 8ec4aa9
   gave 92.9% over 10 runs with the session table at 72.9%, and the table's
   27 runs on commit a3de2f9 gave it 96.7% (runs/coverage.md sections 1 and
   8), so each judged unit meets 90% only in a run of its own. The idle report
   check of the new table tests lost its count in a Verilator build with a
   `break` in its timed loop, and was rewritten to end on a flag. Other
   loops of the bench have the same form and were not reviewed for it.
9. The whole test list was last run on the RTL of commit 6de7d14, without
   coverage and before core_reset_punt_read joined it. That test passed on
   commit 91fb11a beside punt_buffer_full, punt_and_inject,
   core_reset_link_events, core_reset_during_insert and ci_reset. The 10 ms
   run, the netlist smoke test and `make faults-top` have not been run on
   the changes of commits 0d40338 to 6de7d14.
10. `make faults-top` has not been run as one target since the checks of
    rows 10, 12, 13 and 14 were added. Each of those rows was run alone with
    the one CI test that catches it (runs/faults.md sections 6 and 7). Rows
    5 to 14 of the draw table were written before their runs but committed
    after them. No fault was drawn from the flow scripts, because nothing
    short of synthesis or place and route reads them.
11. Specification sections 14.2 and 14.5 give 85.4% as the highest link
    load of line-rate traffic. The load peaks at 86.7%, for 249-byte frames,
    where the padding of the last link word costs most (specification
    section 14.4).
12. nextpnr-ecp5 0.11.1 does not support DLLDELD, so the link receive clock
    goes from its pad straight to ECLKSYNCB and each lane's DELAYF makes the
    90-degree shift (design review row DR-18).
13. The IPoE change is not built. The parser classifies IPoE frames and the
    core treats them as OTHER.
14. The fallback image loads at power-up and the update image only at the
    next configuration (PROGRAMN or a REFRESH command), which nothing in the
    design starts. The sequence has not been tried on a board.
15. The first whole-design run (runs/pnr_first.md) and the intermediate
    column of runs/pnr_second.md were made on working-tree snapshots and
    belong to no commit.
16. The 7.94 Gb/s link figure of the requirements leaves out control words
    and padding. With them the link carries 8.20 Gb/s of 9.6 Gb/s
    (specification, section 14.7).
17. The link gearing start-up sequence was checked only against the
    project's own ECLKSYNCB and CLKDIVF models, and no check watches the
    order of its steps.
18. Every testbench run in this list used seed 1 only, except
    link_tx_reset_word_boundary, which failed on seeds 1 to 5 before its
    mend.
19. A drain time-out of the link TX or link RX domain still asserts the
    reset at once, so it can cut the link frame being sent or received,
    which no engine counter holds (read from the RTL, not run). Their drain
    can wait on the peer, through training or a frame held open, so the
    reset does not wait for drained there as it does for the ports and the
    SRAM domain.
20. After a drain time-out the port RX, port TX and SRAM domains wait for
    drained with no second bound. The wait is one maximum frame at the
    port's clock, about 12.5 µs at 1 Gb/s, and longer on a slow receive
    clock that the monitor still counts as present. The SRAM wait after a
    time-out has no test.
21. The reset value of DRAIN_TIMEOUT (87 µs) covers the drain of a full TX
    buffer only while the forwarding device honours XOFF. From a device that
    ignores it, up to 162 short frames wait (about 109 µs), the time-out
    fires and the rest are sent after the release.
22. At a link TX reset the DDR output cells enter reset before the clock
    stops through fixed latencies (at most 40 ns against at least 53 ns),
    not a handshake. A request within 3 link_tx_sclk cycles after a release
    still reaches the framer asynchronously. The bench's ODDRX2F model gives
    a zero-width pulse on the forwarded clock at a clean stop.
    reset_each_domain announces a link disturbance at its link TX reset, so
    only link_tx_reset_word_boundary checks the word boundary.
23. INJ_STATUS counts up again when a core reset restarts an inject copy,
    and no test runs a core reset during an inject copy.
    core_reset_punt_read puts the core reset between two host transactions
    on idle ports, with whole punts and seed 1. A reset during a PUNT_DATA
    burst, a snap punt, a punt arriving during the reset and a link TX
    reset across a punt read are not tested.
24. The crossing report passes a held-value load whose enable is a level
    synchronizer that stays asserted while the source changes, and does not
    look at pins in a load enable. The Gray commit pointers of crossings 1,
    2, 9 and 10 move a whole frame at once; the reader only tests them for
    inequality and every frame is at least two words, which is argued here
    and not written in the Clock and Reset Plan.
25. The maintenance engine writes a log entry before the invalidation or
    repair that it reports, so ERRLOG_NONEMPTY can rise a few tens of cycles
    before the change lands. A parity entry and an engine entry offered in
    one cycle with one word free is argued in interface section 4.13 and
    not simulated.
26. The configuration guard sees value changes, so a repeated toggle with
    the same values is not checked. rewrap_config_burst accepts a frame with
    the new MAC and the old TPID, which are separate writes. In the drain
    tests the number of frames waiting in the TX buffer depends on the seed,
    and the checks for a frame sent twice, a frame started during the reset
    and an unexpected DRAIN_TIMEOUT were not seen to fail.
