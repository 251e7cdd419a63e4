==========================================
cairngorm-bng Subscriber Session Engine
==========================================

-------------
Specification
-------------

1 Design
========

The engine sits on a broadband gateway line card between eight gigabit
subscriber ports and the card's forwarding device. It is built on an ECP5
LFE5U-85F, speed grade 8, in the CABGA554 package. Upstream, it names the
PPPoE session of every subscriber frame, polices and counts it, and passes it
to the forwarding device over an LVDS link behind an 8-byte header. Downstream,
it takes IP packets that carry a session index, polices and counts them, and
re-wraps them in Ethernet, two VLAN tags and PPPoE on the session's port.
Discovery and PPP control frames and frames of unknown sessions go to the host
through a policed punt queue, and the host sends its replies through an inject
path.

The duties follow the data-plane functions of a broadband network gateway
given in *Accelerating Network Functions using Reconfigurable Hardware:
Design and Validation of High Throughput and Low Latency Network Functions at
the Access Edge* (called the reference thesis below): per-subscriber PPPoE
tunnels inside two VLAN tags, accounting, rate limiting, and the punting of
control frames to the control plane (sections 2.2.1, 3.2.1 and 3.2.2).

Frame data never passes through the core clock. It moves 64 bits per cycle
between the port buffers and the link clock domains. Only descriptors (key,
length, class) and decisions pass through the 93.75 MHz core, which holds the
session table, the policers and the core registers. Every descriptor carries
its source's 8-bit frame sequence number, and every buffered frame carries the
same number in its buffer header, so a consumer pairs each frame with its own
decision and drops a frame that has none.

The units are listed below with their clocks. Clock frequencies, PLL
settings, pins and interface timing are given in the clock and reset plan,
the pin and bank plan and the timing budgets, and the ports and registers in
the interface document.

============================= =============================== ============================================
Unit                          Clock                           Contents
============================= =============================== ============================================
port unit (8)                 rx_clk[p], rgmii_tx 125 MHz     RGMII MAC, parser, 4 KB RX and 4 KB TX
                                                              buffer, re-wrap, inject FIFO
link unit                     link TX and RX, 150/300 MHz     aggregator, framer, deframer, training,
                                                              punt buffer
core engine                   core 93.75 MHz                  session table, maintenance engine, two
                                                              policers, punt policer, decisions
counter unit                  sram 150 MHz                    SRAM controller, read-modify-write pipeline
host unit                     core 93.75 MHz, board reset     SPI slave, registers, interrupt, MDIO, flash
============================= =============================== ============================================

2 Data Paths
============

2.1 Upstream
------------

A port's MAC checks every received frame and drops (with no descriptor) a
frame with a bad FCS, with RX_ER asserted, shorter than 64 bytes or longer
than 1,526 bytes, counting it per port. Lengths are always counted from DA
through FCS. A good frame is written into the port's RX buffer behind one
buffer header word and committed at its end. The parser classifies it
(section 3) and the port sends an upstream descriptor to the core.

The core takes one descriptor per cycle, round robin over the eight upstream
descriptor FIFOs and the downstream one. It looks up the key, runs the
upstream policer and counter update where the rules of section 4 say so, and
sends a decision to the link unit. Decisions of one port leave the core in the
order of that port's descriptors.

Among the ports whose head frame has its decision and whose XOFF bit from the
forwarding device is clear, the link unit's aggregator serves the one whose
head decision the core made first (section 14.4). A FORWARD frame goes on the
link as an upstream header word followed by the frame, DA through FCS. A
punted frame is copied, whole or cut to the snap length, into the punt buffer.
A dropped frame is skipped.

2.2 Downstream
--------------

The link receiver checks each downstream link frame (CRC-32, header type
HDR_DOWNSTREAM, byte count equal to 8 plus the payload length, payload length
1 to 1,492). A frame that fails is dropped and counted. A good frame is
written into the TX buffer of the port named in its header, and its
downstream descriptor crosses into the core clock through a 16-entry FIFO.
The TX buffer can refuse a frame at its first word (section 14.5). A refused
frame is not written, takes no sequence number, sends no descriptor and is
counted once in TX_BUFFER_DROPS of the port its header names, so every good
frame of a port is either kept with its descriptor or counted as refused.
The refusal comes before the checks end, so a refused frame that then fails
them is also counted as failed. A frame that was not refused, passes the
checks and finds the crossing FIFO full is dropped and counted once in
TX_BUFFER_DROPS of its port. A frame that was not refused and fails the
checks is counted as failed only, whether the FIFO has room or not.

The downstream descriptor queue in the core clock takes one descriptor per
core cycle from that FIFO and appends it to the 64-entry queue of its port.
A descriptor that finds its port's queue full is dropped and counted in
TX_BUFFER_DROPS of that port. Its frame is already in the TX buffer, and the
re-wrap discards it there without counting it again (section 14.5), so a
frame lost to a full queue is also counted exactly once. The queue passes a
port's head descriptor to the core only while that port has credit, which
means that its decision FIFO is certain to have room for the decision
(section 14.5). The ports with a
waiting descriptor and credit are served round robin, so the core's
downstream decision output never waits for a port, and a port whose TX side
is slow or in reset holds back only its own descriptors.

The core fetches the session (section 4.2), runs the downstream policer and
counter update and sends the decision to that port. The port's re-wrap pairs
the head frame with the head decision, builds the frame of section 4.3 and
sends it. Frames of one port are sent in the order they arrived on the link.
The order between ports is free.

2.3 Punt and Inject
-------------------

The punt buffer sits in the link unit and holds whole punted frames with a
header word each. The host reads them through the punt registers. The host
writes a reply frame into the staging buffer of the host unit and names its
port. The frame is then copied into that port's inject FIFO, and an arbiter
ahead of the re-wrap sends it, as written and with its FCS appended, between
two frames from the TX buffer. The reference thesis describes both paths, the
punt of control-plane frames and the injection of frames from the control
plane, in section 3.2.2.

3 Classification
================

Every frame that passed the MAC checks is classified from its first 30
bytes. The byte offsets below count from the first byte of DA.

=========== ========================= ====================================================
Offset      Field                     Rule
=========== ========================= ====================================================
12-13       outer TPID                0x88A8 or 0x8100, otherwise MALFORMED
14-15       outer TCI                 outer VID is bits 11:0
16-17       inner TPID                0x8100, otherwise MALFORMED
18-19       inner TCI                 inner VID is bits 11:0
20-21       ethertype                 selects the class below
22          PPPoE ver/type            0x11, otherwise MALFORMED (session and discovery)
23          PPPoE code                0x00, otherwise MALFORMED (session only)
24-25       PPPoE session ID          key field
26-27       PPPoE length              session only: at least 2 and at most
                                      frame length - 28 - 4, otherwise MALFORMED
28-29       PPP protocol              session only: selects the class below
=========== ========================= ====================================================

The class is chosen as listed below.

=================================== ==================
Ethertype and PPP protocol          Class
=================================== ==================
0x8864, protocol 0x0021             SESSION_IPV4
0x8864, protocol 0x0057             SESSION_IPV6
0x8864, any other protocol          PPP_CONTROL
0x8863                              DISCOVERY
0x0800 or 0x86DD                    IPOE
any other ethertype                 OTHER
=================================== ==================

The PPPoE payload starts at byte 28, so the bound keeps the payload clear of
the FCS.

The key is {key type 0, PPPoE session ID, outer VID, inner VID, source MAC}.
The session ID is 0 for frames without a PPPoE header. An IPOE frame has key
type 1 and session ID 0. IPOE is reserved for the later IPoE change (section
17) and is treated exactly as OTHER until that change is built. The VLAN tags
and the source MAC are part of the key because the access node, not the
subscriber, sets the outer tag, while the session ID alone could be forged by
a subscriber (reference thesis, section 3.2.2).

4 Decisions
===========

4.1 Upstream
------------

The upstream decision depends on the class and the lookup as listed below.
SESSION stands for SESSION_IPV4 and SESSION_IPV6. A match is a hit whose
entry iface equals the arrival port. A miss, a hit on another iface and a
lookup that found only uncorrectable candidates are all no match.

======================================== ======================================= ==========
Case                                     Decision                                Reason
======================================== ======================================= ==========
SESSION, match, policer conforms         FORWARD, counted upstream               NONE
SESSION, match, policer does not conform DROP, bucket not written                POLICED
SESSION, no match                        PUNT_SNAP                               MISS
DISCOVERY, PPP_CONTROL                   PUNT_WHOLE, no lookup, no counters      NONE
OTHER, IPOE                              PUNT_SNAP, no lookup                    MISS
MALFORMED                                DROP                                    MALFORMED
======================================== ======================================= ==========

Every punt then passes the punt policer (section 12). A punt that does not
conform becomes DROP with reason PUNT_LIMIT. Every DROP decided by the core is
counted per port, direction and reason. A forwarded frame adds one packet and
its length in bytes to the session's upstream counter record. Upstream
policing suffices because the residential gateway queues its own traffic
(reference thesis, section 2.2.1), and every upstream frame is counted for
accounting (section 3.2.1).

The decision's length field holds the frame length for FORWARD and DROP and
the captured length for a punt, which is the whole length for PUNT_WHOLE and
min(length, SNAP_LENGTH) for PUNT_SNAP. Its session and VRF fields are zero
unless the frame is forwarded.

4.2 Downstream
--------------

The core reads the reverse map at the header's session index and then the
slot that it names. The frame is policed if the map word passes parity and is
valid, the slot holds a valid entry (after correction) with the same session
index, and the entry's iface equals the header's port. The downstream policer
runs on the L2 length max(64, payload length + 34). A conforming frame is
forwarded with the entry's key fields and counted downstream with that length.
A non-conforming frame is dropped with reason POLICED. Every other case is
dropped with reason FETCH_MISS.

4.3 Re-wrap
-----------

A forwarded downstream frame is sent with the fields below, in order, where
the PCP of both tags is the header's priority and the DEI is 0.

