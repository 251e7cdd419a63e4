# Out-of-context timing of the link unit

## 1. Set-up

The whole link_unit is timed in one block, with its reset synchronizers,
its crossings and both clock domains. The earlier record timed link_tx_core
and link_rx_core apart, with their resets as input ports, and so could not
see the reset fan-out that limited the first whole-design place and route.

The unit is synthesized with `yosys read_slang` and `synth_ecp5 -nowidelut`,
then placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`,
four seeds side by side. The run is `scripts/ooc_link.sh 1 2 3 4` (seed 1
being the committed seed). It lints and parses the unit first, writes its
logs, reports and `summary.txt` under build/link/ooc (`OOC_OUT` moves them)
and fails when a log lacks a routed figure or seed 1 misses a clock.

The edge clock buffers, dividers, delay lines and DDR cells of link_io can
only be placed beside their pins. Out of context the buffers and dividers
pass the clock through, so each edge clock input stands for its divided
clock, and the DDR cells become fabric registers on the divided clock. The
delay controls are folded into the data so that their drivers stay in the
netlist. The DDR cells, the ECLK bridging and the pins are therefore not
timed here.

The clocks are constrained a third above their frequencies, as listed below.

| Clock        | Port          | Frequency | Constraint |
|--------------|---------------|-----------|------------|
| link_tx_sclk | link_tx_eclk  | 150 MHz   | 200 MHz    |
| link_rx_sclk | link_rx_clk   | 150 MHz   | 200 MHz    |
| core_clk     | core_clk      | 93.75 MHz | 125 MHz    |

## 2. Results

The routed figures of both builds are given below in MHz, from
`scripts/ooc_link.sh 1 2 3 4`. The first build is commit 1fa2cb8 (its link
and library files, with the RESET_VALUE parameter of cdc_sync added), run at
20:56 on 2026-12-20. The final build is the working tree of 00:41 on
2026-12-21, which holds the changes of section 3.

| Clock        | Constraint | First 1 | First 2 | First 3 | First 4 | Final 1 | Final 2 | Final 3 | Final 4 |
|--------------|-----------:|--------:|--------:|--------:|--------:|--------:|--------:|--------:|--------:|
| link_tx_sclk | 200        | 194.1   | 184.5   | 208.9   | 190.9   | 179.9   | 185.8   | 207.1   | 203.3   |
| link_rx_sclk | 200        | 170.4   | 159.4   | 177.2   | 132.1   | 186.9   | 198.9   | 192.8   | 192.3   |
| core_clk     | 125        | 196.7   | 181.5   | 191.2   | 196.7   | 196.6   | 191.5   | 188.6   | 187.9   |

The final build meets link_tx_sclk on seeds 3 and 4 and misses it on seeds
1 and 2. The transmit logic was the same in the two runs before it, at 00:10
(212.3, 202.0, 210.4 and 213.2 MHz) and 00:18 (199.8, 192.1, 210.4 and
204.5 MHz), so the transmit side sits at its target within the spread of
placement. link_rx_sclk misses 200 MHz on every seed, the best being
198.9 MHz. core_clk meets on every seed. The last change between 00:18 and
00:41 was the per-port count of the frames dropped for want of a descriptor
slot (section 3).

The utilization is listed below.

| Resource                  | First build | Final build |
|---------------------------|------------:|------------:|
| LUT4 (yosys)              | 7,427       | 8,289       |
| CCU2C (yosys)             | 660         | 657         |
| TRELLIS_DPR16X4 (LUT RAM) | 124         | 124         |
| TRELLIS_FF                | 6,729       | 7,523       |
| TRELLIS_COMB (nextpnr)    | 10,137      | 10,989      |
| DP16KD                    | 4           | 4           |

## 3. Cause and fix

Resets. The synchronizer outputs now drive asynchronous resets only. In
link_tx_core and link_rx_core each block (aggregator, framer, aligner,
deframer, dispatcher and the control flops of the core itself) takes its
own one-flop copy of the domain reset, asserted with the domain and
released one cycle after it, all on the same edge. Blocks that used a
domain reset synchronously (the dispatcher's sequence numbers, the punt
buffer's write rewind and core-side valid, the peer's XOFF update, the two
core-side gates of the crossings) keep one more registered copy for that
use. The punt buffer's write enable no longer includes the reset, because
its source register is already cleared by it. In the aligner the scan
results, centres and leads (about 870 flops) carry no reset, because every
pass writes them before reading them. In an intermediate run without the
copies (21:33 on 2026-12-20), the worst receive path of seed 1 was the
synchronizer's LSR net, through the inverter that feeds it.

```
rx_reset_sync.stages_TRELLIS_FF_DI.Q -> ..._LUT4_D.F (2.94)
  -> ...TRELLIS_FF_Q.LSR (setup 0.29)                            5.88 ns
