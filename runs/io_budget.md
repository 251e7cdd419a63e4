# SRAM pin registers and external interface budgets

## 1. SRAM pin registers in the I/O cells

The top level built the SRAM pins with fabric registers (`IO_CELLS=0` on
the counter unit), on the grounds that nextpnr could not pack the output
enable register. That failure belonged to an earlier form of
`counter_sram_io`, in which yosys left an inverter between the tristate
register and the pad's T and the three registers of a data pin had
different LSR nets (runs/ooc_core.md, section 9). The module already
instantiates `BB` with the tristate register on T and gives all three
registers the board reset, so only the top level was left behind.

A pin-constrained probe was built first: `counter_sram_io` alone with
`IO_CELLS=1`, the SRAM pins and board reset of `constraints/bng_top.lpf`,
its clock on W25 at 150 MHz and a 64-bit LFSR in the fabric as stimulus.
It was synthesized as flow/synth.sh does (`read_verilog -lib cells_sim.v`,
`read_slang -D SYNTHESIS cells_bb.v ...`, `synth_ecp5 -nowidelut`) and
placed and routed with nextpnr-ecp5 0.11.1, seed 1. The packer put every
pin register into the top banks' SIOLOGIC. Lines from its log:

    Info: IOLOGIC component pins.cells.oe_reg connected to PIO Bel X60/Y0/PIOA
    Info: IOLOGIC component pins.cells.data_reg[9].ts_reg connected to PIO Bel X80/Y0/PIOA
    Info:              SIOLOGIC:      60/    141    42%
    Info:            TRELLIS_FF:      64/  83640     0%

The 60 SIOLOGIC are 20 address, 3 control, 36 data pins and the clock
ODDRX1F. The 64 fabric flip-flops are the LFSR, so none of the 131 pin
registers (20 address, 3 control, 36 each of output, tristate and input)
stayed in the fabric. Each data pin's IOLOGIC is named after its tristate
register. The bitstream configuration shows 59 cells in `IREG_OREG` mode
with the output register on the pad (`DATAMUX_OREG IOLDO`), the clock cell
in `IDDRX1_ODDRX1` mode, and the tristate register driving T
(`TRIMUX_TSREG IOLTO`) on all 36 data pins. The same probe with a 20-tap DELAYG ahead of each input register
also packed, with DEL_VALUE 20 set on all 36 data pins in the bitstream
configuration.

`IO_CELLS` is now 1 in bng_top. The whole design of commit e631ca5 with that
change was synthesized with flow/synth.sh (8 min 55 s) and packed with
flow/pack.sh. The pack log is clean and the 60 SRAM pins are packed into
IOLOGIC, 72 SIOLOGIC against 12 in the routed bb40f09 build.

The counter unit alone with `IO_CELLS=1` and the same SRAM pin constraints
(clocks at 200 MHz and 125 MHz, a third above their use, other ports left
to the placer with `--lpf-allow-unconstrained`) packs the same 60 SIOLOGIC
and routes `sram_clk_int` at 182.02 MHz on seed 1 and 198.77 MHz on seed 2.
On both seeds the worst path lies inside the request FIFO's pointer logic,
not on a path into the I/O cells, as in runs/ooc_core.md. The enable paths
from `stage_drive` through its inverter to the 36 tristate registers take
at most 2.72 ns of routing.

The builds are compared below. The probe figure is the routed maximum
frequency of its clock (target 150 MHz), seed 1.

| Build | Pin registers in I/O cells | SIOLOGIC | Result |
|---|---|---|---|
| probe, `IO_CELLS=0` | 0 of 131 | 0 | routes, 447.8 MHz |
| probe, `IO_CELLS=1` | 131 of 131 | 60 | routes, 312.4 MHz |
| counter unit, `IO_CELLS=1`, seeds 1 and 2 | 60 pins | 60 | 182.02 and 198.77 MHz against 200 |
| whole design, `IO_CELLS=1` | 60 pins | 72 | packs |

## 2. Testbench

