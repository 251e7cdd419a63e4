# Short injected frames, the port TX drain and inject copies

## 1. Failures

Three faults sent a frame that was cut, short or made up of the wrong bytes.
The log lines below come from a build of the top-level testbench on the RTL
of commit 0d40338 with four probe tests added to it. The probes are not kept.
They send the cases of specification sections 12.3 and 15.3 that the test
list did not send.

1. An injected frame shorter than 60 bytes left the port as a runt. The byte
   generator of `port_tx_engine` ended an injected frame on its last written
   byte and never entered the pad phase that a re-wrapped frame enters.

       ERROR: port 2 sent a frame of 44 bytes
       ERROR: port 2 sent a frame of 18 bytes
       ERROR: port 2 sent a frame of 63 bytes

2. The port TX drain reported drained as soon as the re-wrap and the MAC
   were idle, whatever the TX buffer held, because quiesce stopped the
   re-wrap from starting a frame. A drain time-out asserted the reset in
   mid-frame, which cut the frame on the wire, and after the release the
   read side skipped the rest of it. With DRAIN_TIMEOUT 91 and the request
   landing in the first half of a 1,034-byte frame:

       ERROR: port 2 sent a frame with a bad FCS (818 bytes)
       ERROR: port 2 TX_FRAMES 6, received 5

   With DRAIN_TIMEOUT 221 and the request landing 0.3 us before the end of
   the first frame, the reset asserted with five frames and their decisions
   still in the TX buffer, and no DRAIN_TIMEOUT was raised.

3. A core reset during an inject copy dropped the part of the frame already
   in the port's inject FIFO, because the FIFO's writer is in the core
   domain. The host unit, which only the board reset clears, went on with
   the rest of the frame, and the port sent it as a frame of its own. Port 3
   was held in TX reset so that the second of two 1,500-byte frames waited
   with 238 words left:

       INJ_STATUS 800300ee before the core reset
       INJ_STATUS 80030065 after the core reset
       ERROR: port 3 frame id 2 byte 0 is ba1b8ba52635d838, expected 9aee1311735ae41f (956 and 1504 bytes)

## 2. Fix

- An injected frame starts in the payload phase of the byte generator, so
  it is padded with zeros to 60 bytes before its FCS like a re-wrapped
  frame. The re-wrap and the inject path are the only sources of the MAC.
- Under quiesce the re-wrap goes on pairing and sending the frames of the
  TX buffer and stops between frames once the buffer is empty. The buffer
  reports empty from its read-side registers. The stop holds until quiesce
  falls, so a frame committed after drained is kept for the release.
  Injected frames are not started during the drain.
- At a drain time-out the reset controller raises DRAIN_TIMEOUT and resets
  the core and the link domains at once, as before. A port TX domain gets a
  halt request (crossing 19) and stops after the frame in progress. Every
  port and the sram domain are then reset only on drained, so a time-out
  cuts no frame of a port and no counter update.
- The host unit offers inject words only while the core domain runs, and a
  copy that sees a core reset starts again from word 0 after it.

Specification sections 15.2 and 15.3, interface sections 4.2 and 4.7 and
sections 5 and 6.3 of the clock and reset plan state the new rules. The
port smoke bench checks the drain of a second frame under quiesce and the
stop after the frame in progress on halt.

## 3. Results

The probe figures before and after the change are listed below, seed 1,
on the RTL of commit 0d40338 and on the working tree with this change.

| Case                                                    | 0d40338        | this change |
|---------------------------------------------------------|---------------:|------------:|
| injected 40 bytes, bytes after the SFD                  | 44             | 64          |
| injected 14 bytes, bytes after the SFD                  | 18             | 64          |
| injected 59 bytes, bytes after the SFD                  | 63             | 64          |
| DRAIN_TIMEOUT 221: frames sent before the reset         | 1              | 2           |
| DRAIN_TIMEOUT 221: IRQ DRAIN_TIMEOUT                    | 0              | 1           |
| DRAIN_TIMEOUT 91: frames cut on the wire                | 1 (818 bytes)  | 0           |
| DRAIN_TIMEOUT 91: frames received whole, of 6           | 5              | 6           |
| core reset during a copy: injected frames whole, of 2   | 1              | 2           |

With DRAIN_TIMEOUT 221 the time-out now expires during the second frame,
which is finished before the reset. The other four frames follow the
release. Both probes of the drain had every frame checked against the model
and none lost.

The runs of the change are listed below. They ran on cores 0 and 1, shared
with other jobs.

| Run                                                          | Result                          | Time          |
|--------------------------------------------------------------|---------------------------------|---------------|
| `make lint`                                                  | clean                           | 50 s          |
| `scripts/run_port_smoke.sh`                                  | pass                            | 76 s          |
| `scripts/run_tb.sh --jobs 2 ci` and six tests (below)        | 15 of 15 pass                   | 6,099 s wall  |
| `scripts/plant_faults.py run --set ci --jobs 2`              | 4 of 4 caught, baselines pass   | 124 s         |
| `make constraints model-test`                                | pass, 151 of 151 model tests    | 100 s         |
| `make synth pack`                                            | 17 clock nets, pack log clean   | 9 min 27 s    |
| `scripts/ooc_port.sh`                                        | every clock met on seeds 1 to 4 | 3 min         |

The six tests besides the CI list were drain_timeout,
downstream_tx_reset_bursts, downstream_oversubscribed_tx_reset,
reset_each_domain, punt_and_inject and downstream_waiting_frames. The
selftest and icarus_smoke runs of the same call make up the 15.

The out-of-context figures of the port unit in MHz are given below, for
commit 0d40338 and for this change, both run on the same machine.

| Clock        | Target | 0d40338 1 | 2      | 3      | 4      | change 1 | 2      | 3      | 4      |
|--------------|-------:|----------:|-------:|-------:|-------:|---------:|-------:|-------:|-------:|
| rx_clk       | 166.67 | 199.40    | 215.15 | 203.96 | 217.06 | 228.10   | 210.66 | 214.32 | 217.06 |
| rgmii_tx_clk | 166.67 | 194.89    | 196.39 | 181.55 | 181.16 | 188.82   | 190.01 | 195.50 | 193.84 |
| link_tx_sclk | 200.00 | 218.29    | 196.62 | 228.21 | 231.59 | 244.14   | 230.89 | 235.13 | 239.46 |
| link_rx_sclk | 200.00 | 245.70    | 235.90 | 225.58 | 250.75 | 210.17   | 225.23 | 257.47 | 237.53 |
| core_clk     | 125.00 | 198.14    | 188.54 | 195.08 | 213.72 | 215.15   | 168.24 | 208.59 | 201.69 |

The worst rgmii_tx_clk path of seed 1 runs from the decision FIFO's block
RAM output to the head decision register (4.26 ns of clock-to-out, 1.03 ns
of routing), which the change does not touch. The port grows from 3,012 to
3,077 TRELLIS_COMB cells and from 2,940 to 2,941 flip-flops. In this run
commit 0d40338 missed link_tx_sclk on seed 2 (196.62 MHz), a clock domain
that the change does not touch.

## 4. Not checked

- The probes are not part of the test list. The top-level tests of these
  cases are written separately.
- A drain time-out still cuts the link frame being sent by a link TX reset,
  and the frame being received by a link RX reset. By reading of the RTL
  neither frame is counted. Their drains can wait on the peer, so they keep
  the reset at the time-out.
- The whole test list, the netlist smoke test and a coverage run were not
  run on the change, nor was the design placed and routed.