=========== ======= ==========================================================
Bytes       Field   Value
=========== ======= ==========================================================
0-5         DA      key source MAC
6-11        SA      GW_MAC register
12-15       tag 1   OUTER_TPID register (reset 0x88A8), PCP, DEI 0, outer VID
16-19       tag 2   0x8100, PCP, DEI 0, inner VID
20-21       type    0x8864
22-23       PPPoE   ver/type 0x11, code 0x00
24-25       PPPoE   session ID from the key
26-27       PPPoE   length = payload length + 2
28-29       PPP     0x0021 (IPv4) or 0x0057 (IPv6) from the header's ipv6 bit
30-         payload the IP packet, padded with zeros to 60 bytes in all
last 4      FCS     Ethernet CRC-32 of the bytes before it
=========== ======= ==========================================================

The frame is therefore max(64, payload length + 34) bytes long, which is the
length that is policed and counted. A payload of 1,492 bytes gives the
maximum frame of 1,526 bytes.

5 Formats
=========

Every format below is a packed structure of the package bng_pkg and is listed
from its most significant bit. Bit numbers are those of the packed vector.

5.1 Session Key
---------------

The 89-bit session key is given below.

======= ============ ==========================================
Bits    Field        Meaning
======= ============ ==========================================
88      key_type     0 PPPoE, 1 IPoE
87:72   session_id   PPPoE session ID, 0 without PPPoE
71:60   outer_vid    VID of the outer tag
59:48   inner_vid    VID of the inner tag
47:0    src_mac      source MAC
======= ============ ==========================================

The MAC field holds the six source bytes with the first byte in bits 47:40,
as written in the usual notation.

5.2 Entry Word
--------------

An entry is one 128-bit word {check[7:0], entry_data_t}, given below. The
all-zero word is a valid codeword with the valid bit clear, so a cleared RAM
holds only empty slots.

======= ============ ==========================================
Bits    Field        Meaning
======= ============ ==========================================
127:120 check        SECDED check bits (section 6)
119     valid        slot holds an entry
118:30  key          session key, bits 88:0
29:17   session      session index, never changed by a move
16:14   iface        port number of the session
13:2    vrf          VRF passed to the forwarding device
1:0     reserved     written 0
======= ============ ==========================================

5.3 Slot Location, Reverse Map and Age RAM
------------------------------------------

A slot location is 13 bits {bank[1:0], bucket[9:0], slot}, so the slot
number is bank x 2048 + bucket x 2 + slot. The same number addresses the age
RAM, which holds one age mark per slot outside the ECC word. The reverse map
holds one 15-bit word per session index, given below.

======= ============ ==========================================
Bits    Field        Meaning
======= ============ ==========================================
14      parity       even parity over bits 14:0
13      valid        session index in use
12:11   bank         bank of the session's entry
10:1    bucket       bucket of the session's entry
0       slot         slot of the session's entry
======= ============ ==========================================

The parity bit makes the XOR of all 15 bits zero, so the all-zero word is
clean and invalid.

5.4 Descriptors and Decisions
-----------------------------

The four descriptor formats are given below with their field positions.

================ ===== ===============================================================
Structure        Width Fields, most significant first
================ ===== ===============================================================
up_desc_t        114   port 113:111, seq 110:103, frame_class 102:100, key 99:11,
                       length 10:0
up_decision_t    55    port 54:52, seq 51:44, action 43:42, reason 41:39,
                       frame_class 38:36, session 35:23, vrf 22:11, length 10:0
ds_desc_t        40    port 39:37, seq 36:29, marker 28, session 27:15, ipv6 14,
                       priority_code 13:11, payload_length 10:0
ds_decision_t    120   port 119:117, seq 116:109, marker 108, forward 107,
                       reason 106:104, key 103:15, ipv6 14, priority_code 13:11,
                       payload_length 10:0
================ ===== ===============================================================

The codes used in them are listed below.

=============== ==================================================================
Type            Codes
=============== ==================================================================
frame_class_t   0 SESSION_IPV4, 1 SESSION_IPV6, 2 PPP_CONTROL, 3 DISCOVERY,
                4 IPOE, 5 OTHER, 6 MALFORMED, 7 MARKER
action_t        0 DROP, 1 FORWARD, 2 PUNT_WHOLE, 3 PUNT_SNAP
reason_t        0 NONE, 1 MISS, 2 POLICED, 3 PUNT_LIMIT, 4 MALFORMED, 5 UNCORR,
                6 FETCH_MISS, 7 RESET
=============== ==================================================================

A marker (frame_class MARKER upstream, marker bit downstream) carries no
frame. Its decision is returned with action DROP (forward 0) and reason
RESET. The reason UNCORR is not produced by the decision rules, because an
uncorrectable candidate is a miss upstream and a FETCH_MISS downstream.

5.5 Buffer Header Words
-----------------------

Each frame in an RX, TX or punt buffer starts with one 64-bit header word,
given below. Unlisted bits are zero.

=============== ===================================================================
Buffer          Header word fields
=============== ===================================================================
RX buffer       seq 7:0, frame length 18:8
TX buffer       seq 7:0, payload length 18:8, ipv6 19, priority 22:20
punt buffer     reason 2:0, port 5:3, seq 15:8, captured length 26:16,
                original length 37:27
=============== ===================================================================

The frame bytes follow, packed little-endian as on the link (section 13.1).

5.6 Link Headers
----------------

The header word that opens every link frame is given below for both
directions. Reserved bits are sent as zero and ignored on receipt.

=============== ===================================================================
Header          Fields, most significant first
=============== ===================================================================
up_header_t     hdr_type 63:60 (0x1), frame_class 59:57, port 56:54,
                session 53:41, vrf 40:29, length 28:18, seq 17:10, reserved 9:0
ds_header_t     hdr_type 63:60 (0x2), port 59:57, session 56:44, ipv6 43,
                payload_length 42:32, priority_code 31:29, reserved 28:0
=============== ===================================================================

5.7 Control Word and Training Words
-----------------------------------

The link control word is given below.

======= ============ ===================================================================
Bits    Field        Meaning
======= ============ ===================================================================
63:62   cw_type      0 IDLE, 1 BURST, 2 TRAIN, 3 reserved
61      sof          the burst that follows starts a frame
60      eof          the previous burst ended its frame
59:57   eof_bytes    valid bytes in the last word of that frame, 0 means 8
56:25   crc32        CRC-32 of the frame that ends, valid with eof
24:17   xoff         XOFF per port for the opposite direction
16      aligned      the sender's receiver is aligned
15:10   burst_len    data words that follow, 1 to 32 for BURST, 0 otherwise
9:8     reserved     zero
7:0     crc8         CRC-8 of bits 63:8
======= ============ ===================================================================

The two training words are TRAIN_A = {TRAIN, TRAIN_PATTERN} =
0x8F0F5A5AC3C3A5A5 and TRAIN_B = {TRAIN, ~TRAIN_PATTERN} = 0xB0F0A5A53C3C5A5A.
They are recognised by their whole value. Neither passes the CRC-8 check
(their computed CRC-8 values are 0x34 and 0xF7), so neither can be taken for a
control word.

5.8 Policer State and Profile
-----------------------------

The policer formats are given below.

=============== ===== ===================================================================
Structure       Width Fields, most significant first
=============== ===== ===================================================================
policer_state   36    tokens 35:20 (bytes), timestamp 19:8 (ticks), profile 7:0
policer_profile 36    burst 35:20 (bytes), k 19:16, m 15:0 (bytes)
=============== ===== ===================================================================

5.9 Counter Record
------------------

