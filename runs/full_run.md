# 10 ms full-rate run

## 1. Run

The test `full` of tb/tb_tests.sv was run on the RTL of commit d634863, with
the bench of the working tree (doc/verification.rst, section 4.1), seed 1,
single-threaded:

    scripts/run_tb.sh --out build/full --jobs 1 full

which is what `make sim-full` runs. The build started at 03:20 UTC on
21 December 2026 (TB_BUILD_JOBS=1, 10 minutes) and the simulation ran from
03:30:44 to 05:27:35, on a shared machine whose load stayed between 31 and 37
on 15 cores. The log is `build/full/logs/full.log`, and
`build/full_stamps.log` holds the wall time of every progress line.

Before the run the test was read against the acceptance of the requirements
and changed in three places. Frame lengths were uniform between 64 and 1,518
bytes, so each end came up about once in 1,455 frames. A quarter of the
frames are now 64 bytes and a quarter 1,518 bytes (payloads of 30 and 1,492
bytes downstream), the rest uniform between. A frame that the model itself
drops, a policed one for example, did not fail the test. It now also requires
every upstream frame to be forwarded and measured at the link and every
downstream frame to leave its port. The test prints its progress every
500 µs and takes `+FULL_US` for a shorter slice.

## 2. Result

The run passed. Its summary line and figures are given below.

    full: latency max 11.649 us over 12320 frames
    full: frames upstream 12320, downstream 12353
    SUMMARY test=full seed=1 result=PASS errors=0 sim_us=13859 up_sent=12320
      up_on_link=12320 ds_sent=12353 punts_read=0 latency_max_ns=11648

| Item                               | Figure                    |
|------------------------------------|---------------------------|
| Traffic, both ways, every port     | 10.0 ms (2,762 to 12,762 µs) |
| Upstream frames sent and on link   | 12,320 and 12,320         |
| Downstream frames sent and on PHYs | 12,353 and 12,353         |
| Upstream latency, worst            | 11.649 µs (bound 12 µs)   |
| Errors                             | 0                         |
| Engine time                        | 13,859 µs                 |
| Wall time of the simulation        | 7,011 s (3,719 s CPU)     |

Each port carried 1,540 upstream frames in 10 ms, 6.5 µs a frame, which is
line rate for the mean frame of 791 bytes plus preamble and gap. Every frame
was checked byte for byte against the model, with the port, drop and session
counters of all eight ports and all 16,384 SRAM records at the end. The
worst latency rose from 10.228 µs in the first 500 µs to 11.649 µs at
6,262 µs and stayed there, so 0.351 µs of margin was left. The run does not
force the eight-port collision of 1,518-byte frames, which
`collision_latency` covers.

## 3. Speed and threads

The runs that set the choice are listed below. All used seed 1.

| Run                                     | Engine time              | Wall time | Result |
|-----------------------------------------|--------------------------|----------:|--------|
| `+FULL_US=100`, 1 thread                | 4,296 µs                 | 1,238 s   | pass, 168 frames, 8.547 µs worst |
| `+FULL_US=1500`, `--threads 4`          | link-up at 340.5 µs not reached | stopped at 603 s | none |
| `+FULL_US=1500`, 1 thread, beside it    | link-up at 340.5 µs      | 148 s     | stopped for the full run |
| full, 1 thread                          | 13,859 µs                | 7,011 s   | pass |

