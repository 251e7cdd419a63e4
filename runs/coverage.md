# Line coverage of the RTL

## 1. Second run, commit 8ec4aa9

The second run measured the tests written for the gaps of the first run
(section 7) together with the earlier tests that cover the host unit, the
table and the top level most. It was made on 21 December 2026 on the RTL of
commit 8ec4aa9, with two benches built with `--coverage-line`:

- `cov_base`, the bench of commit 8ec4aa9 from `git archive`, for the
  earlier tests;
- `cov_new`, the bench of the working tree with `tb/tb_tests_host.sv`, the
  `noise_lanes` knob of the forwarding device and the new list entries, for
  the new tests.

The RTL of both is the same, so their coverage files merge. The runs were
started one at a time on two cores that other jobs shared (each run had 40
to 95 % of a core), in batches:

    scripts/run_tb.sh --coverage --out <build>/cov_base --jobs 1 --timeout 7200 <tests>
    scripts/run_tb.sh --coverage --out <build>/cov_new --jobs 1 --timeout 7200 <tests>
    python3 scripts/check_coverage.py --bench <batch 1> --bench <batch 2> ...

A run under coverage took 0.5 to 2 µs of engine time per second, so the
planned list could not be run. Each batch was stopped at the end of a
run to start the next in a new order, and `check_coverage.py` was given one
folder per batch (`--bench` may now be repeated). The figures below are
therefore those of the runs listed, a lower bound for the whole list.

## 2. Runs

The runs merged are listed below, each with its verdict and wall time under
coverage.

| Run                    | Bench    | Verdict | Wall time | Note |
|------------------------|----------|---------|----------:|------|
| punt_and_inject        | cov_base | pass    | 2,350 s   |      |
| reset_each_domain      | cov_base | pass    | 1,889 s   |      |
| phy_clock_stop         | cov_base | pass    | 3,028 s   |      |
| flash_fallback_guard   | cov_base | pass    | 392 s     |      |
| mdio_every_phy         | cov_base | pass    | 1,133 s   |      |
| uncorrectable_error    | cov_base | pass    | 669 s     |      |
| drain_timeout          | cov_new  | fail    | 3,048 s   | bench fault, section 5 |
| host_registers         | cov_new  | pass    | 2,256 s   | 3,525 µs of engine time |
| error_log_pops         | cov_new  | pass    | 202 s     |      |
| link_align_retry       | cov_new  | pass    | 872 s     |      |

`relocating_inserts`, `flash_update_image` and the first `error_log_pops`
were stopped before they ended, to reorder the batches, and are not merged.
`table_stages` ran (1 s) but is not merged. The other planned tests (the CI
list, `stale_invalidation`, `downstream_moves`, `age_scan_race`,
`policer_rates`, `fill_buckets` and the other table tests) were not run
under coverage. `register_reserved_bits`, `scanner_and_tick_rates` and
`core_reset_registers` ran only without coverage (section 5).

## 3. Results

The merged line coverage by unit is given below, from
`check_coverage.py`.

| Unit   | Covered | Lines | Share   | First run |
|--------|--------:|------:|--------:|----------:|
| common | 0       | 20    | 0.0 %   | 0.0 % (not judged) |
| core   | 1,193   | 1,212 | 98.4 %  | 96.0 % |
| host   | 553     | 573   | 96.5 %  | 80.9 % |
| lib    | 64      | 64    | 100.0 % | 100.0 % |
| link   | 1,266   | 1,301 | 97.3 %  | 96.7 % |
| port   | 645     | 653   | 98.8 %  | 97.7 % |
| table  | 621     | 852   | 72.9 %  | 87.5 % |
| top    | 145     | 154   | 94.2 %  | 86.4 % |
| total  | 4,487   | 4,829 | 92.9 %  | 92.3 % |

    runs merged     10 (9 of 10 passed)
    check_coverage: FAIL: 92.9% of RTL lines, bar 90% in every judged unit, below the bar: table

The host unit and the top level now meet the bar. The table does not,
because of the table tests of the list only `uncorrectable_error` was part
of this run. In the first run, `fill_buckets`, `uncorrectable_error` and the
CI list gave it 87.5 %. The line counts differ from the first run because
the RTL has grown since commit d634863.

