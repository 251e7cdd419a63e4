#!/usr/bin/env bash
# ============================================================================
# run_tb.sh : build and run the top-level testbench
# ============================================================================
#
# Usage: scripts/run_tb.sh [options] <test | ci | all | full | selftest> ...
#   --seed N         seed of every run (default 1)
#   --jobs N         runs in parallel (default 8)
#   --out DIR        build and log folder (default $TB_OUT, else build/tb)
#   --coverage       line coverage into <out>/coverage
#   --timeout S      wall-clock limit of each run in seconds (default 3600,
#                    full 86400)
#   --threads N      Verilator threads of the engine build (default 1)
#   --plusargs "..." extra plusargs for every run (+PLANT_BYTE=n, +VERBOSE)
#   --rebuild        verilate again even if the sources did not change
#   --netlist FILE   the engine from a synthesized Verilog netlist
#
# The full run takes +FULL_US=<us> for a shorter slice of its 10 ms.
# TB_BUILD_JOBS sets the build jobs, every core by default.
#
# Exit status is 0 only if every run printed its SUMMARY line with
# result=PASS and ended normally within its time limit.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_OUT:-$root/build/tb}
seed=1
jobs=8
coverage=0
limit=3600
limit_given=0
threads=1
netlist=""
plusargs=""
rebuild=0
requests=()

while [ $# -gt 0 ]; do
  case "$1" in
    --seed)     seed=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --jobs)     jobs=$2; shift 2 ;;
    --coverage) coverage=1; shift ;;
    --timeout)  limit=$2; limit_given=1; shift 2 ;;
    --threads)  threads=$2; shift 2 ;;
    --netlist)  netlist=$2; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    --rebuild)  rebuild=1; shift ;;
    -h|--help)  sed -n '5,23p' "$0"; exit 0 ;;
    *)          requests+=("$1"); shift ;;
  esac