```

In the final build the one reset path among the worst paths is the
transmit synchronizer's net to the level synchronizers that link_unit
still resets from it (seed 2, 5.38 ns).

Receive logic. The first build's receive paths ran through the eye-scan
sequencer and the dispatcher.

```
align.no_eye_TRELLIS_FF_Q.Q -> six LUT levels
  -> deframer.train_a_1_..._TRELLIS_FF_CE_Q.DI                   7.57 ns  (seed 4)
dispatch.frame_port_TRELLIS_FF_Q.Q -> exit_desc, six LUT levels
  -> dispatch.txb_data_TRELLIS_FF_Q_2.DI                         5.87 ns  (seed 1)
```

The sequencer now reads single registered flags: the OR over the lanes'
eye results (kept as eye_found per lane), the last setting, the lead check
and the decoded states that move the lane flags. The lane flags of the
phase and deskew searches are formed as next values with their reductions
registered in halves, and the phase found is registered (a lane takes its
phase one cycle after its count reaches eight). The length compare of a
closing run has a state of its own (ST_COMPARE, one cycle per setting, 68
cycles in a scan of about 18,000). The confirmation flags are one stage
behind the deskewed word, with the CRC-8 registered first. In the
dispatcher the port and sequence number of the last delay stage are looked
up one stage early, which holds because a frame's first word reaches that
stage at least two cycles after the previous frame's last word (a
simulation check reports a breach). The marker descriptor takes one more
stage, and the pending bit cleared is that of the port in the word sent.
The CRC-32 state steps of the dispatcher (64, 32, 16 and 8 bits) use the
three-level link_crc_step, which now takes a BITS parameter and a second
term input, so the word's data term is kept as two registered halves. The
odd byte's term is formed for bytes 0, 2, 4 and 6 a stage early and
selected by the byte count. The deframer keeps registered flags for a zero
burst length and a zero burst count.

Descriptor drops. A downstream frame dropped because the descriptor FIFO
was full was reported by the link unit as one event without its port, and
bng_top left it unconnected, so TX_BUFFER_DROPS missed it (the interface
description counts it there). The dispatcher now reports the drop per
port, each through its own event crossing, and bng_top adds it to the
port's TX_BUFFER_DROPS.

Transmit logic. The punt buffer's read-pointer decode takes two registered
steps, and its read side compares Gray codes instead of decoding them. The
framer forms the CRC-8 of a control word in a stage of its own, so the
register before the pins is loaded through one multiplexer (one more word
of latency on the link). The aggregator registers its same-port compare
from the values both ports take next. The decision queue RAM is now
sdp_ram with OUTPUT_REG set, the same two DP16KD in OUTREG mode as before.

The worst path of seed 1 is compared below.

| Clock        | First build                                 | ns   | Final build                                  | ns   |
|--------------|---------------------------------------------|-----:|----------------------------------------------|-----:|
| link_tx_sclk | framer tail byte count to one-byte CRC term | 5.15 | decision FIFO read pointer to its own enable | 5.56 |
| link_rx_sclk | dispatcher port to buffer header            | 5.87 | lane flag next value to lane flag            | 5.35 |

## 4. Remaining paths

The receive side is limited by the eye-scan logic of link_align: the
lane-flag next values of the phase and deskew searches and the sequencer's
next state, load value and countdown enable, which are one function of a
23-state register and several flags. These are five or six LUT levels with
routing about two thirds of the delay (5.03 to 5.35 ns on the four seeds,
one of them the dispatcher's data term). A one-hot or split sequencer is
the next step. The transmit side scatters around its target. Its worst
paths are the read side of the decision FIFO from the core, the reset net
of the level synchronizers in link_unit (still on the synchronizer output),
the framer's burst issue and the aggregator's stream permission, between
4.83 and 5.56 ns. Between runs with the same transmit logic single seeds
moved by up to 26 MHz.

## 5. Not checked here

The DDR cells and clock buffers of link_io are timed only in the full
design, and the ECLK bridging of banks 2 and 3 is not modelled out of
context. Paths from the block inputs (RX buffer heads, raw lane words) start
at the unit's ports and are not timed. Hold is not reported by this flow.
The changed CRC step was compared with the behavioural CRC functions on
20,000 random vectors for each of the four step sizes, by a bench that is
not part of the repository. The link logic was exercised only by the
top-level testbench (CI list), not by a unit bench.

## 6. Registered buffer heads and the third build

The second whole-design run failed link_tx_sclk on a path that left a
port's RX buffer at the die edge, passed the aggregator's port choice and
stream permission, and ended in the stream permission register beside the
aggregator, 8.0 to 9.7 ns with 6.2 to 7.9 ns of routing. Out of context
that path starts at an input port and is not timed, so the change below is
judged here only by the logic behind the new registers.

The aggregator now registers every buffer head (valid, start, end, the
64-bit word) beside itself and returns the pop through two registers, so
no path runs from a buffer into the aggregator and back. A pop issued in
cycle t reaches the buffer in t+2, and the word it takes is seen in t+3.
To keep one word per cycle, a fetcher pops the whole buffer frame (its
header word gives the count) into an eight-word stream queue, and the
reader sends from the queue. A frame is accepted when the fetcher is free
and the reader has taken the previous frame's operands, so the fetch of
one frame overlaps the sending of the one before. A port stays masked from
its accept until the word with its end mark has arrived, and the four-cycle
history then covers the fresh head, so a stale head is never used twice.
The punt room is judged by the reader in its idle cycle, because a punt can
now be accepted before the punt ahead of it has been copied. A committed
frame is read out of its RAM without a gap, so a pop always finds its word
and arrivals are counted from the pops alone. A simulation check reports a
pop that finds no word.

The first build with this change (run r1) gave the results below. The
worst transmit paths were the arrival count into the queue's valid flag
(five levels, 5.22 and 5.56 ns on seeds 2 and 4) and the reset of the
transmit synchronizers in link_unit, still driven from the domain's
synchronizer (6.02 ns on seed 3, 5.16 ns of it routing).

```
rxb_valid_TRELLIS_FF_DI_3.Q -> aggregator.arrive_valid -> stream_count_next
  -> aggregator.go_next ... .DI                                  5.56 ns  (r1 seed 4)