`scripts/run_tb.sh --out build/tb ci_short` in the worktree does not build
with `IO_CELLS=1`, because tb/primitives has no model of `OFS1P3DX`,
`OFS1P3BX`, `IFS1P3DX` and `BB`:

    %Error-MODMISSING: rtl/core/counter_sram_io.sv:63:7: Cannot find file containing module: 'OFS1P3DX'
    RESULT ci_short FAIL 0s bench did not build

scripts/lint.sh reads the same folder and fails the same way. With four
behavioural models of those cells added to a copy of the tree, lint is
clean and `ci_short` passes (seed 1, 706 s of simulation on one thread):

    SUMMARY test=ci_short seed=1 result=PASS errors=0 sim_us=3042 up_sent=240 up_on_link=233 ds_sent=120 punts_read=7 latency_max_ns=7469 guarded_resets=0

The models are not yet in tb/primitives, so CI fails at lint until they
are added.

## 3. Interface budgets

doc/timing_budget.rst was evaluated for every external interface with the
routed figures of commit bb40f09, seed 1 (the committed seed of
runs/pnr_second.md). The whole-design run of commit 64e597b was still
routing at 06:38 UTC, at router iteration 372,000 with 154,944 arcs left,
where the bb40f09 run had 94,030 left at iteration 360,000 and finished at
813,935, so its figures were not available. The RTL at the pins is the
same in both commits (64e597b only adds a register stage behind the RGMII
receive IDDR cells), but the placement differs, so the figures must be read
again from the 64e597b SDF when it is written. The host unit's MDIO logic
changed after 64e597b, in commit 57c50bd, and was not routed by either run.

The routed figures were read pin by pin from `bng_top.sdf` with a script
that walks the SDF's interconnect and cell delays from each pad to its
launching or capturing flip-flop, through at most three LUTs, and adds the
flip-flop's clock-to-output time. The clock entry paths (RXC pad to DCCA,
PLL outputs to DCCA and to the `sram_clk` inverter, USRMCLK input) were
read from the same file. The device figures of the ECP5 and ECP5-5G
Family Data Sheet could not be read, so all of them are assumed and marked
so in the document.

The results are listed below.

| Interface | Setup | Hold | Result |
|---|---|---|---|
| RGMII receive, PCLK ports | 0.58 ns | 0.58 ns | pass |
| RGMII receive, port 4, as built (DEL_VALUE 39) | 1.07 ns | -0.06 ns | fail |
| RGMII receive, port 4, DEL_VALUE 62 | 0.38 ns | 0.41 ns | pass |
| RGMII transmit | 0.10 ns | 0.10 ns | pass |
| SRAM write, fabric registers | -0.45 ns | -0.18 ns | fail |
| SRAM write, I/O registers | 1.25 ns | 2.25 ns | pass |
| SRAM read, fabric registers, READ_DELAY 3 | -3.36 ns | 2.77 ns | fail |
| SRAM read, I/O registers, READ_DELAY 3 | 1.97 ns | -0.27 ns | fail |
| SRAM read, READ_DELAY 2 as built | -4.70 ns | | fail |
| SRAM turn-around, fabric, two idle cycles | -1.88 ns | | fail |
| SRAM turn-around, I/O registers, two idle cycles | -0.35 ns | | fail |
| Link transmit | 0.91 ns | | pass |
| Link receive | 0.27 ns | | pass |
| SPI MISO, falling-edge change | -7.7 ns | | fail |
| SPI MISO, rising-edge change | 40.3 ns | | pass |
| MDIO read | 91.9 ns | | pass |
| Flash MOSI | 36.7 ns | 35.7 ns | pass |
| Flash MISO | 26.8 ns | 40.8 ns | pass |

The port 4 RGMII receive fails hold because the top level passes no
RX_DELAY to port 4, so it has the 39 taps of every other port, while its
clock arrives 0.49 to 0.64 ns late through the GR_PCLK entry path. The
earlier budget named DEL_VALUE 70, from the clock probe's 0.775 ns, which
on this run costs setup margin instead. The entry delay follows the DCCA
chosen by the placer. It is 0.742 to 0.885 ns on seed 1 and 0.646 to
0.815 ns on seeds 2 to 4 of bb40f09, and DEL_VALUE 62 passes on all four.