Each session and direction has one record of two 36-bit SRAM words at word
address {5'b0, direction, session[12:0], word}, with direction 0 upstream and
1 downstream. Both fields wrap.

======= ======================================================
Word    Contents
======= ======================================================
0       bytes[35:0]
1       {packets[31:0], bytes[39:36]}
======= ======================================================

6 SECDED Code
=============

The entry word uses a (128,120) Hamming code with an overall parity bit. The
127 Hamming positions 1 to 127 hold check bit i at position 2\ :sup:`i`
(i = 0 to 6) and the 120 data bits in ascending order on the other positions,
so data bit 0 is at position 3, data bit 1 at 5 and data bit 119 at 127.
check[i] is the XOR of every data bit whose position has bit i set, and
check[7] is the XOR of all data bits and check[6:0], so every codeword has
even parity over its 128 bits.

On a read the syndrome s[6:0] is the stored check[6:0] XOR the check bits
recomputed from the stored data, and p is the XOR of all 128 stored bits. The
outcomes are listed below.

=========== ======= ==================================================================
s           p       Outcome
=========== ======= ==================================================================
0           0       no error
0           1       check[7] flipped, correctable
2\ :sup:`i` 1       check[i] flipped, correctable
other       1       data bit at position s flipped, correctable
not 0       0       two bits flipped, uncorrectable
=========== ======= ==================================================================

Three or more flipped bits can be miscorrected or missed. Errors do not
accumulate to that point in a running table, because a correctable error is
scrubbed as soon as a lookup or the scanner reads the slot.

7 Hashing
=========

Each bank b has its own H3 hash of the 89-bit key to a 10-bit bucket address.
The hash is the XOR of the rows Q\ :sub:`b`\ [i] for every key bit i that is
set, each row being 10 bits:

   h\ :sub:`b`\ (key) = XOR over i = 0 to 88 with key[i] = 1 of Q\ :sub:`b`\ [i]

The four matrices of 89 rows are fixed. They are drawn by the committed
generator scripts/gen_hash.py, which writes both rtl/common/bng_hash_pkg.sv
and model/hash_matrices.h, so the RTL and the model share them. The generator
is SplitMix64 (increment 0x9E3779B97F4A7C15, multipliers 0xBF58476D1CE4E5B9
and 0x94D049BB133111EB, shifts 30, 27 and 31), written out in the script so
that the rows depend on no library, with its state seeded to
0x0123456789ABCDEF. Each row is the top ten bits (63:54) of the next output.
The rows are drawn for bank 0 key bit 0 to 88, then bank 1, bank 2 and bank 3.
A zero row is discarded and the next output taken instead, so every key bit
moves the hash of every bank. A bank whose 89 x 10 matrix has rank below 10
over GF(2), or which equals an earlier bank's, is drawn again whole from the
continuing stream. With this seed one zero row is discarded (the 18th output,
in bank 0) and no bank is drawn again, so the four banks take 357 outputs.
Bank 0 starts with the rows 0x055, 0x355, 0x0BE and 0x28B. The generated
files carry a header that names the generator and the seed. The key type is
part of the hashed key, so PPPoE and IPoE keys with equal remaining fields
fall into unrelated buckets.

8 Session Table
===============

8.1 Banks and Ports
-------------------

The 8,192 entries sit in four banks of 1,024 buckets with two slots each. A
bucket is one 256-bit row, so one read returns both slots. Every bank, the
reverse map and the age RAM are true dual-port block RAMs. Port A belongs to
the lookup pipeline, which reads the banks and the reverse map and writes only
age marks. Port B belongs to the maintenance engine, which is the only writer
of entries and of the reverse map, and which reads and clears age marks for
the scanner.

8.2 Lookups and Fetches
-----------------------

The lookup pipeline accepts one request per core cycle, either an upstream
lookup or a downstream fetch, and returns the results in request order after a
fixed latency of at most 12 core cycles. It never stalls. Its stages are
numbered from the cycle in which the arbiter accepts a request, which is
stage 0.

A lookup hashes the key for the four banks, reads the four buckets, corrects
each of the eight candidates, and compares the key of every valid candidate
with the request's 89-bit key. The first hit in the order bank 0 slot 0,
bank 0 slot 1, bank 1 slot 0, and so on to bank 3 slot 1 is taken. Two hits
can only occur between the two writes of a move (section 9.1), where both
copies hold the same entry, so the lower bank wins with the same result. A hit
whose iface differs from the arrival port is reported as a mismatch and
treated as no match. On a match the age mark of the hit slot is set through
port A of the age RAM.

A fetch reads the reverse map at the session index in stage 1, from the
registered request, so that both map ports are driven from registers and an
idle cycle of the arbiter (section 8.4) frees the map port one cycle later.
It checks the word's parity and valid bit, reads the
bucket of the slot it names from that bank, corrects the slot and checks its
valid bit and session index. The gap between the map read and the slot read
is fixed by the pipeline at no more than 8 cycles. A fetch never retries and
sets no age mark.

8.3 Errors
----------

A correctable error is corrected in flight, the corrected entry is used, and
a scrub of the slot is queued to the maintenance engine. An uncorrectable
error makes that candidate invalid for the lookup or fetch, and an
invalidation of the slot is queued. The queue holds 16 requests. A request that
finds it full is dropped, which loses nothing because the error stays in the
RAM and is seen again by the next lookup or by the scanner. Many lookups of
one bucket can queue the same slot several times. The rule of section 9.4
makes the repeats harmless.

A reverse-map parity error on a fetch drops the frame as FETCH_MISS, writes
an error log entry of kind 2 and sets MAP_ERROR. The scanner repairs the map
word within one pass (section 9.5).

The error log holds 512 entries of the kinds given in the interface document.
An entry is written and the interrupt raised when the maintenance engine
actually invalidates or repairs something, so one error gives one entry
however many times it was queued. While the log is full, no action that
would write an entry is taken. The cases are listed below.

=================================== ===========================================================
Action that would log               While the error log is full
=================================== ===========================================================
queued invalidation (section 9.4)   the request is discarded, and the word stays in the RAM
                                    until a later lookup or the scanner finds it
scanner invalidation or duplicate   not made, and the step changes nothing else; the scanner
removal (section 9.5)               moves on and finds the slot again on its next pass
scanner map repair (section 9.5)    skipped while the rest of the step runs; found again on the
                                    next pass
map parity error on a fetch         the frame is dropped and MAP_ERROR set as usual; the entry
                                    is lost and counted in ERRLOG_OVERFLOWS
=================================== ===========================================================

A scrub writes no log entry and is made whether the log is full or not.

8.4 Collision Hold
------------------

A block RAM returns undefined data when its two ports touch one address in
the same cycle and at least one of them writes. A port-B access to a bank
row, a reverse-map word or an age bit, a read as well as a write, is
therefore held for every cycle in which port A touches the same address.
A reverse-map access on port B is decided one cycle ahead, against the
fetch that the arbiter accepts in that cycle, which reads the map in the
cycle of the access. The port-B enable, address and data then leave a
register, as on the banks and the age RAM. A bank access is compared two
cycles ahead, against the row that the request in stage d - 2 will read, so
a new bank request waits one cycle before it is first decided. That cycle is
not a held cycle.

After four consecutive held cycles the request arbiter refuses, for one
cycle, every request that would use that RAM. The empty request slot reaches
the RAM's port A d cycles later, where d is the stage in which port A uses
that RAM, and the held port-B access goes in that cycle. A port-B access
therefore waits at most 4 + d cycles. The bound of each RAM is listed below.
The stages of the bank read and of the age-mark write are fixed by the
pipeline within the limits of section 8.2, and the testbench checks every
hold against 4 + d with the pipeline's own stages.

============== =========================== ============== ===============
RAM            Port-A access               Stage d        Longest hold
============== =========================== ============== ===============
reverse map    fetch map read              1              5 cycles
bank           lookup and fetch row read   at most 8      4 + d, at most 12
age RAM        age-mark write of a hit     at most 12     4 + d, at most 16
============== =========================== ============== ===============

The idle cycles cost at most one lookup slot in five, which leaves 75 M
slots/s for a demand of 23.8 M/s.

The RAM simulation model drives X on the read data and the stored word on
every same-address collision of the two ports in which one writes, so that a
missed hold is seen. The same hold applies in both directions on the age RAM,
where port A writes and port B reads and clears.

The ordering rules of this section and of section 9 are model-checked as
described in the Session Table Protocol Models, section 4.

9 Maintenance Engine
====================

The maintenance engine runs one operation at a time on port B: queued scrubs
and invalidations first, then a host command, then a scanner step when one is
due. A host command always runs to its end, which is the command boundary at
which a core reset may assert. Its own reads of candidates use the corrected
entry and take an uncorrectable slot as holding no key, and they queue no
scrub or invalidation. Lookups and the scanner repair those slots. During an
insert an uncorrectable slot is neither free nor moved.

9.1 Insert
----------

An insert first compares the key with all eight candidates. Any valid
candidate with an equal key ends the command with status DUPLICATE. It then
reads the reverse map at the new session index, and a word that is valid or
fails parity ends it with SESSION_USED. DUPLICATE is reported when both
apply.

The first free candidate in the order bank 0 slot 0, bank 0 slot 1, bank 1
slot 0, and so on to bank 3 slot 1 is written directly. A free slot is one
whose corrected entry is not valid.

If no candidate is free, a breadth-first search runs over occupied slots. The
queue starts with the eight candidates in that order. Expanding a node, an
entry e in bank b, visits for every other bank b' in ascending order the
bucket h\ :sub:`b'`\ (e.key), slot 0 and then slot 1. An occupied slot that
already lies on that node's own path to the root is never pushed. A candidate
is a node of one move, and a slot visited from a node of k moves is a node of
k + 1. Every node taken from the queue is expanded, and a free slot ends the
search with the moves of the node it was visited from. An occupied slot is
pushed only while its node has fewer than four moves and fewer than 512 nodes,
the candidates included, have been pushed. The search ends with TABLE_FULL,
having written nothing, when the queue is empty.

The moves run from the free end backwards. Each moved entry is written to its
new slot with its age mark set, then its reverse-map word is rewritten to
point there, then the engine waits MOVE_WAIT = 16 core cycles, counted from
the cycle in which the map write is granted, and only then is its old slot
overwritten by the next entry on the path. The new entry goes last into its
root slot with its age mark set and its reverse-map word written. Because
MOVE_WAIT is longer than the 8-cycle map-to-slot gap of a fetch, a fetch that
read the old map word still finds the entry in its old slot, and a key is
present in at least one slot in every cycle. The session index of an entry
never changes. TBL_STATUS reports the new entry's location and the number of
moves.

9.2 Delete
----------

A delete compares the key with its eight candidates and removes the first
valid candidate that holds it, in the insert order of section 9.1. That slot
is rewritten as the all-zero word (invalid, with good check bits), its age
mark is cleared, and the reverse-map word of the session named in that entry
is cleared. A key that is not found gives NOT_FOUND and changes nothing.

9.3 Other Commands
------------------

TABLE_READ, TABLE_RAW_READ, TABLE_RAW_WRITE, TABLE_MAP_WRITE and TABLE_FIND
are defined with the table command registers in the interface document. Raw
writes and map writes store exactly the bits given, so the testbench can plant
single, double and parity errors through them. A raw write leaves the age mark
and the reverse map unchanged.

An uncorrectable error that is invalidated leaves the session's reverse-map
word pointing at the now empty slot, because the session index in the damaged
word cannot be trusted. Downstream frames of that session are then dropped as
FETCH_MISS, and a new insert of the session reports SESSION_USED. The host
restores the session whose entry was at the logged location by clearing its
map word with TABLE_MAP_WRITE and inserting the session again.

A map word that fails parity also makes an insert of its session report
SESSION_USED. If the session still has an entry, the scanner repairs the word
within one pass (section 9.5). Otherwise the host clears it with
TABLE_MAP_WRITE after TABLE_READ has shown it failing parity in TBL_MAP.

9.4 Scrubs and Invalidations
----------------------------

A queued scrub or invalidation re-reads its slot when it runs and acts on
what the re-read finds, whatever it was queued as. The outcomes are listed
below.

=================== ==========================================================
Re-read word        Action
=================== ==========================================================
clean               nothing is written
correctable         the correction of the word just re-read is written back,
                    ECC_CORRECTED is set
uncorrectable       the all-zero word is written, the age mark cleared, log
                    kind 1 written and ECC_UNCORRECTABLE set
=================== ==========================================================

A new entry placed in the slot between the queueing and the execution is
therefore never removed unless its own word is uncorrectable. A single upset
in it is corrected, even when the request was queued as an invalidation.

9.5 Scanner
-----------

The scanner visits the 8,192 slots in ascending slot number, one slot every
SCAN_INTERVAL core cycles (values from 1 to 15 act as 16, and 0 stops it), so
a pass takes 8,192 x SCAN_INTERVAL cycles. It runs between commands, so it
never sees a move half done. For each slot it reads the bank row. For a
valid entry it then reads and clears the slot's age mark in one port-B
access, with port B of the age RAM in read-before-write mode (WRITEMODE_B
READBEFOREWRITE). A hit's mark write that is still in flight lands after the
clear and is kept, so the clear needs no compare. The scanner then does the
following.

- An invalid slot needs nothing. A mark left on it is ignored.
- A valid entry whose mark was read set, or which matches a hit in flight,
  is not reported.
- A valid entry whose mark was read clear and which matches no hit in flight
  has its session index pushed into the idle report FIFO (512 entries), and
  IDLE_REPORT is raised. A full FIFO stalls the scanner on the slot, so no
  report is lost.
- The in-flight compare is made in the cycle of the age-mark access, against
  every lookup between its bank read and its mark write. A lookup that has
  not yet passed select has no hit slot, and matches when it read the
  scanner's bank row. A lookup past select matches when it will mark the
  scanner's slot.
- The reverse-map word of every valid entry is checked. If it fails parity,
  is invalid or names a slot that does not hold a valid entry of this session,
  it is rewritten to name this slot (log kind 3, REPAIR). If it names another
  slot that holds a valid entry of the same session, this entry is a duplicate
  and is invalidated with its mark cleared (log kind 4, REPAIR). A duplicate
  that is invalidated is not reported idle.
- An ECC error in the slot is handled as a queued scrub or invalidation
  (section 9.4) in the same step.

A damaged map word is therefore repaired within one pass, and a duplicate
left by any means is removed within one pass.

10 Policers
===========

10.1 Token Bucket
-----------------

Each direction has its own policer with one lazy token bucket per session.
A bucket is refilled only when a frame or the sweep touches it, from the time
elapsed since its timestamp, as in the activity-driven bucket update of the
reference thesis (section 3.2.4). Time is counted in ticks of 2,048 core
cycles (21.845 us) by the TICK register, and now is TICK[11:0]. TICK is held
while the core is in reset and cleared only by the board reset. now is
sampled when a request enters the policer pipeline, which is the point at
which the testbench takes the tick of every policed frame from the DUT.

For a bucket with state {tokens, timestamp, profile} and profile {burst, k,
m}, every frame and every sweep visit computes the following, with k at most
10:

=================== ===========================================================
Quantity            Definition
=================== ===========================================================
elapsed             (now - timestamp) mod 4096
steps               elapsed >> k
refilled            min(tokens + steps x m, burst), computed to 29 bits
new timestamp       (timestamp + (steps << k)) mod 4096
conforms            length <= refilled
=================== ===========================================================

A conforming frame writes {refilled - length, new timestamp, profile}. A
non-conforming frame writes nothing. A sweep visit writes {refilled, new
timestamp, profile} when steps is not zero. The remainder of elapsed below
2\ :sup:`k` is kept in the timestamp, so no refill is ever lost. The update
is a read-modify-write pipeline with forwarding, so back-to-back frames of one
session see each other's results exactly as if they ran one after the other.
Host reads and writes of state and profiles pass through the same pipeline
between frames.

10.2 Sweep and Timestamp Wrap
-----------------------------

The sweep visits one session every 64 core cycles, so it covers all 8,192
sessions in 524,288 cycles, which is 5.59 ms or 256 ticks. After any update a
timestamp lags now by less than 2\ :sup:`k` <= 1,024 ticks, and the next sweep
visit comes at most 256 ticks later. Every update therefore sees an elapsed
time below 1,023 + 256 + 1 = 1,280 ticks, less than half of the 4,096-tick
wrap, so elapsed never aliases. Because TICK stops during a core reset, a long
reset cannot break this bound either. A timestamp written by the host must lie
within 1,024 ticks of now (TICK[11:0] is the usual value).

10.3 Admitted Rate and Accuracy
-------------------------------

A profile admits m bytes every 2\ :sup:`k` ticks, a rate of m / (2\ :sup:`k`
x 21.845 us) bytes per second. The rate range is 64 kb/s to 1 Gb/s. The
admitted rate must be within 1% of the profile rate, measured after the first
burst over a window of at least 100 frames, and the token arithmetic must
match the model bit for bit. The error budget is split in two halves:

- Rate quantisation. m is an integer, so the rate is off by at most 0.5/m.
  This stays below 0.5% when m is at least 100, and k is chosen as needed
  for that.
- Window. Tokens arrive in steps of m bytes, and a window edge can fall
  anywhere within a step and a frame, so a window of W bytes is off by less
  than m + L for frames of L bytes. The window must hold at least 100 frames
  and W > 200 (m + L), which keeps this below 0.5%.

The burst must be at least m + 1,525 bytes. Otherwise a refill can be clipped
at the burst while a maximum frame waits for tokens, and the admitted rate
falls below the profile rate. The two ends of the range are worked out below.

=========== ==== ====== ============== ======= ========== ===================== =====================
Rate        k    m      Admitted       Error   Step       Window, 64 B          Window, 1,518 B
=========== ==== ====== ============== ======= ========== ===================== =====================
1 Gb/s      0    2,731  1.000122 Gb/s  +0.012% 21.8 us    559,000 B, 4.47 ms,   849,800 B, 6.80 ms,
                                                          8,734 frames          560 frames
64 kb/s     10   179    64.015 kb/s    +0.024% 22.4 ms    48,600 B, 6.08 s,     339,400 B, 42.4 s,
                                                          760 frames            224 frames
=========== ==== ====== ============== ======= ========== ===================== =====================

At 64 kb/s, k = 9 would give m = 89 and an error of -0.53%, which fails the
quantisation half, so the lowest rate needs k = 10. With m >= 100 and
k <= 10 the lowest rate that meets the budget is 35.8 kb/s, and m <= 65,535 at
k = 0 reaches 24 Gb/s, so the whole range is covered. The trade between the
refill interval and the rate granularity is the one discussed for the token
bucket shaper of the reference thesis (section 5.2.3).

11 Counters
===========

Each session has one counter record per direction in the external SRAM, in
the format of section 5.9. Every forwarded frame adds one packet and its
length in bytes, the L2 frame length on the port with the FCS (the received
length upstream and max(64, payload length + 34) downstream). Packets wrap at
2\ :sup:`32` and bytes at 2\ :sup:`40`. Dropped and punted frames are not
counted in the records. A frame is counted when the core decides to forward
it, so an upstream frame that a link TX reset later drops in the aggregator
stays in its record.

An update reads both words and writes both back, four SRAM accesses. The SRAM
returns read data two cycles after the address (an assumed figure, given with
the SRAM timing budget). The controller works in frames of eleven SRAM cycles:
four reads of the two records that enter, three idle cycles in which the SRAM
releases the data bus, and four writes of the two records read in the frame
before. It takes read data in its input registers three cycles after the
address leaves the pins, through an input delay of 45 taps on each data pin
(External Interface Timing Budgets, sections 5.3 and 5.4). The controller
compares every new request with the updates in flight. An update for a record
that is already in flight is merged into it, so the record is read once and
written with both additions, and no read ever returns a stale value. Host
reads, clears and read-and-clears enter the same queue and are served in order
with the frame updates. A read-and-clear returns the record and writes zero as
one step.

12 Punt and Inject
==================

12.1 Punt Rules
---------------

Discovery and PPP control frames are punted whole, up to the maximum frame,
because the host must echo their tags (a PADR with an access node's vendor
tag is about 170 bytes). Misses, OTHER and IPOE frames are cut to the snap
length, SNAP_LENGTH (reset value 128 bytes). The captured length is the whole
length or min(length, SNAP_LENGTH).

Every punt passes the punt policer, which has one bucket in frames and one in
bytes. Each bucket keeps its tokens and a 12-bit timestamp and is refilled
with the arithmetic of the session policers (section 10.1), using its own
burst, k and m. The engine refills both buckets at every tick and whenever a
punt setting is written, so a punt never finds a whole refill step pending. A
bucket therefore gains m every 2\ :sup:`k` ticks counted from its timestamp. A
write of k or m keeps the tokens and the timestamp, and the next refill counts
the time since the timestamp in steps of the new k at the new m, as a session
bucket does after a profile change. A reset fills both buckets and clears
their timestamps. A punt conforms if the frame bucket holds at least 1 and the
byte bucket at least the captured length, and it then takes 1 and the captured
length from them. A punt that does not conform is dropped with reason
PUNT_LIMIT, counted per port and raises PUNT_DROP. A refill and a punt in the
same cycle apply the refill first. The reset values admit 4 frames every 64
ticks (2,861 frames/s) and 92 bytes every 16 ticks (263 kB/s), with bursts of
16 frames and 4,096 bytes.

12.2 Punt Buffer
----------------

The punt buffer holds 4 KB (512 words of 64 bits). A frame takes one header
word and its captured bytes rounded up to whole words, so two maximum frames
take 2 x (8 + 1,528) = 3,072 bytes and fit. The aggregator copies a punted
frame only if it fits whole. Otherwise the punt is dropped, counted in the
port's PUNT_FULL counter, and raises PUNT_DROP.

The host reads at most 1.25 MB/s at 10 MHz. A maximum frame is 383 words,
about 1.23 ms of bus time. The default punt policer uses about a fifth of the
bus.

The snap length used by the aggregator is a copy of SNAP_LENGTH in the link
transmit clock. A new value is carried across by a handshake. The core side
holds the value and toggles a request, the link side loads the held value
when the request has passed its two-flop synchronizer and returns the
toggle, and the core side holds no further value until the return has been
seen. A value written while an earlier one is still crossing is carried
after that one, so of several writes in close succession only the last is
certain to be used. The copy keeps its value across a link TX reset. A core
reset returns SNAP_LENGTH to 128 and the copy follows it, and the board reset
sets both to 128.

The aggregator takes the snap length of a punt when it accepts the frame
from the RX buffer, and the punt keeps that length to its end, so its
captured length, its punt header and the bytes copied always agree with one
value. No frame is accepted from the second to the fourth link clock cycle
after the copy changes, while the captured lengths follow it. The rules
below follow, where T is the cycle in which the SNAP_LENGTH register takes
the written value.

- Every punt is cut with either the old or the new value.
- In the punt buffer, and so in the host's reads, every punt cut with the
  old value comes before every punt cut with the new one.
- A punt whose first word was written into the punt buffer before T is cut
  with the old value.
- A punt whose frame's last byte entered its port at least 0.2 us after T is
  cut with the new value, unless SNAP_LENGTH was written again after T.

The 0.2 us covers one crossing (at most one core and nine link clock cycles,
71 ns) after waiting for the return of an earlier one (at most 85 ns).

12.3 Inject
-----------

The host writes a frame of 14 to 1,522 bytes (without FCS) into the 512-word
staging buffer and starts the copy with INJ_END. The frame is copied into the
port's inject FIFO, 512 words of 32 bits (2 KB), which holds a whole maximum
frame. The arbiter ahead of the re-wrap sends an injected frame after at most
one frame from the TX buffer when both are waiting. The frame is sent as
written, padded with zeros to 60 bytes, with its FCS appended. It is neither
policed nor counted in a session record, and it is counted in TX_INJECTED.

13 Link
=======

13.1 Framing
------------

Each direction has 16 LVDS lanes at 600 Mb/s and a forwarded clock. One
64-bit link word moves per 150 MHz cycle. Lane l carries word bits 4l+3:4l,
bit 4l first in time. A frame's bytes are packed little-endian, byte k in word
k/8 at bits 8(k mod 8)+7 : 8(k mod 8). An upstream link frame is the
up_header_t word followed by the received frame, DA through FCS. A downstream
link frame is the ds_header_t word followed by the IP packet.

Both ends send the clock edge aligned with the data. The receiver takes the
forwarded clock from its PCLK pad straight to ECLKSYNCB and CLKDIVF, with no
delay cell and no DLL on the clock, so the edge clock is not shifted. Each
lane's DELAYF places that lane's sampling point, and training sets it at the
eye centre (section 13.3), which includes the 90-degree shift that an edge
aligned clock needs. Drift over voltage and temperature after training is
covered by margin in the receive timing budget, and the link does not retrain
while it stays aligned.

Each release of a link domain's reset first restarts that side's gearing. The
edge clock is stopped, the divider is reset and released, the clock restarts
and the DDR cells leave reset, which delays the domain's release by about 21
core cycles (Clock and Reset Plan, section 6.5).

Data moves in bursts of 1 to 32 words, each preceded by a control word whose
burst_len gives the number of words that follow. A burst carries data of one
frame only. The control word before a frame's first burst has sof set, and
the control word after its last burst has eof set with eof_bytes and the
frame's CRC-32, so one control word can close one frame and open the next.
An IDLE control word (burst_len 0) is sent when there is no data, so at most
33 words pass between two control words. IDLE words may come between the
bursts of a frame, which stays open. XOFF and aligned ride in every control
word.

A control word is malformed if it is a BURST with burst_len 0 or above 32,
an IDLE with burst_len above 0, or of type TRAIN or 3 without being a
training word. A malformed control word is handled as one that fails CRC-8.
A sof while a frame is open drops the open frame, and a burst without sof
while no frame is open is discarded.

13.2 Checks
-----------

The frame CRC-32 is the Ethernet CRC (polynomial 0x04C11DB7 reflected,
initial value all ones, final inversion) over the header and data bytes in
link order. The crc32 field holds the 32-bit result of the usual reflected
routine, whose check value for the ASCII string 123456789 is 0xCBF43926. A
frame with a bad CRC-32 is dropped and counted. The control word CRC-8 uses
polynomial 0x07, initial value 0, no reflection and no final inversion, over
bits 63:8 from bit 63 down (check value 0xF4 for 123456789).

13.3 Training and Alignment
---------------------------

A transmitter sends training blocks of 16 words. Words 0 to 13 alternate
TRAIN_A (even) and TRAIN_B (odd), word 14 is TRAIN_B again and word 15 is an
IDLE control word with all XOFF bits set and the sender's aligned bit. On
every lane the nibbles of TRAIN_A and TRAIN_B differ, so each lane sees the
sequence a b a b ... a b b, and the three nibbles a b b of words 12 to 14
appear once per block on every lane.

A transmitter sends training blocks, whole, while its own receiver is not
aligned or the last good control word it received reported aligned 0, and
sends IDLE and BURST words otherwise. A receiver that leaves the aligned state
forgets the peer's aligned bit. After a loss on either side, both sides
train, each receiver aligns to the other's blocks, each then reports aligned
in its blocks, and both leave training once each has seen the other's
aligned bit.

A receiver aligns in the steps below after its reset ends and after every
loss of alignment. Lanes are handled in parallel.

1. Centre the eye. Step the lane's DELAYF through one unit interval, from
   setting 11 (the ECLK_CENTERED value) up to setting 78, 68 settings in
   all. A setting passes when every bit of the lane equals the bit 16 words
   earlier for 256 words. One failing setting between passing ones counts as
   passing, because the peer's aligned bit can change once during the scan.
   The centre of the widest passing run is kept. The range and its margins
   are derived in the receive timing budget.
2. Find the bit phase. Of the four nibble phases the one at which the lane
   shows its TRAIN_A and TRAIN_B nibbles alternating for eight words is taken.
   The phase is unique on every lane for these two words.
3. Deskew. Each lane finds its a b b marker, and the earlier lanes are
   delayed so that all markers fall in one word. Up to 3 words of skew are
   removed. More skew restarts the alignment.
4. Confirm. The receiver is aligned when two consecutive blocks are received
   whole, with the IDLE word passing CRC-8.

13.4 Control Word Errors and Hunting
------------------------------------

In the aligned state a receiver expects a control word right after each
burst and right after each IDLE word. If that word fails CRC-8, the frame in
progress is dropped, LINK_CW_ERRORS is counted, and the receiver hunts. It
examines the words one by one. A word that passes CRC-8 becomes a candidate,
its burst_len words are skipped without being examined, and the word after
them is checked. If that word passes too, it is taken as the control word,
with no frame in progress, and the burst after the candidate is dropped. If
it fails, hunting resumes with the word after it. The XOFF bits keep their
last good value while hunting. One bit error therefore costs at most the
frames whose bursts it spans.

A data word passes CRC-8 by chance with probability 2\ :sup:`-8`, so a false
lock on two such words has probability 2\ :sup:`-16` per hunted word. It is
found at the next expected control word, and any data passed under it fails
the frame CRC-32. A training word where a control word is expected means that
the peer is retraining. The frame in progress is dropped, and the receiver
follows the blocks and reads the peer's aligned bit from their IDLE words. A
training word examined while hunting, as a candidate or as the word after a
candidate's burst, ends the hunt in the same way. If hunting finds no control
word within 4,096 words (27.3 us), the receiver leaves the aligned state and
aligns again (LINK_DOWN, LINK_REALIGNS).

13.5 Realignment Time
---------------------

The link must realign within 1 ms of the return of a lost clock. The steps
and their worst-case times are listed below. Figures marked assumed are the
device's or the peer's and are kept in the timing budgets.

================================================ ================ ==========
Step                                             Time             Note
================================================ ================ ==========
clock declared present (4,096 core cycles)       43.7 us
link RX reset released, edge clock restarted     0.1 us           allowance
eye scan, 68 settings x (256 + 16) words + 68    123.8 us
bit phase, 4 phases x 16 words                   0.4 us
deskew and confirmation, 4 blocks of 16 words    0.4 us
peer sees aligned, one block and its reply       0.5 us           assumed
total                                            169 us
================================================ ================ ==========

Each setting costs 16 words beyond its 256 counted words for the delay
update and settling, and the sequencer adds one cycle per setting. The
total leaves 831 us of the 1 ms, which also covers a peer that aligns at
the same time, because both sides scan in parallel.

13.6 Flow Control
-----------------

Each control word carries eight XOFF bits for the opposite direction. A
port's downstream XOFF bit is the OR of the three conditions below.

- Byte level. Set when the port's TX buffer holds at least 1,280 bytes,
  cleared when the fill falls below 512 bytes.
- Frame level. Set when at least 8 frames wait in the TX buffer, cleared when
  fewer than 4 wait.
- Port TX reset. Set from the request of a port TX reset until the reset
  ends. During this time the TX buffer refuses every frame for the port
  (section 14.5), and a frame accepted before is finished.

A frame waits from the cycle its last word is committed in the TX buffer
until the re-wrap takes its header word, whether the frame is then sent,
dropped by its decision or dropped as unpaired. The waiting frames are
counted in the link RX clock as the frames committed less the frames taken,
and the count of frames taken crosses from the rgmii_tx clock as a Gray
count. The crossing delay can only over-report the count. Both levels have
their own hysteresis, and each is evaluated every link RX cycle.

The aggregator starts no upstream frame for a port whose upstream XOFF bit from
the forwarding device is set, and finishes a frame that it has started. A
frame is started when the aggregator accepts it from the RX buffer, which can
be while the frame before it is still being sent, so a frame accepted before
the bit was seen is still sent whole. The levels are derived in section 14.5.

The bit holds every frame of the port, whatever its decision. A frame to be
punted, dropped or discarded as unpaired waits at the head of the RX buffer
like a forwarded one, and is copied, skipped or discarded only after the bit
clears, in its turn. A held punt is judged against the room
in the punt buffer after the bit clears and counts in PUNT_FULL only if it
does not fit then. A held unpaired frame counts in UP_UNPAIRED when it is
discarded. The core's decisions are not held, so the punt policer, the session
policer and the drop counters of the core count a held frame when its
descriptor is decided. A head decision that has no frame is discarded whatever
the bit. Frames that arrive behind a held frame fill the RX buffer and are
dropped there (RX_OVERFLOW) once it is full. The IDLE word of a training block
carries every XOFF bit set (section 13.3), so while the receiver follows the
device's training blocks every port is held, punts included.

14 Sizes and Margins
====================

14.1 Frame Rates
----------------

A 64-byte frame takes 84 byte times on a port with its preamble and
inter-frame gap, so a gigabit port carries 1.488 Mpps and eight ports carry
11.905 Mpps each way. The core has 93.75 / 11.905 = 7.875 cycles per upstream
lookup. Lookups and fetches together need 23.8 M slots/s of the pipeline's
93.75 M, a margin of 75%. A 1,518-byte frame takes 1,538 byte times, so eight
ports carry 650.2 kpps, and 646.8 kpps at the 1,526-byte maximum.

14.2 Link Words
---------------

A frame of n link words (header included) needs ceil(n / 32) control words,
because a control word closes one frame and opens the next. The words per
frame and the link load are listed below for a link of 150 M words/s.

=============================== ============ ======= ======= =========== ========== ======
Frame                           Data words   Control Total   Frame rate  Words/s    Load
=============================== ============ ======= ======= =========== ========== ======
upstream, 64 bytes              1 + 8        1       10      11.905 Mpps 119.0 M    79.4%
upstream, 1,518 bytes           1 + 190      6       197     650.2 kpps  128.1 M    85.4%
upstream, 1,526 bytes           1 + 191      6       198     646.8 kpps  128.1 M    85.4%
downstream, 64 bytes (30 B IP)  1 + 4        1       6       11.905 Mpps 71.4 M     47.6%
downstream, 1,526 B (1,492 B)   1 + 187      6       194     646.8 kpps  125.5 M    83.7%
=============================== ============ ======= ======= =========== ========== ======

The worst case leaves 15% of the link. One port alone can receive up to
150 M x 8 x 32/33 = 1,163.6 bytes/us of link payload, the figure used for the
flow-control loop.

14.3 SRAM Accesses
------------------

Every forwarded frame costs four SRAM accesses, so 64-byte frames on all
ports in both directions need 11.905 M x 2 x 4 = 95.2 M accesses/s. The SRAM
gives 150 M x 0.7 = 105 M/s at the 70% efficiency of the requirements, a
margin of 9.3%. Host counter accesses add well under 0.1 M/s.

The controller serves two records in every eleven-cycle frame (section 11),
8 accesses in 11 cycles or 72.7%, which is 109.1 M accesses/s and more than
the 105 M/s of the requirements. The worst case of 23.81 M record updates/s
then fills 23.81 / 27.27 = 87.3% of the frames, a margin of 12.7%, before any
merge of updates to one record. A frame takes at most two new requests, so a
burst of updates waits in the 16-entry counter queue and then in the core's
two 4-entry count queues, and the core stalls a direction only when its count
queue is full.

14.4 Upstream Latency
---------------------

The bound is 12 us from the last byte in to the last byte out, with all eight
ports ending a 1,518-byte frame together and no flow-control pause. The parts
of the path are listed below.

=============================================== =========== ============
Part                                            Cycles      Time
=============================================== =========== ============
MAC FCS check and commit                        12 rx_clk   0.096 us
descriptor crossing into the core               4 core      0.043 us
core arbitration of eight descriptors           8 core      0.085 us
lookup pipeline                                 12 core     0.128 us
policer pipeline                                8 core      0.085 us
decision crossing into link TX                  4 link      0.027 us
last byte in to first decision, bound                       0.5 us
eight frames on the link, 8 x 197 words         1,576 link  10.51 us
gearing and serialisation                                   0.1 us
total                                                       11.1 us
=============================================== =========== ============

The margin is 0.9 us. With 1,526-byte frames (198 words each) the total is
11.16 us.

The bound holds for any mix of lengths because of the order in which the
aggregator serves the ports. Each decision takes an 11-bit ticket as it
reaches the link TX clock, and the eligible port whose head decision has the
oldest ticket is served. The core decides frames in the order in which they
end, to within a few core cycles, so frames leave in that order across the
ports. A frame then waits only for frames that ended before it. Every port
delivers at most its line rate, which takes less than 87% of the link at any
frame length (86.7% at 249 bytes, where the padding of the last word costs
most), so the frames still queued ahead of it never amount to more than one
maximum frame per port, the collision case of the table above. Round robin
with one frame a turn does not have this property. A port with several short
frames queued behind a round of long frames waits a whole round for each,
which took a frame of a 700 us slice of the 10 ms run to 12.912 us on commit
a3de2f9. Where no eligible port holds the oldest ticket, the aggregator falls
back to round robin. That is the case for one cycle after the oldest port is
taken, and after an XOFF hold long enough to leave tickets more than half the
range apart.

14.5 Buffers and Flow Control
-----------------------------

Each RX buffer holds 4 KB. In the collision case the port served last holds
its own frame (8 + 1,526 bytes) and receives for 7 x 198 / 150 M + 0.5 us =
9.74 us while waiting, 1,218 bytes at 125 bytes/us. Its fill stays below
2,760 bytes, leaving 1,336 bytes. Sustained traffic takes at most 85.4% of the
link, so the backlog does not grow.

Each TX buffer holds 4 KB. The XOFF level must cover the whole loop with no
credit for draining, because a port whose TX side is held in reset drains
nothing. The parts of the loop are listed below at 1,163.6 bytes/us.

=================================================== =========== ===========
Part                                                Time        Bytes
=================================================== =========== ===========
fill synchronizer into the link TX clock            0.044 us    51
wait for the next control word (33 words)           0.22 us     256
gearing at both ends, serialisation, buffer write   0.2 us      232
reaction of the forwarding device (assumed)         0.5 us      582
one maximum frame already started (8 + 1,496)                   1,504
loop total                                                      2,625
=================================================== =========== ===========

XOFF is sent at a fill of 1,280 bytes, which leaves 2,816 bytes free and a
margin of 191 bytes. XON is sent when the fill falls below 512 bytes. The
first new byte then arrives 1,121 byte times (0.96 us) later, while the port
needs 4.1 us to send 512 bytes, so the port does not run dry.

The link receiver judges every downstream frame at its first word from the
accept flag of its port's TX buffer writer. The flag is low while the hold
of a port TX reset is seen in the link RX clock and while the fill is at
least 2,560 bytes (320 words). The judgement goes to the writer with the
first word. A refused frame is dropped by the writer and counted there, and
the receiver neither numbers it nor writes its descriptor. The flag is
registered from a fill register, and the receiver registers it once more, so
a frame is judged from the fill four link RX cycles before its first word is
written. Up to 3 words of the frame before it are written in those cycles.
The writer's own room check admits a word while the fill of two cycles
earlier is below 510 words, and the last word of an accepted maximum frame
(188 words) finds a fill of at most 319 + 3 + 187 = 509 words. The room check
therefore never refuses a word of an accepted frame. It stays as a safety
net, and a simulation check in the writer fails any run in which it acts.

A device that honours XOFF is never refused for room. The writer's fill and
XOFF registers add 16 bytes to the loop, and the loop up to the start of the
last frame, which is the loop total without the frame already started,
brings 1,121 bytes. No frame therefore starts above a fill of
1,280 + 16 + 1,121 = 2,417 bytes. The fill used for the judgement is up to
four link RX cycles older, and the reads in that time can lower the real
fill by at most 5 words (40 bytes, for a read side that skips after its reset
at one word per rgmii_tx cycle), so the judged fill stays at or below
2,457 bytes, 103 bytes under the refusal level.

With a device that honours XOFF, a port TX reset refuses only the frames
that arrive within one loop of its XOFF, at most 51. The writer's drop events cross into the core clock one per 8
link RX cycles through a 63-event count, so a run of refused 1-byte frames,
one per 3 link RX cycles, leaves at most 51 x 5/8 = 32 events waiting and
every refusal is counted.

The byte level does not bound the number of frames. Every link frame of up to
32 words costs one control word, so the shortest downstream frame, with a
payload of 1 byte, takes the header word, one data word and one control word.
The short frames are listed below with the link words they take, their rate
when the link carries nothing else and the TX buffer words they fill.

=============================== ============= ======== ========= ==========
Frame                           Link words    Time     Rate      TX words
=============================== ============= ======== ========= ==========
payload of 1 byte               1 + 1 + 1     20.0 ns  50.0 M/s  2
IPv4 packet of 20 bytes         1 + 3 + 1     33.3 ns  30.0 M/s  4
64-byte frame (30 B IP)         1 + 4 + 1     40.0 ns  25.0 M/s  5
=============================== ============= ======== ========= ==========

The 4 KB TX buffer would hold 256 frames of the first kind, which is more
than the sequence window. The frame level covers the same loop as the byte
level, counted in frames and with the writer's own registers added. Its parts
are listed below.

=================================================== ===========
Part                                                Time
=================================================== ===========
frame count and XOFF registers (3 link RX cycles)   0.020 us
fill synchronizer into the link TX clock            0.044 us
wait for the next control word (33 words)           0.22 us
gearing at both ends, serialisation, buffer write   0.2 us
reaction of the forwarding device (assumed)         0.5 us
loop total                                          0.984 us
=================================================== ===========

At 20 ns per frame the loop delivers 49.2 frames, so at most 50 frames start
within it, and one frame already started completes after it, 51 in all (31
with 20-byte IPv4 packets). XOFF at 8 waiting frames therefore bounds the
waiting frames of a port at 8 + 51 = 59. They fill 944 bytes, so the frame
level acts before the byte level for these frames. XON is sent when fewer
than 4 frames wait, so 3 frames still wait, and the port needs
3 x 0.672 us = 2.02 us to send them as 64-byte frames. The first new frame
needs the loop (0.984 us), its own 20 ns on the link and the descriptor and
decision path (0.5 us, as upstream in section 14.4), 1.50 us in all, so the
port does not run dry.

Every downstream descriptor of a port between the link receiver and the
re-wrap belongs to a waiting frame of that port, except markers, because a
refused frame sends no descriptor. Markers are sent after a core reset ends
and the queue is cleared by the next one, so at most two markers of a port
are in the queue, one still in the crossing FIFO from before a reset and one
sent after it. A port therefore has at most 59 + 2 = 61 descriptors in the
core domain, and the depth of each port's queue is 64.

The eight queues share one block RAM of 512 words of 36 bits (DP16KD in
512 x 36 mode), addressed by the port and a 6-bit pointer of that port. A
word holds the sequence number, the session, the ipv6 bit, the priority and
the payload length. The port is given by the address, and a marker is stored
with payload length 0, which no frame has (section 2.2).

A device that ignores XOFF can overflow a queue. A descriptor that finds its
queue full is dropped and counted in TX_BUFFER_DROPS of its port. Its frame
stays in the TX buffer and counts as waiting until the re-wrap discards it
as unpaired, which happens when a newer decision or a marker of the port
reaches the re-wrap (section 15.4). If no later frame of the port followed,
the frame would keep the fill and the waiting count up, XOFF would stay set,
and a device that honours XOFF would never send the frame that removes it.
The queue therefore keeps the number of each port's newest dropped
descriptor. A later descriptor of the port cancels it. Otherwise the queue
writes a marker with that number once fewer than 32 of the port's entries
are used, in a cycle without an arrival. The marker passes the core like
any other and removes the frames. Because it waits for half of the queue,
the entries freed while the device goes on sending are left to the device's
frames, and at most one such marker is in a queue at a time.

The frame is counted in TX_BUFFER_DROPS only. The port unit counts the
port's dropped descriptors in the core clock in an 8-bit count, which only
the board reset clears, and the count crosses into the rgmii_tx clock in
Gray code. A dropped marker has no frame and is not counted. The re-wrap
keeps its own count of the unpaired frames that it has discarded against
it. While the two counts differ, an unpaired frame is discarded without a
TX_UNPAIRED event and the re-wrap's count steps, otherwise it counts in
TX_UNPAIRED. The Gray count changes three core cycles after the drop, and
the decision or marker that removes the frame is written into the queue in
a later cycle and leaves the queue at least six cycles after its write,
before it passes the core and the decision FIFO. The re-wrap therefore sees
the count before it can discard the frame. TX_UNPAIRED counts exactly the
unpaired frames less the dropped descriptors, which are the frames whose
descriptors a core reset lost, although which unpaired frame is charged to
which counter is free. The difference of the two counts is at most the
number of frames in the TX buffer, so 8 bits are enough.

The queue takes one descriptor per core cycle, 93.75 M/s, while the link
delivers at most 50 M/s, one per 1.875 core cycles. The 16-entry crossing
FIFO therefore drains whenever the core domain runs, and it fills only while
the core drains for a reset or is in reset. The core engine takes a
downstream descriptor at most every third core cycle (31.25 M/s), more than
the 11.905 Mpps that the ports can send. A descriptor that waits for the core keeps its frame waiting, so
any backlog between the link and the core counts against the frame level of
its port, and no descriptor is lost to it.

A port has credit while its decisions in flight, which are the descriptors
passed to the core less the decisions handed to its decision FIFO, plus the
write-side count of that FIFO are below 30. The decision FIFO holds 32
entries in three block RAMs of 36 bits with their read register. The
transmit side fetches the next decision only while its head register is
empty and takes it into the head one cycle later, so the next decision is
in the head within three transmit cycles after the head frees, against at
least 84 cycles per frame. The port raises its ready from a count one cycle old while that
count is below 31. A decision that the core offers to a port was in flight in
the cycle before, so that cycle's count was at most 30 - 1 = 29 and the ready
is high. The queue registers each port's write-side count as it arrives
and lowers the decisions in flight one cycle after the handshake. Both
terms thus lag by one cycle, a decision is counted in exactly one of them
in every cycle, and their sum can only over-report, by the reads of the
last cycle. The queue judges credit from that sum registered once more and
never serves a port in two consecutive cycles, so every descriptor it
passes has been counted before the next judgement of its port. The bound
holds for a limit of up to 31. Thirty decisions cover 20 us of 64-byte
frames on the port, far more than the decision path, so credit does not
limit a port that can send.

The sequence compare of section 15.4 works in a window of 128. With a device
that honours XOFF, at most 59 frames of a port wait, so the head frame and
the head decision of a re-wrap never differ by 128 or more. With a device
that ignores XOFF, the frames from the head frame up to the head decision
are frames of dropped descriptors, unless a core reset has also lost
descriptors. When the last of them was dropped, its queue held 64 older
entries. At most three of them were markers (two after a core reset and one
of the kind above), so the frames of at least 61 older descriptors were
waiting as well. The TX buffer
accepts a frame at a fill of at most 322 words and holds at most 162 frames
of two words, so at most 101 frames lie between the head frame and the head
decision, within the window. A core reset
loses the downstream descriptors in the queue and in flight, at most
64 + 30 = 94 of one port even with its queue full, and upstream the core
holds at most 64 descriptors. A core reset therefore loses fewer than 128 of
one port in either direction.

The punt buffer holds 4 KB and two maximum punts take 3,072 bytes (section
12.2).

14.6 Pins
---------

The four interfaces take 96 (eight RGMII ports of 12 pins), 68 (34 LVDS
pairs), 70 (SRAM) and 5 (SPI and interrupt) pins, 239 of the package's 259
user I/O. The reference clock, the board reset, MDIO, MDC, the PHY reset and
three flash pins bring the total to 247, leaving 12.

14.7 Requirement Figures
------------------------

Every rate figure of the requirements was recomputed. The results are listed
below. None of them contradicts another, so no figure had to give way.

=========================== =================== =============================================== ===========
Figure                      Requirement         Arithmetic                                      Result
=========================== =================== =============================================== ===========
lookups at 64 bytes         11.9 Mpps           8 x 10\ :sup:`9` / (84 x 8) = 11.905 Mpps       agrees
link at 1,518 bytes         7.94 of 9.6 Gb/s    650.2 kpps x 1,526 x 8 = 7.94 Gb/s;             agrees
                                                16 x 600 Mb/s = 9.6 Gb/s
SRAM accesses               95.2 M of 105 M/s   11.905 M x 2 x 4 = 95.2 M; 150 M x 0.7 = 105 M  agrees
upstream latency            12 us               11.1 us (section 14.4)                          agrees
pins                        239 of 259          96 + 68 + 70 + 5 = 239; 259 in the package      agrees
=========================== =================== =============================================== ===========

Note that the 7.94 Gb/s figure counts the header and the frame bytes only.
With the control words and the padding of each frame's last word the link
carries 128.1 M words/s, which is 8.20 Gb/s of the 9.6 Gb/s, and the link
budget of section 14.2 uses that figure.

15 Resets
=========

15.1 Domains
------------

Every clock domain has its own reset, asserted asynchronously and released
synchronously in its own clock. The domains and the sources that reset them
are listed below. The host unit and the reset controller are on the board
reset only, so the host can hold and release every other domain.

=============== ====================== ===============================================
Domain          Clock                  Reset sources
=============== ====================== ===============================================
board           all                    board_rst_n, loss of PLL A lock
core            core                   RESET_REQ bit 0, board
port RX p       rx_clk[p]              RESET_REQ bit 8+p, missing rx_clk[p], board
port TX p       rgmii_tx               RESET_REQ bit 16+p, board
link RX         link RX 150/300 MHz    RESET_REQ bit 1, missing link RX clock, board
link TX         link TX 150/300 MHz    RESET_REQ bit 2, loss of PLL B lock, board
sram            sram                   RESET_REQ bit 3, board
=============== ====================== ===============================================

15.2 Reset Sequence
-------------------

A reset other than the board reset is applied in the following order, so
that no RAM sees a write while its address bits clear at different times.

1. The controller raises the domain's quiesce request. The domain stops
   taking new work, finishes what is inside its pipelines, disables every RAM
   port synchronously and then reports drained.
2. The controller asserts the reset when drained is seen. If drained is not
   seen within DRAIN_TIMEOUT core cycles, the controller raises IRQ
   DRAIN_TIMEOUT. A core, link RX or link TX reset then asserts at once. A
   port TX domain is halted, starts no further frame and reports drained
   after the frame on the wire, and every port and sram reset still waits
   for drained, so a time-out cuts no frame of a port and no counter update.
   The wait after the time-out is at most one maximum frame with its gap and
   the crossings (12.5 us at 1 Gb/s). A core reset waits in addition for the
   maintenance engine's command boundary before the time-out starts.
3. The reset stays asserted while the request stands or the clock is
   missing, and is then released synchronously. The quiesce and halt
   requests fall one core cycle before the release, so the domain can accept
   a transfer in the first cycle after the release.

RAM address, data and enable registers are never on an asynchronous reset.
A missing clock cannot drain, so its reset is asserted at once. Its RAMs see
no clock edge and no write. Because the enable registers keep their last
value, the first edge after the clock returns may repeat the last RAM write,
which stores the same data at the same address again. The table, the age
RAM, the reverse map, the policer state and profiles and the counter records
survive every reset but the board reset.

15.3 Effect of Each Reset Alone
-------------------------------

The effect of each reset when it is the only one is listed below. While one
side of a crossing is in reset, that side accepts no transfer, and the other
side sees no new data. A one-sided reset hides only uncommitted data. The
reader of a buffer goes on draining committed frames and always finishes a
frame it has started. Crossing FIFO pointers and every frame sequence counter
are cleared only by the board reset.

============ ==============================================================================
Domain       Effect of its reset alone
============ ==============================================================================
core         Stops taking descriptors and host commands, finishes the current command,
             the pipelines and their policer and counter writes, and hands over the
             decisions that find room within DRAIN_TIMEOUT. Descriptors and decisions
             still inside when the reset asserts are lost, and their frames are removed
             by the marker rule. The reset asserts
             only when the table command register is empty, so a command written to
             TBL_OP before the request runs to its end first and raises TABLE_DONE. A
             TBL_OP written after the request is discarded and sets ACCESS_ERROR. The
             table command registers (TBL_OP, TBL_STATUS and the argument and result
             registers) are kept, so that status can be read after the release. The
             error log, the idle report FIFO, the scrub queue, the scanner position, the
             other core registers and the core drop counters are cleared. TICK is held.
             The downstream descriptor queue is cleared with the core, and its
             descriptors are lost like those inside. Descriptors keep queueing in the
             upstream descriptor FIFOs and the downstream crossing FIFO until they are
             full, after which the ports drop new frames (RX_OVERFLOW) and the link
             receiver drops downstream frames (TX_BUFFER_DROPS). Every other domain
             runs on. The host unit reads the punt buffer through the reset, so a
             punt frame read partly before it reads whole after it.
port RX p    Stops taking frames, finishes the frame being received, then resets. A
             frame cut by a missing clock is discarded and counted in no counter. The
             write pointer restarts from the last committed frame. Committed frames and
             their descriptors are kept and are read out normally. Other ports are not
             affected.
port TX p    Sends XOFF for the port and makes its TX buffer refuse new frames
             (TX_BUFFER_DROPS) from the request until the release. The drain sends every
             frame of the TX buffer whose decision arrives, then the reset asserts. Frames
             left by a time-out stay in the buffer with their decisions and are sent after
             the release. Injected frames are not sent during the drain and wait in the
             inject FIFO. rgmii_txc keeps running and rgmii_tx_ctl is low during the reset.
             Other ports are not affected.
link RX      Stops taking frames, finishes the frame being received, then resets. A frame
             cut by a missing clock is discarded. Committed frames in the TX buffers are
             sent normally. The link TX side sends training while the receiver is not
             aligned, so upstream frames wait in the RX buffers and are dropped there when
             a buffer is full.
link TX      Finishes the link frame being sent, then resets. The last word is sent whole,
             and the lanes and the forwarded clock are then held low, so the peer sees its
             clock stop and retrains. Decisions held inside the aggregator are lost, and
             their frames are dropped as unpaired when a later decision of the port
             arrives. The link restarts with training.
sram         Finishes the read-modify-writes in flight, then resets. The counter queue
             fills and then stalls the core, which stops taking descriptors until the
             release. No record is half written and no update is lost.
board        Resets every domain and the host unit, reloads every register's reset value
             and clears the table, the reverse map, the age RAM, the policer state and
             profiles and all counter records (section 15.6).
============ ==============================================================================

15.4 Markers and Sequence Numbers
---------------------------------

Every descriptor source (each port's RX side, and the link receiver for each
port downstream) numbers its frames with an 8-bit sequence number, and the
same number is in the frame's buffer header. A frame that its TX buffer
refuses takes no number. The first frame after the board
reset has number 0, so a marker sent before any frame carries 255, which
matches nothing. After a core reset ends, every
source sends a marker descriptor that carries its newest sequence number,
behind any descriptors still queued. The core returns it in order as a
decision with the marker bit set (frame_class MARKER upstream, marker 1
downstream).

The consumer of a port's frames (the aggregator upstream, the re-wrap
downstream) compares sequence numbers modulo 256 in a window of 128: a is
older than b if (b - a) mod 256 lies in 1 to 127. It applies the rules below.

