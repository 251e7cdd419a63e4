# Out-of-context timing of the session table

## 1. Design under test

The unit is `session_table` alone at full size: 8,192 entries in four banks
of 1,024 two-slot buckets of 128-bit SECDED words, the reverse map, the age
RAM, the clear after the board reset, the lookup pipeline, the maintenance
engine with its cuckoo search and scanner, and the report FIFOs.
`scripts/ooc_table.sh` synthesizes it with `read_slang` and `synth_ecp5
-nowidelut -top session_table`, then places and routes four seeds side by
side with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 125 --threads 1`. Its outputs go to `build/table/`.
The target is 125 MHz, a third above the 93.75 MHz core clock.

Out of context the clock is not promoted to a global network, so its
12,000 sinks are routed on fabric wires. The router then spends most of its
time on congestion, and the static placer gives placements whose estimated
Fmax differs by up to 40 MHz between seeds. Several of the earlier runs in
section 3 were stopped before routing finished, or were ended from outside
while other jobs shared the machine. Their post-placement estimates are
given instead, marked "placed".

## 2. Results

Run R is the current netlist. It drives every pin of the reverse map from a
register, as the banks and the age RAM already were.

The cause was found in the whole-design place and route that followed run
Q, where the core clock failed at 81.7 MHz against its 10.67 ns period. The
map's port B was driven without a register, because its hold was decided in
the cycle of the access against the fetch accepted in that same cycle. The
worst path therefore ran from the core's issue register through `accept`,
the map hold compare and the port-B write enable to the eight DP16KD of the
map, which the placer had spread out:

```
clk-to-q  0.40  core.table_unit.accept_..._TRELLIS_FF_CE_Q
routing   2.89
logic     0.18  (3 levels) core.table_unit.accept_LUT4_Z
logic     0.18  core.table_unit.map_a_en_LUT4_Z
routing   1.46
logic     0.18  (2 levels) core.table_unit.map_go_LUT4_Z
logic     0.18  core.table_unit.engine.pb_we_LUT4_C
routing   3.90  -> core.table_unit.reverse_map.memory.0.6.WEA
setup     0.13                                12.24 ns, 10.27 ns routing
```

In run R the map's port A is loaded from the accepted request, so a fetch
reads the map in stage 1 instead of stage 0. Port B is registered, and each
map access is decided a cycle ahead against the fetch accepted in that
cycle, whose map read falls in the cycle of the access. The fetch takes the
map word in stage 2 straight into the stage-3 bank row, which was a plain
copy before, so the bank read stays in stage 4 and the response in stage
12. The bank hold now compares the stage-3 row without a register, which
gives the same decisions as the registered stage-2 compare of run Q. The
clear writes the map through the same port-B register as the other RAMs,
and in the unit testbench `clearing` still falls 8,195 cycles after the
release of the board reset.

The utilization of run R is listed below with that of run Q.

| Resource         | Run Q  | Run R  |
|------------------|-------:|-------:|
| LUT4             | 10,970 | 10,937 |
| TRELLIS_FF       | 11,715 | 11,669 |
| DP16KD           | 72     | 72     |
| CCU2C (carry)    | 97     | 97     |

The stage-2 bank registers and the delayed clear address are gone, and the
map's port A and port B registers are new. nextpnr packed run R into 11,205
TRELLIS_COMB cells (13%) and 11,669 TRELLIS_FF cells (13%). Note that run R
was synthesized with the search work RAM's library cell `sdp_ram` as it
stood in the working tree, which differs from that of run Q.

The routed Fmax per seed is listed below. Both runs used `--threads 1`.

| Seed | Run Q (MHz) | Run R (MHz) | Run R at 125 MHz |
|------|------------:|------------:|------------------|
| 1    | 139.63      | 149.03      | pass             |
| 2    | 147.78      | 147.69      | pass             |
| 3    | 143.70      | 135.08      | pass             |
| 4    | 144.82      | 140.45      | pass             |

Every seed of run R meets 125 MHz, and no worst path passes through the
map ports or the hold compares. Seeds 1 and 2 end on the search work RAM
(6.71 ns and 6.77 ns), seeds 3 and 4 on the error log fill compare that
feeds the scanner (7.40 ns and 7.12 ns). One of each is shown below,
shortened from the nextpnr logs.

```
seed 1, 6.71 ns (149.03 MHz)
clk-to-q  4.26   4.26  engine.work.g_plain.memory.0.0.DOB4
routing   0.74   5.00  engine.work.g_plain.memory.0.0_DOB4[1]
logic     0.18   5.18  engine.work.rd_data_LUT4_Z_2.F
routing   0.85   6.03  engine.work_read_data[22]
logic     0.18   6.20  (path register input select)
routing   0.50   6.71
setup     0.00   6.71  engine.path_TRELLIS_FF_Q_1.M
4.62 ns logic, 2.09 ns routing