tx_reset_sync.stages -> LUT (69,30) -> remote_aligned_sync.meta .LSR
                                                                 6.02 ns  (r1 seed 3)
rx_core.align.no_eye -> lead_over ... -> align.aligned .DI       5.32 ns  (r1 seed 1)
```

The receive side had three causes. The lane-flag reductions of the eye
scan were taken from the flags' next values, five levels. They are now
taken from the registered flags, so all_done comes two cycles after the
last lane, and the lead capture and the over flag take one step more on
the counts (lead = count - 2, over at count > MAX_SKEW + 2). The decoded
state flags (aligned, in_phase, in_deskew and the two clearing flags) were
compares of the next state, the deepest function of the sequencer. They are
now formed from the state and its exit conditions. `yosys equiv_make`,
`equiv_simple -seq 2` and `equiv_induct -seq 2` prove the new flags equal
to the old on every one of 3,807 compared signals, and the same proof fails
on a copy with the realign term dropped. The dispatcher's 64-bit data term
was built by ABC into six levels, and it now uses the LUT4 grouping of the
CRC step (link_crc_term, three levels). The new term agrees with
`crc32_data_term` on 2,000 random words per half in a Verilator bench
outside the repository, which reports 10,030 mismatches when its mask is
changed by one bit.

`scripts/ooc_link.sh` read the RTL without `-D SYNTHESIS`, unlike
flow/synth.sh. The CRC steps were therefore mapped by ABC instead of their
LUT4 groups, and the simulation checks were read. The define is now passed,
so the unit is timed as it is built in the whole design. Runs before r1 are
not comparable in the CRC paths for this reason.

Run r2 holds every change of this section, including the arrivals counted
from the pops and a local reset copy for the transmit synchronizers of
link_unit. Its seeds 1 and 3 were run first and seeds 2 and 4 after, as
r2b, to stay within five cores while the testbench ran.

| Clock        | Constraint | Base 1 | Base 2 | Base 3 | Base 4 | r1 1   | r1 2   | r1 3   | r1 4   | r2 1   | r2 2   | r2 3   | r2 4   |
|--------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| link_tx_sclk | 200        | 179.92 | 185.80 | 207.08 | 203.25 | 196.97 | 191.68 | 166.14 | 179.82 | 199.88 | 200.20 | 205.68 | 218.10 |
| link_rx_sclk | 200        | 186.85 | 198.93 | 192.79 | 192.27 | 188.04 | 200.88 | 198.18 | 190.19 | 181.98 | 207.04 | 206.23 | 193.84 |
| core_clk     | 125        | 196.62 | 191.53 | 188.57 | 187.86 | 188.86 | 196.73 | 193.12 | 185.98 | 196.62 | 186.36 | 185.84 | 173.13 |

The base run is the working tree at its start (commit d634863), which
reproduces the figures of section 2. Utilization grew from 7,523 to 8,156
TRELLIS_FF and from 10,989 to 11,006 TRELLIS_COMB (r2 seed 1), mostly the
512 head registers and the stream queue.

The worst paths of r2 are listed below.

```
framer.tail_bytes -> one_term_7 ... .DI                          5.00 ns  (r2 seed 1, tx)
dispatch.final_valid -> commit_last -> exit_commit
  -> dispatch.desc_data .LSR                                     5.49 ns  (r2 seed 1, rx)
