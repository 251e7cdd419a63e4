# Frames lost to a full downstream descriptor queue

## 1. Failure

`downstream_queue_full_count` floods port 1 with 200 frames of a 1-byte
payload from a forwarding device that ignores XOFF. Every frame lost on the
way must count once, in TX_BUFFER_DROPS of the port (specification, section
2.2). It failed on commit 8ec4aa9 (TX_BUFFER_DROPS 84) and again on commit
a3de2f9, with these lines of its log:

    port 1 settled, LINK_STATUS 00020003
    ERROR: port 1 TX_BUFFER_DROPS 78, 100 frames went without a number
    port 1: 100 frames lost, 66 descriptors dropped by the full queue, TX_BUFFER_DROPS 78, TX_UNPAIRED 66

Of the 100 frames, 34 were refused by the TX buffer and 66 lost their
descriptors to the full queue. Three faults were found.

1. A dropped descriptor was counted in TX_BUFFER_DROPS, and its frame, left
   in the TX buffer without a descriptor, was counted again in TX_UNPAIRED
   when the re-wrap skipped it.
2. 22 of the 66 queue drops were never counted. The merge of the three
   TX_BUFFER_DROPS sources in `bng_top` keeps a 5-bit count, which lost
   nothing in the run after the fix, and the queue's drop event does not
   cross a clock. The loss was in `host_event_counters`, whose 4-bit
   pending count per counter saturates at 15 events in one 44-cycle pass
   of its sequencer. Queue drops come at the link's frame rate, 8 in 15
   core cycles, which is up to 24 in a pass. A scratch Verilator bench (not
   kept) that sent 66 events at that spacing into one counter read 45 with
   4 bits and 66 with 6 bits.
3. The frames left without a descriptor kept the TX buffer fill and the
   waiting count up until a later decision of the port removed them, so
   port 1 still sent XOFF after the burst (LINK_STATUS bit 17). A device
   that honours XOFF then never sends the frame that would remove them.

## 2. Fix

- The port unit counts its port's queue drops in the core clock, in an
  8-bit count cleared only by the board reset, and passes it to the re-wrap
  as a Gray count. The re-wrap discards as many unpaired frames as the
  queue dropped descriptors without a TX_UNPAIRED event (crossing 25 of the
  clock and reset plan).
- The queue keeps the number of each port's newest dropped descriptor and,
  unless a later descriptor of the port arrives, writes a marker with that
  number once fewer than 32 of the port's entries are used. The marker
  removes the frames through the marker rule of specification section 15.4.
- The host event counters keep 6 pending bits, enough for an event in
  every cycle of a pass.
- A marker that finds its queue full is not counted, because it has no
  frame.

The specification (sections 2.2, 14.5 and 15.4), the interface document
(sections 4.4 and 5.3) and the clock and reset plan (section 5) state the
new rules.

## 3. Results

All runs below used seed 1 on the working tree of commit a3de2f9 with this
change, whose RTL is that of commit 27570e3, on two cores shared with other jobs. `downstream_queue_full_release`
was run last, after a change to its own code. The other bench runs used a
build whose bench differed only in that test. The figures of the failing
test before and after the change are listed below.

| Figure                                      | a3de2f9    | 27570e3         |
|---------------------------------------------|-----------:|----------------:|
| frames lost                                 | 100        | 100             |
| descriptors dropped by the full queue       | 66         | 66              |
| TX_BUFFER_DROPS                             | 78         | 100             |
| TX_UNPAIRED                                 | 66         | 0               |
| LINK_STATUS once port 1 has settled         | 00020003   | 00000003        |
| `downstream_queue_full_count`               | fail       | pass            |
| `downstream_queue_full_release`             | fail       | pass            |

`downstream_queue_full_release` is new. It sends the same burst, then lets
the device honour XOFF again, and requires port 1's XOFF to be clear once
the port settles and 20 later frames to arrive. On the RTL of commit
a3de2f9 it failed at its XOFF check, and its later checks failed as well:

    ERROR: port 1 still sends XOFF after its burst, LINK_STATUS 00020003
    ERROR: port 1 left waiting: ... 42 downstream without decision, ...
    ERROR: port 1 TX_BUFFER_DROPS 78, 58 frames went without a number
    ERROR: port 1 TX_UNPAIRED 58, 0 frames lost their decision

The other runs are listed below.

| Run                                                        | Result                                                           |
|------------------------------------------------------------|------------------------------------------------------------------|
| `downstream_waiting_frames`                                | pass, at most 42 frames of port 5 waiting in each round          |
| `downstream_refused_bad_crc`                               | pass, TX_BUFFER_DROPS 9, LINK_CRC_ERRORS 3, TX_UNPAIRED 0        |
| `scripts/run_tb.sh ci`                                     | 9 of 9 passed in 3,317 s wall time                               |
| `scripts/run_ds_queue.sh`                                  | pass, port 3 sent 9,496, delivered 422, dropped 9,032, 1 marker  |
| `scripts/run_port_smoke.sh`                                | pass                                                             |
| `scripts/lint.sh`                                          | clean                                                            |
| `scripts/ooc_port.sh 1 2`                                  | every clock met on both seeds (section 4)                        |

The queue bench now accepts the queue's own markers and fails when a
dropped descriptor is neither delivered nor released at the end. With the
marker write disabled it failed with `port 3 ends with 11 descriptors
neither delivered nor released`.

## 4. Port unit out of context

The port unit holds the new drop count, its crossing and the re-wrap's
count. `scripts/ooc_port.sh 1 2` was run on commit a3de2f9 and on the
change, and the routed figures in MHz are listed below. Each clock is
constrained a third above its frequency.

| Clock        | Constraint | a3de2f9 1 | a3de2f9 2 | change 1 | change 2 |
|--------------|-----------:|----------:|----------:|---------:|---------:|
| rx_clk       | 166.67     | 208.07    | 197.12    | 211.19   | 205.68   |
| rgmii_tx_clk | 166.67     | 184.98    | 189.47    | 189.68   | 189.14   |
| link_tx_sclk | 200        | 215.29    | 204.79    | 238.04   | 226.91   |
| link_rx_sclk | 200        | 222.67    | 206.57    | 247.34   | 227.38   |
| core_clk     | 125        | 162.39    | 195.66    | 205.09   | 200.32   |

One port grows from 2,893 to 2,940 flip-flops and from 2,973 to 3,008
TRELLIS_COMB cells. The worst rgmii_tx_clk path of seed 1 runs from the
decision FIFO's block RAM output into the head decision register (5.27 ns)
and does not pass the new logic. On commit a3de2f9 it ran from the TX
engine's byte count into the word copy enable (5.41 ns). Seeds 3 and 4
were not run.

## 5. Not run

The whole test list, the planted faults, whole-design synthesis, packing
and place and route were not run for this change. `scripts/ooc_core.sh` does
not contain the descriptor queue or the host unit, so the added queue logic
and the wider event counters are timed only in a whole-design run.