seed 3, 7.40 ns (135.08 MHz)
clk-to-q  0.40   0.40  (error log fill counter)
logic     0.35   1.56  (fill compare, carry chain)
...
logic     0.18   3.30  engine.parity_push_LUT4_Z.F
...
logic     0.18   7.28  (scanner step decode, 4 LUT levels)
routing   0.12   7.40
2.38 ns logic, 5.02 ns routing
```

The worst slack of seed 3 is 600 ps against the 8.00 ns period. The
script ran synthesis and the four seeds in about 28 minutes of wall time,
one thread per seed, on a machine shared with other jobs at a load of 20 to
37.

## 3. Changes and what they gained

The runs are listed below in order. Each row is one netlist. Fmax is the
routed figure unless marked "placed".

| Run | Change                                                        | LUT4   | FF     | EBR | Max LUT levels | Fmax per seed (MHz)                          |
|-----|---------------------------------------------------------------|-------:|-------:|----:|---------------:|----------------------------------------------|
| A0  | first RTL, library RAM cell without `no_rw_check`             | 36,037 | 19,535 | 139 | -              | not placed                                   |
| A   | first RTL, RAM cell with `no_rw_check`                        | 10,668 | 8,896  | 71  | -              | 91.97 (4), placed 78.03, 73.42, 76.23        |
| B   | registered accept and command capture, queue as a FIFO        | 10,240 | 10,190 | 71  | 9              | 113.70 (1), 108.51 (3), placed 87.85, 83.27  |
| I   | partial hash, syndrome and compare registers, one-hot engine, hold decided from registers | 10,550 | 11,107 | 71 | 6 | 133.55 (1), 109.16 (4), placed 90.65, 100.23 |
| J   | every bank's port-B output registered before the bank select  | 10,518 | 12,132 | 71  | 6              | 139.55 (1), 140.02 (3), placed 104.29, 121.49 |
| K   | search work RAM word registered before use                    | 10,549 | 12,132 | 71  | 6              | 148.94 (1), placed 146.39, 131.15, 124.52    |
| L   | pipeline and engine moved to the specification's stages and rules | 10,883 | 11,685 | 72 | 7              | 140.49 (2), placed 85.19, 110.83, 121.46     |
| M   | separate port-B enables per RAM                               | 10,900 | 11,685 | 72  | 7              | placed 116.82, 130.11, 100.94, 109.23        |
| N   | no request or command taken in reset, raw map word on a failed read | 10,916 | 11,686 | 72 | 7 | discarded, see below |
| P   | N rerun alone                                                 | 10,916 | 11,686 | 72  | 7              | 147.12 (1), 134.21 (2), 147.58 (3), seed 4 not recorded |
| Q   | clear of the banks, reverse map and age RAM after the board reset | 10,970 | 11,715 | 72 | not measured | 139.63 (1), 147.78 (2), 143.70 (3), 144.82 (4) |
| R   | reverse map read in stage 1, every map pin driven from a register | 10,937 | 11,669 | 72 | not measured | 149.03 (1), 147.69 (2), 135.08 (3), 140.45 (4) |
| S   | a fetch's maintenance request located by its map word, engine log entry written before its action | 11,215 | 11,762 | 72 | not measured | 149.97 (1), 141.06 (2), 148.08 (3), 141.20 (4) |

**Block RAM inference.** The library `dp_ram` wrote both ports in one
process with read-old behaviour between the ports. Yosys emulated that
behaviour with a second copy of each bank (30 DP16KD per bank instead of
15) and mapped the 1-bit age RAM to 8,192 flip-flops and 24,000 LUTs. The
memory attribute `no_rw_check`, now in the library cell, removes the
emulation. The table then takes the planned 71 block RAMs, and 72 once the
error log grew to 512 entries.

**Command handshake and queue.** In run A the worst path ran from the
maintenance queue's head mux through `cmd_ready` into the clock enables of
the 300 command registers:

```
clk-to-q  0.40  engine.overflow ... .Q
logic     0.18  queue_op[8]_LUT4 ... cmd_ready (5 LUT levels)
routing   2.01  engine.result_moves_..._Z -> engine.result_rdata CE
10.87 ns total, 2.19 ns logic, 8.68 ns routing
```

The queue became a FIFO with a registered non-empty flag, the command
fields are loaded on every idle cycle so that only the state depends on the
handshake, and the engine waits on a registered "taken" flag instead of the
combinational accept.

**Engine state decode.** In run B the worst paths were the enables of the
180-bit `write_job` register, loaded in ten states under data-dependent
conditions (9.22 ns, 7.20 ns of it routing). Callers now set a 4-bit write
kind, and one preparation state loads the register from registered
operands. The return addresses of the access and log subroutines became
per-site wait states with constant next states. Yosys then extracts the
engine as a 71-state machine and encodes it one-hot.

**Logic depth.** ABC9 lets every cone grow to the depth of the deepest one
during area recovery, so one deep cone deepens all the others. A netlist
scan of LUT levels between registers guided the splits: the hash and the
syndrome are summed from registered partial parities, the 90-bit key
compare is registered in eight groups, the priority select has its own
stage, and the ECC re-encode of the engine's writes moved into its read
path. The deepest cone fell from 9 LUT levels (228 endpoints) in run B to 6
in run I.

**Block RAM clock-to-out.** From run I on, the worst paths start at a block
RAM output, whose clock-to-out is 4.10 ns:

```
clk-to-q  4.10  bank[3].ram.memory.0.6.DOA12
routing   2.61  bank_b_rdata[120]
logic     0.18  (4:1 bank select, 2 levels)
routing   1.98
setup     0.00  engine.read_word.DI          9.16 ns
```

Every bank's port-B output is now registered without an enable (the engine
is the only user of port B, so the output holds between its accesses), and
the bank is selected a cycle later. The same fix was applied to the search
work RAM, whose node word selected a `path` register enable (7.17 ns in run
J, 6.71 ns as a plain data path in run K).

**Specification stages.** Run L moved the pipeline to the specification's
stage numbers: the reverse-map read in stage 0 straight from the request,
the bank read in stage 4, the response and the age mark in stage 12. The
map hold is now compared with the request accepted in the same cycle and
drives the map's port-B enable directly, and the age hold is compared with
the hit in stage 11. ABC merged those compares through the shared hold mux
into the map enable:

```
clk-to-q  0.40  stage11_hit_loc.Q
logic     0.18 x 5
routing   1.50  map_b_en -> reverse_map CEA
setup     0.16                               7.12 ns
```

Run M writes each RAM's port-B enable from its own compare only. Run N adds
a flag that keeps both ready outputs low until the cycle after the reset
is released, and returns the stored map word when a read by session finds
it invalid or failing parity. Two instances of the script ran over each
other for N and wrote the same netlist and logs, so its figures were
discarded and the same RTL was run again alone as run P. The result of
seed 4 of run P was not kept.

**Board-reset clear.** Run Q adds the clear. A 13-bit counter writes zero
through port B of every RAM for 8,192 cycles while both ready outputs stay
low. The bank and age RAM port-B registers take the counter through a 2:1
select, and the 256 bank write data flip-flops are cleared through their
LSR input, driven by the clear flag. The map's port B, which had no
register in run Q, was fed from a plain copy of the counter, so no register
with an asynchronous reset drives a RAM port. The clear added 29 flip-flops
and seven carry cells. In the unit testbench (`scripts/run_table_clear.sh`)
`clearing` fell 8,195 cycles after the release of the board reset, against
the specification's 16,384. Every seed of run Q met 125 MHz, and its worst
path of seed 4 already ended on the port-B grant:

```
seed 4, 6.91 ns (144.82 MHz)
clk-to-q  0.40   0.40  stage11_mark_TRELLIS_FF_Q.Q
logic     0.18   2.09  (age hold compare, 5 LUT levels)
logic     0.18   5.12  engine.pb_accept_LUT4_Z.F
routing   1.78   6.91  pb_accept
setup     0.00   6.91  engine.read_bank_TRELLIS_FF_Q.CE
```

**Registered map ports.** Run R is described in section 2. Out of context
the request inputs are not timed, so the fault of run Q showed only in the
whole-design build.

## 4. Changes timed inside the core

Three changes to the table after run R were timed only inside the core, with
`scripts/ooc_core.sh` (Out-of-context timing: core_engine and counter_unit,
section 4.6, runs 13 to 15), and not with `scripts/ooc_table.sh`. They are
listed below.

| Change                                              | Cause in the core runs                                   |
|-----------------------------------------------------|----------------------------------------------------------|
| port-B grant registered before the engine (`granted`) | `pb_accept` into the engine's scan and command enables, 10.85 ns in the whole design |
| bank row compared a cycle early, a fetch's row in two-bit pieces | the stage-3 compare in front of `pb_accept`; a full compare after the map output failed at 105.9 to 115.4 MHz |
| slot-write kind one-hot, write selected by AND-OR   | binary kind decode into `write_job`, 121.26 MHz          |

## 5. Run S

Run S times the table with three changes in behaviour. A fetch that finds
a correctable or uncorrectable error in its slot queues the slot that its
map word names, where it had queued the slot of the same bank and slot
number in the bucket hashed from the request's key. The maintenance engine
writes its error log entry before the invalidation or repair that it
reports, and makes the action only if the entry went in, so a fetch's map
parity entry can take the log's last word. The parity entry was held off the
last word before. The third change, the map word of a failed TABLE_READ in
TBL_MAP, is in the core engine and outside this unit.

The netlist also holds the three changes of section 4, so the table below
compares it with a synthesis of the previous commit (0d40338) and not with
run R. That synthesis was not placed.

| Resource      | Commit 0d40338 | Run S  |
|---------------|---------------:|-------:|
| LUT4          | 11,174         | 11,215 |
| TRELLIS_FF    | 11,685         | 11,762 |
| DP16KD        | 72             | 72     |
| CCU2C (carry) | 97             | 92     |

The error log's nearly-full compare is gone (five carry cells). The bank,
bucket and slot of the map word are now carried to stage 10, and the engine
has two more states. Every seed meets 125 MHz, and no worst path passes
through the changed logic:

```
seed 1  6.67 ns  149.97 MHz  work RAM output DOA17 -> path register
seed 2  7.09 ns  141.06 MHz  read_map -> first_free -> result_status LSR, 5.33 ns routing
seed 3  6.75 ns  148.08 MHz  work RAM output DOA14 -> path register
seed 4  7.08 ns  141.20 MHz  stage7_partials -> ECC correction -> stage8_data, 5.79 ns routing
```

The script ran synthesis and the four seeds in 41 minutes 49 seconds of
wall time, pinned to two cores of a machine shared with other jobs.

## 6. What failed or went unchecked

- The whole-design place and route was not run with run R, so the 12.24 ns
  path above is removed by construction but its new figure is not known.
  Out of context the request inputs (`req_valid`, `req_fetch`,
  `req_session`) are not timed, and they now end on the map's port-A and
  port-B registers and on the engine's grant.
- Moving the map read to stage 1 changes a figure of the specification.
  The table-stages test of the top-level testbench still expects stage 0
  and fails (`the fetch reads the map in stage 1, the specification places
  it in stage 0`). The pipeline Murphi model still reads the map in stage 0
  and was not changed.
- The figures of the earlier runs marked "placed" are post-placement
  estimates, not routed results. Every seed of runs Q, R and S was routed to
  the end.
- Hold timing is not reported out of context.
- The LUT level scan was not run on the netlists of runs Q, R and S.
- Run S was not timed inside the core (`scripts/ooc_core.sh`) or in the
  whole design, and the synthesis of commit 0d40338 was not placed, so the
  Fmax change that it brings is not known.
