# Planted faults across the RTL

## 1. Draws

Rows 1 to 4 of `tests/cases/faults/draws.csv` came from the port unit and
the LPF and are checked in CI by the port smoke bench and the constraints
check. Rows 5 to 14 were drawn on 21 December 2026 at commit 764b66b with
`scripts/plant_faults.py draw`, one unit at a time, and were written to the
table before any of them was run. The draws are listed below.

| Seed | Files                                         | Check       | Rows |
|------|-----------------------------------------------|-------------|------|
| 2101 | rtl/table/*.sv                                | top         | 5    |
| 2102 | rtl/core/core_engine.sv                       | top         | 6    |
| 2103 | rtl/core/core_policer.sv, core_punt_policer.sv | top        | 7    |
| 2104 | rtl/core/counter_unit.sv, counter_sram_io.sv  | top         | 8    |
| 2105 | rtl/link/*.sv                                 | top         | 9    |
| 2106 | rtl/host/*.sv                                 | top         | 10   |
| 2107 | constraints/clocks.csv                        | constraints | 11   |
| 2111 | rtl/table/*.sv                                | top         | 12   |
| 2112 | rtl/core/core_engine.sv                       | top         | 13   |
| 2115 | rtl/link/*.sv                                 | top         | 14   |

Rows 5, 6 and 9 put `'0` in place of a value that is already zero
(`1'b0` on a one-bit register twice, `0` on an `int` loop index), so the
changed line has the same meaning. They stay in the table as equivalent, and
rows 12, 13 and 14 were drawn from the same files in their place. The draw
now refuses such a stuck-zero line. Seeds 2111, 2112 and 2115 were drawn
with the refusal in place, and seeds 2101, 2102 and 2105 would now give
other rows.

The top check is `scripts/run_tb.sh --out build/tb --jobs 6 --timeout 3000`
with the six `ci_` tests, built from the changed copy. It stops at the
first error line of any test.

## 2. Results

Every row was run on its own copy of the tree at commit 764b66b, two copies
at a time on five cores (taskset 10-14) of a machine whose load average was
between 20 and 55. The clean copy passed all six tests (`run_tb: 6 of 6
passed in 2794s wall time`). The verdicts are listed below with the wall
time of each copy, from the copy to the verdict.

| Row | Line                              | Operator        | Verdict                | First error, or the reason                                  | Wall time |
|-----|-----------------------------------|-----------------|------------------------|-------------------------------------------------------------|----------:|
| 5   | table/table_engine.sv:616         | stuck_zero      | equivalent, not run    | `1'b0` replaced by `'0`                                     | -         |
| 6   | core/core_engine.sv:1074          | stuck_zero      | equivalent, not run    | `1'b0` replaced by `'0`                                     | -         |
| 7   | core/core_punt_policer.sv:159     | stuck_zero      | caught                 | ci_same_session, port 2 frame 11 decided action 0 reason 3, model action 3 reason 1 | 1,190 s at most |
| 8   | core/counter_unit.sv:253          | logic           | caught                 | ci_reset, counter dir 0 session 16 read 40 packets 9432 bytes, model 39 and 9019 | 1,530 s |
| 9   | link/link_pkg.sv:53               | stuck_zero      | equivalent, not run    | `0` replaced by `'0` on an `int`                            | -         |
| 10  | host/host_unit.sv:290             | plus_minus      | missed                 | section 3                                                   | 2,219 s   |
| 11  | constraints/clocks.csv:3          | table_frequency | caught                 | constraints check, core_clk 84.375 MHz against the LPF      | 1 s       |
| 12  | table/session_table.sv:353        | stuck_zero      | missed                 | section 3                                                   | 1,383 s   |
| 13  | core/core_engine.sv:1219          | logic           | missed                 | section 3                                                   | 2,398 s   |
| 14  | link/link_align.sv:576            | plus_minus      | missed                 | section 3                                                   | 1,364 s   |

The clean copy took about 2,990 s. `make faults` (the ci set, rows 1 to 4
and 11, with the runner of this change) caught 4 of 4 active rows in 67 s,
the clean port smoke run taking 62 s.

The clean copy and row 7 ran under the first form of the runner, which had
no early stop. That run was ended by hand at 04:45 UTC, after row 7 had
printed its first error, so row 7's time is an upper bound and the clean
copy's time is read from its log.
Rows 8 to 14 ran under the final runner with `--skip-baseline`, because
the clean run of the same tree was already on record.

## 3. Surviving rows

Four of the six new RTL rows pass the six `ci_` tests. None is
equivalent, so each stays in the table as an active row with its note, and
`make faults-top` fails until the testbench catches it. Section 6 records
the checks added for them since.

Row 10 moves the PUNT_FULL event of port p to index 10p - 9 of the host's
event vector. Port 0's event falls outside the vector and the others land on
the RX_ERRORS bit of the port below, which is then driven twice. The
Verilator build keeps the RX_ERRORS driver, so only PUNT_FULL events are
lost, and no CI test fills the punt buffer (specification, section 12.2).
`scripts/lint.sh` on the same copy fails in 17 s:

    %Warning-SELRANGE: rtl/host/host_unit.sv:290:26: Selection index out of range: 119:119 outside 86:0
    %Warning-MULTIDRIVEN: rtl/host/host_unit.sv:278:31: Bit [1] of signal 'counter_events' have multiple combinational drivers.

so CI's lint step would stop this fault, but the testbench does not.

Row 12 clears the uncorrectable flag of stage 9 of the session table. The
candidate is still refused by the lookup, which reads the stage 8 flag, but
no invalidation is queued and no error log entry is written. No CI test
plants an uncorrectable ECC error (specification, section 8.3). The test
`uncorrectable_error` does, and is outside the CI list.

Row 13 lets an upstream drop leave its holding register whenever a drop
increment is pending, taken or not. The upstream count is lost when an
upstream and a downstream drop meet and the downstream one has the turn, or
when a host access to the drop counters holds the increment off. The CI
tests never make either meeting visible in the drop counters (interface,
section 4.17).

Row 14 turns the deskew count of each lane into a count down, which stops
at all ones one cycle after the lane's marker. Every lane then reports the
same lead, so all lanes get the same delay. With every marker in one word,
as in the CI tests, whose lane skew stays below one word, the link still
aligns one word later. A lane one or more words late is not corrected
(specification, section 13.3). The test `link_lane_skew` skews lanes by up
to 8.2 unit intervals and is outside the CI list.

Both tests named above were run once on the copy of their row, outside the
runner, and both failed there:

    row 14, link_lane_skew (774 s): ERROR: link up: register 0012 reads 000007ff, waited 1000 us for 00010000 under mask 00010000
    row 12, uncorrectable_error (285 s): ERROR: no interrupt after the planted error was seen

So rows 12 and 14 are caught by tests that exist, and adding those tests to
the top check, or a shorter form of them to the CI list, would close the
gaps. No other test was run on rows 10 and 13, and whether a test of the
`all` list catches them was not checked.

## 4. Checks of the runner

A row whose line was changed to `... + 1'b1 +;` was run once through each
RTL check. Verilator and Icarus rejected it, and both rows came out as
`does not build` (the top check in 31 s, the port smoke bench at once),
never as caught. The constraints rows 3 and 11 were caught by the
constraints check, row 11 with

    check_constraints: FAIL: bng_top.lpf line 12: core_clk is constrained to 93.75 MHz, the clock table gives 84.375 MHz
    check_constraints: FAIL: clocks.rst: the clock table differs from clocks.csv (rows core_clk)

## 5. Not checked

- The rows were run on commit 764b66b only. The RTL has moved on since, and
  a row whose line is gone there is reported as gone by the next run.
- Rows 7 and 8 were stopped at their first error, so the other tests of
  those copies did not finish.
- Neither `link_lane_skew` nor `uncorrectable_error` was run on a clean
  copy of 764b66b.
- The runner's `--jobs` defaults to every core the machine reports. `make
  faults` above ran 6 copies at once on 5 cores.
- No row was drawn from flow/synth.sh or flow/pnr.sh, because no check short
  of synthesis or place and route reads their settings.

## 6. Checks for the surviving rows

Checks for rows 12, 13 and 14 were added to two tests of the CI list on
commit 8ec4aa9, and each of the three rows was run again on its own copy.
Row 10 cannot be caught by any testbench check at that commit, for the
reason given below.

- `ci_stalls` ends its traffic with 60 MALFORMED frames per port at 64-byte
  line rate, against 120 downstream frames of unknown sessions per port,
  which are dropped as FETCH_MISS. Upstream and downstream drop increments
  then meet at the drop counters, and the end-of-test drop check compares
  every counter of ports 0 and 2 (seed 1) with the model.
- `ci_cw_error` places its third lane skew group one lane word (6,667 ps)
  later, so that its lanes lead each other by up to two words. After its
  end-of-test check it writes two bit errors into the entry of one session,
  sends one frame of that session and checks the ECC_UNCORRECTABLE bit and
  counter, the error log entry and the invalidated slot against the model.

The rows were planted with `scripts/plant_faults.py`'s own copy and apply
functions from the working tree. Only one or two cores, shared with other
jobs, were free, so each copy ran only the test that holds its new check
(`scripts/run_tb.sh --out build/tb --jobs 1 --timeout 3000 <test>`,
seed 1) instead of the six `ci_` tests at `--jobs 6`. The runner stops a
copy at the first error line of any test, so the verdict is the one the
top check would give. `make faults-top` itself was not run. The verdicts
are listed below, with the wall time from the copy to the end of the run,
the build included.

| Row | Test            | First error                                                                        | Wall time |
|-----|-----------------|------------------------------------------------------------------------------------|----------:|
| 12  | ci_cw_error     | `IRQ_STATUS 0000e301 without ECC_UNCORRECTABLE after a lookup of slot 00ca`        | 2,030 s   |
| 13  | ci_stalls       | `drop counter dir 0 port 2 reason 4 reads 52, model 60`                            | 1,142 s   |
| 14  | ci_cw_error     | `link up: register 0012 reads 000007ff, waited 1000 us for 00010000 under mask 00010000` | 1,979 s |

Row 12 also failed the three checks after the first:

    ERROR: ECC_UNCORRECTABLE counts 0 after one planted error
    ERROR: error log 00000000, model kind 1 slot 00ca session 0
    ERROR: slot 00ca after the invalidation 9da2e5f4d81f60aac56d30a440203698, model 00000000000000000000000000000000

Row 13 was first run with 40 frames each way per port. It lost 2 of the
40 MALFORMED counts of port 2 and none of port 0 (`reads 38, model 40`,
1,499 s). The phase was then lengthened to 60 upstream and 120 downstream
frames per port, so that the two bursts last about equally long, and the
row lost 8 of 60 counts of port 2, again none of port 0. Row 14 was
stopped by hand after its first error, because the link never came up.

The clean tree passed both changed tests. Their engine time is listed
below, before from the clean-checkout CI run of commit 2820405 (the same
RTL and bench as 8ec4aa9) on an idle machine, after from the runs above on
shared cores, where the engine ran at about 3.2 µs per second against 4.6.

| Test        | Before         | After          |
|-------------|---------------:|---------------:|
| ci_stalls   | 1,320 µs, 305 s | 1,359 µs, 676 s |
| ci_cw_error | 1,276 µs, 279 s | 1,471 µs, 470 s |

Row 10 moves an event that is constant at this commit. The top level
connects the host unit's `ev_punt_full` input to `'0`, so PUNT_FULL never
counts, and the changed line only adds a second, constant driver to an
RX_ERRORS bit, which the Verilator build resolves to the RX_ERRORS event as
before. The test `punt_buffer_full` (whole list) opens the punt policer and
sends four whole 1,518-byte punts on port 0 into the empty punt buffer, of
which two fit (191 words each in 512). On the clean tree PUNT_DROP is
raised and a whole punt is at the head, but

    ERROR: port 0 PUNT_FULL 0 after 4 whole punts of 1518 bytes, 2 fit the punt buffer

so the test is listed in `tests/known_misses.txt`. Once the link unit
reports the port of each punt that it drops and the top level connects it,
the same check can run at the end of `ci_cw_error`, where row 10 loses
port 0's count. Until then row 10 stays active, and `make lint` catches it.

Not checked:

- The other five tests of the CI list were not run on the changed tree.
  Their code did not change, except that the lane skew groups of every test
  pass through one more line, which is idle outside `ci_cw_error`.
- Only seed 1 was run. The drop phase catches row 13 through a few lost
  counts, so a change in timing can hide it on one seed.
- Row 10's check was not run on row 10's copy, because it fails on the
  clean tree.

## 7. Row 10 with PUNT_FULL connected

Commit a3de2f9 connects the link unit's per-port punt-full events to the
host unit, and `punt_buffer_full` passes on it. `ci_errors` now ends with
the same fill check on port 3 (four whole 1,518-byte punts, two of which
fit), so row 10 moves a live event that a CI test reads. The row was planted
by hand in a copy of the working tree (the `+` of line 290 made a `-`), and
`ci_errors` alone was run on it and on the clean tree, seed 1, one run each
on three cores that other jobs shared:

| Tree  | Verdict | First error | Wall time |
|-------|---------|-------------|----------:|
| clean | pass    |             | 1,071 s   |
| row 10 | fail   | `port 3 PUNT_FULL 0 after 4 whole punts of 1518 bytes, 2 fit the punt buffer` | 1,069 s |

Row 10 is therefore caught by the CI list. `make faults-top` itself, which
runs six CI tests on each row, was not run.