The SRAM read fails as built for any board, because READ_DELAY = 2 captures
half a period after the SRAM clock edge, while the budget needs one and a
half periods (READ_DELAY = 3). The testbench SRAM model has no pin or board
delays and passes with 2. With 3, the I/O-register hold misses by 0.27 ns on
the assumed figures, which a 20-tap DELAYG on the data inputs would cover.
The turn-around needs a third idle cycle after the last read.

The SPI slave misses its own 40 ns figure for spi_miso after the SCK
falling edge. The sampling and the routed paths alone take 40.8 ns.

## 4. Commands

The runs that decided something are listed below. The probe and the script
live in the build folder, outside the repository.

| Run | Command | Wall time | Result |
|---|---|---|---|
| probe synthesis | yosys as flow/synth.sh, top `sram_io_probe`, `-G IO_CELLS=1` and `=0` | 1.5 s each | 275 and 218 cells |
| probe place and route | `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf probe.lpf --seed 1` | 3 s each | both route, see section 1 |
| probe with input DELAYG | as above, DELAYG of 20 taps before each input register | 3 s | packs, DEL_VALUE 20 on 36 pins |
| counter unit place and route | yosys as above on counter_unit, `nextpnr-ecp5 ... --lpf-allow-unconstrained --seed 1` and `--seed 2` | 2.5 min | 182.02, 198.77 MHz |
| whole-design synthesis | `SYNTH_OUT=build/synth_cells flow/synth.sh` | 8 min 55 s | 17 clock nets present |
| whole-design pack | `PACK_OUT=build/pack_cells flow/pack.sh` | 18 s | clean, SIOLOGIC 72 of 141 |
| testbench, worktree | `scripts/run_tb.sh --out build/tb ci_short` | 10 s | bench did not build |
| testbench, copy with models | `scripts/lint.sh`, `scripts/run_tb.sh ci_short`, then `icarus_smoke selftest` | 14.5 min, 2.5 min | lint clean, 3 of 3 pass |
| whole-design place and route | `PNR_SEEDS=1 flow/pnr.sh` on the `IO_CELLS=1` netlist | not finished | placing at 06:38 UTC |

## 5. Not run or not checked

The whole design with `IO_CELLS=1` was not placed and routed to the end
within this work, so the routed timing of the paths into the SRAM IOLOGIC
on the whole chip is not shown, and only seed 1 was started. The budget's
figures for the I/O-register build come from nextpnr's fixed
IOLOGIC-to-pad model, which is identical on every pin, and from assumed
device figures. No datasheet figure was read. The figures come from
commit bb40f09 and not from the committed seed of 64e597b. The extraction
script is not in the repository. The testbench models of the I/O register
cells and `BB` were tried only in a copy of the tree.

## 6. Read capture delay, turn-around and SPI MISO

### 6.1 Cause and fix

The three failing budgets of section 3 had three causes in the RTL. The
counter unit captured read data with `READ_DELAY = 2`, half a period after
the SRAM edge that launched it, where the board round trip needs one and a
half periods. Its frame of ten cycles left two idle cycles between the last
read and the first write, one short of the SRAM's tCHZ. The SPI slave
changed spi_miso after the SCK falling edge, so the two synchronizer stages,
the routing and the output buffer had to fit into the SCK low time.

The counter unit now captures with `READ_DELAY = 3`, and each data pin has a
DELAYG of 45 taps (`INPUT_TAPS` of `counter_sram_io`) ahead of its input
register, which moves the sampling point back to the middle of the window
at the pin. Its frame is eleven cycles, with three idle cycles after the
reads: compare, decide and the two applies move one phase later, and the
writes take phases 7 to 10. The SPI slave loads and shifts spi_miso on the
core edge after the synchronized SCK rising edge, so the host has taken the
previous bit and the new bit has a whole SCK period to arrive.

