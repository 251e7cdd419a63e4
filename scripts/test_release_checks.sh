#!/usr/bin/env bash
# ============================================================================
# test_release_checks.sh : release checks on test designs
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/crossing
work=$root/build/crossing/test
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
        fail "$name: the report passed"
    elif ! grep -qF -- "$wanted" "$work/$name.log"; then
        tail -n 5 "$work/$name.log"
        fail "$name: exit $status without '$wanted'"
    else
        echo "PASS $name: $(grep -F -- "$wanted" "$work/$name.log" | head -n 1)"
    fi
}

# ============================================================================
# Netlists
# ============================================================================

library="rtl/lib/reset_sync.sv rtl/lib/cdc_sync.sv rtl/lib/cdc_pulse.sv rtl/lib/async_fifo.sv"
cells=$(yosys-config --datdir)/ecp5/cells_sim.v

yosys -q -l "$work/good_synth.log" -p "
  read_slang $library $cases/good.sv --top crossing_good
  synth_ecp5 -nowidelut -top crossing_good -json $work/good.json" || fail "synthesis of good.sv"

yosys -q -l "$work/logic_ahead_synth.log" -p "
  read_slang $library $cases/logic_ahead.sv --top crossing_logic_ahead
  synth_ecp5 -nowidelut -top crossing_logic_ahead -json $work/logic_ahead.json" ||
  fail "synthesis of logic_ahead.sv"

yosys -q -l "$work/held_pending_synth.log" -p "
  read_slang $library $cases/held_pending.sv --top crossing_held_pending
  synth_ecp5 -nowidelut -top crossing_held_pending -json $work/held_pending.json" ||
  fail "synthesis of held_pending.sv"

yosys -q -l "$work/held_acknowledged_synth.log" -p "
  read_slang $library $cases/held_acknowledged.sv --top crossing_held_acknowledged
  synth_ecp5 -nowidelut -top crossing_held_acknowledged -json $work/held_acknowledged.json" ||
  fail "synthesis of held_acknowledged.sv"

yosys -q -l "$work/held_undeclared_synth.log" -p "
  read_slang -D UNDECLARED $library $cases/held_acknowledged.sv --top crossing_held_acknowledged
  synth_ecp5 -nowidelut -top crossing_held_acknowledged -json $work/held_undeclared.json" ||
  fail "synthesis of held_acknowledged.sv without the attribute"

yosys -q -l "$work/unsynchronized_read.log" -p "
  read_verilog -lib $cells
  read_verilog $cases/unsynchronized.v
  hierarchy -top crossing_unsynchronized
  select crossing_unsynchronized
  write_json -selected $work/unsynchronized.json" || fail "reading unsynchronized.v"

yosys -q -l "$work/renamed_stage_read.log" -p "
  read_verilog -lib $cells
  read_verilog $cases/renamed_stage.v
  hierarchy -top crossing_renamed_stage
  select crossing_renamed_stage
  write_json -selected $work/renamed_stage.json" || fail "reading renamed_stage.v"

# ============================================================================
# Place and route of the good design
# ============================================================================

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$work/good.json" --lpf "$cases/good.lpf" \
  --report "$work/good_report.json" --detailed-timing-report \
  --sdf "$work/good.sdf" --textcfg "$work/good.config" \
  -l "$work/good_pnr.log" -q > "$work/good_pnr.out" 2>&1 || fail "place and route of good.sv"

# Same report without the per-endpoint figures
mkdir -p "$work/good_pairs_seed"
python3 - "$work/good_report.json" "$work/good_pairs.json" <<'PY' || fail "pair-only report"
import json, sys
report = json.load(open(sys.argv[1]))
report.pop("detailed_net_timings", None)
json.dump(report, open(sys.argv[2], "w"))
PY
cp "$work/good_pairs.json" "$work/good_pairs_seed/report.json"
cp "$work/good.sdf" "$work/good_pairs_seed/bng_top.sdf"

# ============================================================================
# Runs
# ============================================================================

