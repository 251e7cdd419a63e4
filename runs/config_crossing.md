# Re-wrap settings crossing into rgmii_tx_clk

## 1. Cause

Each port unit loads `held_gateway_mac` and `held_outer_tpid` in core_clk on
every `cfg_strobe` and sends a toggle into rgmii_tx_clk. On commit 0d40338
the toggle only set `config_pending` in `port_tx_engine`, and the held
registers were copied when the engine next reached ENGINE_IDLE, up to a
whole frame later (1,538 byte times, 12.3 us). The host unit issues the next
strobe nine core cycles after the last. A GW_MAC_HI and an OUTER_TPID write
in one SPI burst, both arriving while a 1,526-byte frame is on the wire, can
therefore meet an engine that returns to ENGINE_IDLE in the cycle in which
the core loads the second value, and the 16 TPID bits are sampled while they
change. The crossing report passed the path, because `config_pending` sits
within its qualifier depth of the synchronizer.

## 2. Fix

- `port_tx_engine` samples the held registers in the cycle of the
  synchronised pulse (`config_load = config_pulse`) and on no other
  condition. The header is loaded whole from that copy in ENGINE_ACT, so a
  frame carries all old or all new values. `config_pending` is gone.
- The host unit names its strobe spacing (`CONFIG_STROBE_GAP` = 9), fails
  elaboration below `CONFIG_STROBE_GAP_MIN` = 5 and reports a closer pair
  of strobes in simulation. The clock and reset plan, section 5, derives
  the latest sample at 32.0 ns after the toggle leaves the core, against
  85.3 ns until the held copy can change again.
- The crossing report passes held data only when every register in the
  load enable is a synchronizer stage of the launch clock or is fed only by
  such stages, or when the destination register carries `cdc_acknowledged`
  (release run, section 3.1). The snap length handshake carries it, with
  `keep`, because synthesis had dropped the name of `snap_current` and the
  attribute with it on the first try.

## 3. Results

The whole design was synthesized by `flow/synth.sh` at commit 0d40338 and on
the changed tree (9 min 49 s and 10 min 14 s on two cores), and the report
was run on both netlists with `--netlist-only --interface
sram_dq=sram_clk_int`. No routed delays were checked.

| Netlist         | Report rule | Crossings | Failing | Held groups                 |
|-----------------|-------------|----------:|--------:|-----------------------------|
| commit 0d40338  | before      | 480       | 0       | 9 held, ok                  |
| commit 0d40338  | after       | 480       | 9       | 9 held, all failing         |
| changed tree    | after       | 480       | 0       | 8 held and 1 handshake, ok  |

The failing lines of commit 0d40338 under the new rule include these:

    #34 link.tx_core -> link.tx_core: the load can wait on link.tx_core.snap_taken_TRELLIS_FF_Q (link_tx_core.sv:160), longer than the source holds its value, and the register is not cdc_acknowledged
    #139 g_port[0].port -> g_port[0].port: the load can wait on g_port[0].port.tx_engine.config_pulse_LUT4_C_B_TRELLIS_FF_Q (port_tx_engine.sv:92), longer than the source holds its value, and the register is not cdc_acknowledged

Line 92 of that commit's `port_tx_engine.sv` is the process of
`config_pending`. Synthesis of the changed tree gave 53,615 flip-flops and
47,177 LUT4, against 53,622 and 47,209.

`scripts/test_release_checks.sh` passed all 34 of its cases, among them the
new `held_pending`, `held_acknowledged` and `held_undeclared`.

The top-level bench ran on the changed tree, seed 1, on two cores:
`scripts/run_tb.sh --jobs 2 ci host_registers core_reset_registers
downstream_moves downstream_waiting_frames punt_and_inject`, with
`TB_BUILD_JOBS=2`. All 14 runs passed (selftest, icarus_smoke, the seven CI
tests and the five named tests) in 84 min 37 s including the 150 s build.

`scripts/ooc_port.sh 1 2 3 4` was run on the port files of commit 0d40338
and of the changed tree. The figures are listed below in MHz.

| Clock        | Target | Before 1 | Before 2 | Before 3 | Before 4 | After 1 | After 2 | After 3 | After 4 |
|--------------|-------:|---------:|---------:|---------:|---------:|--------:|--------:|--------:|--------:|
| rx_clk       | 166.67 | 199.40   | 215.15   | 203.96   | 217.06   | 222.17  | 220.56  | 219.64  | 189.86  |
| rgmii_tx_clk | 166.67 | 194.89   | 196.39   | 181.55   | 181.16   | 186.36  | 193.76  | 189.65  | 189.07  |
| link_tx_sclk | 200    | 218.29   | 196.62   | 228.21   | 231.59   | 214.36  | 247.40  | 218.77  | 221.29  |
| link_rx_sclk | 200    | 245.70   | 235.90   | 225.58   | 250.75   | 216.45  | 241.31  | 247.10  | 241.66  |
| core_clk     | 125    | 198.14   | 188.54   | 195.08   | 213.72   | 162.73  | 164.88  | 191.42  | 189.21  |

The changed port meets every clock on all four seeds, and nextpnr counts
2,939 TRELLIS_FF against 2,940. The core_clk logic of the port is unchanged,
yet its figure fell on seeds 1 and 2 (198.14 to 162.73 MHz on seed 1), which
was not looked into and stays above the 125 MHz target. Seed 2 of commit
0d40338 missed link_tx_sclk.

No simulation run drives two settings writes within one frame, and no
assertion on the held copy is in this change, so the sampling time is shown
by the derivation alone. The whole design was not placed and routed.