The bench models of the SRAM and the SPI host had no pin or board delays,
so both old designs passed in simulation. `tb_sram` now drives read data at
the FPGA pins only inside the budget's worst-case window, narrowed by the
input register's setup and hold and the drift of the delay line, and random
data outside it. It checks setup and hold at the SRAM inputs and that no
write cycle starts before the SRAM has released the bus. `tb_spi_host` runs
SCK with a 45 ns low time, delays the engine's inputs and spi_miso by the
longest routed paths of section 7 of the budget plus the board, and checks
the host's setup and hold on spi_miso and a low spi_miso before the first
read bit.

### 6.2 Budgets

The budgets of doc/timing_budget.rst were worked out again with the routed
figures of commit bb40f09, seed 1, and the assumed device figures. The
routed figures of a build with these changes are still to come. The results
are listed below.

| Check | Before | After |
|---|---|---|
| SRAM read setup | -4.70 ns (`READ_DELAY` 2) | 0.62 ns |
| SRAM read hold | -- | 0.63 ns |
| SRAM turn-around | -0.35 ns (two idle cycles) | 6.32 ns (three) |
| SRAM accesses at the worst case | 95.2 of 120 M/s | 95.2 of 109.1 M/s, 87.3 % |
| SPI MISO setup at the host | -7.7 ns | 47.3 ns |
| SPI MISO hold at the host | -- | 25.9 ns |
| SPI first bit after spi_cs_n low | not evaluated | 35.5 ns |

### 6.3 Probe of the input delay

The counter unit alone was synthesized with `IO_CELLS=1` as flow/synth.sh
does, with the SRAM pins and board reset of `constraints/bng_top.lpf`, and
placed and routed with nextpnr-ecp5 0.11.1 (`--lpf-allow-unconstrained`,
`core_clk` at 125 MHz and `sram_clk_int` at 200 MHz, seed 1). Synthesis gave
1,326 flip-flops, and 1,195 stayed in the fabric after packing, so all 131
pin registers went into the I/O cells. The 60 SIOLOGIC are those of section
1. The 36 data cells are named after their DELAYG and carry it:

    Info: IOLOGIC component pins.cells.data_reg[9].in_delay connected to PIO Bel X80/Y0/PIOA
    Info:             SIOLOGIC:      60/    141    42%
    word: IOLOGICA.DELAY.DEL_VALUE 0101101

The bitstream configuration has DEL_VALUE 45 on all 36 data cells, 59 cells
in `IREG_OREG` mode and the clock cell in `IDDRX1_ODDRX1`. `sram_clk_int`
routed at 189.32 MHz against 200 MHz on seed 1 and 181.39 MHz on seed 2, and
`core_clk` at 265.11 and 225.68 MHz. On both seeds the worst path runs from
the request FIFO's synchronized write pointer through its carry chain to the
read enable, as in section 1 (182.02 and 198.77 MHz), not on a path into the
I/O cells. Seed 2 also has DEL_VALUE 45 on all 36 data cells.

### 6.4 Testbench

The old RTL (commit 8ec4aa9) with the new bench models fails `counter_wrap`
on both the SPI host's checks and the counters. The first lines of its log:

    [25850000 ps] ERROR: SPI host: spi_miso set up 4120 ps before the SCK rising edge, 5000 needed
    [28560000 ps] ERROR: ID reads 63636f67
    [271520000 ps] ERROR: counter dir 0 session 16: engine 2416436999 packets 476941872268 bytes, model 4294967293 and 1099511627520
    RESULT counter_wrap FAIL 285s TEST counter_wrap FAIL: SPI host: spi_miso set up 4120 ps before the SCK rising edge, 5000 needed

`counter_wrap` uses one record per frame, so its reads end two cycles early
and it never meets the turn-around. The turn-around check was shown to fail
in the rate bench of section 6.5, with the present RTL changed back to a
ten-cycle frame:

    [219751356 ps] ERROR: SRAM pins: write cycle starts 3333 ps after the edge that follows the last read, 3683 needed

