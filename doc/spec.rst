.. ===========================================================================
.. spec.rst - link aggregation engine specification
.. ===========================================================================

============================================
Radio-link aggregation engine: specification
============================================

1. Design
=========

The link aggregation engine (level ``lag``, top module ``lag_top``) is the
packet side of a four-carrier split-mount microwave radio. Frames from the
switch MAC arrive on an AXI4-Stream port, have their 802.1Q header replaced
by a two-byte context ID where the flow is known, and are held in one frame
store. Each time a carrier is ready, the next piece of the oldest frame is cut
as a segment sized to that carrier's capacity, numbered and sent. In the
receive direction the segments of the four carriers are put back in sequence
order, their headers restored, and the frames returned to the MAC.

The block is implemented flat in IHP SG13G2 at 120 MHz, with about 31,000
cells and eight SRAM macros. Port and register behaviour is given in the
companion document *Radio-link aggregation engine: interface*; this document
gives the formats, rules, clocks, resets, floorplan and budgets.

1.1 Data flow
-------------

The units below make up the block. Each is one RTL module. The cell counts
are those of synthesis (``make synth``, its unit report), for the built
32-byte header window.

===================  ================  ===========  ======  =============================================
Unit                 Module            Clock        Cells   Function
===================  ================  ===========  ======  =============================================
Compressor           ``hdr_compress``  core         5,280   header window, body FIFO, hash, lookup,
                                                            install, refresh sweep, context ID insert
Frame store          ``tx_store``      core         1,570   512 x 64 circular store, frame descriptors
Link scheduler       ``link_sched``    core         2,460   late binding of segments, sequence numbers,
                                                            segment sizing, store read arbitration
Gearbox (x4)         ``car_gearbox``   core, car    1,460   holding register, pacing, carrier TX port
Deframer (x4)        ``car_deframer``  car, core    390     RX capture, header check, truncation,
                                                            64-bit assembly
Reorder buffer       ``reorder_buf``   core         4,730   four word streams in linked pages
Resequencer          ``reseq``         core         1,730   expected number, heads, loss rules
Decompressor         ``hdr_restore``   core         4,800   context check, header restore, install,
                                                            m_axis output
Registers            ``lag_regs``      cfg, core    2,670   AXI4-Lite slave, settings, counters
Clock and reset      ``lag_clkgen``    core         20      divider, clock muxes, reset synchronizers
SRAM wrappers (x8)   ``lag_sram_*``    core         70-165  read data registers
===================  ================  ===========  ======  =============================================

The first estimate of the plan was 30,700 cells. Synthesis gives 32,822,
and 1,370 of them are glue between the units. The gearboxes are 1,460 cells
each against 400 planned, because each holds two 64-bit words (the word
being read from the store and the holding register), a 32-bit segment
header, the credit pacer and the shadow pacer of the overdue rule (3.4), 337
flops in all. The deframers (390 against 600) and the registers (2,670
against 4,500) are mostly registers with little logic around them: 230
flops in each deframer, and in the registers eleven 32-bit counters whose
snapshot registers share one clock gate.

The block's size is the count of standard cells as placed, after placement
and its buffering and before the clock tree and hold repair, as the
placement report gives it: 36,075 in release 1.2 (run M), against the
estimate of about 31,000. In release 2.0 (run W) the report gives 38,288,
of which the 1,644 spare cells and their 472 tie cells (section 7.1) are
counted apart, which leaves 36,172 cells of logic, 97 more than release
1.2 with the floor module of release 1.3 (154 cells synthesized alone)
added. For release 1.2 synthesis gives
32,306 cells, and 32,569 for release 2.0. Placement adds the
cells below, counted by class with ``make cell-classes``, each against the
floor that the library's limits of 8 loads and 0.3 pF allow.

=====================================  =======  =======  ==================================
Class                                  Cells    Floor    Held there by
=====================================  =======  =======  ==================================
tie cells at SRAM pins                 225      224      1,734 constant macro pins
tie cells at register resets           660      656      5,266 reset pins held inactive
scan enable tree                       1,209    1,202    8,520 scan enables
repair trees, fanout                   2,103    1,573    nets of more than 8 loads
repair trees, timing                   1,025    none     setup slack
other (ports, scan outputs, hold)      61       none     port budgets and early hold
removed buffers and inverters          -1,514
=====================================  =======  =======  ==================================

The rest of the difference to 31,000 lies in synthesis, whose netlist
already holds 32,306 cells, and in the 5,266 register reset pins that the
RTL ties inactive, which need 660 tie cells at the fanout limit. In release
1.1 placement added 7,907 cells of classes with a floor of 4,507, mostly
one tie cell a constant SRAM pin (1,734), a scan enable tree at about half
fanout (1,832) and repair trees rebuilt by the timing-driven placement
(3,349 for fanout), which gave 39,224 cells (run L). The recovery is
recorded in the run record of run M.

2. Formats
==========

2.1 Byte order
--------------

Byte 0 of a frame is the first byte on the wire (the first byte of the
destination address). On AXI4-Stream, byte *i* of a beat is ``tdata[8i+7:8i]``
and is valid when ``tkeep[i]`` is set. Every beat but the last of a frame has
``tkeep`` all ones, and the last beat has ``tkeep`` contiguous from bit 0.
On a carrier, byte *i* (0 to 3) of a 32-bit word is ``data[8i+7:8i]``. A
64-bit store or buffer word holds two carrier words, the earlier one in bits
[31:0].

2.2 Tagged header
-----------------

A frame is eligible for compression when it carries exactly one 802.1Q tag,
that is when bytes 12 and 13 are 0x81 0x00 and bytes 16 and 17 are none of
0x81 0x00, 0x88 0xA8 and 0x91 0x00. Its first 18 bytes are then:

=========  ======  ===========================================
Bytes      Field   Content
=========  ======  ===========================================
0 to 5     DA      destination address
6 to 11    SA      source address
12, 13     TPID    0x81 0x00
14, 15     TCI     PCP (byte 14 bits 7:5), DEI (byte 14 bit 4),
                   VID (byte 14 bits 3:0, byte 15)
16, 17     type    EtherType
=========  ======  ===========================================

2.3 Context ID
--------------

The context ID is two bytes, sent most significant byte first.

========  =======  =====================================
Bits      Field    Meaning
========  =======  =====================================
15:13     PCP      priority of this frame
12        DEI      drop eligibility of this frame
11:9      GEN      generation of the table entry
8:0       INDEX    table index
========  =======  =====================================

A compressed frame is the context ID followed by the frame from byte 18. An
install frame is the context ID followed by the whole frame. A plain frame is
the frame unchanged.

2.4 Context entry
-----------------

An entry of either context table is 128 bits, held as two 64-bit SRAM words
at the same address. The high word is in ``u_txctx1`` (``u_rxctx1``), the low
word in ``u_txctx0`` (``u_rxctx0``).

===========  =========  ============================================
Bits         Field      Content
===========  =========  ============================================
127          VALID      entry in use (TX table only, see 4.6)
126:124      GEN        generation, incremented at each install
123:112      VID        VLAN ID
111:96       TYPE       EtherType
95:48        DA         destination address, byte 0 in bits 95:88
47:0         SA         source address, byte 6 in bits 47:40
===========  =========  ============================================

2.5 Hash
--------

The table index is a CRC-9 with the polynomial x^9 + x^4 + 1, initial value
zero, no final inversion, over 16 bytes taken in this order: DA bytes 0 to 5,
SA bytes 6 to 11, the VID as two bytes (0000 followed by VID bits 11:8, then
VID bits 7:0) and the EtherType bytes 16 and 17. Each byte is taken most
significant bit first. The register is shifted left and the input bit is
added to the feedback at bit 8, so that a single one bit in the last input
position gives 0x011.

2.6 Segment header
------------------

A segment is one header word, sent with ``sof`` set, followed by its payload
words. The header word has the following fields.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
31:20      SEQ       sequence number, modulo 4096
19         FIRST     the segment holds the first byte of its frame
18         LAST      the segment holds the last byte of its frame
17:16      KIND      0 plain, 1 compressed, 2 install, 3 idle (keep-alive)
15         RESTART   sent within the restart window of the sender (4.5)
14:7       LENGTH    payload length in bytes, 1 to 128 (0 for idle)
6:0        CHECK     CRC-7 of bits 31:7
=========  ========  ==========================================================

