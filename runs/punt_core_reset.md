# Punt frame read across a core reset

## 1. Cause and fix

A core reset while the host read a punt frame turned the rest of that frame
into zeros. The read side of the punt buffer in the link unit took the core
reset, while its reader, the host unit's punt reader, is on the board reset
only. When the core reset asserted in the middle of a frame, the buffer
dropped the rest of that frame up to the next sof word and gated punt_valid.
The host's reader still counted out the frame's words and returned zeros for
them. The first words after the reset could still read right, because they
were already in the RAM output register or in the host's word register.

The read side of the punt buffer is now on the board reset only, and the
drop of the rest of a frame, which served only the core reset, is gone
(commit 6de7d14). The write side is unchanged: a link TX reset moves the
write pointer back to the last committed frame.

The other paths between the host unit and a domain that runs on through a
core reset were read in the RTL. The status and event synchronizers into
core_clk, the re-wrap settings and the snap length crossing are on the board
reset. The port units' inject writers are on the core reset and hold only
the part of a copy that is not yet committed. The host unit starts such a
copy again from its first word (interface section 4.7), and committed inject
frames are kept. The core-side gates of the descriptor and decision
crossings belong to the core domain itself. No other path was changed.

## 2. Test

`core_reset_punt_read` sends a discovery frame and a second one behind it on
one port, reads the first as its header and part of its data words, runs a
core reset of 1 to 5 us, then reads the rest and the second frame and checks
every byte. Four cases are run, split after the header alone and on both
halves of a 64-bit buffer word. The first failing check on commit 3b02338,
seed 1:

```
[len351_first_word85] first punt, port 7, 351-byte punt split after 83 data
words, data word 85, byte 340 reads 00, 21 sent, is 0, 111c6b21 expected
```

| Case (length, split, next length) | Commit 3b02338                         | Commit 6de7d14 |
|-----------------------------------|----------------------------------------|----------------|
| 351, 83 data words, 170           | 3 of 88 words wrong from byte 340      | all whole      |
| 438, 50 data words, 97            | 58 of 110 words wrong from byte 208    | all whole      |
| 576, 143 data words, 260          | first whole, next 65 of 65 wrong       | all whole      |
| 200, header only, 64              | 50 of 50 wrong, next 16 of 16 wrong    | all whole      |

In the third case the reset fell after the last stream word of the first
frame had been taken, so the buffer dropped the whole next frame instead.
On both RTL versions punt_buffer_full and core_reset_link_events pass.

## 3. Runs

| Run                                                          | Result                         | Wall time |
|--------------------------------------------------------------|--------------------------------|-----------|
| core_reset_punt_read, punt_buffer_full, core_reset_link_events, RTL of 3b02338 | first fails, others pass | 420 s |
| the same three, RTL of 6de7d14                               | 3 of 3 pass, 573 checks        | 358 s     |
| `scripts/run_tb.sh --jobs 9 all`, clean export of 6de7d14    | 77 of 78, judged PASS          | 3,196 s   |
| core_reset_punt_read, punt_buffer_full, punt_and_inject, core_reset_link_events, core_reset_during_insert, ci_reset, clean export of 91fb11a | 6 of 6 pass | 723 s |
| `scripts/ooc_link.sh 1 2 3 4`, clean exports of both commits | see below                      | 6 to 7 min each |
| `.ci/run` on a clean clone of 91fb11a, empty HOME            | pass, faults 4 of 4            | 1,049 s   |
| `crossing_report.py --netlist-only` on the CI netlist        | 491 crossings, none failing    |           |

The whole-list run fails only core_reset_first_cycle, which is listed in
tests/known_misses.txt, and `judge_results.py --run all` passes it. It ran
without coverage and before core_reset_punt_read was in the list. The
crossing report gave 492 crossings on commit 3b02338. The one fewer on
91fb11a is the counter read return's data, classed as one group of 147 bits
instead of two of 2 and 145, and the punt buffer's two pointer crossings
read `ok` on both.

The link unit alone is given below in MHz (target a third above the board
clocks). Both runs used the same script and settings, and the RTL of the link
unit is the same at commit 91fb11a as at 6de7d14.

| Clock        | Target | 3b02338 s1 | s2     | s3     | s4     | 6de7d14 s1 | s2     | s3     | s4     |
|--------------|--------|------------|--------|--------|--------|------------|--------|--------|--------|
| link_tx_sclk | 200    | 216.50     | 198.61 | 199.08 | 212.18 | 196.89     | 211.55 | 210.93 | 209.34 |
| link_rx_sclk | 200    | 206.70     | 205.42 | 201.57 | 206.48 | 205.09     | 198.14 | 192.01 | 197.82 |
| core_clk     | 125    | 187.41     | 183.05 | 194.89 | 193.12 | 193.31     | 188.89 | 186.46 | 165.98 |

The fix takes 5 logic cells and 2 flops out of the unit (12,298 to 12,293
TRELLIS_COMB, 8,893 to 8,891 TRELLIS_FF), all on core_clk. The critical
paths of the new run lie in logic that the fix did not touch, and over
70% of each is routing:

| Seed, clock     | Path                                                      | Total    | Routing  |
|-----------------|-----------------------------------------------------------|----------|----------|
| 1, link_tx_sclk | framer word register to the CRC-8 register                | 5.079 ns | 3.784 ns |
| 2, link_rx_sclk | aligner's done flag through its sequencer decode          | 5.047 ns | 3.752 ns |
| 3, link_rx_sclk | aligner's state through five LUT levels of that decode    | 5.208 ns | 3.733 ns |
| 4, link_rx_sclk | aligner's state through the same decode                   | 5.055 ns | 3.580 ns |

## 4. Not run

The whole design was not placed and routed with the fix. The 10 ms run,
coverage, the netlist smoke test and `make faults-top` were not run. The
test covers a reset between two host transactions only, on idle ports, with
whole punts, seed 1. A reset in the middle of a PUNT_DATA burst, snap punts,
a punt arriving during the reset and a link TX reset across a punt read are
not covered.
