# First whole-design place and route

## Run

The netlist was synthesized at 17:02 on 2026-12-20 from the working tree,
while the session table, link and core units were still being written, and
committed afterwards in a changed form as 5cde781. The figures below
therefore describe that snapshot, not a commit. The flow was the committed
`flow/synth.sh` and `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`,
four seeds side by side, the real LPF, no allow-fail or allow-unconstrained
option).

Synthesis took 8 min 43 s. Placement took about 20 minutes per seed and
routing was heavily congested: seed 3 finished after 54 minutes and seed 2
after 74 minutes. Seeds 1 and 4 had not converged (about 10,000 and 32,000
overused wires) when this record was written, and are not reported.

## Utilization (seed 3)

| Resource     | Used   | Available | Share |
|--------------|-------:|----------:|------:|
| TRELLIS_COMB | 61,578 | 83,640    | 74%   |
| TRELLIS_FF   | 44,073 | 83,640    | 53%   |
| DP16KD       | 153    | 208       | 74%   |
| TRELLIS_RAMW | 1,181  | 10,455    | 11%   |
| MULT18X18D   | 5      | 156       | 3%    |
| TRELLIS_IO   | 213    | 365       | 58%   |
| EHXPLLL      | 2      | 4         | 50%   |

The synthesized netlist had 43,590 LUT4, 3,735 CCU2C and 1,181
TRELLIS_DPR16X4, against the specification's estimate of 47,800 LUTs. The
153 block RAMs compare with the estimate of 156.

## Clocks (MHz, achieved against target)

| Clock          | Target | Seed 2 | Seed 3 |
|----------------|-------:|-------:|-------:|
| core_clk       | 93.75  | 66.80  | 72.38  |
| rgmii_tx_clk   | 125    | 114.71 | 116.20 |
| sram_clk_int   | 150    | 150.22 | 147.41 |
| link_tx_sclk   | 150    | 113.26 | 105.40 |
| link_rx_sclk   | 150    | 112.78 | 115.31 |
| rgmii_rxc[0]   | 125    | 138.41 | 121.20 |
| rgmii_rxc[1-7] | 125    | 132-169 | 126-157 |

No seed met every clock. nextpnr 0.11.1 reports no hold analysis, so hold
was not checked by this run.

## Causes

The core clock is limited by a combinational ready chain. The decision
FIFOs of the eight ports compute their ready from the synchronized pointer,
and the core's output arbitration, drop counters and counter queue push all
depend on it in the same cycle. Routing takes 11.6 ns of the 13.8 ns path,
because the ports sit at the edges and the core in the middle.

```
core.ds_dec_TRELLIS_FF_Q_94 -> g_port[6].port.decision_fifo.rd_pointer_sync
  -> core.ds_final_fifo -> core.drop_counters.load_any -> core.output_conflict
  -> core.ds_go -> core.count_fifo.do_push      13.82 ns, 2.19 ns logic
```

Every other failing domain starts its worst path at a reset synchronizer
output that fans out as a synchronous reset or enable (for example
`link.tx_reset_sync.stages -> link.tx_core.aggregator.current_room`, 9.49 ns
with 1.26 ns of logic, and `g_port[0].port.rx_reset.stages ->
g_port[0].port.desc_fifo.memory`, 8.25 ns with 0.72 ns of logic).

## Fixes planned

1. Register the ready of every core output (a skid stage per port and on
   the counter queue), so that no combinational path crosses from a port
   back into the core.
2. Keep each domain reset asynchronous only, with a registered local copy
   per unit for any synchronous use, so the synchronizer output drives few
   loads.
3. Give the table pipeline, link aggregator and link dispatcher their own
   out-of-context closure at the third-faster clocks before the next
   whole-design run.

## Not checked

Hold, the crossing delays against the destination periods, and seeds 1
and 4.

The placement picture of this run is no longer kept, and runs/pnr_fourth.md
holds the current one.