CHECK is a CRC-7 with the polynomial x^7 + x^3 + 1, initial value zero, over
header bits 31 down to 7, most significant first. A segment carries
ceil(LENGTH / 4) payload words. In the last payload word, bytes past LENGTH
are zero.

An idle segment carries no payload. Its SEQ is the number that the sender
will give to its next segment, or the number of a segment cut in the core
cycle in which the idle header is taken. It tells the receiver that this
carrier will bring no segment with a lower number (4.3).

3. Transmit path
================

3.1 Compressor
--------------

The compressor accepts one beat per core cycle. It holds the first
``HDR_WINDOW_BYTES`` of each frame (parameter, 32 as built, 24 to 48 allowed)
in a window register while the header is hashed and looked up; beats that
arrive meanwhile go into a body FIFO behind the window, so that ``s_axis``
never waits for a lookup. The lookup of one frame overlaps the body of the
previous one.

Each eligible frame is looked up at its index. On a hit (VALID set and DA, SA,
VID and TYPE equal) it is sent compressed with the entry's GEN. On a miss the
entry is written with VALID set, GEN incremented modulo 8 and the frame's
fields, and the frame is sent as an install frame carrying the new GEN. A
frame that is not eligible is sent plain. The lookup from the last header
beat in (beat 2) to the compressed first word out takes at most 7 core cycles
when no other access holds the table.

A refresh sweep clears VALID (and keeps GEN) of one entry every
``REFRESH_PERIOD`` core cycles, walking the table in index order, so that an
install that is lost on the air is repaired within 512 refresh periods. The
sweep writes only in a cycle in which no lookup is in flight. A step that
finds a lookup in flight waits for a free cycle, and a step that falls due
while one waits is merged with it. The bound of 512 periods therefore holds
only while every step finds a free cycle within its period.

Frames of 1 to 1,536 bytes are carried. A frame longer than 1,536 bytes is
discarded whole and counted in ``TX_DROPPED``. If its lookup installed an
entry, the discard clears VALID of that entry and keeps its GEN, and the next
frame of the flow installs again. A frame shorter than 18 bytes is sent
plain.

3.2 Frame store
---------------

Compressed frames are written into a circular store of 512 words of 64 bits
(``u_txbuf0`` bits 31:0, ``u_txbuf1`` bits 63:32; port A writes, port B
reads). Each frame starts on a word boundary. A descriptor FIFO of 16 entries
holds the start address, length in bytes and KIND of each complete frame. A
frame becomes available for cutting only when it is complete in the store.
``s_axis_tready`` falls when the store has fewer than 200 free words or the
descriptor FIFO is full. The compressor holds one frame more, and ``s_axis``
therefore takes up to 17 frames while no carrier sends.

3.3 Segment cutting and late binding
------------------------------------

Each carrier *k* has an effective code

    C_k = (code_k x (WEIGHT_k + 1)) >> 8

where code_k is ``OVERRIDE_k.CODE`` when ``OVERRIDE_k.EN`` is set and
``cark_cap`` otherwise. With the default weight of 255, C_k equals the code.

A carrier asks the scheduler for a segment when the header of that segment
is certain to leave at the second clk_car edge from now. The gearbox works
this out once in each clk_car cycle, one core cycle after the edge, from its
carrier side's state (the segment on the air, its last words, the credit and
the keep-alive count), the code of the coming edge and the code of the edge
after, which the scheduler holds one clk_car cycle ahead of its use. It asks
when the segment on the air ends by the coming edge, the credit then allows a
word, both codes are above 0, the carrier side is out of reset and its last
header has left. The request stands for four core cycles, from phase 1 to
the phase 0 after the coming edge. The scheduler then cuts the next piece of
the oldest frame in the store, gives it the next sequence number and hands it
to that carrier. The header is loaded in the next phase 0, or in phase 1 for
a segment cut in phase 0, so that it leaves at that second edge. A segment is
therefore numbered at most two clk_car cycles before its header leaves, and
but for a car or core reset (3.4, 5.3) it always leaves.

The payload of a segment for carrier *k* is at most

    S(C_k) = 8 x max(2, floor((C_k + 1) / 16)) bytes,

so 128 bytes at code 255, 64 at 128 and 16 at 32 and below. Every segment but
the last of its frame is exactly S(C_k) long, so segments start on store word
boundaries. The scheduler cuts one segment in each core cycle. Requests from
several carriers are served in carrier order starting after the last carrier
served (round robin), so the four core cycles of a request serve all four
carriers, and at full load every carrier has its header for the slot at the
second edge. A request that is not served in its four cycles, because no
frame waits or the carrier may take no segment (below), stands again in the
next clk_car cycle for a slot one edge later. A frame's segments carry
consecutive numbers.

The store read of a segment's first word goes ahead of the gearboxes' other
reads. One segment is cut in a cycle, so that read is granted in the cycle
after the cut, and the word is in the holding register at the edge after the
header, also for a segment cut in phase 0.

A carrier takes no new segment when any of the following holds:

- C_k is below ``MIN_CODE``;
- it is in its warm-up time (3.5);
- another carrier's segment is overdue (3.4).

3.4 Pacing and code changes
---------------------------

Each gearbox adds C_k to a credit accumulator every clk_car cycle and may send
a word when the credit is at least 255, which it then spends. Credit is held
at 255 while there is nothing to send, but for the clk_car cycle after a
segment's last word, in which the next header is on its way (3.3). It
starts at 0 when the car domain leaves reset, and is kept through a core
reset and an abandon. A carrier with code C
therefore sends at most C words in every 255 clk_car cycles, and one word
every cycle at 255. At full load, where a segment is cut for every slot, it
sends C words in every 255 clk_car cycles on average, headers included.

When C_k falls to 0, the gearbox abandons its segment: no further word of it
is sent and its store space is released. The far end drops the truncated
segment (4.2). No numbered segment waits behind it, since a segment is cut
only for a header that is certain to leave (3.3), so a fall to 0 costs at
most the number and the frame of the segment on the air, at any codes and
load. A car reset abandons the segment on the air and a header that is
loaded but has not left, since the reset hides whether it left.

A segment is overdue when it has been on the air 9 clk_car cycles longer
than a shadow pacer, running at the carrier's code when the segment was
handed to it, takes to send it. For a new segment that is the code it was
cut for. This follows a code drop in mid-segment, or between the cut and
the header. While a
segment is overdue, no other carrier takes a new segment, so that the lead of
the other carriers over the stretched segment, and with it the receiver's
reorder buffer, stays within its budget (8.4). The carrier of the overdue
segment may take its next one, which adds nothing to that lead.

3.5 Keep-alive and warm-up
--------------------------

A carrier with C_k at least ``MIN_CODE`` that has sent no header word for 64
clk_car cycles sends an idle segment. A carrier enters warm-up when C_k comes
to ``MIN_CODE`` or above from below it, because C_k rises or ``MIN_CODE`` is
lowered, and when the core or car domain leaves reset. In warm-up it sends
only idle segments (every 64 clk_car cycles) for ``TIMEOUT`` core cycles,
and then takes segments as usual. The receiver therefore marks a returning
carrier active before its first real segment can be overtaken by a later
number on a faster carrier. The first segment leaves within 12 clk_car cycles
after warm-up ends, plus the wait for credit (3.4).

3.6 Sequence numbers and restart
--------------------------------

Numbering starts at 0 after a core reset. Every segment and idle segment cut
within the restart window has RESTART set. The window opens 8 core cycles
before the end of the context table sweep that follows a core reset and lasts
2 x ``TIMEOUT`` + 8 core cycles in which the carrier sides are out of reset
and at least one carrier has C_k at least ``MIN_CODE``, so that it cannot
pass unseen while every carrier is down. Idle segments sent during the sweep itself carry RESTART clear.

4. Receive path
===============

4.1 Deframer
------------

Each deframer registers its carrier's RX port on clk_car and passes the words
to the core domain. A word with ``sof`` starts a segment. The header is
accepted when its CHECK is right, LENGTH is 1 to 128 for KIND 0 to 2 and 0
for KIND 3. A rejected header, and every word up to the next ``sof``, is
discarded and counted in ``RX_BAD``. Words without ``sof`` outside a segment
are discarded. An idle header without RESTART that equals the last header
that the buffer kept on its carrier, itself an idle one, is discarded
without being counted, because it tells the resequencer nothing new. The
keep-alives of a long pause therefore take one buffer word on each carrier.