check="python3 scripts/crossing_report.py --clocks $cases/clocks.csv"
pins="--interface push=clk_a --interface data_in=clk_a --interface level_in=clk_a
      --interface load=clk_a --interface setting=clk_a"

expect good_netlist PASS $check --netlist "$work/good.json" --netlist-only $pins
expect good_routed PASS $check --netlist "$work/good.json" --report "$work/good_report.json" $pins
expect good_pair_worst PASS $check --netlist "$work/good.json" --report "$work/good_pairs.json" $pins

expect over_bound "over the" python3 scripts/crossing_report.py --clocks "$cases/clocks_fast.csv" \
  --netlist "$work/good.json" --report "$work/good_report.json" $pins
expect unsynchronized "no synchronizer" $check --netlist "$work/unsynchronized.json" \
  --netlist-only --interface d=clk_a
expect renamed_stage PASS $check --netlist "$work/renamed_stage.json" --netlist-only \
  --interface request=clk_a
expect logic_ahead "logic between the source and the first stage" $check \
  --netlist "$work/logic_ahead.json" --netlist-only --interface first=clk_a --interface second=clk_a
expect pair_unmatched "netlist shows no crossing there" $check --netlist "$work/logic_ahead.json" \
  --report "$work/good_report.json" --interface first=clk_a --interface second=clk_a
expect pin_unlisted "data_in -> " $check --netlist "$work/good.json" --netlist-only
held="--netlist-only --interface load=clk_a --interface setting=clk_a --interface busy=clk_b"
expect held_pending "the load can wait on" $check --netlist "$work/held_pending.json" $held
expect held_acknowledged PASS $check --netlist "$work/held_acknowledged.json" $held
expect held_undeclared "the load can wait on" $check --netlist "$work/held_undeclared.json" $held
expect report_missing "No such file" $check --netlist "$work/good.json" --report "$work/absent.json" $pins
expect no_report_given "give --report" $check --netlist "$work/good.json" $pins

# ============================================================================
# Hold check
# ============================================================================

# A clean seed, and the same seed with every hold requirement ten times larger
mkdir -p "$work/seed_clean" "$work/seed_violating"
cp "$work/good_report.json" "$work/seed_clean/report.json"
cp "$work/good.sdf" "$work/seed_clean/bng_top.sdf"
cp "$work/good_report.json" "$work/seed_violating/report.json"
python3 - "$work/good.sdf" "$work/seed_violating/bng_top.sdf" <<'PY' || fail "violating SDF"
import sys
lines = []
for line in open(sys.argv[1]):
    if line.lstrip().startswith("(SETUPHOLD"):
        head, _, hold = line.rstrip().rpartition("(")
        values = hold.rstrip(")").split(":")
        line = head + "(" + ":".join(str(10 * int(value)) for value in values) + "))\n"
    lines.append(line)
text = "".join(lines)
open(sys.argv[2], "w").write(text)
PY

# Every second clock pin one nanosecond late, and every clock pin unrouted
mkdir -p "$work/seed_skewed" "$work/seed_unrouted"
cp "$work/good_report.json" "$work/seed_skewed/report.json"
cp "$work/good_report.json" "$work/seed_unrouted/report.json"
python3 - "$work/good.sdf" "$work/seed_skewed/bng_top.sdf" "$work/seed_unrouted/bng_top.sdf" <<'PY' || fail "skewed SDF"
import re, sys
clock_sink = re.compile(r"^(\s*\(INTERCONNECT \S+ \S+/(?:CLK|WCK|CLKA|CLKB) )\(0:0:0\) \(0:0:0\)\)$")
skewed, unrouted, count = [], [], 0
for line in open(sys.argv[1]):
    found = clock_sink.match(line.rstrip("\n"))
    if found:
        count += 1
        if count % 2:
            line = found.group(1) + "(1000:1000:1000) (1000:1000:1000))\n"
    else:
        unrouted.append(line)
    skewed.append(line)
if count == 0:
    sys.exit("no clock pin with a zero routed delay")
open(sys.argv[2], "w").write("".join(skewed))
open(sys.argv[3], "w").write("".join(unrouted))
PY