- A head frame and a head decision with equal numbers are a pair.
- A head frame older than the head decision has lost its descriptor and is
  dropped (UP_UNPAIRED or TX_UNPAIRED).
- A head decision older than the head frame has no frame and is discarded.
- A marker drops every unpaired frame whose number is not newer than the
  marker's, and is then discarded.

Downstream, the descriptor queue also sends a marker for a port after it has
dropped the port's descriptors, and as many unpaired frames as it has
dropped descriptors are discarded without a TX_UNPAIRED event, because their
frames are counted in TX_BUFFER_DROPS (section 14.5).

Without the marker a frame whose descriptor was lost in a core reset would
wait for a later decision of its port. If its TX buffer is above the XOFF
level, no later frame comes, and the port would block until a board reset.

15.5 First Cycle After a Reset
------------------------------

No port accepts a transfer while the logic behind it is in reset. The first
transfer that each port accepts after its reset ends is listed below.

=================== =========================================================================
Port                First accepted transfer
=================== =========================================================================
RGMII receive       the first frame whose preamble starts after rgmii_rx_ctl has been seen
                    low for at least one rx_clk cycle after the release; its descriptor
                    carries the next sequence number
RGMII transmit      the head of the TX buffer with its decision, or the head of the inject
                    FIFO, started no earlier than 12 byte times after the release