The full run spent 190 s up to link-up, 1,419 s on the set-up of 64 sessions
through the host bus and the first 500 µs of traffic, 4,498 s on the rest of
the traffic (2.1 µs of engine time per second, between 0.9 and 3.8 as the
machine's load changed), 67 s on the drain and 837 s on the end-of-test reads. The four-thread
build was slower than one thread by more than four times up to link-up, so
the run stayed single-threaded. `-O3` and `--x-assign fast` were not tried.

## 4. Repeat on commit 8ec4aa9

The run was repeated with `make sim-full` from a clean export of commit
8ec4aa9, after the per-port downstream queues, the core drain handover and
the link and port timing fixes. The build started at 08:25 UTC on
21 December 2026 and the simulation ended at 09:45, beside a whole-design
place and route and other testbench runs (load 16 to 25 on 15 cores).

    full: latency max 11.457 us over 12339 frames
    full: frames upstream 12339, downstream 12289
    SUMMARY test=full seed=1 result=PASS errors=0 sim_us=13858 up_sent=12339
      up_on_link=12339 ds_sent=12289 punts_read=0 latency_max_ns=11456

The figures of the two runs are compared below.

| Item                               | d634863        | 8ec4aa9        |
|------------------------------------|---------------:|---------------:|
| Upstream frames sent and on link   | 12,320, 12,320 | 12,339, 12,339 |
| Downstream frames sent             | 12,353         | 12,289         |
| Upstream latency, worst            | 11.649 µs      | 11.457 µs      |
| Errors                             | 0              | 0              |
| Wall time of the simulation        | 7,011 s        | 4,709 s        |

The frame counts of the two runs differ with the same seed, and the cause
was not looked into. Every frame of each run was checked. The worst latency was reached at 7,262 µs and left 0.543 µs of margin.

## 5. Run on commit 8a2359a

`make sim-full` was run from a clean export of commit 8a2359a, which holds
the decision FIFOs in block RAM, the SRAM capture and turn-around change,
the SPI MISO change, the link check-byte shares, the held-port punts and the
core's count and issue queues. It started at 11:47 UTC on 21 December 2026
beside a whole-design place and route, and it failed the 12 µs bound:

| Port | Frame | Latency   | Engine time |
|-----:|------:|----------:|------------:|
| 6    | 1,567 | 12.912 µs | 3,171 µs    |
| 0    | 14,377 | 12.731 µs | 6,629 µs   |

No other error had been printed when the run was ended by the machine's
shutdown, before its final summary, and its log was not kept. The frame
counts of that run are therefore not known.

Slices of 700 µs (`--plusargs +FULL_US=700`) were run on copies of the
commit with one change at a time taken back to commit 8ec4aa9. With the
core engine or the link aggregator of commit 8ec4aa9 the bench sent the same
898 frames and the same frame missed by the same 12.912 µs, so neither of
those two changes is the cause. With the SRAM change or the decision FIFO
change taken back, the bench's traffic changed (882 and 873 frames, worst
9.561 and 9.696 µs), because its random draws depend on the engine's
timing, so those two comparisons decide nothing.

## 6. Latency miss after commit 8ec4aa9

### 6.1 Failure

The 10 ms run failed on commit 8a2359a. Port 6 frame 1567 took 12.912 µs at
3,171 µs of engine time, and port 0 frame 14377 took 12.731 µs at 6,629 µs.
A 700 µs slice of commit a3de2f9 gives the first miss again:

    scripts/run_tb.sh --out build/tb --plusargs +FULL_US=700 full
    [3171672166 ps] ERROR: port 6 frame id 1567 latency 12.912 us over the bound
    SUMMARY test=full seed=1 result=FAIL errors=1 sim_us=4765 up_sent=898
      up_on_link=898 ds_sent=902 punts_read=0 latency_max_ns=12912

### 6.2 Measurement

A trace module was bound into the bench for this work and kept outside the
repository. For every upstream frame it logged the descriptor push and its
pop in the core, the decision, the aggregator's decision pop, head load and
accept, the words into the framer and every word on the link. The 700 µs
slice was traced on a clean export of commit 8ec4aa9 and on commit a3de2f9.
The quantities that do not depend on the traffic are compared below.

| Quantity                                                  | 8ec4aa9        | a3de2f9        |
|-----------------------------------------------------------|---------------:|---------------:|
| Upstream frames in the slice                              | 903            | 898            |
| Descriptor pop to decision, core cycles (least, mean, most) | 29, 29.06, 40 | 29, 29.06, 41  |
| Descriptor push to head decision, least                   | 463 ns         | 463 ns         |
| Decision to the aggregator's demultiplexer, link cycles   | 4.1 to 4.9     | 4.1 to 4.9     |
| Accept to first word into the framer, link cycles         | 6 to 14        | 6 to 14        |
| Queued frames sent with ceil(n/32) control words only     | 620 of 783     | 655 of 787     |
| Idle link words while the aggregator held a frame         | 6,141          | 5,589          |
| Worst latency                                             | 9.180 µs       | 12.912 µs      |

Nothing on the upstream path changed between the two commits. A decision
takes the same core cycles, and the link spends the same words on a frame.
In the window of the miss every frame went out back to back, with no idle
word. The traffic changed instead. The first upstream frame ended at
2,762.9 µs on commit 8ec4aa9 and at 2,737.9 µs on commit a3de2f9, because
link-up and the host set-up take different times after the SRAM and SPI
changes of commit 3e9c301 (link up at 340.5 and 337.2 µs). All sixteen
traffic processes of the test draw from one generator, so a shifted start
gives other frames. This is also why the frame counts of sections 2 and 4
differ.

### 6.3 Cause

The frames of port 6 around the miss are listed below, with times in µs from
the end of frame 63 (bench id 1567).

| Port 6 frame | Link words | Ended  | Accepted | Latency |
|--------------|-----------:|-------:|---------:|--------:|
| 60           | 191        | -4.42  | -3.90    | 2.24    |
| 61           | 9          | -3.75  | 5.80     | 10.19   |
| 62           | 47         | -0.67  | 9.69     | 11.26   |
| 63           | 9          | 0      | 12.27    | 12.91   |

