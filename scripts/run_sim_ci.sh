#!/usr/bin/env bash
# ============================================================================
# run_sim_ci.sh : CI testbench list judged against the known misses
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${TB_OUT:-build/tb}

# A listed miss that fails is reported and tolerated. A listed miss that
# passes fails the run, so the list is kept honest. Anything else that does
# not pass, or has no result, fails the run.
scripts/run_tb.sh --out "$out" --jobs 8 --timeout 1800 "$@" ci
python3 scripts/judge_results.py --known-misses tests/known_misses.txt --run ci "$out/results.txt"