link receive        training words, from the first cycle; frame data only after alignment,
                    from the first burst with sof
link transmit       sends the first word of a training block in the first cycle
core descriptors    the head of each descriptor FIFO in the first cycle, followed by the
                    markers; after a board reset only when the table clearing is done.
                    Downstream the queue takes the head of the crossing FIFO in the first
                    cycle and offers it to the core engine in the eighth, when its port
                    has credit
core host window    any access in the first cycle after the release
SRAM controller     the head of the counter queue in the first cycle; after a board reset
                    only when the record clearing is done
host SPI            the first transaction whose spi_cs_n falls after the release; if
                    spi_cs_n is low at the release, the slave waits for it to rise
=================== =========================================================================

15.6 Missing Clocks and the Board Reset
---------------------------------------

The core watches every receive clock and the link receive clock. Each
watched clock toggles a flop every 8 of its cycles, and the core samples the
toggle through a synchronizer. A clock is declared missing after 256 core
cycles (2.73 us) without an edge and present again after 4,096 core cycles
with edges and no gap of 256. A missing clock holds its domain in reset,
raises CLOCK_LOST and, on its return, CLOCK_BACK. The PLL lock outputs are
watched the same way. Loss of PLL B lock resets the link TX domain, and loss
of PLL A lock is a board reset because the core itself stops.