## 4. Lines not covered

The uncovered lines of the judged units after this run, and their reason,
are listed below. "List" names a test of `scripts/run_tb.sh all` that was not
part of this run and drives the lines, "none" a function that no test
drives.

| File | Lines | Reason |
|------|------:|--------|
| table/table_engine.sv | 204 | insert with relocation (breadth-first search, moves, MOVE_WAIT), TABLE_READ, scanner map checks and repairs, duplicate removal; list (`fill_buckets`, `relocating_inserts`, `downstream_moves`, `stale_invalidation`, `core_reset_during_insert`, the protocol-model cases) |
| table/table_pkg.sv | 22 | functions that build constants during elaboration, never run (as common/) |
| table/session_table.sv, table_fifo.sv | 5, 1 | default branch of the port-B target (623), the hold limit and its idle cycle (667-670), one FIFO branch; list (`same_session_line_rate`, `murphi:no_idle_cycle.txt`) for the hold limit |
| host/host_punt_reader.sv | 17 | punt stream with a captured length of zero, a new frame inside a frame and the skip to the frame's end; none, the link's punt copy does not produce them in the tests |
| host/host_unit.sv | 3 | the core-window time-out (625-627), reachable only with a core that never answers; the interface document gives no time-out |
| top/top_domain_reset.sv | 9 | a request withdrawn during the drain (85-86), a new request in the one-cycle UNQUIESCE state (109-110), a clock lost in the four-cycle release (118-121), the default branch (131); none |
| core/core_engine.sv | 10 | MALFORMED drop (list, `ci_errors`), the downstream skid register (1085-1086), which the downstream queue's room check keeps empty, counter access and drain branches; none or list |
| link/link_align.sv | 18 | retry after a failed bit phase, deskew or confirmation (none); realignment from the aligned state (list, `link_loss_mid_frame`); the retry after a lane without an eye is now covered by `link_align_retry` |
| other files | 34 | single branches (policer, counter unit, aggregator, deframer, RX MAC, inject writer); list |

The full list with line numbers is `<build>/final/coverage/uncovered.txt`,
from the merge of the ten runs.

## 5. New tests

Seven tests were written from the interface document and the specification
(`tb/tb_tests_host.sv`, doc/verification.rst section 5). Their functional
results come from a bench without coverage (`<build>/dev`, working tree of
11:05 UTC), which ran them at 4 to 10 µs of engine time per second, except
`host_registers`, which ran only under coverage. `error_log_pops` and
`link_align_retry` also passed under coverage (section 2).

| Test                   | Verdict | Engine time | Wall time | Bench |
|------------------------|---------|------------:|----------:|-------|
| host_registers         | pass    | 3,525 µs    | 2,256 s   | cov_new |
| register_reserved_bits | fail    | 1,181 µs    | 126 s     | dev |
| scanner_and_tick_rates | fail    | 1,225 µs    | 149 s     | dev |
| core_reset_registers   | fail    | 868 µs      | 142 s     | dev |
| error_log_pops         | pass    | 661 µs      | 69 s      | dev |
| drain_timeout          | pass    | 2,127 µs    | 453 s     | dev |
| link_align_retry       | pass    | 1,932 µs    | 442 s     | dev |

The dev bench differs from cov_new only in the fix of `drain_timeout` and in
the planted fault of `error_log_pops`. `host_registers` made 460
core-window accesses, the longest 7 core cycles against the 32 of interface
section 3.2. `drain_timeout` raised DRAIN_TIMEOUT on the port 2 RX reset
with a 4-cycle time-out and on the core reset with none, and not on the
port 6 RX reset with the reset value, and lost no frame outside its reset
windows. In `link_align_retry` lane 12 carried noise for the first 400 µs,
the engine never reported aligned meanwhile, and the host saw the link up
at 444.2 µs, 31.7 µs after the lane became clean.

Three of them fail against the RTL and are listed in
`tests/known_misses.txt`.