done
[ ${#requests[@]} -gt 0 ] || requests=(ci)
case "$out" in
  /*) ;;
  *)  out=$root/$out ;;
esac

# ============================================================================
# Test lists
# ============================================================================

ci_tests="ci_short ci_errors ci_stalls ci_reset ci_cw_error ci_same_session ci_mdio"
all_tests="table_stages link_lane_skew fill_buckets same_session_line_rate counter_wrap relocating_inserts
  uncorrectable_error correctable_error age_scan_race phy_clock_stop link_loss_mid_frame
  reset_each_domain core_reset_during_insert core_reset_long_downstream collision_latency
  mixed_collision_latency
  punt_and_inject policer_rates stale_invalidation link_control_word_error downstream_moves
  mdio_every_phy flash_update_image flash_fallback_guard
  script:tests/cases/tb/two_sessions.txt
  downstream_oversubscribed downstream_oversubscribed_ipv4 downstream_oversubscribed_byte
  downstream_oversubscribed_tx_reset downstream_tx_reset_bursts core_reset_first_cycle
  core_reset_decisions_in_flight snap_length_change
  host_registers register_reserved_bits scanner_and_tick_rates core_reset_registers error_log_pops
  drain_timeout link_align_retry
  downstream_queue_full_count downstream_queue_full_release downstream_refused_bad_crc upstream_xoff_punt
  downstream_waiting_frames
  punt_buffer_full error_log_overflow error_log_parity_fill fetch_ecc_errors
  table_repairs_and_moves table_read_bad_map core_reset_link_events core_reset_punt_read
  link_tx_reset_word_boundary
  inject_short_frames tx_reset_drain tx_reset_drain_timeout rewrap_config_burst"

# One run per protocol-model counterexample
murphi_tests=""
for file in "$root"/tests/cases/murphi/*; do
  [ -f "$file" ] || continue
  murphi_tests="$murphi_tests murphi:$(basename "$file")"
done

tests=()
for request in "${requests[@]}"; do
  case "$request" in
    ci)       tests+=(selftest icarus_smoke $ci_tests) ;;
    all)      tests+=(selftest icarus_smoke $ci_tests $all_tests $murphi_tests) ;;
    full)     tests+=(full) ;;
    *)        tests+=("$request") ;;
  esac
done

mkdir -p "$out/logs" "$out/model"
cd "$root"

# ============================================================================
# Model library
# ============================================================================

model_sources=$(ls model/*.cc | grep -v bng_main.cc)
model_lib=$out/model/libbng_tb_model.a
build_model=0
[ -f "$model_lib" ] || build_model=1
for source in $model_sources model/*.h; do
  [ "$source" -nt "$model_lib" ] && build_model=1
done
if [ $build_model -eq 1 ]; then
  objects=()
  for source in $model_sources; do
    object=$out/model/$(basename "${source%.cc}").o
    g++ -std=c++17 -O2 -fPIC -Wall -Wextra -c "$source" -o "$object" || exit 1
    objects+=("$object")
  done
  rm -f "$model_lib"
  ar rcs "$model_lib" "${objects[@]}" || exit 1
fi

# ============================================================================
# Verilation
# ============================================================================

if [ -f rtl/files.f ]; then
  rtl_sources=""
  for entry in $(grep -v '^\s*#' rtl/files.f); do
    if [ -f "$entry" ]; then rtl_sources="$rtl_sources $entry"; else rtl_sources="$rtl_sources rtl/$entry"; fi
  done
else
  rtl_sources="$(ls rtl/common/*_pkg.sv) $(ls rtl/*/*_pkg.sv | grep -v '^rtl/common/')
    $(ls rtl/*/*.sv | grep -v '_pkg.sv$')"
fi
primitives=$(ls tb/primitives/*.v)
glue=$(ls tb/dpi/*.cc)

# build <top> <object directory> <sources...>
build() {
  local top=$1
  local objdir=$2
  shift 2
  local stamp=$objdir/sources.md5
  local hash
  hash=$( (cat "$@" $bench_included $glue "$0"; echo "$coverage_flags $thread_flags $netlist_flags") | md5sum | cut -d' ' -f1)
  if [ $rebuild -eq 0 ] && [ -x "$objdir/tb_sim" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ] &&
     [ ! "$model_lib" -nt "$objdir/tb_sim" ]; then
    return 0
  fi
  echo "run_tb: verilating $top into $objdir"
  rm -rf "$objdir"
  verilator --binary --timing -j "${TB_BUILD_JOBS:-$(nproc)}" --top-module "$top" --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique $coverage_flags $thread_flags $netlist_flags \
    -CFLAGS "-std=c++17 -O1 -I$root/model" \
    -Mdir "$objdir" -o tb_sim \
    "$@" $glue "$model_lib" > "$objdir.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$objdir/tb_sim" ]; then
    grep -m 20 -E '%Error|error:' "$objdir.log"
    echo "run_tb: verilation of $top failed, see $objdir.log"
    return 1
  fi
  echo "$hash" > "$stamp"
}

if [ $coverage -eq 1 ]; then
  suffix=_cov
  coverage_flags="--coverage-line"
else
  suffix=""
  coverage_flags=""
fi

# A threaded build gets its own folder, so the CI binary is kept
thread_flags=""
if [ "$threads" -gt 1 ]; then
  thread_flags="--threads $threads"
  suffix=${suffix}_t$threads
fi

bench="tb/tb_pkg.sv tb/tb_phy.sv tb/tb_flash.sv tb/tb_link_fd.sv tb/tb_sram.sv tb/tb_spi_host.sv
  tb/tb_probe.sv tb/tb_reset_guard.sv tb/tb_config_guard.sv tb/tb_tests.sv tb/tb_top.sv"

# Included by tb_tests.sv, so they enter the build through the hash only
bench_included="tb/tb_tests_downstream.sv tb/tb_tests_host.sv tb/tb_tests_checks.sv tb/tb_tests_errlog.sv
  tb/tb_tests_link_reset.sv tb/tb_tests_punt_reset.sv tb/tb_tests_port_tx.sv"

# Netlist in place of the RTL, with the RTL packages that the bench imports.
# Fabric cells and tristate buffers come from the yosys libraries in place,
# block RAMs, multipliers and I/O cells from the project's models, which
# yosys gives only as boxes. The pad buffer of the yosys library compares T
# with high impedance, which Verilator refuses on a top-level pad, so the
# project's own model replaces it.
netlist_flags=""
if [ -n "$netlist" ]; then
  case "$netlist" in
    /*) ;;
    *)  netlist=$root/$netlist ;;
  esac
  library=$(yosys-config --datdir)/ecp5
  mkdir -p "$out"
  python3 - "$library/common_sim.vh" "$out/common_sim_no_io.vh" <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^module TRELLIS_IO\(.*?^endmodule\s*$", "", text, flags=re.S | re.M)
if count != 1:
    sys.exit(f"run_tb: {count} TRELLIS_IO models in {sys.argv[1]}, one expected")
open(sys.argv[2], "w").write(text)
PY
  rtl_sources="$(echo $rtl_sources | tr ' ' '\n' | grep '_pkg\.sv$') $netlist
    $out/common_sim_no_io.vh tb/netlist/TRELLIS_IO.v $library/ccu2c_sim.vh $(yosys-config --datdir)/simcells.v"
  bench="tb/tb_pkg.sv tb/tb_phy.sv tb/tb_flash.sv tb/tb_link_fd.sv tb/tb_sram.sv tb/tb_spi_host.sv
    tb/netlist/tb_netlist_probe.sv tb/tb_tests.sv tb/tb_top.sv"
  netlist_flags="-DTB_NETLIST -DNO_INCLUDES -Wno-SPECIFYIGN -Wno-PINMISSING"
  suffix=${suffix}_netlist
fi
engine_ok=1
selftest_ok=1
icarus_ok=1
need_engine=0
need_selftest=0
need_icarus=0
for test in "${tests[@]}"; do
  case "$test" in
    selftest)     need_selftest=1 ;;
    icarus_smoke) need_icarus=1 ;;
    *)            need_engine=1 ;;
  esac
done

if [ $need_selftest -eq 1 ]; then
  build tb_selftest "$out/obj_selftest$suffix" tb/tb_pkg.sv tb/tb_link_fd.sv tb/tb_selftest.sv ||
    selftest_ok=0
fi
if [ $need_icarus -eq 1 ]; then
  mkdir -p "$out/icarus"
  if ! iverilog -g2012 -DTB_DUT=tb_icarus_smoke.dut -o "$out/icarus/smoke.vvp" -s tb_icarus_smoke \
       $rtl_sources $primitives tb/tb_reset_guard.sv tb/tb_icarus_smoke.sv > "$out/icarus/build.log" 2>&1; then
    grep -m 10 -i error "$out/icarus/build.log"
    icarus_ok=0
  fi
fi
if [ $need_engine -eq 1 ]; then
  missing=""
  for source in $rtl_sources; do [ -f "$source" ] || missing="$missing $source"; done
  if [ ! -f rtl/top/bng_top.sv ] || [ -n "$missing" ]; then
    echo "run_tb: the engine cannot be built, missing:${missing:- rtl/top/bng_top.sv}"
    engine_ok=0
  else
    build tb_top "$out/obj$suffix" $rtl_sources $primitives $bench || engine_ok=0
  fi
fi

# ============================================================================
# Runs
# ============================================================================

run_one() {
  local test=$1
  local log=$out/logs/${test//[:\/]/_}.log
  local name=$test
  local binary=$out/obj$suffix/tb_sim
  local built=$engine_ok
  local args
  case "$test" in
    murphi:*)     name=$test ;;
    selftest)     binary=$out/obj_selftest$suffix/tb_sim; built=$selftest_ok ;;
    icarus_smoke) binary="vvp -n $out/icarus/smoke.vvp"; built=$icarus_ok ;;
  esac
  local run_limit=$limit
  args="+TEST=$name +SEED=$seed +ROOT=$root"
  case "$test" in
    ci_*)                     args="$args +TIMEOUT_MS=5" ;;
    full)                     args="$args +TIMEOUT_MS=25"
                              [ "$limit_given" -eq 1 ] || run_limit=86400 ;;
    age_scan_race|policer_rates) args="$args +TIMEOUT_MS=15" ;;
  esac
  if [ "$built" -ne 1 ]; then
    echo "RESULT $test FAIL 0s bench did not build"
    return
  fi

  local start=$(date +%s)
  rm -rf "$out/run_${test//[:\/]/_}"
  ( cd "$out" && mkdir -p "run_${test//[:\/]/_}" && cd "run_${test//[:\/]/_}" &&
    timeout "$run_limit" stdbuf -oL $binary $args $plusargs ) > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local summary
  summary=$(grep -aE "^SUMMARY test=" "$log" | tail -1)
  local verdict=FAIL
  local why=""
  if [ $status -eq 124 ]; then
    why="wall-clock limit of ${run_limit} s"
  elif [ -z "$summary" ]; then
    why="no SUMMARY line, exit status $status"
  elif ! echo "$summary" | grep -q "result=PASS"; then
    why=$(grep -aE "^TEST .* FAIL" "$log" | tail -1 | cut -c1-200)
  elif [ $status -ne 0 ]; then
    why="exit status $status"
  elif ! echo "$summary" | grep -qF "SUMMARY test=${name%% *} "; then
    why="SUMMARY names another test"
  else
    verdict=PASS
  fi
  echo "RESULT $test $verdict ${seconds}s ${why}"
}

export -f run_one
export root out suffix engine_ok selftest_ok icarus_ok seed plusargs limit limit_given

start=$(date +%s)
printf '%s\n' "${tests[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} \
  | tee "$out/results.txt"
elapsed=$(( $(date +%s) - start ))

if [ $coverage -eq 1 ]; then
  mkdir -p "$out/coverage"
  data=""
  for test in "${tests[@]}"; do
    file=$out/run_${test//[:\/]/_}/coverage.dat
    [ -f "$file" ] && data="$data $file"
  done
  if [ -z "$data" ]; then
    echo "run_tb: no coverage data written"
  else
    verilator_coverage --write "$out/coverage/merged.dat" $data > /dev/null
    verilator_coverage --annotate "$out/coverage/annotated" "$out/coverage/merged.dat" \
      > "$out/coverage/annotate.log" 2>&1
    # Lines of the RTL alone, the bench's own lines left out
    python3 - "$out/coverage/merged.dat" <<'PY' | tee "$out/coverage/summary.txt"
import re, sys
lines = {}
for line in open(sys.argv[1], encoding="latin-1"):
    if not line.startswith("C '"):
        continue
    body, count = line.rsplit(" ", 1)
    fields = dict(re.findall(r"\x01([^\x02]*)\x02([^\x01']*)", body))
    name = fields.get("f", "")
    if not name.startswith("rtl/"):
        continue
    spans = fields.get("S", fields.get("l", ""))
    for span in spans.split(","):
        if not span:
            continue
        first, _, last = span.partition("-")
        for number in range(int(first), int(last or first) + 1):
            key = (name, number)
            lines[key] = lines.get(key, False) or int(count) > 0
units = {}
for (name, number), hit in lines.items():
    unit = name.split("/")[1]
    done, seen = units.get(unit, (0, 0))
    units[unit] = (done + hit, seen + 1)
for unit in sorted(units):
    done, seen = units[unit]
    print(f"coverage rtl/{unit:8s} {done:6d} of {seen:6d} lines")
done = sum(hit for hit in lines.values())
seen = len(lines)
if seen:
    print(f"coverage rtl total {done} of {seen} lines, {100.0 * done / seen:.1f}%")
else:
    print("coverage rtl total: no RTL lines in the data")
PY
  fi
fi

passed=$(grep -c " PASS " "$out/results.txt")
total=${#tests[@]}
echo "run_tb: $passed of $total passed in ${elapsed}s wall time"
[ "$passed" -eq "$total" ]
