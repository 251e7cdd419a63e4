# Second whole-design place and route

## Run

Commit bb40f09 was synthesized with `flow/synth.sh` (8 min 18 s) and placed
and routed with `flow/pnr.sh` on four seeds side by side (nextpnr-ecp5
0.11.1, `--placer static`, the real LPF, no allow-fail or allow-unconstrained
option), from a clean export of the commit. Placement took about 15 minutes
per seed and routing 70 to 95 minutes. Seed 3 finished first and is the seed
reported in full below.

A working-tree snapshot of 20:50, between the first run and this one, was
also routed on seeds 1 and 2 (seeds 3 and 4 were stopped to free cores). It
held the registered core outputs but not yet the reset fan-out work or the
registered reverse-map port, and its figures are given as an intermediate
column. It belongs to no commit.

## Utilization (seed 3)

| Resource     | Used   | Available | Share |
|--------------|-------:|----------:|------:|
| TRELLIS_COMB | 63,056 | 83,640    | 75%   |
| TRELLIS_FF   | 46,793 | 83,640    | 56%   |
| DP16KD       | 158    | 208       | 76%   |
| TRELLIS_RAMW | 1,192  | 10,455    | 11%   |
| MULT18X18D   | 4      | 156       | 3%    |
| TRELLIS_IO   | 213    | 365       | 58%   |
| EHXPLLL      | 2      | 4         | 50%   |

The netlist has 45,226 LUT4, 3,658 CCU2C and 158 DP16KD (the policer state
RAMs grew by two block RAMs each when their output multiplexer was removed).

## Clocks (MHz, achieved against target)

| Clock          | Target | First run, seed 3 | Snapshot, seed 1 | bb40f09, seed 3 |
|----------------|-------:|------------------:|-----------------:|----------------:|
| core_clk       | 93.75  | 72.38             | 81.73            | 92.17           |
| link_tx_sclk   | 150    | 105.40            | 109.60           | 102.85          |
| link_rx_sclk   | 150    | 115.31            | 121.83           | 164.69          |
| rgmii_tx_clk   | 125    | 116.20            | 123.41           | 114.06          |
| sram_clk_int   | 150    | 147.41            | 155.40           | 161.06          |
| rgmii_rxc[0]   | 125    | 121.20            | 116.39           | 175.28          |
| rgmii_rxc[1-6] | 125    | 126-157           | 142-162          | 143.0-173.0     |
| rgmii_rxc[7]   | 125    | 126-157           | 121.57           | 118.76          |

Every seed of commit bb40f09 is listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| core_clk | 93.75 | 82.27 | 90.61 | 92.17 | 94.79 |
| link_rx_sclk | 150 | 153.33 | 163.77 | 164.69 | 170.27 |
| link_tx_sclk | 150 | 121.11 | 117.11 | 102.85 | 124.41 |
| rgmii_rxc[0] | 125 | 161.86 | 106.35 | 175.28 | 174.13 |
| rgmii_rxc[1] | 125 | 128.97 | 156.79 | 151.17 | 158.23 |
| rgmii_rxc[2] | 125 | 150.58 | 158.25 | 152.18 | 147.97 |
| rgmii_rxc[3] | 125 | 179.63 | 153.66 | 142.98 | 138.97 |
| rgmii_rxc[4] | 125 | 178.38 | 163.80 | 164.64 | 173.82 |
| rgmii_rxc[5] | 125 | 143.00 | 162.84 | 172.95 | 168.80 |
| rgmii_rxc[6] | 125 | 135.69 | 144.78 | 147.21 | 145.10 |
| rgmii_rxc[7] | 125 | 131.06 | 135.26 | 118.76 | 140.96 |
| rgmii_tx_clk | 125 | 116.93 | 119.76 | 114.06 | 134.55 |
| sram_clk_int | 150 | 168.66 | 190.88 | 161.06 | 168.58 |

No seed meets every clock. Seed 4 meets every clock but link_tx_sclk
(124.41 MHz of 150). The committed seed 1 misses core_clk (82.27 MHz),
link_tx_sclk and rgmii_tx_clk. On seed 3 the link receive clock, the SRAM clock and
seven of eight receive clocks meet their targets, and the core clock misses
by 1.7%.

## Hold

`scripts/check_hold.py` on all four seeds (SDF and detailed net timing of
nextpnr) finds no hold violation. The worst hold slack is 0.327 ns on seeds 3
and 4, on core_clk at a policer state RAM address pin, and 0.408 ns on
seeds 1 and 2. The check takes the clock as ideal at every
sink, so clock skew on the global networks is not included.

## Causes of the failing paths (seed 3)

The core clock path runs from the table engine's request register through
the bank collision compare of stage 3 and `pb_accept` into the clock enables
of the engine's scan registers, 10.85 ns with 8.83 ns of routing:

```
clk-to-q 0.40  core.table_unit.engine.request_...
logic    0.18  core.table_unit.stage3_bank_en[1]_LUT4_C ...
routing  2.72  core.table_unit.engine.pb_accept_...
logic    0.18  core.table_unit.engine.pb_accept_LUT4_Z
routing  1.31  core.table_unit.engine.scan_map_bad_... CE
```

On seed 4 the link transmit path is the same kind, 8.04 ns with 6.20 ns of
routing. The link transmit clock path of seed 3 runs from a port's read side of the RX buffer
through the aggregator's port choice (`fire_pair`, `punt_valid`,
`operation_next`) back into another port's read-side registers, 9.72 ns with
7.89 ns of routing. The eight RX buffers sit next to their ports at the edges
of the die, so a choice that reads all eight and writes back into them in one
cycle crosses the chip twice.

The RGMII transmit clock path runs from the TX engine's context through
`start_rewrap` and the TX buffer pop into the buffer's read queue, six logic
levels and 6.93 ns of routing. The worst receive clock, rgmii_rxc[7], runs
from the RGMII input register through the MAC's frame-start logic into a
clock enable, with 2.92 ns of routing from the input register alone.

## Fixes planned

1. Register the aggregator's view of each RX buffer (valid, start and length
   of the head frame) in link_tx_sclk next to the aggregator, and return the
   pop one cycle later, so that no path crosses from a port to the
   aggregator and back in one cycle.
2. In the table engine, register `pb_accept` before it enables the scan and
   command registers, and decide the bank access one cycle ahead as the
   reverse-map access already is.
3. Split the TX engine's start decision from the buffer pop with one
   register, and add a register after the RGMII input register of each port
   so that the MAC logic can be placed away from the pin.

## Not checked

The clock crossings on the routed delays were run with
`scripts/crossing_report.py` on seed 3: 433 crossings, 431 within their
bound, and two reported as failing. Both end at the link transmit reset of
the ODDRX2F output cells (`link.io`), which the report finds behind a
synchronizer without the async_reg attribute. Whether the report or the
design is at fault was not determined.

## Placement picture

The picture below shows the placement of seed 1, drawn by
`scripts/placement_png.py` from the cell locations that the pre-route hook
`flow/placement_dump.py` wrote in a later routing run from the same
placement (runs/router.md). Each logic or RAM site takes the colour of its
unit. The key along the bottom runs, from left to right, table (red),
policers (orange), core (brown), link TX (blue), link RX (cyan), rest of the
link (light cyan), ports 0 to 7 (green, light green, olive, light olive,
purple, lilac, pink, light pink), counters (grey), host (black) and other
(light grey). The table sits in the upper left, link TX on the right edge,
and the receive logic of ports 5 to 7 near column 81 although their pins
are on the left edge.

The placement picture of this run is no longer kept, and runs/pnr_fourth.md
holds the current one.
