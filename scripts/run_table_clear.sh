#!/usr/bin/env bash
# ============================================================================
# run_table_clear.sh : session table clear bench in Icarus
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/table_clear${1:+_$1}
mkdir -p "$out"
cd "$root"

# A define given as the first argument plants a fault, for example PLANT_NO_CLEAR
defines=${1:+-D$1}

iverilog -g2012 $defines -o "$out/tb.vvp" -s tb_table_clear \
  rtl/common/bng_pkg.sv rtl/common/bng_hash_pkg.sv rtl/table/table_pkg.sv \
  rtl/lib/dp_ram.sv rtl/lib/sdp_ram.sv \
  rtl/table/table_fifo.sv rtl/table/table_engine.sv rtl/table/session_table.sv \
  tb/unit/tb_table_clear.sv 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }

(cd "$out" && timeout 3600 vvp -n tb.vvp > sim.log 2>&1) || { tail -20 "$out/sim.log"; exit 1; }

# Pass only on the bench's own clean result line
grep -E "FAIL|clearing fell|RESULT|TIMEOUT" "$out/sim.log" | head -30
if ! grep -q "^RESULT: 0 errors" "$out/sim.log"; then
  echo "table clear: FAIL"
  exit 1
fi
echo "table clear: PASS"
