#!/usr/bin/env bash
# ============================================================================
# release_summary.sh : verdicts of the release run steps
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/release
cd "$root"

steps="lint constraints model-test unit sim sim-full coverage judge icarus faults-top netlist-smoke pnr
  bitstream checks crossings hold"

# ============================================================================
# Record one step: --step NAME COMMAND...
# ============================================================================

if [ "${1:-}" = "--step" ]; then
  name=$2
  shift 2
  mkdir -p "$out"
  [ -f "$out/started" ] || date +%s > "$out/started"
  echo "full: $name"
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "$out/$name.status"
  exit 0
fi

# ============================================================================
# Summary
# ============================================================================

if [ ! -f "$out/started" ]; then
  echo "release_summary: FAIL: no release run recorded in $out"
  exit 1
fi

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain 2>/dev/null | grep -c -v '^??')
printf 'Release run of commit %s, %s tracked files changed\n\n' "$commit" "$changes"
printf '%-14s %-8s %8s  %s\n' step result seconds "last line of the log"
printf '%-14s %-8s %8s  %s\n' -------------- -------- -------- --------------------

failed=0
for step in $steps; do
  record=$out/$step.status
  if [ ! -f "$record" ] || [ "$record" -ot "$out/started" ]; then
    printf '%-14s %-8s %8s  %s\n' "$step" MISSING - "no verdict recorded"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$record"
  result=PASS
  if [ "$status" != 0 ]; then
    result=FAIL
    failed=$((failed + 1))
  fi
  # Last line of the step's own report, not make's error line
  line=$(grep -v -e '^\s*$' -e '^make\(\[[0-9]*\]\)\?: \*\*\*' "$out/$step.log" | tail -n 1 | cut -c1-90)
  printf '%-14s %-8s %8s  %s\n' "$step" "$result" "$seconds" "$line"
done

echo
if [ "$changes" -ne 0 ]; then
  echo "release_summary: note: the run was made on a working tree with uncommitted changes"
fi
if [ "$failed" -ne 0 ]; then
  echo "release_summary: FAIL: $failed steps failed or missing"
  exit 1
fi
echo "release_summary: PASS: every step passed"