After the board reset the core clears the four banks, the reverse map, the
age RAM and both policers' state and profiles. The table writes zero through
port B of every RAM in parallel, one bucket of each bank and one map word
per cycle, and the policers clear one session per cycle, so the clear takes
8,192 core cycles (87 us), within the budget of 16,384 cycles (175 us). An
all-zero entry is a valid SECDED codeword with valid clear, and an all-zero
map word has good parity, so the first lookups and the scanner see no error.
Nothing is written while the board reset is asserted. The SRAM controller
writes zero to every counter word, 32,768 writes in 218 us. RESET_STATUS
shows the core and sram domains in reset until their clearing is done, and
the table accepts no lookup or command until one cycle after its clear ends.
A core reset requested during the clear waits for it like any other drain,
and a core reset alone clears nothing.

16 Configuration Image
======================

16.1 Flash Map
--------------

The configuration flash is a 64 Mbit (8 MB) SPI NOR flash with 64 KB erase
blocks and 3-byte addresses. It holds two images in slots of 4 MB, listed
below. Each slot starts on a 64 KB block, so an image can be erased and
programmed without touching the other.

=========  ==========  ==========  ======  =================================
Slot       First byte  Last byte   Blocks  Contents
=========  ==========  ==========  ======  =================================
fallback   0x000000    0x3FFFFF    64      fallback image, boot address set
update     0x400000    0x7FFFFF    64      update image
=========  ==========  ==========  ======  =================================