A segment is truncated when a ``sof`` arrives before all its payload words,
when its carrier brings no word for 320 clk_car cycles, or when the reorder
buffer has no free page for it. A truncated segment is kept in the reorder
stream, marked, so that the resequencer drops it; it is counted in
``RX_BAD``.

4.2 Reorder buffer
------------------

The reorder buffer holds 512 words of 64 bits (``u_rob0`` bits 31:0,
``u_rob1`` bits 63:32; port A writes, port B reads) as a pool of 128 pages of
4 words. Each carrier's stream is a chain of pages, linked by a next-page
table, and a free-page map holds unused pages. A page returns to the pool
when its last word has been read or skipped.

In a carrier's stream each segment occupies one header word followed by
ceil(words / 2) payload words, where words is the number of 32-bit payload
words received. The header word is reserved when the header arrives and
written when the segment ends:

========  ===========================================================
Bits      Content
========  ===========================================================
31:0      the segment header word as received
36:32     payload words used in the buffer, 0 to 16
37        TRUNCATED
38        window mark, the first kept segment of a restart window (4.5)
63:39     zero
========  ===========================================================

A segment is complete once its header word is written. Writes from the four
deframers are served round robin, one a cycle. A truncated segment keeps only
its whole buffer words, so its odd last half-word is not written and its
header records floor(words / 2). A header that finds no free page drops its
segment whole; it is counted in ``RX_BAD`` and its number is skipped later. A
page that has been read out returns to the pool when the chain is next
followed out of it, so each carrier can hold one such page.

4.3 Resequencer
---------------

Sequence numbers are compared modulo 4096. A number *n* is later than the
expected number E when (n - E) mod 4096 is 1 to 2047, and behind E when it is
2048 to 4095.

The resequencer keeps E and, for each carrier, the header of the oldest
complete segment in that carrier's stream (its head). In every core cycle the
following rules apply, in this order:

1. A head that is behind E is dropped and its pages freed. An idle head whose
   SEQ is not later than E is dropped too.
2. A complete head equal to E is released: its payload words are read out to
   the decompressor in order, and E advances by one. A truncated head equal to
   E is dropped, counted, and E advances.
3. Otherwise E is missing. It is skipped (E advances and ``RX_SKIPPED``
   counts) when any of these holds:

   a. every active carrier has a head later than E, and at least one
      carrier is active;
   b. the missing-number timer reaches ``TIMEOUT``;
   c. the reorder buffer has fewer than 6 free pages.

   No number is skipped in a cycle in which a head is dropped, because the
   next segment of that stream may be E and is not yet being read.

The missing-number timer counts core cycles while E is missing, at least one
head is later than E, and no carrier is receiving the segment numbered E.
It restarts whenever E changes.

A carrier is active while it has brought a word, accepted or discarded,
within the last ``TIMEOUT`` core cycles. A carrier with no head has not passed E. A carrier never reorders
its own segments, so once its head is later than E it will not bring E.

No number is skipped while a carrier's next head is still being read from
the buffer, since that head may be E. Up to release 3.0 only rule 3c held
back in the cycle of a drop, and rule 3a could skip E on another carrier's
later head while an inactive carrier's next segment, E, waited behind the
dropped head (design review, row 43). A truncated head equal to E
is dropped with a skip marker, so that the frame it belongs to is ended.

Head select and the advance of E form a loop that is closed in one core
cycle.

4.4 Acquisition
---------------

After a core reset the resequencer has no expected number. In the first
cycle in which any carrier has a head, E is set to that head's number, and
for the next three cycles it moves to any older head that appears; normal
operation then starts. The resequencer acquires again when heads are still
being dropped as behind at least one ``TIMEOUT`` after the first such drop,
with no segment released since and within two ``TIMEOUT``. It then sends a
skip marker, which closes any open frame, and keeps the decompressor's table.
A single stale drop on an idle link therefore does not start acquisition.

4.5 Far-end restart
-------------------

When a head with RESTART set is seen outside the restart hold, the
resequencer takes E from that head, sends a restart marker to the
decompressor (which invalidates its whole context table and closes any open
frame), and starts the restart hold. The hold has three parts of
``TIMEOUT`` each and counts only core cycles in which at least one carrier is
active. In its first part every head that is not new numbering (below),
idle heads included, is dropped as old, which removes the far end's old
segments from slower carriers. In the cycle in which
acquisition or a restart loads E, rules 1 to 3 are not applied, so that
loading E stays out of the one-cycle loop. The hold's own drop of old
heads, which compares nothing with E, still acts.

Each carrier brings the far end's segments in the order in which they
were cut: old segments, then the flagged segments of the restart window,
then unflagged ones of the new numbering. Each deframer marks the start of
a window: when a header with RESTART follows one without on its carrier,
the first segment of it that the buffer keeps carries a window mark (bit 38
of its header word in the buffer). A segment that the buffer drops whole
for want of space passes the mark on to the next one that it keeps, so the
start of a window is seen even when its first segments are lost. The
resequencer keeps a count of 2 bits for each carrier, ``window_lag``: the
restarts detected in the current hold whose window mark that carrier has
not yet shown. A restart detected outside the hold sets it to 0 on the
carriers whose heads started it and to 1 on the others. A further restart
adds 1, up to 3, on every carrier but the one whose mark started it, and a
fresh marked head takes 1 off a count above 0. When the first part ends,
the count of a carrier that has nothing queued, arriving or under release
is cleared, because such a carrier was down through the window and brings
no mark for it. A carrier that falls four windows behind in one hold takes
its fourth mark for a further restart. The marks and the count are used as
follows.

- A fresh head with a window mark starts a restart outside the hold, as a
  head with RESTART does, also when it has no RESTART itself: a window
  whose flagged segments the buffer dropped whole leaves its mark on the
  first plain segment of the new numbering.
- A head is new numbering when its carrier's count is 0, or when the count
  is 1 and the head carries a window mark. In the first part every other
  head is dropped as old, with or without RESTART. After a further restart
  that includes the flagged segments of the earlier window still queued
  behind a stalled release, and those that a carrier slower than the time
  between the two restarts brings after the second was detected. A restart
  seen late, behind an old segment that waits for a lost number, can make
  the first part outlast the sender's window (design review, row 42), and
  the new numbering is then kept.
- A fresh head with a window mark on a carrier whose count is 0 belongs to
  a further far-end restart, whether or not it has RESTART itself. It is
  detected in that head's first cycle, as any restart: E is acquired among
  the heads that are new numbering, the restart marker invalidates the RX
  context table, ``RX_RESTARTS`` counts and the hold starts again. Other
  restarts are not detected while the hold lasts, which covers the
  sender's restart window plus the largest skew.

In the last two parts the hold is renewed in every core cycle in which a
segment with RESTART is at a head, arriving, waiting in the buffer or being
released (the count stop)::

    hold_renew = hold & (hold_part != 0) & ( |(head_valid & head_restart)
                                           | |(seg_open & seg_restart)
                                           | |flag_pending
                                           | (rel_busy & head_restart[rel_sel]) )

A renewal returns the count to the start of the second part, so the hold
ends 2 x ``TIMEOUT`` of counted cycles after the last cycle in which the
term was true. The count restarts instead of pausing because the head of a
segment that has just ended can still be up to 13 core cycles from the
resequencer (see the floor below), and a paused count could resume one
cycle short of its end. The renewal does not depend on carrier activity,
and it also acts while the resequencer acquires. The three terms are
needed for these reasons.

- A head with RESTART (``head_valid``, ``head_restart``). The sender's
  window stops while all its carriers are down, but the receiver's count
  runs on for a ``TIMEOUT`` after their last word, so without this term a
  long fall could end the hold inside the window and the same restart
  would be detected twice (*Resequencing and context protocol: model
  check*, finding 5.2).
- A segment with RESTART that a deframer is still receiving, from its
  accepted header to its last word (``seg_open``, ``seg_restart``). A
  flagged segment can take longer than 2 x ``TIMEOUT`` on the air, and its
  head then appears only after the hold has ended. This happens when the
  far end has a lower ``MIN_CODE`` (a far end at 2 with one carrier at code
  2 ends a segment every 2,552 core cycles, against 2,280 at the defaults),
  and when a code falls in mid-segment (a 128-byte segment whose code falls
  from 255 to 8 after its header takes 4,080 core cycles).
- A segment with RESTART that has arrived and waits in the buffer for its
  head (``flag_wait``, a count of 9 bits for each carrier). The count
  rises when such a segment ends at the deframer, idle and truncated ones
  included, and falls when a head with RESTART is loaded for the carrier. Without it, a flagged segment queued behind a stalled release
  of an unflagged one on the same carrier could outlast the hold and start
  a second restart.
