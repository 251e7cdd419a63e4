# Verdicts of the whole test list in the release run

## 1. Cause

The release run judged test verdicts against `tests/known_misses.txt` in one
step, `sim`, which runs the CI list. Every acceptance case and every listed
miss is in the whole list only, and the whole list ran only inside the
`coverage` step as `scripts/run_tb.sh --coverage all || true`, followed by
`check_coverage.py`, which judges line coverage alone. A failing test of the
whole list therefore left the release summary at PASS as long as coverage
met its bar, and a listed miss that had started to pass was never seen. The
judge itself accepted a run in which a test had no result at all, and a
known-miss line naming a test that no list holds.

## 2. Fix

- `make judge` is a new release step after `coverage`. It runs
  `scripts/judge_results.py` on the `results.txt` of the coverage run of the
  whole list, so every test runs once in the release and its verdict and its
  coverage come from the same run.
- `make sim-full` judges the 10 ms run (`full`) in the same way, and
  `scripts/run_sim_ci.sh` names the CI list to the judge.
- The judge expands each list by running the list section of
  `scripts/run_tb.sh`, so `ci`, `all` (with the `script:` entry and the
  `murphi:` cases) and `full` are the names that the runs use. It fails on an
  unlisted failure, a listed pass, a test of the list without a result, an
  unparsed line, a second result, a result outside the list, a known-miss
  line without a reason or naming a test in no list, and a missing file.
- `make coverage` removes the old `results.txt` before its runs and gives
  each run 14,400 s, because a wall-clock limit now fails the judgement.
- `scripts/test_judge_results.sh` (`make judge-test`, in CI) holds 21 cases
  on written results and takes about 7 s.
- `release_summary.sh` lists the new step and shows the last line of a
  step's own report rather than make's error line.

## 3. Runs

The testbench was built with coverage on cores 12 and 13
(`TB_BUILD_JOBS=2`, Verilator wall time 383 s), on 23 December 2026 on the
RTL of commit 0d40338. A short list with one planted failing test was then
run through the release recipes:

    L="selftest table_stages script:tests/cases/tb/two_sessions.txt script:tests/cases/tb/planted_byte.txt"
    TB_BUILD_JOBS=2 taskset -c 12-13 make coverage RELEASE_LIST="$L" RELEASE_BENCH=build/judge_plant
    TB_BUILD_JOBS=2 taskset -c 12-13 make judge RELEASE_LIST="$L" RELEASE_BENCH=build/judge_plant

`make coverage` took 980 s and failed on coverage (84.9 % over four runs),
as it must for so short a list. The judgement failed on the planted byte:

    RESULT script:tests/cases/tb/planted_byte.txt FAIL 926s TEST script:tests/cases/tb/planted_byte.txt FAIL: port 1 frame id 9 byte 30 is 163847dc7f7d0d09, expected 173847dc7f7d0d09 (64 and 64 bytes)
    RESULT script:tests/cases/tb/two_sessions.txt PASS 931s
    FAIL         script:tests/cases/tb/planted_byte.txt   TEST script:tests/cases/tb/planted_byte.txt FAIL: port 1 frame id 9 byte 30 ...
    judge_results: FAIL: 3 of 4 pass, 1 unlisted failure, 0 known misses fail as listed

`make judge` was then run on the same results with other known-miss files
(`KNOWN_MISSES=`) and on edited copies of the results (`RELEASE_BENCH=`):

    listed pass  script:tests/cases/tb/two_sessions.txt   passes but is listed as a known miss
    stale        phy_clock_stopped                        listed as a known miss but in no test list
    no result    script:tests/cases/tb/two_sessions.txt   the test did not report
    judge_results: FAIL: build/judge_plant_inputs/unparsed/results.txt:5: unparsed line: 'run_tb: 3 of 4 passed in 931s wall time'

With only `planted_byte.txt` added to the list it passed
(`3 of 4 pass, 1 known miss fails as listed`). Run as a release step through
`release_summary.sh --step judge`, the summary line read
`judge  FAIL  0  judge_results: FAIL: 3 of 4 pass, 1 unlisted failure, ...`.

`make judge-test` passed its 21 cases. A copy of the scripts in which the
judge skips tests without a result made it fail on `missing_result`,
`all_no_script` and `all_no_murphi` (3 failures).

## 4. Before and after

The same inputs were given to the scripts of commit 0d40338 and to the new
ones.

| Input | Commit 0d40338 | Now |
|-------|----------------|-----|
| planted byte fails in the coverage run | run status dropped by `\|\| true` and judged by no step, and `check_coverage.py --bar 60` passes with "runs merged 4 (3 of 4 passed)" | `make judge` fails, 1 unlisted failure |
| passing test listed as a known miss, whole list | not judged | fails, listed miss passing |
| whole list without the `script:` result | judge passes, "67 of 71 pass, 4 known misses" | fails, no result |
| known-miss name in no list | judge passes | fails, stale known-miss line |
| stray line in `results.txt` | judge fails, unparsed line | fails, unparsed line |
| verdict `PAS` | judge fails, taken as a failing test | fails, unparsed line |
| `full` listed as a known miss and failing | `make sim-full` fails | `make sim-full` passes, known miss |

## 5. Not run

The whole list and `make full` were not run, because the whole list takes
hours under coverage, so the judgement of a real whole-list run and the
14,400 s limit are unchecked. `make sim`, `make sim-full` and `make ci` were
not run. The judge call of `run_sim_ci.sh` was checked only through the CI
list case of `make judge-test`. `make lint` was not run, because no RTL
changed. The build without coverage was not made.
