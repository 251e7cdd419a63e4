# Out-of-context timing: core_engine and counter_unit

## 1. Design under test

Two units are timed alone with `scripts/ooc_core.sh`. The first is
`core_engine` with everything it instantiates: the session table, both
session policers, the punt policer, the drop counters and the core register
window. The second is `counter_unit` with its two crossing FIFOs. The script
copies `rtl/` into the run folder and writes the SHA-256 of every source
there, so a run names the exact code it placed. It synthesizes with
`read_slang -D SYNTHESIS` and `synth_ecp5 -nowidelut`, then runs
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static` on seeds 1 to 4 side by side, one unit after the other, so at most
four nextpnr processes run at once. Out of context the SRAM pin registers
are fabric flops (`IO_CELLS=0`) and the data bus is split by `tribuf
-formal`, so the pin timing is left to the board budget.

The targets are a third above the clocks in use, as listed below.

| Clock                       | In use     | Target  |
|-----------------------------|------------|---------|
| core_engine `clk`           | 93.75 MHz  | 125 MHz |
| counter_unit `core_clk`     | 93.75 MHz  | 125 MHz |
| counter_unit `sram_clk_int` | 150 MHz    | 200 MHz |

Out of context nextpnr promotes no global clock (DCCA 0 of 56), so the
clock of the core, with about 17,200 flops, is routed on fabric wires. The
router then spends most of its time on congestion. On a machine shared with
other jobs, one to three core seeds of runs 5 to 9 were still rerouting
overused wires after 20 to 30 minutes of routing, and were stopped. They are
marked with a dash below.

## 2. Results

Run 12 was the last run of both units. Its core and session table are
those in the tree at that run, before the changes of sections 4.6 and 4.7.
Its routed maximum frequencies are listed below, in MHz.

| Seed | core_engine `clk` | counter_unit `core_clk` | counter_unit `sram_clk_int` |
|------|-------------------|-------------------------|-----------------------------|
| 1    | 110.84            | 243.78                  | 210.88                      |
| 2    | 129.45            | 239.35                  | 215.42                      |
| 3    | 131.08            | 261.30                  | 212.81                      |
| 4    | 129.43            | 251.45                  | 195.31                      |

Three of four core seeds meet 125 MHz. Seed 1 fails inside the session
table (section 4.5). Three of four counter seeds meet 200 MHz. Seed 4 fails
inside the library's crossing FIFO (section 5).

Runs 13 to 16 timed `core_engine` alone (`scripts/ooc_core.sh core_engine`)
after the table changes of sections 4.6 and 4.7 and the drain change of
section 10. The counter unit did not change and was not run again. Run 14
met 125 MHz on seed 1 (129.42 MHz) and missed it on seed 4 (121.26 MHz), and
its seeds 2 and 3 did not finish routing. Run 15 was placed on seed 4 only.
It reached 122.23 MHz, 2.2% short of 125 MHz, on a path through the
maintenance engine's job selection (section 4.6).

Run 16 is the final code (`OUT=build/ooc_core_r16 scripts/ooc_core.sh
core_engine`, all four seeds side by side). Its routed maximum frequencies
are listed below, in MHz.

| Seed | core_engine `clk` | Result         |
|------|-------------------|----------------|
| 1    | 133.71            | met            |
| 2    | 130.62            | met            |
| 3    | 121.89            | missed by 2.5% |
| 4    | 129.00            | met            |

Three of four seeds meet 125 MHz. Seed 3 fails in the core's downstream
decision handover (section 4.7).

Runs 17 and 18 follow that path (section 4.8). Both were made on the tree of
commit 8ec4aa9 with only `rtl/core/core_engine.sv` changed, with
`OUT=build/ooc_r17 scripts/ooc_core.sh core_engine` and the same for run
18, the four seeds held to three cores that other jobs also used. The code of
run 16 was first placed again on seed 3 alone and gave 121.89 MHz on the
same path, so seed 3 of run 16 is reproduced on commit 8ec4aa9. The
routed maximum frequencies are listed below, in MHz.

| Seed | Run 16 | Run 17 | Run 18 |
|------|--------|--------|--------|
| 1    | 133.71 | 126.31 | 129.55 |
| 2    | 130.62 | 129.35 | 121.64 |
| 3    | 121.89 | 118.65 | 133.35 |
| 4    | 129.00 | -      | -      |

Run 18 is the final code. It meets 125 MHz on seeds 1 and 3 and misses it
on seed 2 by 2.7%, in the session table's port-B hold. Seed 4 of runs 17
and 18 was still rerouting overused wires after 35 and 32 minutes of
routing (10,801 and 29,285 wires) and was stopped.

## 3. Resources

The synthesis figures are listed below. The policer row comes from a
synthesis of `core_policer` alone with the same commands, the other rows
from run 12.

| Block                              | LUT4   | FF     | CCU2C | DP16KD | MULT18X18D | DPR16X4 |
|------------------------------------|--------|--------|-------|--------|------------|---------|
| core_engine with the table         | 16,118 | 17,199 | 489   | 111    | 4          | 202     |
| core_policer, each of two          | 990    | 1,550  | 87    | 19     | 1          | 0       |
| counter_unit, fabric pin registers | 1,067  | 1,281  | 138   | 0      | 0          | 29      |

After placement the core used 18,654 TRELLIS_COMB (22%), 17,199 TRELLIS_FF
(20%), 202 TRELLIS_RAMW and 111 of 208 DP16KD (53%), and the counter unit
1,595 TRELLIS_COMB and 1,281 TRELLIS_FF.

The state RAM of a policer is built from eighteen 2-bit slices, each one
DP16KD in 8192 x 2 mode, and one more block holds the profiles. Inferred as
one 8192 x 36 array the state took sixteen blocks in 2048 x 9 mode behind a
4:1 output multiplexer, so each policer now uses two more blocks (section
4.4).

## 4. Core engine: causes and fixes

### 4.1 Issue stage

Run 5 placed the working tree as it stood after the downstream decisions
were given their own output FIFO, the count FIFOs were split per direction
and the drop increments were registered per direction. Three seeds routed,
at 123.9, 118.5 and 129.8 MHz. Seed 3 failed in the issue stage. The table's
ready, the quiesce input and the credits decided in the same cycle whether a
descriptor was taken, and that decision was both the load enable of the
issue register and the ready output to the ports:

    clk-to-q 0.40 0.40 quiesce_LUT4_C_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.Q
    logic    0.18 4.16 pick_up_LUT4_Z.F
    logic    0.18 6.20 pick_ds_LUT4_C.F
    routing  2.24 8.44 Net pick_ds_LUT4_C_Z[3] (71,49) -> (79,20)
    setup    0.00 8.44 issue_key_TRELLIS_FF_Q_60.CE

A downstream item also cleared the 89-bit key register, which synthesis
built as a synchronous reset on the same decision. Seed 1 failed from the
issue register through the table's quiesce input into the maintenance
engine.

A grant is now the ready output itself, a flop, and a granted descriptor is
always taken. Grants are chosen a cycle ahead from registered copies of the
valid inputs. A source holds its descriptor until it is taken, so a copy can
only be stale for a source granted in one of the last two cycles, and such a
source waits. A lone busy source is therefore taken every third cycle, 31.25
M/s against the 11.9 M/s that one direction needs. Each grant claims a
credit and one of four places in a LUT-RAM issue queue, whose head loads the
table's request register. Nothing is cleared on the way: the key of a
downstream item is zero because the one-hot port multiplexer selects no
port. The table's quiesce, the scan interval and the core's quiesce input
are used from local flops.

In run 6 the grant still added the grant in flight to the credit count
before the compare, which put a carry chain in front of the round robin
(9.41 ns on seed 4). The credits and the queue places are now claimed by
counters that are updated with the grant, so each limit is one flop bit, and
the round robin works on a one-hot mask instead of a rotating pointer.

### 4.2 Outputs

Every output towards the ports, the link and the counter unit is a register
with one skid entry behind it: `up_dec`, `ds_dec` with its one-hot
`ds_dec_valid`, and `count_req`. A ready input only enables its output
register and never reaches the decision logic. The count request merges the
host access and the two per-direction count queues in front of its own skid
entry.

In run 9 seed 4 (119.5 MHz) the pop of the downstream final FIFO waited on
the decision leaving the held register, and the pop then had to reach the
held register across the chip (7.26 ns of routing in 8.37 ns). A held
register now loads only when it is empty. A direction then hands over a
decision every other cycle, 46.9 M/s, four times what it needs.

### 4.3 Decision stage

Run 8 seed 4 (122.9 MHz) failed at the load of the decision stage, from the
policers' registered ready through the advance of the stage into the rule
flags:

    clk-to-q 0.40 0.40 ds_policer...TRELLIS_FF_Q.Q
    logic    0.18 5.40 decide_load_LUT4_Z.F
    routing  1.61 7.01 Net decide_load (82,42) -> (91,59)
    setup    0.29 8.13 decide_flags_TRELLIS_FF_Q_10.LSR

The flags held the downstream L2 length, max(64, payload + 34), and
synthesis mapped the clamp onto the set and reset inputs of those flops
behind the load enable. The length is now formed when the descriptor enters
the issue queue and travels with the item. The punt policer's busy output is
a flop formed from the next refresh state, so the hold of the stage is two
flops.

### 4.4 Policer state RAM

Run 7 seed 3 (113.5 MHz) failed from the state RAM to the profile read
address:

    clk-to-q 4.26 4.26 up_policer.state_ram.g_plain.memory.0.0.DOB2
    routing  2.33 7.89 Net ...DOB2_LUT4_B_Z[3] (53,47) -> (105,47)
    setup    0.00 8.81 up_policer.profile_rd_addr_TRELLIS_FF_Q_2.DI

The sixteen blocks of one state RAM lay across half the chip, and their
outputs met in the 4:1 multiplexer. The RAM is now eighteen 8192 x 2 slices
with no multiplexer (section 3). The slices sit in a generate block named
`state_ram` that carries the write clock and enable, so probes of the single
RAM's write port still resolve.

### 4.5 Paths left in the session table

From run 8 on, the failing core paths that remain start and end inside the
session table. Seed 1 of run 12 fails from the maintenance engine's request
through the bank enables into the scanner:

    clk-to-q 0.40 0.40 table_unit.engine.request_..._TRELLIS_FF_DI.Q
    routing  1.77 2.17 Net ... (61,55) -> (31,48)
    logic    0.18 5.24 table_unit.stage3_bank_en[1]_..._LUT4_Z.F
    routing  1.75 6.99 Net ... (36,49) -> (59,53)
    setup    0.00 9.02 table_unit.engine.scan_valid_..._TRELLIS_FF_Q.CE

Runs 8 and 9 failed on seeds 1 and 2 in the same engine (`parity_push`,
`clear_write` and `write_kind` into the port-B write enable, 8.05 to 8.64
ns).

### 4.6 Port-B grant and bank compare

The whole-design run of commit bb40f09 failed the core clock on the same
path as seed 1 of run 12, 10.85 ns with 8.83 ns of routing. The bank hold
compared the engine's request with the stage-3 row, and `pb_accept` then
enabled the engine's scan and command registers across the chip. The grant
now reaches the engine through a register (`granted`). The engine counts a
request as taken from that register, so it never issues the same access
twice, and stage 0 of each read is formed from it, so the read data are
still taken in their cycles from the RAM access. The grant itself only
drives the port-B registers of the RAMs.

Run 13 also decided the bank access one cycle earlier, from the inputs of
the stage-3 registers into a registered `bank_collide`. Three seeds routed,
and all three failed on the new compare, because a fetch's row comes straight
from the reverse map's output (4.26 ns clock-to-out):

    clk-to-q 4.26 4.26 table_unit.reverse_map.memory.0.1.DOB0
    routing  2.97 7.23 Net table_unit.map_a_rdata[2] (105,46) -> (40,45)
    logic    0.18 9.32 table_unit.bank_collide_4_Z.F   (4 levels)
    setup    0.00 9.44 table_unit.bank_collide_.DI

In run 14 a lookup's row is still compared a cycle early into one flop,
while a fetch's row is only compared in two-bit pieces into six flops, one
LUT after the map output. The pieces and the lookup flop are joined in stage
3. A new bank request already waited one cycle before its first decision
(`pb_settled`), so the early compare always sees the request that is
decided. A simulation check in `session_table` compares the early result
with the stage-3 row on every settled bank request.

Run 14 routed seeds 1 and 4. Seed 1 met 125 MHz (129.42 MHz), its worst
path now inside the engine from the error log's fill compare (`parity_push`,
a carry chain) into the state logic, 7.73 ns. Seed 4 failed at 121.26 MHz
from the slot-write kind to the slot-write register, seven LUT levels and
6.30 ns of routing, ending on a set/reset input that synthesis built from
the empty-word cases:

    clk-to-q 0.40 0.40 table_unit.engine.write_kind_1.Q
    logic    0.18 7.05 table_unit.engine.write_job_1_LSR_LUT4_Z.F
    setup    0.29 8.25 table_unit.engine.write_job_6.LSR

Seeds 2 and 3 were still rerouting 7,170 and 9,280 overused wires after 37
minutes of routing on a loaded machine and were stopped. For run 15 the
slot-write kind is one-hot and the prepared write is an AND-OR of the
operands of each kind, so no decode of a binary kind lies before the
register.

Run 15 placed seed 4 only and reached 122.23 MHz (from 121.26 MHz). The
slot-write path is gone. The worst path now runs from a quiesce flop of the
core through the table's `accept` and `queue_pop` into the engine's job
selection in its idle state, 8.18 ns with 6.35 ns of routing:

    clk-to-q 0.40 0.40 drop_counters.load_any_..._TRELLIS_FF.Q   (merged quiesce flop)
    routing  1.36 3.66 Net table_unit.accept_LUT4_Z_B[2] (67,32) -> (81,29)
    logic    0.18 3.85 table_unit.queue_pop_LUT4_Z.F
    logic    0.18 8.06 table_unit.engine.scan_map_bad_..._LUT4_Z_3.F   (6 levels)
    setup    0.00 8.18 table_unit.stage3_bank_en[1]_..._LUT4_Z_D_1.DI

### 4.7 Engine quiesce and report FIFO flags

The quiesce flop of run 15 is the core's `table_quiesce`, which synthesis
merged with a flop of the drop counters beside the issue logic. Its net
reached the lookup pipeline's ready, the engine's `cmd_ready` and
`queue_pop` and the drain, and the engine lay across the chip. Run 16 gives
the engine its own quiesce flop inside the session table, set from the
request, the clear and `!running`. The lookup pipeline still stops in the
cycle of the request, and the engine a cycle later. A job chosen in that
cycle holds `engine_idle` low, and `drained` also waits for the engine's
flop, so the drain still covers it. The engine's `cmd_ready` and
`queue_pop` now start from three local flops. After a reset the engine
takes its first job in the third cycle after the release instead of the
second. The lookup stages are unchanged, so the pipeline protocol model was
not run again.

The second change covers seed 1 of run 14, where the error log's fill
compare (`parity_push`, a carry chain on the count) led into the engine's
state. `table_fifo` now registers `full` and `nearly_full` from the next
count. Both flags hold the same values in every cycle as before.

Run 16 met 125 MHz on seeds 1, 2 and 4. No remaining worst path passes
through `queue_pop` or the log count. Seed 1's worst path is the core's
upstream round robin into the grant register (7.48 ns, 5.54 ns routing),
and seed 4's runs from a merged table flop through the engine's scan
logic (7.75 ns, 5.92 ns routing). Seed 2's worst path runs from the
engine's request through the bank hold into the engine's grant register
(7.66 ns, 6.00 ns routing). Seed 3 fails at 121.89 MHz in the core, from
a drop-counter flop through the downstream handover `ds_go` into the
downstream count FIFO's flags:

    clk-to-q 0.40 0.40 drop_counters.load_inc_..._TRELLIS_FF_CE.Q
    routing  1.70 3.76 Net ds_go_LUT4_Z_D[2] (58,31) -> (32,38)
    routing  2.42 6.36 Net ds_go (32,38) -> (62,18)
    logic    0.18 6.54 ds_count_fifo.do_push_LUT4_Z.F
    setup    0.00 8.20 ds_go_LUT4_Z_D_TRELLIS_FF_Q.DI
    1.29 ns logic, 6.91 ns routing

The `ds_go` LUT was placed between the wide decision registers and the
count FIFO, 30 columns from its sinks. The next step is to give the count
FIFO push its own copy of the handover, or to form the count FIFO's room
flag a cycle ahead, so that the handover net is short. It was not made.

### 4.8 Count queue and issue queue pushes

The code of run 16 was placed again on seed 3 and gave the same 121.89 MHz.
Its worst path starts at the downstream drop flag, runs through `ds_go` and
the count FIFO's push into that FIFO's full flag, which `ds_go` reads:

    clk-to-q 0.40 0.40 drop_counters.load_inc_LUT4_C_Z_TRELLIS_FF_CE.Q   (ds_drop_valid)
    logic    0.18 3.94 ds_go_LUT4_Z.F
    routing  2.42 6.36 Net ds_go (32,38) -> (62,18)
    logic    0.18 6.54 ds_count_fifo.do_push_LUT4_Z.F
    setup    0.00 8.20 ds_go_LUT4_Z_D_TRELLIS_FF_Q.DI                     (ds_count_full)

The path is a loop from the full flag through the handover back to the
flag. `ds_go` also enables the skid and output registers of the wide
downstream decision, so its LUT was placed beside them and the count FIFO
lay 30 columns away. Run 17 pushes each count queue from a flop set by the
handover, a cycle later, with the request data taken every cycle from the
held register. A direction hands over at most every other cycle (section
4.2), so the late push has updated the full flag before the next handover
reads it, and the room test is as exact as before. The drain also waits for
the two push flops.

Run 17 met 125 MHz on seeds 1 and 2. No worst path passed through the count
queues. Seed 3 failed at 118.65 MHz in the issue stage, from a grant flop
through the one-hot port select and the issue queue push into the queue's
flags:

    clk-to-q 0.40 0.40 up_grant_TRELLIS_FF_Q_7.Q
    logic    0.18 3.24 issue_queue.do_push_LUT4_Z_D_LUT4_Z.F
    routing  1.98 5.22 Net issue_queue.do_push_LUT4_Z_A[3] (75,40) -> (62,60)
    logic    0.18 5.40 issue_queue.do_push_LUT4_Z.F
    routing  2.19 7.59 Net issue_queue.do_push (62,60) -> (73,37)
    setup    0.00 8.43 table_unit.accept_..._TRELLIS_FF_Q.DI                (issue queue flag)
    1.29 ns logic, 7.13 ns routing

The push was the AND of each grant with its source's valid input, so that a
source that had dropped its descriptor pushed nothing and returned its
credit. A source never drops a granted descriptor, because every source
holds its head until it is taken, and the simulation check "a granted
source dropped its descriptor" watches this. Run 18 pushes the issue queue
from one flop (`granted`) set with any grant, and the credit and queue-place
counters no longer subtract a lost grant. The valid inputs now reach only
the registered copies of section 4.1. Synthesis of run 18 gave 16,257 LUT4,
17,265 flops and 475 CCU2C, against 16,439, 17,214 and 489 for commit
8ec4aa9.

Run 18 met 125 MHz on seeds 1 (129.55 MHz) and 3 (133.35 MHz). Seed 1's
worst path runs from the response FIFO's read pointer through its LUT RAM
into the decision flags (7.72 ns, 6.24 ns routing). Seed 2 fails at 121.64
MHz inside the session table, from the maintenance engine's request through
the age RAM compare and `pb_accept` into a port-B enable:

    clk-to-q 0.40 0.40 table_unit.engine.request_TRELLIS_FF_Q_23.Q
    routing  1.83 2.23 Net ... (71,50) -> (37,50)
    logic    0.18 4.98 table_unit.stage3_bank_en[2]_..._LUT4_Z_1.F          (6 levels)
    routing  1.47 6.45 Net ... (36,49) -> (56,45)
    setup    0.00 8.22 table_unit.stage3_bank_en[2]_..._TRELLIS_FF_Q.CE
    1.84 ns logic, 6.39 ns routing

Seed 3's worst path is the same kind, through the reverse-map compare, at
7.50 ns. The compares of the map and
age targets are not registered ahead the way the bank compare is (section
4.6), because a new map or age request is decided in its first cycle. Giving
them the bank's settling cycle would delay every map and age access by one
cycle and change the pipeline protocol model, and it was not made.

## 5. Counter unit

The counter unit runs in frames of ten SRAM cycles: reads of two new records
in phases 0 to 3, two dead cycles, and the writes of the two records read in
the previous frame in phases 6 to 9. 8 accesses in 10 cycles give 120 M
accesses/s at 150 MHz. The specification needs 11.905 M frames/s x 2
directions x 4 accesses = 95.2 M accesses/s, or 23.8 M records/s, against
the 30 M records/s of two records per frame (26% margin).

The refill of the two held requests uses a registered copy of the request
FIFO's empty flag and never pops in two cycles running, so the copy is never
stale after a pop. Pops are allowed in phases 0 to 5, three pop cycles per
frame where two are needed, so the rate above is unchanged. Nothing is
popped during a drain, the held requests are still decided and written, and
`sram_drained` waits for both held registers to empty. Before, a drain
left the held requests for the sram reset to discard, and two records lost
one update each in the first testbench run of section 7. Two clears of the
response and of the old record were moved onto flags registered a cycle
ahead, because they had been built as synchronous resets behind a 4:1 select
(5.16 to 5.24 ns on runs 10 and 11).

The path that still fails on seed 4 of run 12 lies inside the library's
`async_fifo`, from the write pointer through the level subtraction into the
write enable of the same FIFO:

    clk-to-q 0.40 0.40 response_fifo.wr_binary_TRELLIS_FF_Q_2.Q
    routing  1.28 3.29 Net response_full (63,52) -> (75,43)
    routing  1.65 5.12 Net response_fifo.write (75,43) -> (65,53)
    setup    0.00 5.12 response_fifo.wr_gray_TRELLIS_FF_Q_2.CE

Runs 8, 10 and 11 failed on the same kind of path in the read side of the
request FIFO (5.08 to 5.09 ns).

## 6. Before and after

The routed maximum frequency of the core clock in each run is listed below,
in MHz, with the change that the run added.

| Run | Change                                                       | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|--------------------------------------------------------------|--------|--------|--------|--------|
| 4   | committed code                                               | 101.53 | 102.65 | 100.42 | 98.64  |
| 5   | downstream output FIFO, count queues and drops per direction | 123.92 | -      | 118.51 | 129.80 |
| 6   | issue queue, grant as ready, skid outputs                    | -      | 116.09 | -      | 106.32 |
| 7   | grants from registered valid copies, claim counters          | -      | -      | 113.53 | -      |
| 8   | policer state RAM in 2-bit slices                            | 115.75 | -      | -      | 122.94 |
| 9   | L2 length at issue, punt busy flop                           | 124.19 | 123.00 | -      | 119.47 |
| 12  | held registers load only when empty                          | 110.84 | 129.45 | 131.08 | 129.43 |
| 13  | registered grant, bank row compared from stage 2             | -      | 105.94 | 109.36 | 115.43 |
| 14  | fetch row compared in two-bit pieces                         | 129.42 | -      | -      | 121.26 |
| 15  | slot-write kind one-hot (seed 4 only)                        | -      | -      | -      | 122.23 |
| 16  | engine quiesce flop, registered report FIFO flags            | 133.71 | 130.62 | 121.89 | 129.00 |
| 17  | count queues pushed from a flop                              | 126.31 | 129.35 | 118.65 | -      |
| 18  | issue queue pushed from the grant flop                       | 129.55 | 121.64 | 133.35 | -      |

Runs 13 to 18 did not run the counter unit.
The SRAM clock of the counter unit is listed below in the same way. Runs 10
and 11 ran one seed at a time, and every seed resynthesized the same
sources.

| Run | Change                                         | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|------------------------------------------------|--------|--------|--------|--------|
| 4   | committed code                                 | 201.73 | 193.39 | 199.68 | 197.94 |
| 8   | registered empty flag, pop every other cycle   | 204.50 | 196.77 | 205.30 | 188.79 |
| 10  | no pop during a drain, held requests served    | 203.54 | 192.23 | 196.39 | 203.75 |
| 11  | response clear flag registered                 | 190.73 | 193.76 | 212.99 | 207.81 |
| 12  | old-record select flags registered             | 210.88 | 215.42 | 212.81 | 195.31 |

The counter unit's `core_clk` stayed between 224.8 and 261.3 MHz in every
run.

## 7. Testbench runs

The CI list (`scripts/run_tb.sh --jobs 6 --timeout 1500 ci`) was run twice
on the shared tree, in which other units were changing at the same time.
The first had the code of run 9 and the counter unit without its drain fix,
and the second had the final code. The first failing check of each test is
listed below.

| Test            | First run                                         | Second run                                         |
|-----------------|---------------------------------------------------|----------------------------------------------------|
| selftest        | pass                                              | pass                                               |
| icarus_smoke    | pass                                              | pass                                               |
| ci_cw_error     | pass                                              | pass                                               |
| ci_errors       | wall-clock limit of 1,500 s                       | pass                                               |
| ci_reset        | counter dir 1 session 16: 27 packets, model 28    | pass                                               |
| ci_stalls       | pass                                              | port 0 TX_BUFFER_DROPS 0, 16 frames without number |
| ci_same_session | port 0 TX_BUFFER_DROPS 0, 9 frames without number | port 0 TX_BUFFER_DROPS 0, 5 frames without number  |
| ci_short        | wall-clock limit of 1,500 s                       | port 2 left waiting: 1 frame without decision      |

The `ci_reset` failure of the first run was in the counter unit. Two
records each missed one update after the sram reset, as many as the held
registers that the drain left behind (section 5), and the test passed once
the drain served them. The `TX_BUFFER_DROPS` failures are frames that the link receiver drops
when the downstream descriptor FIFO is full. That event carries no port, and
the top level counts it nowhere, so the check cannot pass while the test
overflows the FIFO. The `ci_short` failure (one upstream frame of port 2 with
no decision and one forwarded frame of port 5 not on the link, after the
300 us drain) was not traced. A core-level bench outside the repository, with
random stalls on every output, ran 30,000 upstream and 21,000 downstream
descriptors per seed on three seeds and lost none.

After the changes of section 4.6 and the drain change of section 10, the
working tree was run with `scripts/run_tb.sh --out build/tb --jobs 2
--timeout 1500 ci_reset murphi:no_idle_cycle.txt` and `... ci_same_session`.
Both CI tests passed (`ci_reset` in 805 s with two guarded resets,
`ci_same_session` in 780 s), and so did `murphi:no_idle_cycle.txt` (931 s).
That build still read the slot-write kind inside the selection function
instead of taking it as an argument, which Verilator treats alike.
The two other hold cases were run with the same binary, each as
`tb_sim +TEST=murphi:<case> +SEED=1`, and passed:
`murphi:single_hold_bank_write.txt` (519 s, longest bank hold 7 cycles
against 8) and `murphi:single_hold_map_write.txt` (528 s, no map hold).

The code of run 16 was run with `scripts/run_tb.sh --out build/tb --jobs 2
--timeout 3000`, in two calls that shared one build. The results are listed
below, with the wall time of each run on the loaded machine.

| Test                                | Result | Wall time | Note                |
|-------------------------------------|--------|-----------|---------------------|
| `ci_reset`                          | pass   | 641 s     | two guarded resets  |
| `ci_same_session`                   | pass   | 664 s     |                     |
| `murphi:single_hold_bank_write.txt` | pass   | 520 s     |                     |
| `murphi:stale_invalidation.txt`     | pass   | 607 s     |                     |

The table clear bench (`scripts/run_table_clear.sh`) first reached the
script's 1,800 s limit on the loaded machine after its first check, and
so failed. Run again once the testbench runs had ended, the script passed
in 628 s (`RESULT: 0 errors`, the clear ending 8,195 cycles after each
release).

The code of run 17 was run with `scripts/run_tb.sh --out build/tb --jobs 3
--timeout 1800` on the CI list. Seven of nine runs passed, and `ci_short`
and `ci_errors` reached the 1,800 s limit with no failed check, each
getting about 45% of a core. The code of run 18 was then run from a copy of
the tree in which `core_reset_first_cycle` expected the first upstream head
two cycles after the offer (a bench change that was not kept, see below),
with `--jobs 3 --timeout 3600` on three cores that other jobs also used.
Every run passed. The results are listed below.

| Test                                 | Result | Wall time |
|--------------------------------------|--------|-----------|
| `selftest`                           | pass   | 0 s       |
| `icarus_smoke`                       | pass   | 158 s     |
| `ci_short`                           | pass   | 899 s     |
| `ci_errors`                          | pass   | 1,335 s   |
| `ci_stalls`                          | pass   | 450 s     |
| `ci_reset`                           | pass   | 501 s     |
| `ci_cw_error`                        | pass   | 525 s     |
| `ci_same_session`                    | pass   | 663 s     |
| `ci_mdio`                            | pass   | 196 s     |
| `core_reset_first_cycle`             | pass   | 324 s     |
| `core_reset_decisions_in_flight`     | pass   | 933 s     |
| `core_reset_long_downstream`         | pass   | 483 s     |
| `core_reset_during_insert`           | pass   | 901 s     |
| `downstream_oversubscribed`          | pass   | 1,262 s   |
| `downstream_oversubscribed_ipv4`     | pass   | 1,877 s   |
| `downstream_oversubscribed_byte`     | pass   | 1,546 s   |
| `downstream_oversubscribed_tx_reset` | pass   | 1,425 s   |
| `downstream_tx_reset_bursts`         | pass   | 1,175 s   |
| `downstream_moves`                   | pass   | 1,152 s   |

In `core_reset_first_cycle` the upstream heads were offered in core cycle 2
after the release and the first was taken in cycle 4, the downstream head
offered and taken in cycle 2. The test of the repository asks for the first
cycle (specification section 15.5) and stays a listed miss. A change of
the specification and the test to two cycles was considered and not made,
because it would turn a failing test into a passing one without a change
of the RTL. The protocol-model cases and the rest of the
whole list were not run on this code.

## 8. Earlier runs

Run 1 used an early table (40,801 LUT4 and 173 DP16KD for core and table
together), and the static placer stopped at strict legalisation on all four
seeds. Run 2 reached 103.5 to 116.1 MHz, limited by the idle report RAM's
clock-to-out into the register read multiplexer. The report heads are
copied into registers, and register accesses start at least three cycles
apart (`REG_GAP`). Run 3 reached 121.8 and 107.5 MHz on two seeds, limited by
the downstream port-ready multiplexer and the policer ready. Run 4 was
limited by the ready of the outgoing downstream port through the output
arbitration into the final FIFO pop.

Before run 2 the core logic was timed with the table replaced by a register
pipeline of the same latency (outside the script). It went from 95.2 to 96.8
MHz to 124.2 to 131.8 MHz over a registered drop RAM output, rule flags
formed at load, registered FIFO flags, resolved-head registers, a registered
grant, earlier drop forward matches, a two-step punt refresh and host reads
from registered RAM copies. The counter unit went from 119.2 to 123.6 MHz
to 193.5 to 209.5 MHz on the SRAM clock over a registered response-room
flag, one-hot merge selects, decisions at phase 7 applied at phases 8 and 9,
a split base select and add, and decoded pointers registered in the library
FIFO.

## 9. SRAM protocol and I/O cells

The SRAM timing budget and the verification model take write data with the
address, so the frame reads in phases 0 to 3 and writes in phases 6 to 9. A
read may follow a write at once, and the first write waits two cycles after
the last read while the SRAM still drives read data. Simulation with a model
of that behaviour gave 30.17 M adds/s, 119.9 M accesses/s.

The I/O-cell variant (`IO_CELLS=1`) did not pack, because yosys left an
inverter between the tristate register and the pad's T, and the three
registers of a data pin then had different LSR nets:

    ERROR: IOLOGIC 'pins.cells.data_reg[9].pad$IOL' has conflicting LSR signals 'pins.board_rst' and ...

The pad is now a `BB` instance driven by the tristate register, and all
three registers take the board reset. A full-chip build of the counter unit
alone with the SRAM pins of `constraints/bng_top.lpf` then packed 60 I/O
cells and reached 200.3 MHz on the SRAM clock on two seeds (outside the
script, other ports unconstrained). The top level still uses the fabric pin
registers.

## 10. Not met or not checked

The core of the final code (run 18) meets 125 MHz on seeds 1 and 3 and
misses it on seed 2 (121.64 MHz), in the session table's port-B hold
(section 4.8). Seed 4 did not finish routing, so the target of four seeds
is not shown. The counter unit misses
200 MHz on seed 4 (195.3 MHz) on a path inside `async_fifo`, and meets it on
the other three. Both units meet their clocks in use on every seed.

The whole design was not placed and routed again, so the ready and reset
paths between units that limited the first whole-design run are not
measured. Hold was not checked, because nextpnr 0.11.1 reports no hold
analysis. The pin timing of the SRAM was not analysed. `READ_DELAY` is 2,
the specification's "two cycles after the address", while the SRAM timing
budget's capture with its board delays corresponds to 3, and only 2 was
simulated.

Three testbench failures of the second run remain (section 7): two need a per-port
count of the link receiver's descriptor drops, and the cause of the
`ci_short` failure is not known.

During a core drain the decisions already made are handed over while their
outputs have room, and `drained` waits for the final FIFOs, the held
registers, the outputs and the count queues to empty. Before, the drain
stopped the held registers, so those decisions were lost at the reset
against the specification's core reset. After a core reset the first
upstream descriptor is taken two cycles after the FIFOs first offer their
heads, because the valid inputs are used from registered copies, against
the first cycle of specification section 15.5 (a listed miss).