- A release of a segment with RESTART that is under way or waiting for
  m_axis (``rel_busy`` with the RESTART bit of the header register of the
  carrier under release, ``rel_sel``). No head is fetched for that carrier
  until the release ends, so the header register still holds the released
  segment's header. With m_axis held not ready for longer than 2 x
  ``TIMEOUT``, the carrier's next flagged head could otherwise not appear
  before the hold ends.

Two cases still bound the hold. A flagged segment that never completes,
such as one abandoned when its carrier's code falls to 0 (3.4), is ended by
the deframer after its silence limit of 320 clk_car cycles (4.1). Its
truncated head keeps RESTART and renews the hold until it is dropped, and
the hold ends 2 x ``TIMEOUT`` of counted cycles later. A release that waits
for m_axis has no such limit. The hold then lasts as long as m_axis is held
not ready, plus 2 x ``TIMEOUT`` of counted cycles. A second far-end restart
within such a stall is detected by its window mark once the stall ends,
and the context table is invalidated then.

Three cases remain open. A second restart whose window marks reach only
carriers that have not shown the first window's mark is not detected: the
mark is taken for the first window's, the second window's flagged heads
renew the hold while they are dropped as behind E, and E is recovered by
acquisition (4.4), which keeps the table. A carrier that is down from
inside the first window to inside the second, with no plain header
between, brings no mark for the second, and the same follows. An old segment that reaches
its carrier's head only after the first part has ended, because a release
on that carrier waited on m_axis for longer than ``TIMEOUT``, is not
dropped as old; its number is later than E in the new numbering, so rule
3a can skip new numbers behind it and it is released into the new
numbering when E reaches it.

Floor of ``TIMEOUT``. The renewal holds only while the cycles in which its
term is true never lie 2 x ``TIMEOUT`` of counted cycles apart as long as
the sender's window is open. Every use of ``TIMEOUT`` in the block
(activity, timers, hold, warm-up and the sender's window) therefore takes

    U = max(``TIMEOUT``, F(``MIN_CODE``)),

    F(m) = max(4 x (64 + Ts(m)) + 16, 2 x (64 + Ts(m)) + 648) core cycles,

where Ts(m) is the longest segment time at codes m to 255 (8.3), rounded
up to whole clk_car cycles. ``TIMEOUT`` still reads back as written. F was
derived for a hold renewed by flagged heads alone, from the longest gap
between them at the receiver:

- A carrier at a code C of at least ``MIN_CODE`` sends its next header at
  most 64 clk_car cycles after the last one, or one word time after the
  end of its last segment if that is later (3.5). That segment ends at
  most Ts(C) later, so segment ends lie at most 64 + Ts(m) clk_car cycles
  apart.
- When every carrier falls, its last word comes at most that long after
  the last flagged head, and the receiver counts on for U after it. When a
  carrier rises again within the window, its first word is a flagged idle
  header, which restarts the count. This gap is 4 x (64 + Ts(m)) + U + 16
  counted cycles, below 2 x U when U is at least the first term of F.
- A carrier whose code falls to 0 abandons its segment (3.4), and the
  deframer ends the segment 320 clk_car cycles after its last word (4.1).
  The truncated head still has RESTART, and while another carrier stays
  active the count runs on until it arrives: 4 x (64 + Ts(m)) + 1,280 +
  16 counted cycles after the last flagged head, below 2 x U when U is at
  least the second term.
- A word reaches its head at the resequencer within 13 core cycles (4 for
  the buffer's write port, 1 to count the segment, up to 3 behind other
  carriers' head fetches, 3 for the read and 1 to load the head, and 1
  more when four carriers end segments together). A flagged head that
  waits behind an earlier one renews the hold while it waits. The floor
  allows 16.

With the count stop, Ts(m) no longer binds in the first two gaps, and the
second term of F no longer binds at all, because a flagged segment renews
the hold from its header to its release, through the silence limit
included. The longest gap is then the one between the release of a
flagged segment and the next flagged header on a carrier that stays up.
At code 1 that header waits one word time of 255 clk_car cycles for its
credit, about 1,036 core cycles with the last item's 16. A fall of every
carrier leaves U + 16 counted cycles. Both lie below 2 x U for every U
above 518, and U is never below 842. F is kept as it is,
so the renewal now has margin at every ``MIN_CODE``. The floor's
dependence on the far end's ``MIN_CODE`` is gone as well.

Ts(m) grows as m falls (8.3), so no constant floor serves every
``MIN_CODE``. A floor of F(1) = 5,372 core cycles would serve them all,
but it would also raise the default ``TIMEOUT`` of 1,140 (9.5 us) at the
default ``MIN_CODE`` of 16, and with it the loss timer of 8.5. F by
``MIN_CODE`` is given below.

=============  ==========  ==================  ========================
``MIN_CODE``   Ts (car)    F (core cycles)     F (us)
=============  ==========  ==================  ========================
1              1,275       5,372               44.8
2              638         2,824               23.5
4              319         1,548               12.9
5              255         1,292               10.8
6              213         1,202               10.0
7              183         1,142               9.5
8              160         1,096               9.1
16             80          936                 7.8
32             40          856                 7.1
64             36          848                 7.1
255            33          842                 7.0
=============  ==========  ==================  ========================

At ``MIN_CODE`` 1 to 7 the floor lies above the default ``TIMEOUT``, so the
block then works with U = F. F is never below 842, and the clamp at 64 core
cycles, the only one up to release 1.2, is covered.

The resequencer takes a new U, from a write of ``TIMEOUT`` or ``MIN_CODE``
or from a cfg reset's defaults, only while no hold is under way. During a
hold the hold's count, the timers and the activity counts keep the U in
use when the hold began, which the far end's window was counted with, and
the new value takes effect within two core cycles after the hold ends (at
the next clk_cfg edge). A write, or a cfg reset, within about one
``TIMEOUT`` before a hold still reaches the hold while the activity counts
keep the old value, as before, so both settings should be written only
while the link is up and no restart is expected. Up to
release 3.0 a cfg reset during a hold let the hold end inside the far
end's frozen window (design review, row 38). The sender's window takes a
new U at once. ``TIMEOUT`` must not exceed 65,531, because the sender's
window of 2 x U + 8 cycles is counted in 17 bits.

Up to release 2.0 the hold was renewed by flagged heads alone. A segment
stretched by a code fall to 13 or below, a far end with a lower
``MIN_CODE`` and m_axis held not ready for longer than 2 x U could then
each end the hold before the last flagged segment reached its head, and
that segment started a second restart. Release 2.1 adds the other two
terms of the renewal, made from spare cells by its ECO, and release 3.0
holds them in its RTL. Release 3.1 adds the window marks, the queued
count and the held U, made by its ECO on release 3.0's layout.

4.6 Decompressor
----------------

The decompressor receives released segments in order, with markers for
skipped numbers and restarts. It reassembles frames from FIRST to LAST:

- a plain frame is passed on unchanged;
- an install frame writes its entry at INDEX (GEN from its ID, the fields from
  its header) and is passed on without its ID;
- a compressed frame is restored when the entry at INDEX is valid with an
  equal GEN: DA, SA, 0x8100, the TCI from the ID's PCP and DEI and the entry's
  VID, and the entry's EtherType replace the ID. Otherwise the whole frame is
  discarded and counted in ``RX_CTX_MISS``.

The validity of RX entries is held in a 512-bit register so that a restart or
a core reset invalidates the whole table at once. An install entry is written
when the third word of its frame arrives, even if the frame is later cut. A
segment of KIND 3 that reaches the decompressor is treated as plain.

A skip marker, or a segment with FIRST set while a frame is open, ends the
open frame at once: its last beat already held is sent with ``tlast``. The
frame then fails its FCS at the MAC. Segments without FIRST that arrive while
no frame is open are discarded.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are defined as follows. All functional clocks are synchronous to
clk_core, with rising edges aligned after reset.

==============  =====================================  ===========  =====================
Clock           Source                                 Period (ns)  Domain
==============  =====================================  ===========  =====================
clk_core        port ``clk_core``, through the core     8.333       datapath, all SRAMs
                clock mux
clk_cfg         divide by 2, cfg clock mux output      16.667       AXI4-Lite, registers
clk_cfg_out     port ``clk_cfg_out``                   16.667       forwarded
clk_car         divide by 4, car clock mux output      33.333       gearboxes, deframers
clk_car_out0-3  ports ``clk_car_out[k]``               33.333       forwarded
scan_clk        port ``scan_clk``                      40.0         every register, shift
==============  =====================================  ===========  =====================

The divider is a two-bit counter on clk_core. The cfg and car clocks are the
outputs of registers that both rise on the core edge that ends count 0.
The core domain reads the count as the phase of each divided clock.

5.2 Crossings
-------------

Every crossing between clk_core and a divided clock is an ordinary
synchronous path, timed at one core period. For the data crossings (the
gearbox header and holding registers, the received carrier words and the
counter snapshot) a core register that a divided-clock register reads is
loaded only in a core cycle that ends at least one core period before the
divided clock's next rising edge (the counter snapshot in the cycle that
starts at the edge, the header in either of the first two cycles, a holding
register in any of the first three). A core register that reads a
divided-clock register does so in the core cycle that ends at that clock's
next rising edge, or, for the gearbox's sample of its carrier side (3.3), in
the core cycle that starts at the edge.
Each value is therefore stable for at least one core period before it is
sampled. The settings, which the core domain
reads from clk_cfg registers, and the status bits, which the register port
reads from the core domain, have no load enable. Every bit of a setting
changes on one clk_cfg edge and each status bit is read alone, so a read
sees either the old or the new value. No multicycle path is used.

