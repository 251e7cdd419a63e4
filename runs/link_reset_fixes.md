# Link status across a core reset, and the link TX stop

## 1. Cause and fix

Link status. A core reset alone raised LINK_DOWN and LINK_UP while the link
stayed aligned, and STATUS bit 16 and LINK_STATUS read zero while the core
was in reset. The synchronizers that bring link_up, the aligned and
peer-aligned bits, the training flag and the received XOFF bits into
core_clk were on the core domain reset, while their reader, the host unit,
is on the board reset only (specification section 15.1). They are now on
the board reset. No other synchronizer into core_clk whose reader is the
host unit or the reset controller was on a domain reset. The received XOFF
bits reach core_clk only for LINK_STATUS. The upstream hold uses its own
copy in link_tx_sclk, so a core reset leaves the hold as it was
(specification section 13.6).

Link TX stop. A link TX reset could end the link on a word that failed
CRC-8. The ODDRX2F reset was released through a synchronizer but asserted
asynchronously from the domain reset, so RST cleared the serializers and the
forwarded clock in the middle of a word. The request now reaches
link_tx_sclk through a level synchronizer. The framer sends zero words, RST
asserts once the cells hold only zeros, and the link TX domain reset follows
a cycle later, so the last word leaves whole and the lanes and the clock
fall at a word boundary. The RX buffer read sides of the port units take the
same delayed reset as their reader. The board reset and a loss of PLL B lock
still assert RST at once. The start-up order of the Clock and Reset Plan,
section 6.5, is unchanged, and ODDRX2F RST is released one divided-clock
edge later than before.

## 2. Before and after

Both were seen with bench tests written for the purpose and not kept, on
seed 1. The first brings the link up, clears IRQ_STATUS and runs a core reset
of 5 us. The second sends 64-byte frames at line rate on all eight ports and
requests sixteen link TX resets of 1 us. At each reset it records the
forwarding device model's lane state when the forwarded clock stops.

| Check                                          | Commit 0d40338       | With the fix         |
|------------------------------------------------|----------------------|----------------------|
| STATUS during the core reset                   | 0x000007FF           | 0x000107FF           |
| LINK_STATUS during the core reset              | 0x00000000           | 0x00000003           |
| IRQ_STATUS after the release                   | 0x00046000           | 0x00040000           |
| LINK_REALIGNS after the release                | 0                    | 0                    |
| stop positions in a word, 16 link TX resets    | 3 different          | 1 (every reset)      |
| last whole word before the stop                | varies, CRC-8 good   | 0x0000000000010015   |

With the fix the lane state is the same at every stop, as it must be when
RST asserts on a link_tx_sclk edge after two zero words. Before the fix the
stop fell at three different bit positions, and the cut word was never
completed at the device. On an idle link the reset always lands at the same
phase, so an earlier run of the sweep without traffic ended on a good IDLE
word every time, with or without the fix.

The project's ODDRX2F model gives a pulse of zero width on its output when a
word whose first bit is 1 is followed by a word whose first bit is 0. At a
clean stop the forwarded clock word 1010 is followed by 0000, and a
standalone Verilator run of the model shows the pulse:

```
41675 q=1
41675 q=0
```

The forwarding device model takes one extra zero bit on that pulse and then
drops its receiver state when the clock stays away, so its results do not
change. A checker that counts clock edges at the pins will see the pulse.

## 3. Runs

| Run                                                         | Result                    | Wall time |
|-------------------------------------------------------------|---------------------------|-----------|
| `make lint`                                                 | clean                     |           |
| `scripts/run_tb.sh --jobs 2 ci`                             | 9 of 9 pass               | 2,885 s   |
| reset_each_domain, link_align_retry, link_loss_mid_frame, link_control_word_error, core_reset_registers, core_reset_long_downstream, upstream_xoff_punt | 7 of 7 pass | 2,147 s |
| `scripts/ooc_link.sh 1 2 3 4`                               | seed 1 misses link_tx_sclk | 444 s    |

The out-of-context figures are given below in MHz, against the figures of
the change of the 10 ms run record (runs/full_run.md, section 6.4).

| Clock        | Target | Before 1 | 2      | 3      | 4      | After 1 | 2      | 3      | 4      |
|--------------|-------:|---------:|-------:|-------:|-------:|--------:|-------:|-------:|-------:|
| link_tx_sclk | 200    | 202.02   | 209.51 | 206.06 | 208.25 | 199.76  | 201.94 | 201.13 | 197.94 |
| link_rx_sclk | 200    | 209.03   | 218.48 | 211.15 | 201.25 | 204.25  | 201.90 | 211.82 | 214.73 |
| core_clk     | 125    | 188.75   | 187.86 | 183.05 | 187.23 | 190.95  | 188.57 | 189.11 | 188.36 |

```
ERROR: Max frequency for clock 'link_tx_sclk': 199.76 MHz (FAIL at 200.00 MHz)
ooc_link: the committed seed misses a clock
```

The unit grew from 8,884 to 8,893 TRELLIS_FF and from 12,228 to 12,276
TRELLIS_COMB. The worst link_tx_sclk path of seed 1 runs through the read
side of the upstream decision FIFO, and that of seed 4 through the
aggregator's fetch_open logic. Neither touches the new logic, so the loss
of 2 to 10 MHz is placement spread on a changed netlist. Seed 1 misses the
unit's 200 MHz target by 0.24 MHz, against 150 MHz on the board.

## 4. Not checked

The whole design was not synthesized, placed or routed, so the crossing
report and the routed delays of the new level crossing (Clock and Reset
Plan, section 5, crossing 26) were not checked. The order of the transmit
DDR reset before STOP rests on fixed latencies (at most 40 ns against at
least 53 ns), not on a handshake. A link TX reset requested within three
divided-clock cycles of the domain's release still reaches the framer
asynchronously. The reset guard of the bench watches the controller's link
TX reset, which now asserts up to 7 divided-clock cycles before the domain
and the RX buffer read sides. Nothing was run on hardware.
