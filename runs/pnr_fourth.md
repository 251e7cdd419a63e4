# Fourth whole-design place and route: routing congestion

## Runs

Two netlists were placed and routed with the `flow/pnr.sh` of their commits
(nextpnr-ecp5 0.11.1, `--placer static`, router1, `--threads 1`, the real
LPF, no allow-fail or allow-unconstrained option), each from a clean export,
on 21 December 2026.

- Commit 8ec4aa9, synthesized in 9 min 6 s from 08:25 UTC, routing from
  about 09:10. Seeds 1 and 4 were stopped at 10:34, after 84 minutes in
  the router, to free cores for the second run. Seeds 2 and 3 were left
  to run.
- Commit 3e9c301, synthesized in 11 min 1 s from 10:21 UTC, routing from
  11:26 (seed 4) and 11:35 (seeds 1 to 3).

The nextpnr processes were pinned to one core each and given a higher
priority. The machine carried other testbench and out-of-context runs, with
a load of 8 to 27 on 15 cores.

## Cause

Routing of commit 64e597b ran at about half the pace of commit bb40f09
(runs/pnr_third.md), and commit 8ec4aa9 was slower still. The router's
progress lines give the arcs still to route at a given router time. They
are listed below for every seed of the four commits.

| Commit  | Seed | 600 s   | 1,200 s | 1,800 s | 2,400 s | 3,600 s |
|---------|-----:|--------:|--------:|--------:|--------:|--------:|
| bb40f09 | 1    | 143,009 | 91,297  | 63,447  | 46,172  | 22,939  |
| bb40f09 | 2    | 136,517 | 78,703  | 54,381  | 39,484  | 19,161  |
| bb40f09 | 3    | 145,416 | 82,448  | 47,819  | 32,640  | 14,470  |
| bb40f09 | 4    | 150,373 | 96,462  | 63,987  | 45,332  | 20,564  |
| 64e597b | 1    | 204,158 | 179,470 | 166,337 | 158,720 | 143,542 |
| 64e597b | 2    | 207,473 | 178,719 | 163,519 | 148,737 | 130,939 |
| 64e597b | 3    | 200,934 | 169,100 | 153,861 | 142,611 | 129,546 |
| 64e597b | 4    | 207,006 | 180,330 | 168,197 | 158,680 | 146,785 |
| 8ec4aa9 | 1    | 228,580 | 208,744 | 198,242 | 190,221 | 178,262 |
| 8ec4aa9 | 2    | 222,050 | 195,236 | 179,921 | 168,811 | 150,232 |
| 8ec4aa9 | 3    | 212,373 | 181,161 | 166,543 | 154,418 | 131,144 |
| 8ec4aa9 | 4    | 229,357 | 201,711 | 187,100 | 172,710 | 155,991 |
| 3e9c301 | 1    | 163,865 | 118,881 | 85,630  | -       | -       |
| 3e9c301 | 2    | 149,746 | 100,861 | 71,874  | -       | -       |
| 3e9c301 | 3    | 170,230 | 136,707 | 117,467 | -       | -       |
| 3e9c301 | 4    | 186,543 | 146,598 | 120,984 | 98,902  | -       |

Each design has about 290,000 to 304,000 arcs. The share of logic sites in
use after packing rose from 75% (bb40f09) to 78% (64e597b and 8ec4aa9),
and the router's rip-up share rose with it. Distributed RAM is a large part
of that share. Every TRELLIS_DPR16X4 takes six LUT sites (four RAM LUTs and
two RAMW LUTs), and commit 8ec4aa9 had 1,219 of them, 7,314 of its 61,817
LUT sites before packing:

    Info:           RAM LUTs:   4876/10455    46%
    Info:          RAMW LUTs:   2438/20910    11%

The largest users were the port units' descriptor FIFOs (56 cells each) and
decision FIFOs (50 cells each), 848 cells over the eight ports. The packed
RAM slices also carry the read and write address nets of every cell.

## Fix

Commit 3e9c301 moves each port's 32-entry decision FIFO into block RAM
(three DP16KD of 36 bits) with a registered read. The transmit side fetches
a decision a cycle before its head register takes it, which needs no new
register, and the 24 block RAMs come from the 49 that were free. The
descriptor FIFOs stay in distributed RAM, because a registered read would
need a head register of 112 bits in front of each FIFO to keep the core
engine's interface, and the 32 block RAMs they would take are not free. The same commit holds the link, core, SRAM and SPI fixes of
runs/ooc_link.md, runs/ooc_core.md and runs/io_budget.md.

| Item                        | 8ec4aa9 | 3e9c301 |
|-----------------------------|--------:|--------:|
| LUT4                        | 46,555  | 46,126  |
| TRELLIS_DPR16X4             | 1,219   | 819     |
| DP16KD                      | 159     | 183     |
| LUT sites before packing    | 61,817 (73%) | 58,988 (70%) |
| TRELLIS_COMB after packing  | 65,505 (78%) | 62,676 (74%) |
| TRELLIS_FF                  | 52,333  | 52,507  |

The port alone still meets its clocks out of context on four seeds with the
block RAM FIFO (rgmii_tx_clk 184.98 to 189.47 MHz, rx_clk 197.12 to
217.49 MHz, target 166.67), and its worst transmit path lies inside the TX
engine, not at the FIFO. The CI list and the downstream tests pass on the
commit.

## Result

At 12:15 UTC every seed of both runs was still routing, so no routed clock
figure exists yet for either commit. A dash in the table above marks a
router time that had not been reached. At equal router time the seeds of
commit 3e9c301 had 40 to 75% of the arcs left that those of commit 8ec4aa9
had, which puts them between commits bb40f09 and 64e597b.

## Placement

The picture of seed 1 of commit 3e9c301 showed the same spread of the port
units as runs/pnr_fifth.md, where it was replaced by the picture of the
first routed seed of commit 100be25.

## Not checked

No routed timing, hold check, crossing report on routed delays or
configuration image exists for either commit at the time of this record.