The device loads the image at address 0 after power-up. The fallback image
carries the update slot's address in its BOOTADDR setting, which enables
multi-boot, and the next configuration (PROGRAMN asserted or a REFRESH
command) reads the update image from 0x400000. An update image that fails to
load sends the device back to the image at address 0. This sequence,
including the return after a failed load, has not been tried on a board.
What starts the second configuration after power-up is a board matter and is
not fixed here.

The host writes a new update image through the flash registers, whose clock
reaches the flash through USRMCLK, and must never erase or program a block
below 0x400000. A failed update therefore leaves a device that still boots.

16.2 Image Size
---------------

The slot size follows from the largest image of the LFE5U-85F, which
ecppack writes without compression as listed below. The frame count and
length come from the Trellis device database, and the other figures from
images packed with ecppack. Every block RAM that the design uses adds its
18,432 initialization bits, whether or not the design sets them, so the
largest image uses all 208.

=====================================================  ================
Item                                                   Bytes
=====================================================  ================
13,294 frames of 1,136 bits (142 bytes)                1,887,748
CRC (2 bytes) and one dummy byte per frame             39,882
header and commands                                    95
all frames, no block RAM                               1,927,725
block RAM initialization, 2,304 + 14 bytes per block   2,318
208 block RAMs                                         482,144
largest image                                          2,409,869
=====================================================  ================

