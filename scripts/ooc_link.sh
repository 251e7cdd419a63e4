#!/usr/bin/env bash
# ============================================================================
# ooc_link.sh : out-of-context synthesis and timing of the link unit
# ============================================================================
#
# Usage: [OOC_JOBS=n] scripts/ooc_link.sh [seed ...]     (default seeds 1 2 3 4)
# Seed 1 is the committed seed. The script fails when a tool fails, a figure
# is missing from a log, or the committed seed misses a clock.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_OUT:-$root/build/link/ooc}
seeds=${*:-1 2 3 4}
mkdir -p "$out"
rm -f "$out"/seed*.log "$out"/seed*.report.json "$out"/summary.txt

rtl="$root/rtl/common/bng_pkg.sv $root/rtl/link/link_pkg.sv"
rtl="$rtl $(ls "$root"/rtl/lib/*.sv "$root"/rtl/link/*.sv | grep -v link_pkg | tr '\n' ' ')"
models=$(ls "$root"/tb/primitives/{ECLKSYNCB,CLKDIVF,ODDRX2F,IDDRX2F,DELAYF,DP16KD}.v | tr '\n' ' ')

# ============================================================================
# Lint and parse
# ============================================================================

# The shared waivers apply, and the instance name in cdc_pulse that hides the
# register name inside cdc_sync is waived for a unit-level lint.
cat > "$out/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule VARHIDDEN -file "*/rtl/lib/cdc_sync.sv"
VLT

verilator --lint-only -Wall --timescale 1ns/1ps "$root/rtl/lint.vlt" "$out/lint.vlt" $rtl $models --top-module link_unit
iverilog -g2012 -o "$out/parse.vvp" -s link_unit $rtl $models 2> "$out/iverilog.log" ||
  { cat "$out/iverilog.log"; exit 1; }

# ============================================================================
# Synthesis
# ============================================================================

# The edge clock buffers, dividers, delay lines and DDR cells can only be
# placed beside their pins. Out of context the buffers and dividers pass the
# clock through, so each edge clock input stands for its divided clock, and
# the DDR cells become fabric registers on the divided clock. The delay
# controls are folded into the data so that their drivers stay in the
# netlist.
cat > "$out/ooc_io.v" <<'IO'
module ooc_eclksyncb (input ECLKI, input STOP, output ECLKO);
  assign ECLKO = ECLKI;
endmodule
module ooc_clkdivf #(parameter GSR = "DISABLED", parameter DIV = "2.0") (input CLKI, input RST, input ALIGNWD, output CDIVX);
  assign CDIVX = CLKI;
endmodule
module ooc_oddrx2f #(parameter GSR = "ENABLED") (input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3, output Q);
  reg [3:0] word;
  always @(posedge SCLK) word <= RST ? 4'b0000 : {D3, D2, D1, D0};
  assign Q = ^word;
endmodule
module ooc_iddrx2f #(parameter GSR = "ENABLED") (input D, input SCLK, input ECLK, input RST, input ALIGNWD, output reg Q0, output reg Q1, output reg Q2, output reg Q3);
  always @(posedge SCLK) begin Q0 <= D; Q1 <= Q0; Q2 <= Q1; Q3 <= Q2; end
endmodule
module ooc_delayf #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  assign Z = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;
endmodule
IO

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "
  read_verilog $out/ooc_io.v
  read_slang -D SYNTHESIS $cells $rtl --top link_unit
  chtype -map ECLKSYNCB ooc_eclksyncb
  chtype -map CLKDIVF ooc_clkdivf
  chtype -map ODDRX2F ooc_oddrx2f
  chtype -map IDDRX2F ooc_iddrx2f
  chtype -map DELAYF ooc_delayf
  synth_ecp5 -nowidelut -top link_unit -json $out/link_unit.json
  tee -o $out/yosys_stat.txt stat
"

# ============================================================================
# Place and route, seeds side by side
# ============================================================================

# Both link clocks run at 150 MHz and core_clk at 93.75 MHz on the board.
# Each is constrained a third faster.
cat > "$out/clocks.sdc" <<'SDC'
create_clock -period 5.000 -name link_tx_sclk [get_ports link_tx_eclk]
create_clock -period 5.000 -name link_rx_sclk [get_ports link_rx_clk]
create_clock -period 8.000 -name core_clk     [get_ports core_clk]
SDC

# OOC_JOBS caps the seeds placed at once (default all), so that the run
# stays within the cores it is pinned to.
limit=${OOC_JOBS:-0}
for seed in $seeds; do
  if [ "$limit" -gt 0 ]; then
    while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do wait -n || true; done
  fi
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --seed "$seed" --json "$out/link_unit.json" --sdc "$out/clocks.sdc" \
    --report "$out/seed$seed.report.json" -q -l "$out/seed$seed.log" &
done

# nextpnr exits non-zero when a clock misses its constraint. Such a run still
# counts once its log holds the routed figures.
wait
for seed in $seeds; do
  log=$out/seed$seed.log
  if ! grep -q "Program finished normally" "$log" && ! grep -q "^ERROR: Max frequency for clock" "$log"; then
    echo "ooc_link: nextpnr seed $seed failed, see $log" >&2
    exit 1
  fi
done

# ============================================================================
# Figures
# ============================================================================

declare -A target=([link_tx_sclk]=200 [link_rx_sclk]=200 [core_clk]=125)
clocks="link_tx_sclk link_rx_sclk core_clk"
status=0

printf '%-13s %7s' clock target | tee "$out/summary.txt"
for seed in $seeds; do printf ' %7s' "seed$seed"; done | tee -a "$out/summary.txt"
echo | tee -a "$out/summary.txt"

for clock in $clocks; do
  printf '%-13s %7s' "$clock" "${target[$clock]}" | tee -a "$out/summary.txt"
  for seed in $seeds; do
    fmax=$(grep -E "Max frequency for clock +'$clock'" "$out/seed$seed.log" | tail -n 1 |
           sed -E 's/.*: *([0-9.]+) MHz.*/\1/')
    if [ -z "$fmax" ]; then
      echo; echo "ooc_link: no routed figure for $clock in seed $seed" >&2
      exit 1
    fi
    printf ' %7s' "$fmax" | tee -a "$out/summary.txt"
    if [ "$seed" = 1 ] && ! awk -v f="$fmax" -v t="${target[$clock]}" 'BEGIN { exit !(f >= t) }'; then
      status=1
    fi
  done
  echo | tee -a "$out/summary.txt"
done

grep -E "DP16KD:|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" "$out/seed1.log" | tail -n 4 | tee -a "$out/summary.txt"
[ "$status" = 0 ] || echo "ooc_link: the committed seed misses a clock" >&2
exit $status