hold="python3 scripts/check_hold.py"
expect hold_clean PASS $hold --seed "$work/seed_clean"
expect hold_violating "VIOLATION" $hold --seed "$work/seed_violating"
expect hold_committed_seed "committed seed not clean" $hold --seed "$work/seed_violating" --seed "$work/seed_clean"
expect hold_other_seed PASS $hold --seed "$work/seed_clean" --seed "$work/seed_violating" --seed "$work/seed_clean"
expect hold_no_detail "no detailed net timings" $hold --seed "$work/good_pairs_seed"
expect hold_skewed "VIOLATION" $hold --seed "$work/seed_skewed"
expect hold_unrouted_clock "has no routed net" $hold --seed "$work/seed_unrouted"
expect hold_global_skew "VIOLATION" $hold --seed "$work/seed_clean" --global-skew 0.5

# ============================================================================
# Place and route log
# ============================================================================

# A stray error, a run that stopped, a clock below target and a clock that
# was never timed
sed '0,/^Info: Routing/s//ERROR: stray error\n&/' "$work/good_pnr.log" > "$work/stray_error_pnr.log"
grep -v "Program finished normally" "$work/good_pnr.log" > "$work/unfinished_pnr.log"
python3 - "$work/good_report.json" "$work/report_slow.json" "$work/report_untimed.json" <<'PY' || fail "edited reports"
import json, sys
report = json.load(open(sys.argv[1]))
for figures in report["fmax"].values():
    figures["constraint"] = 2 * figures["achieved"]
json.dump(report, open(sys.argv[2], "w"))
report = json.load(open(sys.argv[1]))
report["fmax"].pop(sorted(report["fmax"])[0])
json.dump(report, open(sys.argv[3], "w"))
PY

log="python3 scripts/check_pnr_log.py --clocks $cases/clocks.csv"
expect log_clean PASS $log --route "$work/good_pnr.log" --report "$work/good_report.json"
expect log_error "nextpnr reported an error" $log --route "$work/stray_error_pnr.log" --report "$work/good_report.json"
expect log_unfinished "did not finish" $log --route "$work/unfinished_pnr.log" --report "$work/good_report.json"
expect report_slow "clocks below target" $log --route "$work/good_pnr.log" --report "$work/report_slow.json"
expect report_untimed "clocks not timed: clk_a" $log --route "$work/good_pnr.log" --report "$work/report_untimed.json"

# ============================================================================
# Configuration images
# ============================================================================

# The good design packed from the flash map, then refused addresses, a
# missing configuration and a configuration that ecppack rejects
mkdir -p "$work/image_seed" "$work/image_bad_tile"
cp "$work/good.config" "$work/image_seed/bng_top.config"
cp "$work/good_pnr.log" "$work/image_seed/nextpnr.log"
cp "$work/good_report.json" "$work/image_seed/report.json"
cp "$work/image_seed/"* "$work/image_bad_tile/"
sed -i '0,/^\.tile /s/^\.tile .*/.tile CIB_R999C3:NO_SUCH_TILE/' "$work/image_bad_tile/bng_top.config"

pack() {
    local folder=$1
    shift
    env SEED_DIR="$work/$folder" BITSTREAM_OUT="$work/image_out" \
        CLOCK_TABLE="$cases/clocks.csv" "$@" flow/bitstream.sh
}
expect image_map PASS pack image_seed
expect image_misaligned "not 64 KB aligned" pack image_seed UPDATE_ADDRESS=0x410100
expect image_above_24_bits "needs more than 24 bits" pack image_seed UPDATE_ADDRESS=0x1400000
expect image_beyond_flash "beyond the flash" pack image_seed UPDATE_ADDRESS=0x800000
expect image_slot_small "overlaps the update slot" pack image_seed UPDATE_ADDRESS=0x010000
expect image_no_config "no routed configuration" pack absent_seed
expect image_bad_tile "ecppack, update image" pack image_bad_tile

echo "release check tests: $failures failures"
[ "$failures" -eq 0 ]
