# Netlist smoke test

## 1. Set-up

The whole design at commit d634863 was synthesized in the working tree with
`flow/synth.sh` (TMPDIR=/tmp), which took 21 minutes on the shared machine.
`scripts/run_netlist_smoke.sh` writes the netlist of `build/synth/bng_top.json`
as Verilog (61 MB) and builds the top-level bench on it with `TB_NETLIST`
defined (doc/verification.rst, section 4.2). The test is `netlist_smoke`:
board reset, link up, eight sessions inserted through the host bus, then four
session frames of 64 to 128 bytes upstream and four downstream on every port,
and the end-of-test checks of every run (frames, port and drop counters,
session counters and all 16,384 SRAM records against the model).

The cell types of the netlist and their models are listed below.

| Cell            | Count  | Model |
|-----------------|-------:|-------|
| LUT4            | 45,802 | yosys `ecp5/common_sim.vh`, in place |
| TRELLIS_FF      | 47,093 | yosys `ecp5/common_sim.vh`, in place |
| CCU2C           | 3,658  | yosys `ecp5/ccu2c_sim.vh`, in place |
| TRELLIS_DPR16X4 | 1,192  | yosys `ecp5/common_sim.vh`, in place |
| `$_TBUF_`       | 38     | yosys `simcells.v`, in place |
| DP16KD          | 158    | tb/primitives/DP16KD.v |
| MULT18X18D      | 4      | tb/primitives/MULT18X18D.v |
| I/O, PLL, clock | 144    | tb/primitives (IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F, DELAYF, DELAYG, ECLKSYNCB, CLKDIVF, EHXPLLL, USRMCLK) |

The yosys library of this installation gives DP16KD and MULT18X18D as
black boxes, so both are project models. The DP16KD configurations in the
netlist are listed below. The MULT18X18D cells carry no parameters, which is
the unregistered use.

| Source                          | Count | Widths A/B | REGMODE | WRITEMODE       | RESETMODE |
|---------------------------------|------:|-----------:|---------|-----------------|-----------|
| sdp_ram, instantiated           | 42    | 36/36      | OUTREG  | NORMAL          | SYNC      |
| inferred, pseudo dual-port      | 10    | 36/36      | NOREG   | (none)          | ASYNC     |
| inferred                        | 61    | 18/18      | NOREG   | READBEFOREWRITE | ASYNC     |
| inferred (policer state slices) | 44    | 2/2        | NOREG   | READBEFOREWRITE | ASYNC     |
| inferred                        | 1     | 1/1        | NOREG   | READBEFOREWRITE | ASYNC     |

Both models were first checked on their own against a reference written in
the bench language. The DP16KD model, at widths 1, 2, 4, 9 and 18 and with
18-bit writes read back at 9 bits, gave no mismatch in 20,000 random cycles,
and 17,862 mismatches with the reference's byte order swapped. The
MULT18X18D model gave no mismatch on 2,000 random operand pairs in every
sign mode, in Verilator and in Icarus.

## 2. Build

A first netlist run failed in the bench, not in the netlist. Its probe gave
the model tick 0 for every frame, and a session bucket, empty after the
board reset, gains its tokens only with ticks, so the model policed the
first downstream frame (`model drops it for reason 2`). The probe now counts
ticks of 2,048 core cycles from the board reset. That build had been
verilated with one build job into a single compile unit, which cannot be
compiled in parallel, so its compile was stopped after a few minutes and
redone by hand file by file in 30 minutes. The build of the runs below was
made by the script itself with four build jobs (TB_BUILD_JOBS=4), 9 minutes
of verilation and 38 minutes of compiling into eight units.
`run_netlist_smoke.sh` gives two build jobs unless TB_BUILD_JOBS says
otherwise.

## 3. Results

`scripts/run_netlist_smoke.sh` (TB_BUILD_JOBS=4) ran from 04:41 to
06:01 UTC on 21 December 2026 and passed. Its runs are listed below, with
logs in build/netlist.

| Run                                   | Engine time | Wall time | Result |
|---------------------------------------|------------:|----------:|--------|
| `+PLANT_BYTE=20 +STOP_AT_ERROR`       | 644 µs      | 13 min    | fail on the planted byte, as required |
| `netlist_smoke`                       | 1,683 µs    | 1,249 s   | pass |
| `netlist_smoke`, second output folder | 1,683 µs    | 1,670 s   | pass |

The planted run stopped at its first error, which is the planted byte of the
first downstream frame on port 0.

    netlist-smoke: planted byte caught: [644426000 ps] ERROR: port 0 frame id 65
      byte 20 is 886411008b970021, expected 896411008b970021 (65 and 65 bytes)
    netlist-smoke: PASS: SUMMARY test=netlist_smoke seed=1 result=PASS errors=0
      sim_us=1683 up_sent=32 up_on_link=32 ds_sent=32 punts_read=0 latency_max_ns=1433

The second clean run was started by hand beside the planted one in its own
output folder, with links to the same build, to have a result before the
scripted run ended. Both gave the same summary.

## 4. Limits

The netlist runs at about 1.7 µs of engine time per second, two to three
times slower than the RTL, so the test is short: 32 frames each way, no
punts, misses, errors or resets. The model is called at the moment a frame
leaves the bench rather than at the engine's decision, with a tick that can
be one off the engine's, which holds only while every bucket stays far from
empty (tb/netlist/tb_netlist_probe.sv). The reset guard and the port-B hold
bound do not run on the netlist. Timing is not simulated, as the netlist
carries no delays. Only seed 1 was run, on the netlist of commit d634863.

## Rerun at commit 01d5f67

`make netlist-smoke` was run again from a clean export of commit 01d5f67,
after the downstream queues, the link and port timing fixes and the
refused-frame change, on 21 December 2026 from 06:12 UTC. The planted byte
was caught first, and the run then passed with the same traffic.

    SUMMARY test=netlist_smoke seed=1 result=PASS errors=0 sim_us=1683
      up_sent=32 up_on_link=32 ds_sent=32 punts_read=0 latency_max_ns=1476

## Rerun at commit 100be25

`scripts/run_netlist_smoke.sh` was run again on the netlist that
`make pnr` synthesized from a clean export of commit 100be25 (RTL of
commit 8a2359a: the decision FIFOs in block RAM, the SRAM I/O cells and
delays, the link and core timing fixes), on 21 December 2026 from
13:40 UTC, on cores shared with a place and route and other testbench runs.
The bench builds again since the I/O cell library fix of the same script.
The planted byte was caught first, and the run then passed:

    netlist-smoke: planted byte caught: [638546000 ps] ERROR: port 0 frame id 65 byte 20 is 886411008b970021, expected 896411008b970021 (65 and 65 bytes)
    SUMMARY test=netlist_smoke seed=1 result=PASS errors=0 sim_us=1671 up_sent=32
      up_on_link=32 ds_sent=32 punts_read=0 latency_max_ns=1463 guarded_resets=0

The cell types of the netlist were `CCU2C CLKDIVF DELAYF DELAYG DP16KD
ECLKSYNCB EHXPLLL IDDRX1F IDDRX2F LUT4 MULT18X18D ODDRX1F ODDRX2F
TRELLIS_DPR16X4 TRELLIS_FF TRELLIS_IO USRMCLK` and yosys's `$_TBUF_`. The
run took 1,678 s. The host, punt and queue changes of commits a3de2f9 and
27570e3 have not had a netlist run.