align.all_done ... -> lane_over_next -> .CE                      4.85 ns  (r2 seed 3, rx)
framer.next_total -> pending_eof -> tx_drained .DI               4.86 ns  (r2 seed 3, tx)
```

Run r2 meets link_tx_sclk on seeds 2, 3 and 4 and misses it on the
committed seed 1 by 0.12 MHz (5.00 ns, the framer's one-byte CRC term). It
meets link_rx_sclk on seeds 2 and 3 and misses it on seeds 1 (181.98 MHz)
and 4 (193.84 MHz), so the receive target stays unmet. core_clk meets on
every seed.

```
align.all_done ... -> lead_over ... -> align.lane_count .CE      5.16 ns  (r2 seed 4, rx)
```

The seed 4 path is the deskew count enable, which decodes the 23-state
register with the restart test. Moving the count updates onto the decoded
state flags is the next step there. The receive miss of r2 seed 1 is the
dispatcher's commit decision
(`exit_commit`, which also selects the descriptor written), with 4.27 ns of
routing over its fan-out. It was not changed in this work. Selecting the
descriptor on registered flags needs the marker rule to step aside for a
failed frame end, and that change was not made without a testbench run.

## 7. Not checked in section 6

No whole-design place and route was run with these changes, so the fix of
the port-to-aggregator path is not yet seen in routed figures. The
new fetcher was exercised only by the top-level testbench. On the state of
run r2, `scripts/run_tb.sh ci_cw_error ci_short punt_and_inject` passed all
three (ci_short 240 upstream frames sent, 232 on the link, 8 punts read,
latency at most 6,599 ns), with no report of a pop that found no word. The
reader is designed to keep two cycles per frame besides its words, as
before, with the next frame fetched while one is sent, but the rate at
64-byte frames on all ports was not measured.

## 8. Crossing report on the link transmit reset

The crossing report of commit bb40f09 failed two crossings into link_io,
"synchronizer without async_reg". The report was at fault. In the mapped
netlist the second stage of `link.tx_reset_sync` keeps no HDL name on its
output, only the name of the inverter it feeds (`link.io.tx_reset_LUT4_Z_D`),
so the report placed the flop in link_io and found no async_reg there. The
report now places a flop with a nameless output in the instance of the flop
that feeds it from the same source line. On the netlist of bb40f09
(`--netlist-only`) both crossings then read `ok` as
`... -> link.tx_reset_sync`, 2 bits, and 432 crossings are listed. The one
failure left in that mode is `sram_dq -> counters`, an input that the
netlist-only run was not told is an interface. The case
`tests/cases/crossing/renamed_stage.v` reproduces the naming. The report of
d634863 fails on it with the same message, and the changed report passes.
The design's reset of the DDR cells was not changed, and its start-up order
against the edge clock buffer and divider is not yet written down.

## 9. Receive timing, transmit CRC path and gearing start-up

Each change of this section either keeps the logic's cycle behaviour
exactly or is named as a change of timing. The first group answers the
causes left in section 6.

The framer's one-byte CRC term selected byte 0, 2, 4 or 6 of the last word
and then formed its term, so the byte count sat at the head of the XOR tree.
The four terms are now formed a stage early from the word and the count
only selects one, as the dispatcher already did.

The deskew counts of link_align were updated inside the sequencer's case
statement, so their enables decoded the 23-state register. They now move in
a block of their own on the decoded flags, `clearing_counts` (true exactly
in ST_DESKEW_SETTLE) and `in_deskew` (exactly ST_DESKEW). Run r3 then showed
the restart test (`|any_over && !&every_done`) ahead of the count enables,
5.02 ns on seed 1. The restart test is now one register, formed from the
lane flags in the cycle in which the halves were formed, so it has the same
value in every cycle.

The dispatcher's commit decision selected the descriptor word. The
descriptor is now taken into `commit_desc` every cycle and written one cycle
after the commit, selected by the registered commit (`commit_last`). The
marker rule still holds. A commit in cycle t counts its sequence number at
the end of t and writes its descriptor in t+1. A marker is held back in t,
t+1 and t+2 as before, so it never meets the commit's descriptor, and a
marker sent from t+3 on carries the counted number. A simulation check
reports a marker in the cycle of a commit's descriptor. The dispatcher's
idle flag now includes that cycle. The descriptor FIFO's full flag is still
judged in the commit cycle, and the write reaches the FIFO one cycle later
than before. Because a marker cannot be written in the commit cycle and
commits are at least two cycles apart, no more writes are in flight
against the full level than before.

Three further paths came up in runs r3 to r5.

```
aggregator.forward_words[pick_taken] == 1 -> fetch_last          5.24 ns  (r3 seed 2, tx)
framer.pending_eof -> framer idle -> tx_drained .DI              5.03 ns  (r4 seed 1, tx)
align.word -> deframer.crc8_1 .DI                                5.02 ns  (r4 seed 2, rx)
deframer.crc8_low_1 -> pass_2 .DI                                5.35 ns  (r5 seed 1, rx)
```

A buffer frame takes one word only when its length is zero, so a per-port
flag `forward_single` is registered from the length and the fetcher selects
it instead of comparing the selected count. The 8-bit count also wraps to
one from a length of 2,041 bytes, where the flag differs. Frames are limited to
MAX_FRAME (1,526 bytes), so no buffer header should carry such a length,
but the port writer's bound on the field was not checked here. The drained report of link TX
took the framer's idle flag across the unit. The three terms are now
registered beside their blocks and combined a cycle later, so `drained` is
exactly the old report one cycle late. Under quiesce no work restarts once
the blocks are idle, so the late report is never wrong. The control-word
check byte of the deframer is linear in the word. Each half's share is now
formed in stage 1, the received byte added to the low half, and stage 2
only compares the two halves. The format test of the control word moved into
stage 1 beside them. A first split that kept the byte compare in stage 2
(run r5) moved the depth into `pass_2`.

`yosys equiv_make`, `equiv_simple -seq 2` and `equiv_induct -seq 2` prove
the new link_align equal to that of commit f3f025d on all 3,805 compared
signals, and the proof fails on a copy whose restart register drops the
`!&lane_done` term. The same proof holds for link_deframer on 445 signals.
The proofs of link_framer and link_aggregator are listed in section 10.

The gearing now starts in the order given in the Clock and Reset Plan,
section 6.5, at every release of a link domain's reset. A sequencer per side
in link_io counts the steps in core_clk and drives ECLKSYNCB STOP, CLKDIVF
RST and, through a synchronizer in the divided clock, the DDR cells' reset.
The domain reset of link_unit is released after the sequence. The
out-of-context script passes STOP and RST through, so the figures below
time only the fabric side of the sequence.

Runs r3 to r6 are working-tree states of this section on commit f3f025d,
all with `scripts/ooc_link.sh`. Run r3 holds the first three fixes, r4 adds
the restart register, `forward_single` and the first deframer split, r5 the
drained registers, and r6 the final deframer check. Because of the load on
the machine, each run placed two seeds at a time (r6 seeds 1 and 2, then 3
and 4). The figures of r2 are those of section 6 and were not run again.

| Clock        | Constraint | r2 1   | r2 2   | r2 3   | r2 4   | r3 1   | r3 2   | r4 1   | r4 2   | r5 1   | r5 2   | r6 1   | r6 2   | r6 3   | r6 4   |
|--------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| link_tx_sclk | 200        | 199.88 | 200.20 | 205.68 | 218.10 | 198.45 | 190.73 | 198.97 | 209.95 | 201.53 | 210.66 | 211.86 | 200.72 | 225.68 | 204.83 |
| link_rx_sclk | 200        | 181.98 | 207.04 | 206.23 | 193.84 | 199.36 | 199.04 | 210.08 | 208.55 | 187.02 | 188.29 | 201.37 | 199.24 | 207.90 | 212.49 |
| core_clk     | 125        | 196.62 | 186.36 | 185.84 | 173.13 | 186.99 | 181.62 | 188.75 | 196.73 | 196.73 | 177.90 | 192.05 | 188.75 | 185.98 | 196.62 |

Utilization of r6 seed 1 is 8,350 TRELLIS_FF and 11,251 TRELLIS_COMB,
against 8,156 and 11,006 for r2, mostly the descriptor copy and the byte
terms.

The worst paths of r6 are listed below.

```
decision_fifo.rd_binary -> rd_gray .CE                           4.72 ns  (r6 seed 1, tx)
dispatch.crc_final -> verdict ... -> stage_eof[5] .DI            4.97 ns  (r6 seed 1, rx)
decision_fifo.rd_binary -> rd_binary .CE                         4.98 ns  (r6 seed 2, tx)
align.word -> deframer check half (5 levels) .DI                 5.02 ns  (r6 seed 2, rx)
framer.next_total -> loaded .DI                                  4.43 ns  (r6 seed 3, tx)
desc_fifo.wr_binary -> rd_pointer_sync compare .DI               4.81 ns  (r6 seed 3, rx)
decision_fifo.rd_binary -> rd_gray .CE                           4.88 ns  (r6 seed 4, tx)
dispatch.crc_expected -> verdict ... -> stage_eof[5] .DI         4.71 ns  (r6 seed 4, rx)
```

Run r6 meets link_tx_sclk on all four seeds and link_rx_sclk on seeds 1, 3
and 4. It misses link_rx_sclk on seed 2 by 0.76 MHz (5.02 ns), on a half of
the deframer's check byte, which ABC builds in five levels from the aligned
word (1.25 ns on its first net). The receive target is therefore still not
met on every seed. The next step there is the LUT4 grouping of the CRC step
for the check byte, or a split into quarters, each a 16-bit parity. The
script passes, because the committed seed meets every clock.

## 10. Not checked in section 9

The top-level testbench (`scripts/run_tb.sh --out build/tb ci_cw_error
ci_short ci_reset link_loss_mid_frame`, two runs at a time) was built from
the state of run r5, so it holds every change of section 9 except the final
deframer check. That change is covered only by the equivalence proof above.
Its results are listed below.

```
RESULT ci_cw_error PASS 1077s
RESULT ci_reset PASS 1204s
SUMMARY test=ci_reset seed=1 result=PASS errors=0 sim_us=1589 up_sent=689 up_on_link=682 ds_sent=534 punts_read=0 latency_max_ns=34147 guarded_resets=2
```

ci_cw_error and ci_reset passed. ci_reset resets the core and sram domains
only. ci_short and link_loss_mid_frame had not finished when this record was
written, after 42 and 16 minutes of wall time on a machine loaded to about
60 runnable processes, so their results are not known here. In
link_loss_mid_frame the link had realigned 179.9 us after the receive clock
returned, which is the one case that runs the receive gearing sequence
after a domain reset. In every run the link came up at 340.5 us.

The gearing sequence was exercised only in these testbench runs, with the
project's models of ECLKSYNCB and CLKDIVF, where the link came up at
340.5 us as before. No check watches the order of its steps. The
out-of-context runs do not place the real edge clock cells, so the routed
delay from the core_clk sequencer into the synchronizers of the divided
clocks was not measured against the crossing bound of 6.667 ns. The
crossing report's own cases pass (`scripts/test_release_checks.sh`, 16
cases, 0 failures), but the report was not run on a whole-design netlist of
this state. The port units' synchronizers on the link clocks are not held
by the sequence, so those domains can leave reset before the 128 ns pause
of their clock. No whole-design place and route was run.

The equivalence proofs of link_framer and link_aggregator against commit
f3f025d did not finish in time. The framer proof reads the CRC steps without
`SYNTHESIS` because the LUT4 cells have no SAT model, and the aggregator
proof stopped on the DP16KD cells of its queue RAM under `SYNTHESIS`. The
dispatcher and link_tx_core changes alter the timing by one cycle and are
checked only by the testbench.

## 11. Wide XOR terms on both sides

The receive target of section 9 was missed on one seed by a half of the
deframer's check byte. Run b0 is commit 8ec4aa9 as it stands. Its link
logic differs from that of run r6 by the refused-frame and unpaired-event
changes of commits e631ca5 and b565de8, none of them in the check byte, yet
the miss moved to seed 4 and to a second copy of the same function.

```
align.word -> align.word_crc8 (5 levels)                         5.23 ns  (b0 seed 4, rx)
dispatch.crc_final -> verdict (5 levels)                         4.50 ns  (b0 seed 1, rx)
dispatch.tail_bytes_1 -> tail_term_2 (5 levels)                  4.68 ns  (b0 seed 3, rx)
framer.head -> data_low_1 (5 levels)                             4.85 ns  (b0 seed 2, tx)
```

All four are XOR trees of 16 to 64 inputs that synthesis was left to map.
ABC shares subterms between result bits and builds chains of five LUT
levels where three suffice, so the depth followed whichever copy the placer
spread furthest. The CRC-32 steps and the dispatcher's word term were
already placed as LUT4 groups (section 6). The remaining trees now are too.

- The control-word check byte is formed as three shares that must XOR to
  zero: bits 31:0 with the received byte, bits 47:32 and bits 63:48. No
  share bit has more than 16 inputs, so each share is two levels of LUT4
  groups (`link_crc8_share`, in link_crc_step.sv). The deframer and the
  aligner's confirmation flags both use it, and their stage-2 tests only
  check the XOR of three registered bytes. The two copies compute the same
  registers, and synthesis merges them.
- The framer's two data term halves use `link_crc_term` (three levels), as
  the dispatcher's already did.
- The 16-bit tail terms of the framer and the dispatcher were a mux of two
  halves ahead of the term. Both halves' terms are now formed a stage
  early (`link_crc_term` with the new BITS parameter, two levels) and the
  byte count selects one.
- The dispatcher's verdict compared two 32-bit registers. The received CRC
  is now added in the LUT that selects the last step, so the verdict tests
  one register for zero.

Every change keeps the cycle behaviour exactly. `yosys equiv_make`,
`equiv_simple -seq 2` and `equiv_induct -seq 2` prove each changed block
equal to that of commit 8ec4aa9. The changed block is read with `SYNTHESIS`
defined and the LUT4 cells given their behaviour, so the groups that
synthesis sees are the ones proved. The deframer and the framer were also
proved as simulated (without `SYNTHESIS`). The dispatcher's simulation
checks cannot be read by the proof, so both of its sides are read as
synthesized. The proofs ran outside the repository. Each proof and the
fault planted in a copy to see it fail are listed below.

| Block         | Signals proved | Planted fault                            | Result of the fault              |
|---------------|---------------:|------------------------------------------|----------------------------------|
| link_deframer |            510 | middle share mask loses bit 33           | `pass_2` unproven                |
| link_deframer |            510 | LUT4 group INIT 0x6997, synthesized view | `pass_2` unproven                |
| link_align    |          3,797 | low share mask loses bit 8               | `word_is_idle` unproven          |
| link_framer   |          8,698 | high 16-bit tail term mask loses bit 0   | 12 bits of `two_term_5` unproven |
| link_dispatch |         10,953 | received CRC added without its inversion | `verdict` unproven               |

The runs are `OOC_JOBS=3 taskset -c 7-9 scripts/ooc_link.sh 1 2 3 4` in a
worktree of commit 8ec4aa9: b0 unchanged, b1 with the check-byte shares in
the deframer and the aligner, b2 with every change above. `OOC_JOBS` is new
and places at most that many seeds at once, so three seeds ran side by
side and the fourth after them. Each run took about 9 minutes.

| Clock        | Constraint | b0 1   | b0 2   | b0 3   | b0 4   | b1 1   | b1 2   | b1 3   | b1 4   | b2 1   | b2 2   | b2 3   | b2 4   |
|--------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| link_tx_sclk | 200        | 220.22 | 206.27 | 205.30 | 202.39 | 203.87 | 210.88 | 209.64 | 198.77 | 213.45 | 198.93 | 224.37 | 203.83 |
| link_rx_sclk | 200        | 222.32 | 213.54 | 213.81 | 191.20 | 207.00 | 193.80 | 198.85 | 214.45 | 217.82 | 197.24 | 218.39 | 218.91 |
| core_clk     | 125        | 191.53 | 194.93 | 196.62 | 194.70 | 190.44 | 183.59 | 186.78 | 190.51 | 174.28 | 177.81 | 168.89 | 174.95 |

Run b1 moved the receive misses to the dispatcher's 16-bit term (seed 2,
5.16 ns) and its verdict (seed 3, 5.03 ns), which b2 then changed. In b2 no
receive path of seeds 1, 3 and 4 is a CRC term any more. The worst paths
of b2 are listed below.

```
align.word_held -> align.word_is_idle                            4.59 ns  (b2 seed 1, rx)
framer.total -> carry chain -> burst readiness flag              4.68 ns  (b2 seed 1, tx)
align.no_eye -> sequencer countdown (2.32 ns on its first net)   5.07 ns  (b2 seed 2, rx)
framer.head.need -> carry chain -> burst readiness flag          5.03 ns  (b2 seed 2, tx)
deframer.train_b_1 -> deframer.empty_2 .CE                       4.58 ns  (b2 seed 3, rx)
framer.loaded -> framer.issue .CE                                4.46 ns  (b2 seed 3, tx)
align.word_held -> align.word_is_idle                            4.57 ns  (b2 seed 4, rx)
framer.total -> carry chain -> burst readiness flag              4.91 ns  (b2 seed 4, tx)
```

Run b2 meets both link clocks on seeds 1, 3 and 4 and misses both on seed
2, link_rx_sclk at 197.24 MHz and link_tx_sclk at 198.93 MHz. Neither miss
is a CRC term. The receive miss is the eye-scan flag `no_eye`, one register
read by the sequencer, which the placer put beside the lane flags it
reduces, 2.32 ns away. The transmit misses of b1 and b2 are the framer's
burst readiness compares and the read side of the decision FIFO
(rtl/lib/async_fifo.sv, whose empty flag is a subtraction tested for
zero), which the transmit changes did not touch. In b0 to b2 the same
transmit logic placed at anything from 198.77 to 224.37 MHz, so the
transmit side still sits within the spread of placement. core_clk fell
from about 195 to about 174 MHz and stays far above 125 MHz. Utilization
of b2 seed 1 is 8,562 TRELLIS_FF and 11,811 TRELLIS_COMB, against 8,442
and 11,400 for b0, mostly the LUT4 groups that ABC had shared.

## 12. Punts held by the upstream XOFF bit

The aggregator held only forwarded frames for a port whose upstream XOFF
bit was set. A punt, a dropped frame or an unpaired frame of that port was
still eligible and was taken from the RX buffer, so punts reached the host
while the forwarding device held the port, against specification sections
2.1 and 13.6. The cause was the eligibility term, which tested the bit only
for a paired FORWARD decision.

```
eligible[p] = settled[p] && !quiesce
              && (class_skip[p] || (class_pair[p] && (!class_forward[p] || !remote_xoff[p])));
