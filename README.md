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
| `make full` | the release run of doc/release.rst: 10 ms Verilator run, coverage, Icarus four-state run, planted faults of the top set, netlist smoke test, four seeds placed and routed, both configuration images, crossing report, hold check |

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator
5.046, Icarus Verilog 13, g++ 12, Python 3, rumur.

## Status

The figures below name the run that made them. Every unit exists at full
size, the upstream and downstream paths run end to end under the top-level
testbench, and the whole design synthesizes and packs. Timing is not closed
and release 1.0 has not been made. The last whole design that was routed
completely is commit bb40f09. The fixes made since (commits 64e597b to
2820405) are timed out of context only, because the routing of commit
64e597b had not finished when these figures were recorded
(runs/pnr_third.md).

The following are met.

| Item | Figure | Run |
|---|---|---|
| Insert study, 100 random fills | worst first failure at 99.11% occupancy (bar 85%) | runs/insert_study.md |
| Message protocol model | 2,688,340 states, pass | runs/murphi.md |
| Pipeline protocol model, map read in stage 1 | 3,938,951 states, pass | runs/murphi.md, commit 64e597b |
| Model unit tests | 151 of 151 pass | `make model-test`, commit 3ae850a |
| Constraints check | passes, fails on 16 of 16 bad inputs | `make constraints`, commit 3ae850a |
| CI testbench list | 9 of 9 pass (selftest, icarus_smoke and seven short tests) | `scripts/run_tb.sh ci`, commits e631ca5, 915175d and 2820405 |
| CI on a clean checkout, empty HOME | passes in 16 min 2 s, planted faults 4 of 4 caught | `.ci/run`, commit 2820405 (16 min 41 s at 915175d) |
| Whole test list | 52 of 53 runs pass, the one failure is listed | `scripts/run_tb.sh all`, commit 01d5f67, doc/verification.rst |
| One port oversubscribed with 64-byte and 1-byte payload frames for 1 ms | no loss on any port, TX_BUFFER_DROPS 0, every port at line rate | downstream_oversubscribed(_byte), commit 6891a94 |
| 10 ms full-rate run | 12,320 frames up and 12,353 down, none lost, worst latency 11.649 us of 12 | runs/full_run.md, commit d634863 |
| Netlist smoke test | passes on the synthesized netlist, fails on a planted byte | runs/netlist_smoke.md, commits d634863 and 01d5f67 |
| Icarus four-state run | no unknown control output after reset, planted unknown caught | `make icarus`, commit d634863 |
| Planted faults in CI | 4 of 4 rows caught (port unit and constraints) | `make faults`, runs/faults.md |
| Table clear after the board reset | every word clear in 8,195 cycles, fails with the clear disabled | `make unit`, runs/ooc_table.md |
| Release check cases (crossing, hold, log, images) | 30 of 30 behave, every bad input fails | `scripts/test_release_checks.sh`, commit fdf1253 |
| link_rx_sclk 150 MHz, sram_clk_int 150 MHz | met on four seeds | runs/pnr_second.md, commit bb40f09 |
| Link transmitter alone at 200 MHz | 200.72 to 225.68 MHz on four seeds | runs/ooc_link.md, commit e4e2ca5 |
| Port unit alone at a third above each clock | 198.41 to 223.36 MHz on four seeds (target 166) | runs/ooc_port.md, commit 764b66b |
| Session table alone at 125 MHz | 135.1 to 149.0 MHz on four seeds | runs/ooc_table.md, run R |
| SRAM registers in the I/O cells | all 131 pin registers pack into I/O cells | runs/io_budget.md, commit 8ab0945 |
| Whole-design synthesis and pack | 46,018 LUT4, 3,968 CCU2C, 159 DP16KD, packs | runs/pnr_third.md, commit 64e597b |

The following are open.

| Item | Best figure | Run |
|---|---|---|
| Every clock on the committed seed and one other | no seed meets every clock; seed 4 misses only link_tx_sclk (124.41 of 150 MHz) | runs/pnr_second.md, commit bb40f09 |
| Whole design after the timing fixes | routing unfinished after 65 min, about half the arcs left | runs/pnr_third.md, commit 64e597b |
| Hold with the clock networks | no violation with ideal primary clocks (worst 0.327 ns); primary network skew unknown | runs/pnr_second.md, commit bb40f09 |
| Core engine with the table alone at 125 MHz | 129.00 to 133.71 MHz on three seeds, 121.89 on seed 3 | runs/ooc_core.md, run 16, commit 01d5f67 |
| Link receiver alone at 200 MHz | 201.37 to 212.49 MHz on three seeds, 199.24 on seed 2 | runs/ooc_link.md, commit e4e2ca5 |
| RTL line coverage, 90% per unit | 92.3% over 12 of 41 runs; host 80.9%, table 87.5%, top 86.4% | runs/coverage.md, commit d634863 |
| Planted faults of the whole RTL | the CI list catches 2 of 6 RTL rows and the constraints row | `make faults-top`, runs/faults.md, commit 764b66b |
| External interface budgets | SRAM read capture, SRAM bus turn-around and SPI MISO fail | runs/io_budget.md, commit bb40f09 seed 1 |
| Crossing report on routed delays | 432 crossings pass on the netlist of commit bb40f09; not run on routed delays since the report fix | runs/ooc_link.md, section 8 |
| Configuration images of a seed that meets every clock | not made; ecppack packed seed 1 of commit bb40f09 to 1,703,217 bytes compressed | specification section 16.2 |