The largest image is 0x24C58D bytes and takes 37 blocks of the 64 in a slot.
BOOTADDR holds address bits 23:16 only, so both slots must lie below 16 MB
and start on a 64 KB block, which the map meets. Compression, which the
SYSCONFIG settings enable, shortened the image of seed 1 of commit bb40f09
from 2,293,969 to 1,703,217 bytes.

17 IPoE Sessions
================

IPoE sessions, keyed by outer VID, inner VID and source MAC with the key type
set and a zero session ID, are a later change and are not built. The parser
already classifies IPv4 and IPv6 ethertypes as IPOE and treats them as OTHER.
The entry format, the 89-bit compare and the hashes already include the key
type, so the change touches the parser, the key assembly, the decision rules
and the re-wrap. It must grow the parser and lookup by less than a tenth and
close timing again, and it gets its own architecture review.

18 Reference
============

The reference thesis is *Accelerating Network Functions using
Reconfigurable Hardware: Design and Validation of High Throughput and Low
Latency Network Functions at the Access Edge*. The sections used are listed
below.

=========== ====================================================================
Section     Used for
=========== ====================================================================
2.2.1       gateway duties: per-subscriber PPPoE tunnels, accounting, upstream
            policing
3.2.1       per-subscriber accounting and upstream rate enforcement
3.2.2       PPPoE inside two VLAN tags, line identity from the access node's
            tag, punt of discovery and unknown PPP protocols, injection from
            the control plane
3.2.4       token buckets refilled from a timestamp only when touched
5.2.3       refill interval against rate granularity of a token bucket
=========== ====================================================================