5.3 Resets
----------

Resets are active low. ``rst_n`` clears the divider and every domain
asynchronously. ``rst_core_n``, ``rst_cfg_n`` and ``rst_car_n`` each reset one
domain. Each domain's reset wrapper samples its domain reset through two
registers on the domain's own clock, so that a domain reset alone is asserted
and released synchronously and the domains that keep running see only timed
paths. ``rst_n`` clears the same registers asynchronously and is released
through them.

The minimum lengths below clear every pipeline and handshake behind a reset.

===============  ===============  ==============================================
Reset            Minimum length   What it clears
===============  ===============  ==============================================
``rst_n``        16 core cycles   divider, all domains (the divided clocks stop)
``rst_core_n``   16 core cycles   datapath, both context tables, counters
``rst_cfg_n``    8 cfg cycles     AXI4-Lite slave, settings back to defaults
``rst_car_n``    8 car cycles     gearbox and deframer carrier sides
===============  ===============  ==============================================

A domain in reset accepts no transfer on its ports: ``s_axis_tready``,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low, and
carrier RX words are ignored. Its outputs ``m_axis_tvalid``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``cark_tx_valid`` are low.

A core reset alone:

- clears both context tables. The TX table is cleared by a sweep of 512 core
  cycles after the reset, during which ``s_axis_tready`` stays low;
- restarts numbering, with RESTART set for the restart window (3.6);
- puts the resequencer into acquisition (4.4);
- keeps the frame boundaries on both AXI4-Stream ports. The block keeps an
  in-frame bit for each stream, cleared only by ``rst_n``. If the MAC was in
  mid-frame on ``s_axis``, the block discards its beats up to and including
  ``tlast`` after the reset. If a frame was open on ``m_axis``, the block's
  first beat after the reset is a one-byte beat (``tkeep`` 0x01, data zero)
  with ``tlast``, which closes that frame with a bad FCS.

A cfg reset alone returns every setting to its default and leaves the
counters running. During a restart hold the resequencer keeps the timeout
in use until the hold ends (4.5), so the hold is not cut short, and takes
the default then. The two ends of the link differ until the settings are
written again. A core reset during a hold ends it with the rest of the
resequencer's state, and the carrier bits of 4.5 start clear. A car reset alone stops all four carriers: segments in
flight are abandoned and truncated at the far end, and each carrier then
warms up (3.5).

5.4 Modes
---------

Two modes are timed. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1: the three clock muxes select scan_clk (the cfg and car
muxes through a delay cell that matches the divider), the synchronized resets
are held inactive, and the SRAM enables are held off.

6. Memories
===========

Each memory is a kit macro behind a wrapper, with A_DLY and B_DLY tied to 1,
the BIST inputs tied off and the enables held off in test mode. All ports are
on clk_core. Read data is registered at the macro pins with no logic in
between.

===========================  ====================================  ===============================
Instances                    Macro                                 Use
===========================  ====================================  ===============================
``u_txctx0``, ``u_txctx1``   RM_IHPSG13_1P_512x64_c2_bm_bist       TX context table, 512 x 128
``u_rxctx0``, ``u_rxctx1``   RM_IHPSG13_1P_512x64_c2_bm_bist       RX context table, 512 x 128
``u_txbuf0``, ``u_txbuf1``   RM_IHPSG13_2P_512x32_c2_bm_bist       frame store, 512 x 64
``u_rob0``, ``u_rob1``       RM_IHPSG13_2P_512x32_c2_bm_bist       reorder buffer, 512 x 64
===========================  ====================================  ===============================

7. Floorplan
============

The outline is a rectangle 1.5 wide by 1 high. Utilization is standard-cell
plus macro area over the core area less the keep-out, 52% at the floorplan of
the scan-inserted netlist. With 1.204 mm2 of macros (four macros of 784.48 x
191.34 um and four of 685.49 x 219.77 um) and about 0.6 mm2 of cells, the
core is

    A_core = (A_macro + A_cell) / (0.52 x (1 - 1/20)) = 3.65 mm2,

or about 2,340 x 1,560 um; the keep-out takes a twentieth of the core. The
outline was set from the area of the scan-inserted netlist at RTL freeze and
is now fixed: a core of 2,435.04 x 1,621.62 um inside margins of at least 10
um (rounded up to the site and row grid), a die of
2,455.2 x 1,644.3 um. The floorplan report gives the utilization at this
outline. The floorplan check holds the frozen core and a utilization of at
most 53%, since a later netlist may fill the fixed outline less (9.4).

The keep-out at the southwest corner is a fifth of the width by a quarter of
the height (about 470 x 390 um). It has no rows, no cells and routing
blockages on Metal1 to TopMetal1, because the chip's PLL sits there.

The macros are placed as four pairs. Each pair is stacked with the pin edges
of its two macros facing a channel of about 80 um that holds the unit's SRAM
interface registers.

==================  =======================================  ====================
Pair                Place                                    Channel opens to
==================  =======================================  ====================
TX context          west column, top                         west edge, s_axis
RX context          west column, below it, above keep-out    west edge, m_axis
TX frame store      east column, top, 200 um from east edge  east logic column
Reorder buffer      east column, bottom                      east logic column
==================  =======================================  ====================

The band between the columns holds the scheduler (north), the resequencer
(south), the registers (north, beside the s_axil pins) and the clock centre.
The column between the east macros and the east edge holds the gearboxes and
deframers beside their carrier pins.

The ports are placed by interface: s_axis and m_axis on the west edge,
s_axil and clk_cfg_out on the north edge, the four carrier groups on the east
edge from carrier 0 in the north to carrier 3 in the south, each with its
clk_car_out bit beside it, and clk_core, the resets and the test pins on the
south edge, clk_core next to the keep-out. Signals use Metal1 to Metal5. The
grid is Metal1 rails, Metal5 straps (also across every macro's Metal4 supply
pins) and TopMetal1 straps, which carry the block's supply pins. TopMetal2 is
left to the chip.

7.1 Spare cells
---------------

The layout holds spare cells, so that a change of the size met so far can
be made later with metal and vias alone. After global placement the core is
cut into bins of 200 um, and every bin that holds logic or a port gets one
cluster at the placed cell or port nearest the centroid of its logic, 79
clusters in release 2.0. Ports count because the port and clock pin
buffers that later stages put beside them can stand in a bin that holds no
other logic. Each cluster takes the base mix of the table below. The rest
of each kind's count is shared among the clusters by weight, where the
weight of a bin is its cell count with the cells of the resequencer
(``u_reseq``) and the register block (``u_regs``) counted eight times. The eight bins of the
register block then take a third of the shared cells and the five of the
resequencer a fifth.

The kinds and their counts are given below. Every standard cell of the
layout must have a spare of each kind within the reach given, measured from
cell centre to cell centre along x and y. A logic cell lies within about
250 um of a cluster; the reach of 450 um is set by the repair buffers on
long port nets, which can stand in bins without logic (the southeast corner
beside the reorder buffer, about 410 um from the nearest cluster).