- `core_reset_registers`: the core engine resets the table command
  registers (TBL_OP to TBL_DATA3) with the core reset, so after a TBL_OP 7
  and a 300 µs core reset every one of them reads zero. Interface section
  4.12 and specification section 15.3 keep them, so that the status of a
  command written before the reset request can be read after the release.
  The protocol-model case `reset_keeps_status` was drawn from this fault,
  but its bench case reads TBL_STATUS before the reset and does not see it.
- `scanner_and_tick_rates`: a slot takes 17.02 core cycles at SCAN_INTERVAL
  16 (and at 1 and 15, which act as 16) and 100.77 at 100, one cycle more
  than specification section 9.5. The table engine registers `scan_due`
  from `scan_timer >= scan_interval - 1` and clears the timer in the cycle
  that takes the step, so the step comes one cycle after the interval.
  PUNT_TOKENS and TICK pass (20 ticks in 450.3 µs).
- `register_reserved_bits`: POL_DATA0 and POL_DATA1 read back every bit
  written (ffffffff), outside their fields too. Every other register passes.

Each new test was seen to fail on a planted bench fault
(`+PLANT_HOST=<name>`, from `<build>/dev`), with the first error below.
`core_reset_registers` and `scanner_and_tick_rates` fail on the RTL itself.

| Test                   | Plant         | Fault planted                                   | First error |
|------------------------|---------------|-------------------------------------------------|-------------|
| host_registers         | `reset_value` | OUTER_TPID reset value taken as 0x8100          | `OUTER_TPID reads 000088a8 after the board reset, reset value 00008100` |
| register_reserved_bits | `fields`      | SCRATCH fields taken as bits 30:0               | `SCRATCH reads ffffffff after a write of all ones, bits outside its fields (7fffffff) set` |
| error_log_pops         | `scrub_logged`| the correctable word expected in the log        | `ECC_UNCORRECTABLE reads 00000003 after one scanner pass, 00000004 expected` |
| link_align_retry       | `clean_lanes` | no lane given noise                             | `the engine reported aligned while lane 12 had no eye` |
| drain_timeout          | `drain_time`  | first port RX reset with the reset value, not 4 | `IRQ_STATUS 00040000 after a port RX reset with DRAIN_TIMEOUT 4, DRAIN_TIMEOUT 1 and RESET_DONE 1 expected` |

Each planted run was stopped at its first error, after 78 to 202 s.

The first coverage run of `drain_timeout` failed on a bench fault: the test
did not build the register map, so its read of DRAIN_TIMEOUT went to
address 0. Its checks of the engine passed in that run, and it passed after
the fix in the bench without coverage.

## 6. The checker

`check_coverage.py` takes `--bench` more than once and merges the runs of
every folder, each judged as before. It was seen to fail with a second
folder that has no `results.txt` and with one whose listed run has no
coverage data:

    check_coverage: FAIL: [Errno 2] No such file or directory: '/tmp/covbad_h/empty/results.txt'
    check_coverage: FAIL: no coverage data from host_registers under /tmp/covbad_h/nodata

The whole list, to be run on more cores, is

    scripts/run_tb.sh --coverage --jobs 12 --timeout 14400 all
    python3 scripts/check_coverage.py

which is `make coverage` with a longer wall-clock limit. Under coverage the
longest runs (`policer_rates`, `fill_buckets`, the 1 ms downstream tests)
need more than the default 3,600 s on a loaded machine.

## 7. First run, commit d634863

The bench was built with `--coverage-line` on the RTL of commit d634863 and
the bench of the working tree, and the whole list was started with three runs
at a time:

    scripts/run_tb.sh --coverage --jobs 3 --timeout 9000 all

at 03:16 UTC on 21 December 2026 (build/tb, logs in build/tb/logs). The list
holds the CI list and every other test, 41 runs. On the shared machine
(load 31 to 37 on 15 cores, every process at about half a core) a CI test
took 14 to 119 minutes under coverage, and runs were held for part of the
time to free cores for the netlist build. The list could not finish in the
time available. It was stopped at 06:06 UTC and
`python3 scripts/check_coverage.py` was run on the runs that had ended, so
the figures below are a lower bound for the list.

The runs that ended are listed below. All passed.

