# Fifth whole-design place and route: first routed seed since commit bb40f09

## Run

Commit 100be25 was placed and routed with `make pnr` from a clean export
(nextpnr-ecp5 0.11.1, `--placer static`, router1, `--threads 1`, the real
LPF, no allow-fail or allow-unconstrained option). Its RTL is that of commit
8a2359a: the decision FIFOs in block RAM, the link check-byte shares, the
core's registered count and issue queues and the SRAM I/O cells of
runs/pnr_fourth.md. Synthesis started at 12:59 UTC on 21 December 2026 and
took 13 minutes, and routing started at about 13:25. The four nextpnr
processes were pinned to cores 0 to 3 at a raised priority, beside
testbench runs on the other cores (load 20 to 32 on 15 cores).

| Item                        | 100be25           |
|-----------------------------|------------------:|
| LUT4 after synthesis        | 46,107            |
| TRELLIS_DPR16X4             | 819               |
| DP16KD                      | 183 of 208        |
| TRELLIS_FF                  | 52,638            |
| LUT4 after packing          | 58,969 of 83,640 (70%) |
| TRELLIS_COMB after packing  | 62,657 of 83,640 (74%) |
| Arcs to route               | 288,915           |

## Router progress

The arcs still to route at a given router time are listed below, as in
runs/pnr_fourth.md.

| Seed | 600 s   | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s | 7,200 s | End |
|-----:|--------:|--------:|--------:|--------:|--------:|--------:|--------:|-----|
| 1    | 174,868 | 127,502 | 79,924  | 51,019  | 36,517  | 24,424  | 17,997  | routed in 7,998 s |
| 2    | 168,186 | 130,916 | 91,489  | 74,125  | 60,780  | 53,640  | 45,374  | 15,852 left at 14,838 s |
| 3    | 191,265 | 157,274 | 122,858 | 105,023 | 92,584  | 82,201  | 66,416  | 28,647 left at 14,818 s |
| 4    | 192,302 | 160,140 | 119,448 | 93,510  | 74,618  | 57,629  | 45,075  | 19,212 left at 15,040 s |

Seeds 2 to 4 were still routing at 17:38 UTC, more than four hours after
they started, when this record was written. Their figures are not part of
it.

## Seed 1

Seed 1 is the committed seed. Its routed maximum frequencies, from
`scripts/check_pnr_log.py`, are listed below with those of seed 1 of
commit bb40f09 (runs/pnr_second.md).

| Clock          | Target | bb40f09 seed 1 | 100be25 seed 1 | Result |
|----------------|-------:|---------------:|---------------:|--------|
| core_clk       | 93.75  | 82.27          | 94.08          | met    |
| link_tx_sclk   | 150    | 121.11         | 136.97         | missed |
| link_rx_sclk   | 150    | met            | 143.31         | missed |
| rgmii_tx_clk   | 125    | 116.93         | 117.12         | missed |
| sram_clk_int   | 150    | met            | 171.64         | met    |
| rgmii_rxc[0]   | 125    | met            | 164.26         | met    |
| rgmii_rxc[1]   | 125    | met            | 163.91         | met    |
| rgmii_rxc[2]   | 125    | met            | 154.11         | met    |
| rgmii_rxc[3]   | 125    | met            | 123.20         | missed |
| rgmii_rxc[4]   | 125    | met            | 149.88         | met    |
| rgmii_rxc[5]   | 125    | met            | 160.64         | met    |
| rgmii_rxc[6]   | 125    | met            | 117.21         | missed |
| rgmii_rxc[7]   | 125    | met            | 143.41         | met    |

The core clock is met on the committed seed for the first time, and the link
transmitter gains 16 MHz, but five clocks miss. Every failing path is
dominated by routing, not logic:

    rgmii_rxc[6]  rgmii_rx.rx_data -> rgmii_rx.rx_er enable        1.29 ns logic, 7.24 ns routing
    rgmii_rxc[3]  rx_quiesce_sync  -> rx_writer.desc reset          1.04 ns logic, 7.07 ns routing
    link_tx_sclk  port 7 link_tx_reset stage -> rx_buffer.entry[2] enable  0.94 ns logic, 6.37 ns routing
    link_rx_sclk  rx_core.dispatch.txb_sof -> port 7 tx_writer.write_ptr   1.48 ns logic, 5.50 ns routing
    rgmii_tx_clk  port 6 take -> tx_engine.word enable               1.48 ns logic, 7.06 ns routing
    core_clk      ds_count_fifo push -> reg_rdata                   2.19 ns logic, 8.43 ns routing

Three of them are resets or enables with a wide fan-out (the quiesce
synchronizer into the RX writer's descriptor register, the link transmit
reset into the RX buffer's head entries, the TX engine's take into its word
register), and two cross from a unit to a port far from it (the link
receiver's dispatcher to port 7's TX writer). The placement below explains
the distances: the port units spread over the middle and lower half of the
die, away from their RGMII pins on the two side edges, and mix with each
other. The receive clocks of ports 3 and 6 carry their paths across that
mix. The region floorplan of doc/floorplan.rst, which would hold each port
next to its pins, is still off, because the static placer did not legalise
the full region set (runs/floorplan.md).

![placement of seed 1 of commit 100be25 by unit](pnr_fifth_placement.png)

The picture shows seed 1 coloured by unit, in the legend order of
doc/floorplan.rst section 4: the session table (red) in the upper left, the
policers (orange) and counters (grey) in the upper right, the core (brown)
between them, the link transmitter (blue) on the right edge and the
receiver (cyan) on the left, the host (black) in the middle, and the eight
port units (greens, yellows, purples and pinks) across the lower two thirds.

## Hold and crossings

`scripts/check_hold.py --seed build/pnr/seed1` found no hold violation
(worst slack 0.327 ns, on the block RAM address inputs of the RX and TX
buffers). The check still gives every primary clock an ideal network, so
hold is not listed as met.

`scripts/crossing_report.py` failed on this seed at first, for two faults of
the report, not of the design. The SRAM data pads are TRELLIS_IO cells
since the pin registers moved into the I/O cells, and the report had no
model for them. With one added, it named their inputs by cell instead of by
port, so the `sram_dq` interface did not match, and 36 pins were reported as
unsynchronized. The library FIFOs keep their memory in a generate block
since the block RAM option was added, so the report no longer knew their
RAM read data as FIFO data and called 14 of their crossings held data
without a routed figure. The release check case `good_routed` had failed on
the same fault since then. Both are fixed, the release check cases pass
again (`scripts/test_release_checks.sh`, 0 failures, every bad input still
fails), and the report passes on seed 1:

    crossing_report: PASS: 466 crossings, 0 failing

## Not checked

No configuration image was packed, because no seed meets every clock. The
external interface budgets were not read again from this seed's SDF.
