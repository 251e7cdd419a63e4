# Link reset and table tests on commit 0d40338

## 1. Runs

Two new top-level tests and three extended ones were run on the RTL of
commit 0d40338, before any change to the RTL, with the bench of this tree.
Each run used `TB_BUILD_JOBS=2 taskset -c 10-11 scripts/run_tb.sh --jobs 2`
on two cores of a loaded machine, one core each for the extra seeds. Every
test fails at a check that names a fault of the engine and is listed in
`tests/known_misses.txt`.

| Test | Seed | Sim time | Wall time | First failing check |
|---|---|---|---|---|
| core_reset_link_events | 1 | 1,492 µs | 339 s | STATUS bit 16 reads 0 with the core in reset (STATUS 000007ff) |
| link_tx_reset_word_boundary | 1 | 1,323 µs | 537 s | lanes and clock stopped 2 bits into a word, at the reset on the idle link |
| table_read_bad_map | 1 | 598 µs | 146 s | TBL_MAP reads 00000000 after TABLE_READ of session 7400 with the map word 1480 |
| fetch_ecc_errors | 1 | 1,635 µs | 479 s | slot 0522 keeps its single error after two fetches of it |
| error_log_parity_fill | 1 | 2,880 µs | 679 s | ERRLOG_OVERFLOWS 00000003 after 514 map parity errors, 2 expected |

The runs of core_reset_link_events and the three table tests were made
before two messages of `tb_tests_link_reset.sv` were reworded, a change
that none of them executes. Every named check of the five tests was seen
to fail, either in these runs or in a run of the same bench with
`+PLANT_ERRLOG=all`. The planted run caught 12 of 12 checks of
table_read_bad_map, 8 of 12 of core_reset_link_events, 39 of 44 of
link_tx_reset_word_boundary, 11 of 16 of fetch_ecc_errors and 7 of 8 of
error_log_parity_fill, and every check that it missed fails on the RTL.

## 2. Core reset

The link status reaches the host unit through synchronizers that the core
reset clears, so the host sees the link go down and come up although it
stays aligned:

    ERROR: [status_link_up_in_reset] STATUS bit 16 (link up) with the core in reset, STATUS 000007ff, is 0, 1 expected
    ERROR: [link_status_in_reset] LINK_STATUS reads 00000000 with the core in reset, 00000003 expected
    ERROR: [link_down_in_reset] IRQ_STATUS 00044000 with the core in reset, bit 14 expected 0
    ERROR: [link_down_after_reset] IRQ_STATUS 00046000 after a core reset, bit 14 expected 0
    ERROR: [link_up_after_reset] IRQ_STATUS 00046000 after a core reset, bit 13 expected 0

After the release LINK_STATUS reads 00000003 and STATUS bit 16 is set
again, LINK_REALIGNS stays 0, the forwarding device stays aligned and
receives no training word, and the frames sent afterwards pass.

## 3. Link TX reset

The reset clears the DDR output cells at whatever point of the word it
meets. A reset in the first half of a word leaves the device with two bits
of it. One in the second half clears the late bits of the last word, which
is then a control word that fails its CRC-8. Lines of seed 1:

    idle link: lanes low 1607 link words after the last closing control word, 2 bits into a word, last word 0c0000000001008a
    step 1, request placed -1.4 us from the frame end: lanes low 3 link words after the last closing control word, 0 bits into a word, last word 0000000000010002 failing its CRC-8
    step 5, request placed 0.2 us from the frame end: lanes low 34 link words after the last closing control word, 0 bits into a word, last word 0c0000000001008a

A request that lands inside the frame is held until the frame has ended,
and the lanes go low one to three words after its closing control word, so
the frame itself arrives whole. No frame was lost to the resets, and the
reset guard saw no RAM write at any of the eleven resets of a run. Every
seed fails, as listed below with the eleven resets of each run.

| Seed | Port | Stops inside a word | Last word failing CRC-8 | Whole stops | Wall time |
|---|---|---|---|---|---|
| 1 | 2 | 4 | 5 | 2 | 537 s |
| 2 | 1 | 6 | 5 | 0 | 458 s |
| 3 | 1 | 6 | 5 | 0 | 386 s |
| 4 | 0 | 5 | 4 | 2 | 341 s |
| 5 | 0 | 5 | 4 | 2 | 299 s |

## 4. Forwarding device

Before this change the forwarding device took each lane's bits behind a
skew stage of up to five bits and dropped what was left when the engine's
clock stopped. Nearly every seed has a skewed lane, so the last word before
a stop was not assembled, its CRC-8 was not checked, and a stop inside a
word went unseen. The sampling loop also missed an edge less than half a
unit interval after the one before, which is the pulse that a reset in
mid-word leaves on the forwarded clock. The device now samples after every
edge, passes on the bits left in the skew stages when the clock stops, and
checks that the stop leaves no part of a word and that the lanes and clock
are low. It assumes that the whole-bit skew lies inside the device, behind
its sampling flops, so the bits taken on the last edges are still there to
be read. A stop during the board reset is exempt.

The runs below were made with the changed device on the same RTL.

| Run | Result |
|---|---|
| selftest, its own stop at a word boundary checked | pass |
| selftest with `+PLANT_LINK=stop_level` | fail: clock 0 and lanes 0000 after the clock stopped, both held 1 expected |
| icarus_smoke and the seven tests of the CI list | pass |
| link_align_retry, link_loss_mid_frame, link_control_word_error | pass |
| reset_each_domain | pass |

reset_each_domain passes on this RTL because it announces a disturbance of
the link for its link TX reset, and the device then reports faults only
with `+VERBOSE`, so a stop inside a word there is not seen.

## 5. Not run

The rest of the whole list was not run with the changed device, and no
coverage run was made. The new tests were not seen to pass, since the RTL
that they wait for is not in this tree.