===========  ====================  ===========  =======  ===========
Kind         Cell                  Per cluster  Count    Reach (um)
===========  ====================  ===========  =======  ===========
inverter     ``sg13g2_inv_2``      2            311      450
NAND2        ``sg13g2_nand2_1``    2            281      450
NOR2         ``sg13g2_nor2_1``     1            172      450
AOI21        ``sg13g2_a21oi_1``    1            163      450
OAI21        ``sg13g2_o21ai_1``    1            139      450
AOI22        ``sg13g2_a22oi_1``    1            98       450
NAND2B       ``sg13g2_nand2b_1``   1            80       450
NOR2B        ``sg13g2_nor2b_1``    1            80       450
XNOR2        ``sg13g2_xnor2_1``    1            80       450
MUX2         ``sg13g2_mux2_1``     1            80       450
buffer       ``sg13g2_buf_2``      1            80       450
flip-flop    ``sg13g2_dfrbpq_1``   1            80       450
total                              14           1,644
===========  ====================  ===========  =======  ===========

The mix is derived from three needs.

- The first functional ECO (release 1.3) added 179 cells of 27 kinds beside
  the register block, most of them the table of F by ``MIN_CODE``. Built from
  the kinds above (an AND, OR or three-input gate as two cells, an A21O as
  an AOI21 and an inverter) it needs about 200, estimated as 51 inverters,
  41 NAND2, 31 NOR2, 28 AOI21, 20 OAI21, 8 AOI22, 7 NAND2B, 7 NOR2B, 6
  buffers and 2 XNOR2. The split of its 22 cells of other kinds is not on
  record, so their share in these figures is an estimate.
- The count stop of section 4.5 was made from these spares by release
  2.1's metal-only ECO: its term, synthesized alone in the spare kinds, was
  12 cells (5 AOI22, 2 inverters, and one each of NAND2, AOI21, NOR2B, OAI21
  and NAND2B) and no flip-flop. Release 3.0 holds it in the RTL, so that
  need is gone and its cells return to the base. A restart window count of
  18 bits (design review, row 25), sketched for release 2.1, needs one more
  flip-flop and about 7 gates. Neither needs a clock gate. A spare
  flip-flop taken into use also needs a spare buffer where its reset or
  clock leaf net is already at the fanout limit.
- No spare clock gate is kept. A gate whose enable is wrong is mended by
  spare logic in front of its enable pin, and a bank is taken off its gate
  by holding the enable high from a spare cell. A new gated bank would
  change the data logic of its registers, which no metal-only change can
  do.
- A general reserve of one cell of every kind, and two inverters and NAND2,
  in each cluster: 1,106 cells, 3.0% of the placed logic cells. It sets the
  reach.

In release 2.0 (run V) the 1,644 spares are 4.3% of the 38,288 standard
cells as placed and 2.1% of the standard-cell area, and with their 472 tie
cells 5.5% and 2.5% (21,482 um2). They add about 1 uW of leakage at the
slow corner and nothing at the workload, since no spare toggles, and
utilization after routing stays 52%.

In release 3.0's routed layout (run Z6) the 1,644 spares and their 474
tie cells stand in 75 clusters, one in each 200 um bin that holds logic or
a port (79 in release 2.0, whose larger netlist reached four more bins),
and are 6.0% of the 35,118 standard cells after routing and 2.6% of their
area; every kind lies within 385 um of every cell. The mix is kept, since
its three needs are unchanged but for the count stop, whose cells return
to the base.

The counts above the base are shared by weight, and the eight clusters of
the register block take a third of them. To hold the first ECO's need on
top of their base, the shared part is three times that need: 153
inverters, 123 NAND2, 93 NOR2, 84 AOI21, 60 OAI21 and 19 AOI22, and each
other kind has one cell above its base. The count stop and the wider window
count fit in the base of the clusters around the resequencer and the
scheduler.

