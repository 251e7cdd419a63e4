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

## 6. Not checked

Both runs used seed 1 only. Neither ran on a release commit, and the later
commits (decision FIFOs in block RAM, SRAM capture and turn-around, SPI MISO,
link check bytes) have not had a 10 ms run.
