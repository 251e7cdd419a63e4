#!/usr/bin/env bash
# ============================================================================
# test_judge_results.sh : known-miss judgement on good and bad results
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/judge/test
rm -rf "$work"
mkdir -p "$work"
cd "$root"
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# expect NAME PASS|TEXT COMMAND... : the command passes, or fails saying TEXT
expect() {
    local name=$1
    local wanted=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$wanted" = PASS ]; then
        if [ $status -eq 0 ]; then
            echo "PASS $name: $(tail -n 1 "$work/$name.log")"
        else
            tail -n 5 "$work/$name.log"
            fail "$name: exit $status"
        fi
    elif [ $status -eq 0 ]; then
        fail "$name: the judgement passed"
    elif ! grep -qF -- "$wanted" "$work/$name.log"; then
        tail -n 5 "$work/$name.log"
        fail "$name: exit $status without '$wanted'"
    else
        echo "PASS $name: $(grep -F -- "$wanted" "$work/$name.log" | head -n 1)"
    fi
}

judge="python3 scripts/judge_results.py"
short="selftest ci_short ci_mdio"

# ============================================================================
# Short list, one known miss
# ============================================================================

cat > "$work/misses.txt" <<'EOF'
# ci_mdio stands in for a failing test
ci_mdio MDIO read of PHY 3 register 1 returned 0000
EOF
printf '%s\n' "ci_renamed the test was renamed" >> "$work/misses_stale.txt"
cat "$work/misses.txt" >> "$work/misses_stale.txt"
printf '%s\n' "ci_mdio" > "$work/misses_no_reason.txt"

cat > "$work/good.txt" <<'EOF'
RESULT selftest PASS 1s 
RESULT ci_mdio FAIL 412s TEST ci_mdio FAIL: MDIO read of PHY 3 register 1 returned 0000
RESULT ci_short PASS 380s 
EOF
sed 's/^RESULT ci_short PASS .*/RESULT ci_short FAIL 12s no SUMMARY line, exit status 139/' \
  "$work/good.txt" > "$work/unlisted_fail.txt"
sed 's/^RESULT ci_mdio FAIL .*/RESULT ci_mdio PASS 410s /' "$work/good.txt" > "$work/listed_pass.txt"
grep -v ci_short "$work/good.txt" > "$work/missing.txt"
sed 's/^RESULT ci_short PASS/RESULT ci_short PAS/' "$work/good.txt" > "$work/unparsed.txt"
{ cat "$work/good.txt"; echo "xargs: bash: terminated by signal 9"; } > "$work/stray_line.txt"
{ cat "$work/good.txt"; echo "RESULT ci_errors PASS 300s "; } > "$work/other_test.txt"
{ cat "$work/good.txt"; echo "RESULT ci_short FAIL 3s exit status 1"; } > "$work/twice.txt"
: > "$work/empty.txt"

expect good PASS $judge --known-misses "$work/misses.txt" --run "$short" "$work/good.txt"
expect unlisted_fail "FAIL         ci_short" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/unlisted_fail.txt"
expect listed_pass "passes but is listed as a known miss" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/listed_pass.txt"
expect missing_result "no result    ci_short" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/missing.txt"
expect unparsed "unparsed line: 'RESULT ci_short PAS" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/unparsed.txt"
expect stray_line "unparsed line: 'xargs" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/stray_line.txt"
expect other_test "result of ci_errors, which is not in the list" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/other_test.txt"
expect twice "a second result of ci_short" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/twice.txt"
expect empty "no results" $judge --known-misses "$work/misses.txt" --run "$short" "$work/empty.txt"
expect no_file "No such file" \
  $judge --known-misses "$work/misses.txt" --run "$short" "$work/absent.txt"
expect stale_miss "stale        ci_renamed" \
  $judge --known-misses "$work/misses_stale.txt" --run "$short" "$work/good.txt"
expect no_reason "ci_mdio has no reason" \
  $judge --known-misses "$work/misses_no_reason.txt" --run "$short" "$work/good.txt"

# ============================================================================
# CI list, whole list and the 10 ms run
# ============================================================================

# Every test passes but the listed misses, which fail
names=$(python3 -B -c "
import sys
sys.path.insert(0, 'scripts')
import judge_results
print('\n'.join(judge_results.expand(['all'])))") || fail "expansion of the whole list"
listed=$(grep -v '^\s*#' tests/known_misses.txt | awk 'NF { print $1 }')
for name in $names; do
    if grep -qxF -- "$name" <<< "$listed"; then
        echo "RESULT $name FAIL 60s TEST $name FAIL: listed"
    else
        echo "RESULT $name PASS 60s "
    fi
done > "$work/all.txt"
script=$(grep -m 1 -o '^RESULT script:[^ ]*' "$work/all.txt" | cut -d' ' -f2)
murphi=$(grep -m 1 -o '^RESULT murphi:[^ ]*' "$work/all.txt" | cut -d' ' -f2)
grep -vF "RESULT $script " "$work/all.txt" > "$work/all_no_script.txt"
grep -vF "RESULT $murphi " "$work/all.txt" > "$work/all_no_murphi.txt"
sed 's/^RESULT phy_clock_stop PASS .*/RESULT phy_clock_stop FAIL 14400s wall-clock limit of 14400 s/' \
  "$work/all.txt" > "$work/all_timeout.txt"
echo "RESULT full PASS 7011s " > "$work/full_pass.txt"
echo "RESULT full FAIL 7011s TEST full FAIL: latency 12.004 us" > "$work/full_fail.txt"
{ cat "$work/misses.txt"; echo "full latency above the bound"; } > "$work/misses_full.txt"

grep -E '^RESULT (selftest|icarus_smoke|ci_[a-z_]+) ' "$work/all.txt" > "$work/ci.txt"

expect ci PASS $judge --known-misses tests/known_misses.txt --run ci "$work/ci.txt"
expect all PASS $judge --run all "$work/all.txt"
expect all_no_script "no result    ${script:-script:}" $judge --run all "$work/all_no_script.txt"
expect all_no_murphi "no result    ${murphi:-murphi:}" $judge --run all "$work/all_no_murphi.txt"
expect all_timeout "wall-clock limit" $judge --run all "$work/all_timeout.txt"
expect all_and_full PASS $judge --run all "$work/all.txt" --run full "$work/full_pass.txt"
expect full_fail "FAIL         full" $judge --run full "$work/full_fail.txt"
expect full_listed PASS $judge --known-misses "$work/misses_full.txt" --run full "$work/full_fail.txt"
expect full_listed_pass "passes but is listed as a known miss" \
  $judge --known-misses "$work/misses_full.txt" --run full "$work/full_pass.txt"

echo "judge tests: $failures failures"
[ "$failures" -eq 0 ]