| Run                 | Wall time | Run                 | Wall time |
|---------------------|----------:|---------------------|----------:|
| selftest            | 1 s       | ci_reset            | 7,158 s   |
| icarus_smoke        | 294 s     | table_stages        | 1 s       |
| ci_short            | 2,459 s   | link_lane_skew      | 4,216 s   |
| ci_errors           | 3,951 s   | fill_buckets        | 4,780 s   |
| ci_stalls           | 1,113 s   | counter_wrap        | 394 s     |
| ci_cw_error         | 832 s     | uncorrectable_error | 483 s     |
| ci_same_session     | 1,070 s   |                     |           |

Their merged line coverage by unit is given below.

| Unit   | Covered | Lines | Share  | CI list alone |
|--------|--------:|------:|-------:|--------------:|
| common | 0       | 20    | 0.0 %  | 0.0 % (not judged) |
| core   | 1,097   | 1,143 | 96.0 % | 95.5 % |
| host   | 450     | 556   | 80.9 % | 80.0 % |
| lib    | 64      | 64    | 100.0 % | 100.0 % |
| link   | 1,160   | 1,199 | 96.7 % | 96.7 % |
| port   | 606     | 620   | 97.7 % | 97.7 % |
| table  | 750     | 857   | 87.5 % | 67.7 % |
| top    | 133     | 154   | 86.4 % | 86.4 % |
| total  | 4,260   | 4,613 | 92.3 % | 88.4 % |

    check_coverage: FAIL: 92.3% of RTL lines, bar 90% in every judged unit,
      below the bar: host, table, top

The uncovered lines of that run were, by file: the package functions of
common/bng_pkg.sv and table/table_pkg.sv (elaboration only); the
relocation, delete, raw and map commands of table_engine.sv (80 lines); the
configuration flash and MDIO masters (26 and 21 lines, no test then); the
read-back of SCRATCH, DRAIN_TIMEOUT, IRQ_ENABLE, IRQ_PENDING, MDIO, FLASH and
OUTER_TPID and the core register time-out (host_unit.sv, 28 lines);
injection and whole punts (host_inject.sv, host_punt_reader.sv,
port_inject_writer.sv); the hold, drain time-out and port domains of
top_domain_reset.sv and the lost receive clock of top_clock_monitor.sv; the
scan interval, snap length and punt policer writes, error log and idle
report reads and the decision skid register of core_engine.sv; host access
to policer state; the retry of link_align.sv after a lane without an eye;
and single branches elsewhere.

`check_coverage.py` was seen to fail on four bad inputs before that run:
no `results.txt`, a listed run without `coverage.dat`, a coverage file with
an unparsed line, and a `results.txt` with an unparsed line.

## 8. Table tests, commit a3de2f9

The second run left the table at 72.9 %, because it held only one table
test. This run measured the table tests of the list and the protocol-model
cases alone, and then the five tests of `tb/tb_tests_errlog.sv`, which were
written from the specification for the lines that the first set left. Both
benches were built with `--coverage-line` on the RTL of commit a3de2f9:

- `cov_before`, the bench of commit a3de2f9 from `git archive`;
- `cov_after`, the bench of the working tree with `tb/tb_tests_errlog.sv`
  and its list entries.

The RTL of both is the same, so their coverage files merge. The runs shared
three cores with other jobs (load 18 to 23 on 15 cores):

    scripts/run_tb.sh --coverage --out <build>/cov_before --jobs 3 --timeout 9000 <first set>
    scripts/run_tb.sh --coverage --out <build>/cov_after --jobs 3 --timeout 14400 <second set>
    python3 scripts/check_coverage.py --bench <build>/cov_before
    python3 scripts/check_coverage.py --bench <build>/cov_before --bench <build>/cov_after

The first set is `fill_buckets`, `age_scan_race`, `relocating_inserts`,
`downstream_moves`, `core_reset_during_insert`, `stale_invalidation`,
`uncorrectable_error`, `correctable_error`, `error_log_pops`, `table_stages`
and the twelve `murphi:` cases, 22 runs, all of which passed in 1 to 4,405 s
each. The second set and its verdicts are listed below.