Every spare input is tied low through ``sg13g2_tielo`` cells of the
cluster, at most eight pins each (the library's fanout limit), and every
output is left unconnected. A flip-flop's clock, data and reset pins are
tied low, so it loads no clock tree, draws no clock power and holds 0 from
power-up, which four-state runs and the equivalence check see as a constant.
It is a plain flip-flop, not a scan flip-flop, so a spare taken into use
lies outside the scan chains. The gates are ``dont_touch``, so that repair,
buffering and removal leave them alone; the flip-flops are not, and the
tree builder passes them by because their clock pins carry no clock. The
spares are placed by ``flow/spare_cells.tcl`` and measured on the final
layout by ``make check-spares``, which fails where a count or a reach is
not met.

8. Budgets
==========

8.1 Ethernet margin
-------------------

A 64-byte tagged frame compresses to 48 bytes, which is 12 payload words and
one header word on a carrier. The four carriers move one word per core cycle
together, so the frame takes 13 core cycles of carrier time against 8 core
cycles on s_axis. The input is therefore 13/8 faster than the carriers for
compressed frames, and 18/8 for install frames (66 bytes, 17 payload words
and a header). The body FIFO keeps the compressor at one beat per cycle, so
the carriers set the rate for every header window from 24 to 48 bytes.

8.2 Throughput
--------------

At code 255 on all four carriers the block sends and receives 4 x 32 = 128
bits per clk_car cycle, header words included. The frame store needs one
64-bit read per two carrier words, so its read port is half used. The
reorder buffer's release reads one 64-bit word per core cycle, twice the
incoming rate.

8.3 Segment timing
------------------

A segment of S(C) bytes at code C takes (S(C) / 4 + 1) x 255 / C clk_car
cycles on the air. This is 33 cycles (1.1 us) at code 255, 34 at 128, 36 at
64 and 40 at 32. Below 32 the 16-byte minimum makes segments longer: 80 cycles
(2.7 us) at code 16.

8.4 Reorder buffer
------------------

With one carrier 8 us late at full load, the other three deliver 240 words
each in 8 us (720 carrier words), plus one segment time of 33 words each (99
words), before the late carrier's segment completes. A segment of w payload
words takes ceil(w / 2) + 1 buffer words. The worst ratio of the workloads
is that of install frames (18 carrier words to 10 buffer words), so the
backlog is

    819 x 10 / 18 = 455 buffer words.

Each carrier can hold two partial pages (one being written, one being read),
which wastes at most 4 x 2 x 3 = 24 words, and the buffer-full rule keeps 6
pages (24 words) in hand. The total of 503 words fits the 512-word pool.

These figures hold while the skew plus the late carrier's segment time (8.3)
is at most 9.1 us. At a ``MIN_CODE`` of 4 or below, a carrier's segment time
alone exceeds that, and at full load numbers can be lost. The figures also
assume that ``m_axis`` takes a beat in every core cycle. A slower MAC, or a
stall, uses the buffer's margin and can lose segments for want of buffer
space.

A code drop in mid-segment on the late carrier is bounded by the sender's
overdue pause (3.4), but segments that the other carriers had started before
the pause run to their end, and after the stretched segment ends they run
ahead by the skew again. Their lead is then the skew plus two segment times
plus 8 clk_car cycles, about 521 words at 8 us of skew and full load. A
stretch adds one or two stored idle segments on each other carrier, since
repeated keep-alives are not stored (4.1), and a drop to 0 abandons the segment
(3.4), whose number is then lost at any skew. At 8 us of skew and full load, a drop
of the late carrier's code in mid-segment therefore costs at most one number,
that of the late segment. It is lost at every drop to 0, and can be lost at a drop
to a code low enough to stretch the segment far past the pause. The buffer-full
rule skips it and ``RX_SKIPPED`` counts 1. When the late segment completes it
is dropped as behind E and ``RX_DROPPED`` counts 1, and a segment cut short
by a drop to 0 is also counted in ``RX_BAD``. The frame that held the number
is lost, or ends early with ``tlast`` if an earlier segment of it was
released. Every other frame is delivered whole and in order, and none twice.
Without a code drop the block holds 8 us of skew at full load without loss.
Through a code drop the pause alone would hold 6.9 us. A drop to code 1
lost no number at 6 us of skew with install frames (three drops, testbench
run ``code_drop_install``) and none at 8 us with 81-byte frames (one drop,
run ``load``).

8.5 Timeout
-----------

The missing-number timer starts only when a later segment is complete and is
held while the awaited header is arriving, so it must cover the time from a
later segment's end on a fast carrier to the awaited header on a slow one.
That is the 8 us of differential carrier delay, plus the start skew of
segments cut up to two clk_car cycles early (67 ns), plus the deframer and buffer
latency (about 0.1 us). The default of 9.5 us (1,140 core cycles) leaves 1.3
us in hand. The keep-alive interval of 64 clk_car cycles (2.1 us) is well
inside it, so an idle carrier stays active, and the deframer's silence limit
of 320 clk_car cycles (10.7 us) lies above it. A ``TIMEOUT`` below 980 core
cycles (8.17 us) no longer covers 8 us of skew, and the floor of 4.5 (842
to 5,372 core cycles) does not restore that: it is set for the restart
hold, not for the skew. At ``MIN_CODE`` 1 to 5 the floor lies above the
silence limit.

8.6 SRAM paths
--------------

The SRAM clock pins are clk_core sinks, so they count in the domain's skew
(section 8.7). They are clocked a little ahead of the core registers, by a
lead L measured from the median of the core registers' arrivals at the slow
corner, because the lead shortens the macro input hold, which is the hard
side of the macro paths. The lead is bounded by the skew target.

The skew budget at the slow corner is as follows. Each figure is the largest
seen in the routed layouts of runs J and K (record ``sram_clock``).

==========================================  ==========
Item                                        ns
==========================================  ==========
Skew target within a domain                 0.60
Latest core register above the core median  0.18
Taps off their target after routing         0.04
Flow against sign-off extraction            0.05
Left for the lead                           0.33
Lead L chosen                               0.22
==========================================  ==========

Up to release 2.1 the lead chosen was 0.30 ns. In release 3.0's first
gated layout the taps, tuned on placement parasitics, stood up to 0.08 ns
further ahead after routing than that row allows (0.382 ns), with the
gates' subtrees in the core tree, so the lead is now 0.22 ns, which keeps
the routed lead within 0.33 ns with that drift (0.158 to 0.235 ns in run
Z4).

The lead is taken after the core tree is finished, that is after setup
repair and the balance of the divided trees, and each macro pair's tap is
moved along the tree until the measured arrival at its clock pins lies
within 30 ps of the target. The tree's delays shrink to about 0.4 of their
slow values at the fast corner, so the lead there is about 0.12 ns and the
domain's spread well under 0.3 ns. In the shift mode the same trees carry
scan_clk, so the figures are the same.

The macros' clock-to-output at the slow corner is 6.42 to 6.70 ns. With 5%
derate (0.33 ns), 0.25 ns of uncertainty and 0.35 ns of setup at the read
register, the read path leaves 0.70 ns plus the lead over the capturing
register for the wire, so the read register sits at the macro pins with no
logic in between. The write and address paths have over 3 ns to spare.

Input hold at the slow corner is up to 1.05 ns on DIN and 0.85 ns on ADDR,
and 0.37 ns on DIN at the fast corner, against a register clock-to-output of
about 0.37 ns at the slow corner and 0.15 ns at the fast one. With a lead
of 0.3 ns, 0.05 ns of hold uncertainty and the flow's 0.05 ns repair margin,
a DIN input can fall short by up to 0.48 ns at the slow corner and 0.2 ns at
the fast one. One delay cell beside the macro pin covers that: the largest
(sg13g2_dlygate4sd3_1) gives 0.55 to 0.61 ns at the slow corner and 0.24 to
0.26 ns at the fast one in the placed layout of run K, and the two smaller
ones serve the inputs that are short by less. Each input gets the smallest cell, or cells, that covers its
shortfall at both corners, and hold repair pads what is left with buffers.
At the lead of 0.22 ns each input falls short by 0.08 ns more, which the
same cells and more hold buffers cover (199 delay cells and 401 buffers at
the SRAM inputs in release 3.0, record ``release3``).

Four ways of meeting the macro input hold within the skew target were
weighed.

- A smaller lead with delay cells at the macro pins, as above, was taken.
  In run L the macro inputs take 271 delay cells (4,239 um2), and 118
  inputs with shortfalls too small for a delay cell take 163 hold buffers.
  In run P (release 1.2) they take 173 delay cells and 203 hold buffers on
  126 inputs. The cells' delays are a table from run K's layout; before
  hold repair in run P no macro input was left below zero at either
  corner, so the table still covers every shortfall. In run W (release
  2.0) they take 175 delay cells and 335 hold buffers on 244 inputs; the
  rise of the hold buffers was not traced to its cause.
- A tighter core tree would leave more room for the lead. Halving the core
  spread of 0.31 ns would allow a lead of about 0.45 ns, which still leaves
  DIN short by 0.3 ns at the slow corner, so nearly the same inputs would
  still need a delay cell, for a tree that is harder to build.
- Taps chosen from the extracted arrivals of a first pass would remove the
  estimate's error of up to 0.5 ns, but double the run. The error came from
  choosing the taps before setup repair moved the tree and from a fixed
  estimate of the tap's delay. Tuning the taps by measurement against the
  finished tree in the same run leaves 0.04 ns after routing.
- Registers that launch the macro inputs on the falling edge of clk_core,
  or a latch open while the clock is low in front of each macro input,
  would remove the hold problem at its source. It takes a register or latch
  on each of about 700 inputs, two to three times a delay cell's area, an
  RTL change in every SRAM unit, and negative-edge cells in the scan chains.

Without any lead, the DIN inputs would fall short by about 0.8 ns at the
slow corner and need two delay cells each.

8.7 Clock tree
--------------

The insertion delay from the clk_core pin to every register and SRAM clock
pin is at most 2.7 ns at the slow corner, clock gates and the divider
included. Skew within a domain is at most 0.6 ns, counted over every sink of
the domain: in the functional mode the clk_core domain is its registers and
the twelve SRAM clock pins, and the clk_cfg and clk_car domains their
registers; in the shift mode every register and SRAM clock pin is in the
scan_clk domain. The divider registers are the roots of the divided clocks
and count in those clocks' insertion delay, not as sinks. Skew between
clk_core and each divided clock at crossing registers is at most 0.6 ns, and
the forwarded clocks leave within 0.6 ns of their internal registers. The
trunk from the pin beside the keep-out to the clock centre runs on Metal5 at
double width, and the divider and the three clock muxes sit at the centre,
so that all trees start there.

8.8 Static IR drop
------------------

The static drop on each rail is at most 3% of the supply at the workload's
power, with the feed points where the chip's TopMetal2 straps would cross
the block's TopMetal1 straps.

9. Power
========

Power is measured by sign-off's power analysis of the routed layout at the
typical corner, with the activity of the testbench's workload run (full
load, 64-byte frames over 256 flows). Release 2.1 draws 63.51 mW: 13.1 mW
in the clock network, 27.8 mW in registers, 3.4 mW in logic and 19.2 mW in
the SRAM macros. Release 3.0 aims at 57.2 mW or less, 10% below, on the
same corner and run. The registers and their clock are the part that
gating reaches.

9.1 Register groups
-------------------

Every flop belongs to one group: the flops of one unit that load on one
enable. ``make register-table`` derives the groups from the elaborated RTL
and measures each enable's duty, the share of its clock's rising edges at
which it is asserted, in the workload run and in an idle stretch (the gaps
run from carriers up to its first frame, 2,449 core cycles). Before gating,
the 8,352 flops fall into 501 groups. The table below sums them by unit.

==============  =====  ===========  ==========  ============  ========
Unit            Flops  With enable  Gated then  Workload (%)  Idle (%)
==============  =====  ===========  ==========  ============  ========
u_compress       1054          983           0          13.6       7.1
u_store           413          389           0           8.2       5.8
u_sched           375          291           0          36.5      45.6
g_gearbox[k]    4x337        4x317           0          30.1       9.9
g_deframer[k]   4x230        4x194       4x166          25.8      20.6
u_reorder        1386         1118         896          20.4      19.4
u_reseq           646          595         428          23.1      21.0
u_restore         886          880           0          13.4       0.9
u_regs            929          541         468          41.8      41.8
others            395            0           0         100.0     100.0
total            8352         6841        2456          27.4      21.4
==============  =====  ===========  ==========  ============  ========

The duty of a group without an enable counts as 100%. The mean duty is
weighted by flops.

In release 3.0's gated RTL the same 8,352 flops fall into 506 groups.
7,194 load on an enable and 6,298 sit behind a clock gate, 3,842 more than
before, which are the flops of the 110 gates of 9.3. The elaboration maps
each array that the RTL writes element by element from gated blocks
(``fifo_data``, ``fifo_bytes``, ``win_data``, ``win_bytes`` and
``desc_mem``) into one register per element on its write port's clock. A
gated flop's duty is its gate's enable. The units then sum as follows.