## Known issues

1. Timing is not met on any routed seed. On commit bb40f09 seed 4 misses
   only link_tx_sclk, and the other seeds also miss core_clk and
   rgmii_tx_clk (runs/pnr_second.md). The fixes planned there are made and
   timed out of context, but the whole design with them (commit 64e597b)
   routes at about half the earlier pace and had not finished
   (runs/pnr_third.md). Routing time is set by congestion (runs/router.md).
   The region floorplan of doc/floorplan.rst is off, because the static
   placer did not legalise the full region set, and router2 did not
   converge within router1's time.
2. Out of context the core engine with the table misses 125 MHz on seed 3
   (121.89 MHz, the downstream handover into the count FIFO flags), and the
   link receiver misses 200 MHz on seed 2 (199.24 MHz, the control-word
   check byte).
3. Hold is not listed as met. `scripts/check_hold.py` traces every clock pin
   to its source, but nextpnr gives the primary clock networks no delay, so
   their skew is not in the check and no sourced skew bound is applied.
4. The external interface budgets of doc/timing_budget.rst, section 10,
   fail for the SRAM read capture (the controller captures half a period
   after the SRAM edge, where the budget needs 1.5 periods, and the bench's
   SRAM model has no pad or board delays), the SRAM bus turn-around (a third
   idle cycle after the last read is needed) and the SPI slave's MISO (up
   to 45.7 ns against its 40 ns figure). Device figures are assumed where no
   datasheet figure could be read. Port 4's receive delay of 62 taps
   depends on where the placer puts its clock buffer.
5. The tests listed in tests/known_misses.txt fail against the RTL, each
   with its first failing check. core_reset_first_cycle finds the upstream
   descriptor FIFO heads taken in core cycle 4 after a core reset, where the
   specification (section 15.5) asks for the first cycle.
6. Line coverage misses 90% in the host unit, the table and the top level,
   and only 12 of 41 runs finished within the coverage run
   (runs/coverage.md). The 10 ms run and the coverage run were made on
   commit d634863, before the downstream queues and the later fixes.
7. Four planted faults of the whole RTL survive the CI list of the
   testbench (runs/faults.md): a host punt-full count, an uncorrectable ECC
   flag, a lost drop count when two drops meet, and a lane-skew count. Two
   of them are caught by tests outside the CI list. `make faults-top`
   therefore fails. Rows 5 to 14 of the draw table were written before
   their runs but committed after them. No fault was drawn from the flow
   scripts, because nothing short of synthesis or place and route reads
   them.
8. The aggregator punts for a port whose upstream XOFF bit is set, against
   specification section 2.1. UP_UNPAIRED counts since commit b565de8, which
   passed the CI list and six reset and loss tests, but its count was
   compared with lost frames only in core_reset_decisions_in_flight.
9. A frame dropped by a full descriptor queue counts in TX_BUFFER_DROPS and
   again in TX_UNPAIRED, and a refused frame that fails its CRC counts in
   TX_BUFFER_DROPS and as a link CRC error. The worst number of waiting
   frames per port (59 in specification section 14.5) was not measured.
10. nextpnr-ecp5 0.11.1 does not support DLLDELD, so the link receive clock
    goes from its pad straight to ECLKSYNCB and each lane's DELAYF makes the
    90-degree shift (design review row DR-18).
11. The IPoE change is not built. The parser classifies IPoE frames and the
    core treats them as OTHER.
12. The fallback image loads at power-up and the update image only at the
    next configuration (PROGRAMN or a REFRESH command), which nothing in the
    design starts. The sequence has not been tried on a board.
13. The first whole-design run (runs/pnr_first.md) and the intermediate
    column of runs/pnr_second.md were made on working-tree snapshots and
    belong to no commit.
14. The 7.94 Gb/s link figure of the requirements leaves out control words
    and padding. With them the link carries 8.20 Gb/s of 9.6 Gb/s
    (specification, section 14.7).
15. The link gearing start-up sequence was checked only against the
    project's own ECLKSYNCB and CLKDIVF models, and no check watches the
    order of its steps.