| Run                     | Verdict | Wall time | First failing check |
|-------------------------|---------|----------:|---------------------|
| error_log_overflow      | pass    | 3,766 s   |                     |
| table_repairs_and_moves | pass    | 2,486 s   |                     |
| error_log_parity_fill   | fail    | 2,620 s   | ERRLOG_OVERFLOWS 1 after 512 map parity errors into the empty log |
| fetch_ecc_errors        | fail    | 1,016 s   | slot not scrubbed after a fetch of a correctable slot |
| table_read_bad_map      | fail    | 407 s     | TBL_MAP 0 after TABLE_READ of the map word 4000 |

The table unit's line coverage from `check_coverage.py` is given below. The
other units are not compared, because only table tests ran.

| Runs merged                 | Covered | Lines | Share  |
|-----------------------------|--------:|------:|-------:|
| first set (22)              | 801     | 855   | 93.7 % |
| second set alone (5)        | 820     | 855   | 95.9 % |
| both (27)                   | 827     | 855   | 96.7 % |

The second set covers the BAD_ARGUMENT status, a delete that finds nothing,
TABLE_READ of a map word that is invalid or fails parity, an insert of two
moves, a queued invalidation held back by a full log, the scanner's read of
the slot that a map word names, its duplicate removal and map repair with
their log entries, and its scrub of a valid entry. The 28 lines still
uncovered are listed below.

| File | Lines | Reason |
|------|------:|--------|
| table/table_pkg.sv | 22 | functions that build constants during elaboration, never run |
| table/table_engine.sv | 689 | the engine's own clamp of SCAN_INTERVAL 1 to 15 to 16, which the core engine already makes, so it never sees those values |
| table/table_engine.sv | 768, 1282 | default branches of the log kind and of the state |
| table/table_engine.sv | 998-999 | a search node whose slot no longer holds an entry when it is expanded, which cannot happen while the engine runs one command at a time |
| table/session_table.sv | 624 | default branch of the port-B target |

Three of the new tests fail against the RTL, and are listed in
`tests/known_misses.txt`. The engine takes only 511 map parity entries, so
the 512th parity error into an empty log is counted in ERRLOG_OVERFLOWS
(specification section 8.3). A fetch of a slot with a single or a double
error has the slot neither scrubbed nor invalidated (sections 8.3 and 9.4).
TBL_MAP reads zero after a TABLE_READ that finds the map word unusable
(section 9.3). `error_log_overflow` therefore fills the log with 511 parity
entries and a scanner invalidation, and takes its queued invalidation from a
lookup.

After the coverage run the idle report check of `error_log_overflow` and
`table_repairs_and_moves` was rewritten to end its loop on a flag. An
earlier build of the test with a `break` in that loop lost the count of the
three reports it had read and failed, although every report matched the
model. The stimulus did not change, so the coverage figures stand. The five
tests were then run without coverage on the final tree (seed 1, on a lightly
loaded machine) with the verdicts of the table above, in 80 to 1,094 s for
474 to 4,353 µs of engine time.

Each check of the five tests has a name, and `+PLANT_ERRLOG=all` inverts
bit 0 of every expected value. Run so, on the bench without coverage, each
test reported the planted checks that still passed. The counts are below.
Every check that was not caught fails on the RTL in the run without a plant,
where the planted value is the RTL's own. The runs of the first two tests
are from the final tree, the other three from the bench before the rewrite
of the idle report check, which they do not use.

| Run                     | Checks | Caught | Not caught, failing on the RTL |
|-------------------------|-------:|-------:|--------------------------------|
| error_log_overflow      | 43     | 43     |                                |
| table_repairs_and_moves | 29     | 29     |                                |
| error_log_parity_fill   | 5      | 4      | capacity_overflows             |
| fetch_ecc_errors        | 8      | 4      | fetch_corrected, fetch_irq_corrected, fetch_uncorrectable, fetch_irq_uncorrectable |
| table_read_bad_map      | 8      | 8      |                                |

The bench prints 40 error lines at most, so the planted run of
`error_log_overflow` printed the first 40 of its 43 failures, and its
count of caught checks comes from the test's own summary note.