The aggregator served the eligible ports round robin, one frame a turn.
Frame 61 ended just after the turn of port 6 had gone to frame 60, and the
round that followed held long frames of ports 7 and 0 to 5 (1,244 data
words, 8.6 µs). Frames 62 and 63 ended during that round and waited one
more turn each. The bound of specification section 14.4 counts one frame
per port ahead of a frame. That holds when frames leave in the order in
which they end, but under round robin the k-th frame queued on a port waits
k rounds. The random lengths of the full run reach such a case from time to
time, so the pass on commit 8ec4aa9 came from its traffic.

### 6.4 Fix

The change is commit 98be5bf, and its runs below were made on the RTL of
commit a3de2f9 with the change. The aggregator now serves the eligible port whose head decision is the
oldest (specification sections 2.1 and 14.4). Each decision takes an 11-bit
ticket as it leaves the crossing into the link TX clock, and the ticket is
kept with the decision in its port's queue. A matrix of the head tickets,
written when a head loads, names the oldest eligible head, and round robin
is kept for the cycles in which no eligible port holds the oldest ticket. A
first version compared all 28 pairs of heads every cycle and missed
link_tx_sclk on seed 3 of the unit alone (188.96 MHz, a route from the pick
register to the fetcher). Comparing a head only as it loads, eight
subtractors in place of 28, meets 200 MHz on all four seeds. The new test
`mixed_collision_latency` sends a fixed cycle of lengths from a fixed start
on every port for 120 µs.

The runs before and after the change are listed below. All used seed 1.

| Run                                        | a3de2f9                          | With the change                  |
|--------------------------------------------|----------------------------------|----------------------------------|
| `full`, `+FULL_US=700`                     | fail, 12.912 µs, 898 frames      | pass, 6.353 µs, 910 frames       |
| `full`, `+FULL_US=3500`                    | not run                          | pass, 6.788 µs, 4,401 frames     |
| `full`, 10 ms                              | fail on 8a2359a, 12.912 µs       | pass, 7.162 µs, 12,322 frames    |
| `mixed_collision_latency`                  | fail, 15.278 µs, 246 frames      | pass, 8.611 µs, 246 frames       |
| CI list (`run_tb.sh ci`)                   | not run                          | 9 of 9 pass                      |

The upstream order feeds back into the bench's draws, so the frame counts
differ between the two columns. On commit a3de2f9 two frames of
`mixed_collision_latency` missed the bound, port 0 frames 110 and 112 at
13.996 and 15.278 µs. The 10 ms run with the change reached its worst
latency by 7,737 µs of engine time, which leaves 4.8 µs of margin, and
downstream it carried 12,301 frames, none lost. The slices and the 10 ms run
were each a single `scripts/run_tb.sh` invocation with its own build
folder, and the CI list ran as
`scripts/run_tb.sh --out build/tb --jobs 2 --timeout 7200 ci mixed_collision_latency`
beside them, in 55 minutes on three shared cores.

The link unit alone (`scripts/ooc_link.sh 1 2 3 4`) gave the figures below,
in MHz.

| Clock        | Target | a3de2f9 1 | 2      | 3      | 4      | Change 1 | 2      | 3      | 4      |
|--------------|-------:|----------:|-------:|-------:|-------:|---------:|-------:|-------:|-------:|
| link_tx_sclk | 200    | 208.25    | 209.60 | 202.80 | 207.99 | 202.02   | 209.51 | 206.06 | 208.25 |
| link_rx_sclk | 200    | 193.95    | 214.55 | 208.94 | 212.00 | 209.03   | 218.48 | 211.15 | 201.25 |
| core_clk     | 125    | 188.75    | 179.05 | 193.12 | 185.22 | 188.75   | 187.86 | 183.05 | 187.23 |

No worst transmit path of the four seeds lies in the new logic. The unit
grew from 8,669 to 8,884 TRELLIS_FF and from 11,954 to 12,228 TRELLIS_COMB.
The receive side, which the change does not touch, missed on seed 1 of
commit a3de2f9 and meets on all four seeds with the change.

### 6.5 Not checked

Every run used seed 1. The whole design was not synthesized, placed or
routed with the change, and the whole test list was not run. No test holds
a port with XOFF long enough for tickets to lie more than half the range
apart, where the aggregator falls back to round robin. The serving order is
a change of the architecture and has not been through a design review.

## 7. Not checked

Every 10 ms run used seed 1 only, and none ran on a release commit. The
passing run of section 6 ran on the RTL of commit a3de2f9 with the
aggregator change of commit 98be5bf. It did not include the downstream
queue change of commit 27570e3, which has had the downstream tests of
doc/verification.rst section 8.1 but no 10 ms run.