The difference, -350 ps, is the margin of the budget. With `READ_DELAY = 3`
and no input delay, the same bench reads every one of its 9,600 records
wrong, which shows the hold side of the read window.

The remaining checks were shown to fail on planted inputs in copies of the
tree. With tS raised to 3.0 ns, and in a second copy tH to 2.7 ns, the rate
bench reports the address and control pins (`set up 3333 ps before the
clock, 3683 needed`, `changed 3333 ps after the clock, 3383 needed`) and, with
the print limits lifted, 19,200 write-data faults each. A slave that loads
ones into spi_miso at the start of a transaction, run under a host that asks
for 40 ns of hold, fails `flash_fallback_guard`:

    [7815000 ps] ERROR: spi_miso not low during the command of command 02 (byte ff)
    [12825000 ps] ERROR: SPI host: spi_miso set up 3120 ps before the SCK rising edge, 5000 needed
    [44843213 ps] ERROR: SPI host: spi_miso can change 37120 ps after the SCK rising edge, 40000 needed

The setup fault at 12.8 us is the late first bit after spi_cs_n falls.

The present RTL with the patched `counter_sram_io` passes every run listed
below (seed 1, one run per core on two cores, `taskset -c 10-11`). The
reference times are those of the whole-list run of commit 01d5f67.

| Run | Wall time | Reference | Result |
|---|---:|---:|---|
| `scripts/lint.sh` | about 3 min | | clean |
| selftest | 1 s | 1 s | pass |
| icarus_smoke | 130 s | 188 s | pass |
| ci_short | 1,195 s | 1,066 s | pass |
| ci_errors | 1,643 s | 1,189 s | pass |
| ci_stalls | 621 s | 548 s | pass |
| ci_reset | 653 s | 656 s | pass |
| ci_cw_error | 526 s | 545 s | pass |
| ci_same_session | 742 s | 756 s | pass |
| ci_mdio | 207 s | 214 s | pass |
| counter_wrap | 329 s | 343 s | pass |
| flash_fallback_guard | 121 s | 75 s | pass |
| flash_update_image | 423 s | 244 s | pass |
| mdio_every_phy | 463 s | 250 s | pass |
| punt_and_inject | 1,264 s | 745 s | pass |
| reset_each_domain | 1,170 s | 715 s | pass |
| same_session_line_rate | 1,068 s | 970 s | pass |
| uncorrectable_error | 505 s | 393 s | pass |
| snap_length_change | 432 s | 459 s | pass |
| downstream_oversubscribed | 1,073 s | 1,017 s | pass |

The two lists ran side by side into one build folder, and each run_tb.sh
wrote its RESULT lines into the same `results.txt`, so the CI list's closing
count read "6 of 9 passed" and the other list's "8 of 9 passed". Each of the
eighteen logs of the two lists ends with `result=PASS`. The slower runs ran
beside the other list on the second core of the pair while the machine's
load average was about 20. In the rate bench the 36 input delays cost about
2.4 s of wall time per simulated millisecond with the SRAM busy, where a
top-level run takes 120 to 240 s per simulated millisecond.

### 6.5 Counter rate

A unit bench outside the repository (`tb_counter_rate.sv` in the build
folder) runs the counter unit with the patched `counter_sram_io` against
`tb_sram`. It offers bursts of ADD requests, each to its own record, every
672 ns (63 core cycles), one request per core cycle while the queue takes
them, and then checks every record in the SRAM model. 16 requests per burst
is the specification's worst case, eight ports both ways at 64-byte line
rate (23.81 M/s). A burst counts as late if the queue has not taken all of
it within the 672 ns. The results are listed below.