==============  =====  ===========  =====  ============  ========
Unit            Flops  With enable  Gated  Workload (%)  Idle (%)
==============  =====  ===========  =====  ============  ========
u_compress       1054          984    955          13.2       7.0
u_store           413          389    385           8.2       5.8
u_sched           375          291    287          36.5      45.6
g_gearbox[k]    4x337        4x317  4x194          30.1       9.9
g_deframer[k]   4x230        4x194  4x166          25.8      20.6
u_reorder        1386         1118   1044          20.4      19.4
u_reseq           646          595    428          23.1      21.0
u_restore         886          880    869          13.4       0.9
u_regs            929          893    890           4.6       3.9
others            395            0      0         100.0     100.0
total            8352         7194   6298          23.3      17.2
==============  =====  ===========  =====  ============  ========

Release 4.0's RTL has 8,584 flops in 535 groups, the 232 more in the
gearboxes, the scheduler, the deframers and the resequencer. 7,386 load on
an enable and 6,430 sit behind a clock gate. Measured by ``make
register-table`` at commit 40ca8eb, the units sum as follows.

==============  =====  ===========  =====  ============  ========
Unit            Flops  With enable  Gated  Workload (%)  Idle (%)
==============  =====  ===========  =====  ============  ========
u_compress       1054          984    955          13.2       7.0
u_store           413          389    385           8.2       5.8
u_sched           411          327    299          34.7      41.6
g_gearbox[k]    4x368        4x348  4x224          27.6       9.0
g_deframer[k]   4x235        4x199  4x166          25.3      20.1
u_reorder        1386         1118   1044          20.4      19.4
u_reseq           698          607    428          26.6      24.3
u_restore         886          880    869          13.4       0.9
u_regs            929          893    890           4.6       3.9
others            395            0      0         100.0     100.0
total            8584         7386   6430          23.1      17.1
==============  =====  ===========  =====  ============  ========

Release 4.1's RTL has 8,580 flops in 529 groups. The scheduler loses the
record of release 4.0's given-back segments and gains the codes taken one
clk_car cycle ahead, and each gearbox loses the given-back segment's
address and length and gains its sample of the carrier side and the flag
that keeps the credit after a segment's last word. 7,378 load on an enable
and 6,386 sit behind a clock gate. Measured by ``make register-table`` on
release 4.1's RTL (commit 6770dfa), the units sum as follows.

==============  =====  ===========  =====  ============  ========
Unit            Flops  With enable  Gated  Workload (%)  Idle (%)
==============  =====  ===========  =====  ============  ========
u_compress       1054          984    955          13.2       7.0
u_store           413          389    385           8.2       5.8
u_sched           399          315    311          35.8      44.4
g_gearbox[k]    4x370        4x349  4x210          28.7      10.4
g_deframer[k]   4x235        4x199  4x166          25.3      20.1
u_reorder        1386         1118   1044          20.4      19.4
u_reseq           698          607    428          26.7      24.3
u_restore         886          880    869          13.4       0.9
u_regs            929          893    890           4.6       3.9
others            395            0      0         100.0     100.0
total            8580         7378   6386          23.4      17.4
==============  =====  ===========  =====  ============  ========

Release 4.2's RTL has 8,584 flops in 529 groups. Each gearbox gains the flag
of a segment's first store read, which joins the group of its read count.
7,382 load on an enable and 6,386 sit behind a clock gate. Measured by
``make register-table`` on release 4.2's RTL (commit 9962fe9), a gearbox
has 371 flops, 350 with an enable and 210 gated, at a duty of 28.7% in the
workload and 10.3% idle, and the other units are as in release 4.1. The
mean duty is 23.4% in the workload and 17.4% idle.

9.2 Clock gate rule
-------------------

A flop clocked every cycle draws about 4.0 uW at 120 MHz in its clock pin
alone, the internal power of the body FIFO's flops in release 2.0, whose
data changes in under 3% of cycles (run W). Its share of the clock
network's leaf wires and buffers is taken as 1.2 uW, from the network's
13.1 mW over 8,432 sinks less the upper tree. A clock gate (sg13g2_slgcp_1)
draws 1.8 uW with its enable mostly off, the median of release 2.0's 168
gates, and adds about 0.7 uW of clock pin load to the tree above it, so
P_gate is 2.5 uW. A bank of N flops at duty d then saves about

    S = N x (4.0 + 1.2) x (1 - d) - 2.5 uW

and pays for its gate from N = 2.5 / (5.2 x (1 - d)) flops, under one flop
for any duty up to 50%. The formula is an estimate, not a bound. The leaf
share of a flop that is clocked every cycle is nearer 1.9 uW once the
sinks that are already gated or run at the divided clocks are weighed by
their rate, and the formula leaves out the buffers below each gate, which
switch while it is open. Power alone thus sets no useful floor, and the
rule is set by what the sum leaves out. A bank is gated when it has at
least 8 flops, one leaf cluster of the tree (fanout 8), and its workload
duty is at most 45%, where a bank of 8 still saves about 20 uW. Clocks of
60 and 30 MHz count at half and a quarter.

A gate with eight flops or fewer drives them directly. Behind a gate of 9
to 64 flops the tree builder puts one level of buffers, and behind the
512 flops of ``entry_valid`` two, so the gate's clock edge leads its flops
by one to three cells. A gate's latch must hold its enable before that
earlier edge: with 0.25 ns of uncertainty, 0.37 ns from clock to output,
0.35 ns of latch setup and 5% OCV on 2.7 ns of insertion, an enable has
7.09 - 0.95 x lead ns for its logic, 4.5 ns at the very least. At the fast
corner the earlier gate clock adds the same lead to the enable's hold.
Sign-off times both as clock gating checks.

Three kinds of bank are left ungated although the rule would take them.
Banks whose enable is computed from the resequencer's head select or its
expected number E (the missing-number timer, ``stale_count``, ``rel_rest``
and ``rel_sos``) stay as they are, because a gate would hang an enable with
an earlier capture edge on the one-cycle loop of 4.3, and the restart hold
count of 4.5 stays with them. The carrier sides of the gearboxes run at
30 MHz and would save under 0.1 mW in all. The deframers keep the gates of
release 1.0; their silence counters (four banks, 39 flops, about 0.14 mW)
are left out with them. The reorder buffer's page table, the resequencer's
heads and queue, the register block's settings and the counter snapshots
were gated before.

9.3 Gated banks
---------------

Release 3.0's RTL is release 2.1's, with the count stop of 4.5 folded in
from the second ECO's patch, and the gates below added to it. Every gate is
a ``lag_clk_gate`` instance in the RTL, one per bank, whose test enable is
``scan_en``, so that every register shifts in shift mode. Each enable is
computed in the clock domain of its bank, and the registers keep their
asynchronous resets. A bank's registers keep their names, written in
slices from the gated blocks where one vector spans several banks, so that
the gated RTL is proved equal to the ungated one with each gate read as the
load enable of its flops (``make gating-equivalence``). The 110 gates, and
the saving that the formula of 9.2 gives with the measured duties, are
summed by unit below.

==================  =====  =====  ===========
Unit                Gates  Flops  Saving (mW)
==================  =====  =====  ===========
u_compress             19    955         4.57
u_restore              10    869         3.93
g_gearbox[k]          4x5  4x194         3.69
u_store                18    385         1.91
u_sched                13    287         1.19
u_reorder              16    148         0.68
u_regs, clk_cfg         3     70         0.18
u_regs, counters       11    352         1.77
total                 110   3842        17.91
==================  =====  =====  ===========

The counters of the register block load every cycle, because each adds its
event input. Each now has a gate that opens on a non-zero event, so that it
adds the same value in the same cycles and the snapshot reads the same
counts. The aim of 57.2 mW needs 6.3 mW, 35% of the estimate.

9.4 Area
--------

The library has no flop with a load enable, so synthesis puts an enable
term in front of every flop that has one. The gates take that logic out of
3,842 flops: the gated netlist holds about 6,500 fewer cells and about
51,000 um2 less cell area than the ungated one, and 110 gates of 31 um2
each. The outline was sized at 52% utilization from the scan-inserted
netlist at RTL freeze and stays fixed, so the gated netlist fills it to
about 50.8%. No logic is added to reach a size, and the floorplan check
holds the frozen core and a utilization of at most 53%.