```

The bit now gates the port as a whole, so every frame of the port waits at
the head of its buffer, whatever its decision, and the rules added to
specification section 13.6 follow. A head decision without a frame is still
discarded, because it takes nothing from the buffer. The term loses an
input and gains no logic.

Run b3 added this change to b2 together with a second register on the
eye-scan flag `no_eye` (the receive miss of b2 seed 2), for which the
centring state waited for its loaded count of 3. It met link_tx_sclk on
all four seeds but missed link_rx_sclk on seeds 1 and 3, on the receive
reset copy to the aligner (5.28 ns, 4.41 ns of it routing) and on the
deframer's training flags (5.07 ns), paths the change did not touch. The
`no_eye` change was dropped so as to keep the aligner as proved and tested
in section 11. Run b4 is b2 with the aggregator change alone, placed two
seeds at a time (`OOC_JOBS=2`) while the testbench was being built.

| Clock        | Constraint | b2 1   | b2 2   | b2 3   | b2 4   | b3 1   | b3 2   | b3 3   | b3 4   | b4 1   | b4 2   | b4 3   | b4 4   |
|--------------|-----------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|-------:|
| link_tx_sclk | 200        | 213.45 | 198.93 | 224.37 | 203.83 | 202.96 | 206.53 | 205.38 | 208.12 | 215.24 | 200.64 | 208.55 | 206.14 |
| link_rx_sclk | 200        | 217.82 | 197.24 | 218.39 | 218.91 | 189.57 | 215.10 | 197.20 | 214.22 | 206.44 | 204.83 | 204.62 | 220.51 |
| core_clk     | 125        | 174.28 | 177.81 | 168.89 | 174.95 | 188.82 | 194.33 | 183.52 | 185.43 | 185.39 | 188.61 | 196.43 | 188.75 |

Run b4 meets both link clocks and core_clk on all four seeds. Its worst
paths are listed below. The aggregator's eligibility is not among them, and
the one aggregator path is the fetcher's stream count.

```
desc_fifo.wr_binary -> write count (carry chain)                4.84 ns  (b4 seed 1, rx)
decision_fifo write pointer -> rd_binary .CE                     4.65 ns  (b4 seed 1, tx)
align.word_held -> align.word_is_idle                            4.88 ns  (b4 seed 2, rx)
framer.total -> carry chain -> burst readiness flag              4.98 ns  (b4 seed 2, tx)
align.word_held -> align.word_is_idle                            4.89 ns  (b4 seed 3, rx)
aggregator.fetch_open -> stream count enable                     4.80 ns  (b4 seed 3, tx)
receive board reset copy -> remote_xoff .LSR                     4.53 ns  (b4 seed 4, rx)
framer.total -> carry chain -> burst readiness flag              4.85 ns  (b4 seed 4, tx)
```

The margins are small. The worst paths of b4 lie between 4.53 and 4.98 ns
against 5.00 ns, and runs b0 to b4 show single seeds moving by up to
25 MHz between builds whose logic on that side did not change. A whole
design takes more of it back, so the figures of b4 are no promise of the
routed design.

## 13. Tests and what was not checked

The testbench runs below were made with `scripts/run_tb.sh`, seed 1, on
three cores of a machine shared with other work, so their wall times are
longer than on an idle machine. The state of run b2 passed the CI
list and the link tests of the whole list, 12 of 12. The state of run b4
passed the same 12 and `punt_and_inject`, on a build of the bench that
holds one more test (below) and is otherwise the committed bench. The b4
runs were started as three invocations sharing one output folder, so the
pass counts that two of them printed at the end are wrong (the shared
`results.txt` was overwritten). Every run's RESULT and SUMMARY line reads
PASS.

| Test                    | b2   | Wall time | b4   | Wall time |
|-------------------------|------|----------:|------|----------:|
| selftest                | pass | 1 s       | pass | 0 s       |
| icarus_smoke            | pass | 95 s      | pass | 89 s      |
| ci_short                | pass | 1,912 s   | pass | 1,348 s   |
| ci_errors               | pass | 2,117 s   | pass | 1,475 s   |
| ci_stalls               | pass | 416 s     | pass | 627 s     |
| ci_reset                | pass | 561 s     | pass | 792 s     |
| ci_cw_error             | pass | 363 s     | pass | 538 s     |
| ci_same_session         | pass | 1,173 s   | pass | 947 s     |
| ci_mdio                 | pass | 145 s     | pass | 146 s     |
| link_lane_skew          | pass | 918 s     | pass | 332 s     |
| link_loss_mid_frame     | pass | 752 s     | pass | 855 s     |
| link_control_word_error | pass | 712 s     | pass | 667 s     |
| punt_and_inject         |      |           | pass | 820 s     |
| punt_under_xoff (bench) | fail | 366 s     | pass | 367 s     |

No CI test sets an upstream XOFF bit while a punt waits. `ci_stalls` holds
ports with XOFF but sends no punts, and the punt tests send no XOFF. The
new rule was therefore checked by a test written for this work and kept
outside the repository, `punt_under_xoff`. It holds port 2 with its XOFF
bit, sends three PADI frames on port 2 and one on port 3, and reads the
punt buffer after 40 us and again 40 us after the bit clears. On the state
of b4 it read one punt of port 3 and then the three of port 2. On the
aggregator of b2 it failed with `3 port 2 punts read while its XOFF bit was
set`.

The whole design of the b4 state was synthesized with `flow/synth.sh` to
46,919 LUT4, 3,974 CCU2C and 159 DP16KD (46,555 LUT4 at commit 8ec4aa9) and
packed with `flow/pack.sh`, whose log check is clean. After these runs the
alignment of three assignments in link_framer was tidied (whitespace only),
and the lint of `scripts/lint.sh` was run again.

The following were not checked. No whole design was placed and routed with
these changes, and the DDR cells, edge clocks and pins of link_io are not
timed out of context. The aggregator change is a change of behaviour and
was not proved equal to anything. It was checked only by the runs above.
Held drops and held unpaired frames, the hold during the device's training
blocks and PUNT_FULL after a held burst were not exercised by any test. The
`no_eye` register of run b3 was timed only and is not in the tree. The
read side of the decision FIFO (rtl/lib/async_fifo.sv) appears among the
worst transmit paths of b1, b3 and b4. Testing the read pointers for
equality instead of subtracting them would shorten it, but that was not
tried. The whole test list (`scripts/run_tb.sh all`) was not run.