| RTL | Burst | Rate | Stalled core cycles | Late bursts | Wrong records | Result |
|---|---:|---:|---:|---:|---:|---|
| eleven-cycle frame, 45 taps | 16 | 23.81 M/s | 0 | 0 | 0 | pass |
| eleven-cycle frame, 45 taps | 18 | 26.79 M/s | 0 | 0 | 0 | pass |
| eleven-cycle frame, 45 taps | 20 | 29.76 M/s | 28,348 | 590 of 600 | 0 | fail |
| ten-cycle frame, 45 taps | 16 | 23.81 M/s | 0 | 0 | 5 pin faults | fail |
| eleven-cycle frame, no delay | 16 | 23.81 M/s | 0 | 0 | 9,600 | fail |
| commit 8ec4aa9 | 16 | 23.81 M/s | 0 | 0 | 9,600 and 5 pin faults | fail |

The capacity of 27.27 M records/s lies between the passing 26.79 and the
failing 29.76 M/s, as the frame arithmetic says. The 16-entry counter queue
alone absorbs the worst-case bursts, so the core's own count queues are not
needed for them.

### 6.6 Whole design

The whole design with these changes was synthesized with `flow/synth.sh`
(618 s, 46,482 LUT4, 3,974 CCU2C, 52,467 flip-flops, 159 DP16KD, 76 DELAYG)
and packed with `flow/pack.sh` (27 s, log clean). The pack keeps 72
SIOLOGIC as before, places the 36 data-pin DELAYGs in them and leaves
52,336 flip-flops in the fabric, 131 fewer than synthesis gave. It was not
placed and routed.

### 6.7 Commands

The runs of this section are listed below. They were made on a copy of the
worktree of commit 8ec4aa9 with the changes and the `counter_sram_io` input
delay, pinned to cores 10 and 11.

| Run | Command | Wall time | Result |
|---|---|---|---|
| lint | `scripts/lint.sh` | about 3 min | clean |
| old RTL, new bench | `scripts/run_tb.sh --jobs 1 counter_wrap` on commit 8ec4aa9 with the new bench files | 285 s | fails, section 6.4 |
| new RTL | `scripts/run_tb.sh --jobs 1 counter_wrap` | 329 s | pass |
| CI list | `scripts/run_tb.sh --jobs 1 --timeout 3600 ci` | 5,718 s | 9 of 9 pass |
| SRAM and host list | `scripts/run_tb.sh --jobs 1 --timeout 3600` with the nine other tests of section 6.4 | 6,519 s | 9 of 9 pass |
| probe | yosys as flow/synth.sh on counter_unit, `nextpnr-ecp5 ... --lpf-allow-unconstrained --seed 1` and `--seed 2` | 2.5 min each | packs, 189.32 and 181.39 MHz |
| rate bench | Verilator `--binary --timing` on counter_unit, tb_sram and the bench, six variants | 1 to 3 s each | section 6.5 |
| planted SRAM pin figures | rate bench with tS 3.0 ns, then tH 2.7 ns | 3 s each | both fail, section 6.4 |
| planted SPI slave and host hold | `scripts/run_tb.sh --jobs 1 flash_fallback_guard` | 101 s | fails, section 6.4 |
| final line wrapping | `scripts/lint.sh`, rate bench at 16 per burst, `scripts/run_tb.sh --jobs 1 ci_mdio` | 170 s for ci_mdio | clean, pass, pass |
| whole-design synthesis | `SYNTH_OUT=... flow/synth.sh` | 618 s | 17 clock nets present |
| whole-design pack | `SYNTH_JSON=... PACK_OUT=... flow/pack.sh` | 27 s | clean |

### 6.8 Not run or not checked

No whole design with these changes was placed and routed, so every budget
still rests on the routed paths of commit bb40f09, seed 1, and on assumed
device figures. The SPI slave's paths in particular will move with its new
placement. `make ci` was not run as one command, and the full test list,
the 10 ms run and the netlist smoke test were not run. The rate bench is
not in the repository. The bench cannot see the FPGA's data drive itself,
because a released bus reads as driven through the engine's hierarchy in
Verilator, so the SRAM model takes it from the write cycles on the command
pins. For the same reason the SPI host does not check that spi_miso is
released or driven, only its value and timing. The bench's delays are
fixed at the worst case of each term, so the bench does not show how much
margin is left, only that none is missing on the assumed figures.
