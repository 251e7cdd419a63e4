#!/usr/bin/env bash
# ============================================================================
# run_counter_rate.sh : counter unit at the worst-case update rate
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/counter_rate
mkdir -p "$out"
cd "$root"

sources="rtl/common/bng_pkg.sv rtl/lib/reset_sync.sv rtl/lib/cdc_sync.sv rtl/lib/async_fifo.sv
  rtl/core/counter_sram_io.sv rtl/core/counter_unit.sv $(ls tb/primitives/*.v)
  tb/tb_pkg.sv tb/tb_sram.sv tb/unit/tb_counter_rate.sv $(ls tb/dpi/*.cc)
  $(ls model/*.cc | grep -v bng_main.cc)"

# run <name> <burst>: build and run one bench, print its rate and result lines
run() {
  local name=$1
  local burst=$2
  rm -rf "$out/$name"
  verilator --binary --timing -j 4 --top-module tb_counter_rate --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -GBURST="$burst" \
    -CFLAGS "-std=c++17 -O1 -I$root/model" -Mdir "$out/$name" -o sim $sources \
    > "$out/$name.build.log" 2>&1 || { echo "RESULT: build failed"; return 0; }
  (cd "$out" && timeout 1800 "$name/sim" > "$name.log" 2>&1) || true
  grep -aE "^RATE" "$out/$name.log" || true
  grep -aE "^RESULT" "$out/$name.log" || echo "RESULT: none"
}

# Sixteen updates every 672 ns are eight ports both ways at 64-byte line rate
result=$(run line_rate 16)
echo "$result"
if ! grep -q "^RESULT: PASS$" <<< "$result"; then
  echo "counter rate: FAIL"
  exit 1
fi

# Twenty updates in the same time exceed what eight accesses in eleven
# cycles can serve, and must be seen to fail
result=$(run over_rate 20)
echo "$result"
if ! grep -q "^RESULT: FAIL$" <<< "$result"; then
  echo "counter rate: FAIL, the bench did not catch an update rate above the SRAM's"
  exit 1
fi

echo "counter rate: PASS"
