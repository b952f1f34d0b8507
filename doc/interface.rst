..
   ============================================================================
   interface.rst  Ports, flits, events, ring and registers
   ============================================================================

==============================
cxl_txll interface
==============================

cxl_txll is the transmit link layer of one x16 port of a CXL switch. It takes
16-byte slots from the transaction layer, packs them four to a flit, keeps every
numbered flit in a retry buffer, regenerates the CRC-16 and sends 528-bit flits to
the ARB/MUX. Up to four links share the pipeline, one link per cycle, following the
port's bifurcation. This document gives what is seen at the ports and registers.
The plan gives the internal structure.

1. Ports
========

Every data port is registered at the block boundary. The following table lists
the ports by interface. Budgets count from the mean clock arrival at the port
registers.

=====================  =====  ====  ======  ==========================================
Port                   Dir    Bits  Edge    Function
=====================  =====  ====  ======  ==========================================
core_clk               in     1     north   core clock, 941 ps
ring_clk               in     1     north   ring clock, 5 ns, asynchronous to core_clk
core_rst_n             in     1     north   core reset, active low, asynchronous
ring_rst_n             in     1     north   ring reset, active low, asynchronous
slot_valid             in     1     south   slot beat valid
slot_link              in     2     south   link of the beat
slot_mask              in     4     south   valid slots of the beat
slot_data              in     512   south   four 16-byte slots
slot_ready             out    4     south   one per link, registered
slot_next_link         out    2     south   link of the next frame position
flit_valid             out    1     south   flit valid
flit_link              out    2     south   link of the flit
flit_data              out    528   south   flit, CRC in bits 527:512
flit_ready             in     4     south   one per link
rx_event               in     24    south   events from the receive link layer
ring_in_valid          in     1     north   ring beat valid
ring_in_data           in     48    north   ring beat
ring_out_valid         out    1     north   ring beat valid
ring_out_data          out    48    north   ring beat
scan_en                in     1     north   scan shift enable
scan_in                in     8     north   scan chain inputs
scan_out               out    8     north   scan chain outputs
=====================  =====  ====  ======  ==========================================

Budgets in mode func are 424 ps on the slot interface (both directions), 376 ps on
the flit interface, 329 ps on rx_event and 2.5 ns on the ring ports (ring_clk). The
scan ports have half of the shift period.

2. Bifurcation and frame
========================

A link is numbered by the quad of lanes on which it starts. The mode register
(section 7) selects one of four modes. A free-running two-bit frame counter starts
at position 0 in the first cycle after the core reset, and each frame position
belongs to one link as the following table gives.

====  ============  =========  ================  =====================================
Code  Mode          Links      Frame positions   Retry entries (region)
====  ============  =========  ================  =====================================
0     x16           0          0 0 0 0           link 0: 0 to 511
1     2 x8          0, 2       0 2 0 2           link 0: 0 to 255, link 2: 256 to 511
2     x8 + 2 x4     0, 2, 3    0 2 0 3           0: 0 to 255, 2: 256 to 383, 3: 384 to 511
3     4 x4          0 to 3     0 1 2 3           link L: 128L to 128L + 127
====  ============  =========  ================  =====================================

The cycle in which a frame position is issued is a link-cycle of its link. A link
that has no frame position in the mode is absent. A link is present and enabled
when it has a frame position and its bit in LINK_ENABLE is set.

3. Slot input
=============

3.1 Handshake
-------------

A beat is accepted in cycle t when slot_valid is high and slot_ready[slot_link] is
high in cycle t. slot_ready is registered, and is low in every cycle of a core reset
(section 8.1). In cycle t at most one bit is high, that
of the link that owns cycle t's frame position. It is high exactly when that link
is present and enabled, the core is out of reset, flit_ready allows the link-cycle
(section 4.3) and the link has room for a whole beat. slot_next_link is registered
and names the link of the frame position of cycle t + 1, so the transaction layer
can register its choice of link one cycle ahead.

Each link stores up to HELD_SLOTS + 3 slots, three packed and HELD_SLOTS held (six
by default). A link has room for a beat in its link-cycle when it holds at most
HELD_SLOTS - 1 slots at the start of that link-cycle, so that a beat of four slots
still fits when a retry request in the same cycle strands it (section 5.3). The
slots held are those accepted and not yet sent in a protocol flit of an earlier
link-cycle.

In x16, slot_ready for link-cycle t + 1 is formed in cycle t, before link-cycle t
has chosen its flit. The four or fewer slots of a protocol flit formed in
link-cycle t then count as sent only when that flit did not depend on the event of
cycle t. That is the case when link-cycle t would also form a protocol flit with no
event taken in cycle t, and the event taken in cycle t for link 0 is neither a
retry request (received or to send) nor an acknowledgment after a stalled
link-cycle. Such an acknowledgment counts only while a retry request received is
still pending, or while the region has room for a protocol flit only through the
acknowledgments gathered over the stall, since a total above the outstanding count
is discarded (section 5.2). Otherwise those slots count as held for slot_ready of
link-cycle t + 1 alone.

slot_ready does not depend on slot_valid. A beat with slot_valid high for a link
whose slot_ready bit is low is not accepted and must be held or withdrawn by the
transaction layer. A beat with slot_mask equal to zero is accepted and carries no
slot.

3.2 Slots
---------

Slot i of a beat is slot_data[128i+127:128i] and is valid where slot_mask[i] is
set. Valid slots are taken in ascending order of i, and the slots of one link leave
in the order in which they were accepted, four to a flit. The low byte of every
slot (bits 7:0 of the slot) must be zero, because whichever slot becomes the header
slot of a flit has its low byte replaced by the flit header. The low bytes of the
three generic slots are passed as given.

Every accepted slot leaves in exactly one protocol flit. A slot is never dropped,
also not when the link is disabled or the mode changes (the mode cannot change
while a context holds slots, section 7.3).

4. Flit output
==============

4.1 Flit format
---------------

A flit is 528 bits. The following table gives its fields.

============  =================================================================
Bits          Field
============  =================================================================
7:0           flit header (section 4.2)
127:8         rest of the header slot
511:128       generic slots 1 to 3 (slot k in bits 128k+127:128k)
527:512       CRC-16
============  =================================================================

The CRC-16 uses the polynomial 1F053h (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 +
x^4 + x + 1). It is computed over flit_data[511:0], bit 0 first, with the register
preset to FFFFh and no final inversion, and the remainder bit k is flit_data[512+k].
The CRC is generated afresh for every flit sent, replayed ones included.

4.2 Flit header
---------------

The following table gives the header bits.

=====  ==========  ================================================================
Bit    Name        Meaning
=====  ==========  ================================================================
0      control     0 protocol flit, 1 control flit
1      replay      replay-start mark: set on the first flit of every replay
3:2    type        control flits: 0 credit and acknowledgment, 1 retry request,
                   2 replay start, 3 unused; protocol flits: 0
5:4    empty       protocol flits: number of empty generic slots at the end (0 to 3)
7:6    reserved    0
=====  ==========  ================================================================

An empty generic slot is 128 zero bits. The payload of a control flit is as follows.
Bits not listed are zero.

==========================  ============  =========================================
Flit                        Bits          Payload
==========================  ============  =========================================
credit and acknowledgment   17:8          acknowledgments returned (0 to 1023)
credit and acknowledgment   27:18         credits returned (0 to 1023)
retry request               17:8          sequence number the receiver expects
replay start                none          header only, replay bit set
==========================  ============  =========================================

4.3 Flit kinds and priority
---------------------------

Protocol flits and credit and acknowledgment flits are numbered. Each link has a
10-bit sequence number that starts at 0 after the core reset and after every mode
change, and a numbered flit takes the next one. Numbered flits are stored in the
link's retry region and can be replayed. Retry-request flits and replay-start
flits are not numbered and not stored. Sequence numbers are not carried in the
flit, so the receiver counts numbered flits.

A link-cycle carries at most one flit. The first of the following that applies
decides it.

1. flit_ready[L] was low in the cycle before the link-cycle: no flit.
2. A retry request received is applied in this link-cycle (section 5.3): the first
   flit of its replay, or a replay-start flit. Otherwise, a replay is in progress
   and no retry request to send is pending: the next flit of the replay.
3. A retry request to send is pending: a retry-request flit. A replay in progress
   resumes in the next link-cycle with the flit it would have sent.
4. The pending acknowledgment count has reached the acknowledgment threshold, or
   the pending credit count the credit threshold, and the region has room for a
   credit and acknowledgment flit: that flit.
5. The slots that the link holds, with those of the beat accepted in this
   link-cycle, number four or more, and the region has room for a protocol flit:
   a full protocol flit of the four oldest.
6. No beat is accepted in this link-cycle, the link holds one to three slots, and
   the region has room for a protocol flit: a protocol flit of those slots, with
   the rest empty.
7. The pending acknowledgment or credit count is not zero, the link is enabled,
   and the region has room for a credit and acknowledgment flit: that flit.
8. Otherwise no flit.

A credit and acknowledgment flit carries the whole pending counts at the time that
it is formed, and those amounts are taken off the pending counts. A disabled link
sends no credit and acknowledgment flit and no retry request (section 5.5).

The region has room for a protocol flit, or for a credit and acknowledgment flit
that returns no acknowledgment, while at least two of its entries are free. A credit
and acknowledgment flit that returns at least one acknowledgment may take the last
free entry. No numbered flit is sent while every entry of the region is in use. This
keeps an entry for the flit that frees the peer, so that two ends with full regions
cannot block each other.

4.4 flit_ready
--------------

The output cannot stall. flit_ready[L] is sampled in the cycle before each
link-cycle of link L, and when it is low that link-cycle carries no flit and
accepts no beat. The flit of the link-cycle issued in cycle t leaves in cycle t + 6.
A flit of link L can therefore leave in cycle c only if flit_ready[L] was high in
cycle c - 7. An ARB/MUX that cannot take a flit of link L in cycle c must hold
flit_ready[L] low from cycle c - 7 at the latest.

4.5 Latency
-----------

The following table gives the latencies without contention, counted from the
link's own cycle.

==========================================================  =======  =======
Path                                                        Design   Limit
==========================================================  =======  =======
beat that completes a flit, accepted in cycle t, to flit    t + 6    t + 7
retry request received in cycle t, to first replayed flit   t + 6    t + 8
==========================================================  =======  =======

5. Receive events
=================

5.1 Encoding
------------

rx_event carries at most one event per cycle, sampled at every rising edge of
core_clk. It has no ready, and every event is taken in the cycle it is presented.
The following table gives the fields.

========  ========  ===============================================================
Bits      Name      Meaning
========  ========  ===============================================================
23:21     kind      0 none, 1 acknowledgment received, 2 retry request received,
                    3 retry request to send, 4 credits and acknowledgments to
                    return, 5 to 7 unused (ignored and counted as dropped)
20:19     link      link of the event
18:0      payload   by kind, below
========  ========  ===============================================================

The following table gives the payload of each kind.

====  =========================  ==========  ======================================
Kind  Event                      Bits        Payload
====  =========================  ==========  ======================================
1     acknowledgment received    9:0         number of flits acknowledged
2     retry request received     9:0         sequence number to replay from
3     retry request to send      9:0         sequence number the receiver expects
4     credits and acks to        8:0         acknowledgments to return
      return                     17:9        credits to return
====  =========================  ==========  ======================================

5.2 Accumulation
----------------

Events are accumulated per link until the link's next link-cycle. Acknowledgment
counts and the pending acknowledgment and credit counts add up and saturate at
1023. A later retry request received replaces an earlier one not yet served, and
likewise a later retry request to send.

In its link-cycle a link first applies the acknowledgments received, then the retry
request received. The acknowledgments accumulated for the link-cycle are applied as
one total. A total of more flits than are outstanding is discarded as a whole,
however many events it gathers (several of them can wait over link-cycles that
flit_ready stalled), sets STATUS.ack_discarded and counts once in DISCARD_COUNT. A
retry request whose sequence number S lies outside the window from the
acknowledgment pointer A to the write pointer W, that is (S - A) mod 1024 greater
than (W - A) mod 1024, is discarded, sets STATUS.retry_discarded and counts in
DISCARD_COUNT. An event and a slot beat for the same link in the same cycle are
both taken.

An event taken in cycle t for link L, when cycle t is a link-cycle of L, is applied
by that link-cycle. Taken in another cycle, it is applied by the link's next
link-cycle. A link-cycle that carries no flit because flit_ready was low applies no
event, and the events stay accumulated for the next one. A retry request received in
the link's own cycle therefore turns that same link-cycle into a replay.

5.3 Replay
----------

A retry request for sequence number S with S not equal to W starts a replay of the
flits S to W - 1 from the retry buffer, one per link-cycle, the first of them with
the replay bit set. The replay has priority over every other flit of the link
except a retry-request flit (section 4.3), so no new numbered flit is sent until
the replay ends. A retry
request for S equal to W is answered with one replay-start flit, which is not
numbered and reads no buffer entry, and the next numbered flit is S.

A retry request accepted while a replay is in progress restarts the replay from its
own sequence number, with the replay bit on its first flit. Acknowledgments
received during a replay move the acknowledgment pointer but do not change the
replay. The slots of the beat accepted in a link-cycle that turns into a replay are
held and leave after the replay.

5.4 Receive link layer
----------------------

The retry protocol holds only if the receive link layer keeps to the following
rules, because the replay bit carries no sequence number and neither a retry-request
flit nor the first replayed flit is itself replayed.

- It presents at most one retry request to send (kind 3) until a flit with the
  replay bit has arrived or its timeout has passed. The timeout must be longer than
  the round trip plus the bound below. A flit with the replay bit that arrives with
  no request outstanding is an error.
- It repeats its retry request when no flit with the replay bit has arrived within
  that timeout. The transmitter restarts a replay on a repeated request.
- It passes every retry-request flit with a good CRC on as a retry request received
  (kind 2) in every state, also while it drops flits waiting for a replay.

A retry request to send taken in cycle t is sent in the first link-cycle, from the
one that applies it (section 5.2), that flit_ready allows and that does not start or
restart a replay. With flit_ready high and no retry requests received for the link
in two of its consecutive link-cycles, the retry-request flit leaves by cycle
t + 2P + 5, where P is the spacing of the link's link-cycles (1 in x16, 2 for an x8
link, 4 for an x4 link). A peer that keeps these rules sends at most one retry
request per round trip, so this holds on a working link.

Because credit and acknowledgment flits are numbered, two enabled idle ends keep
exchanging one acknowledgment-only flit per round trip. A link is stopped by
clearing its LINK_ENABLE bit.

5.5 Disabled and absent links
-----------------------------

A disabled link accepts no beat. It still sends the slots that it holds, and it
still applies acknowledgments received and serves retry requests received and
replays until its region is empty and no replay is pending. It sends no credit and
acknowledgment flit and no retry request, and it takes no new numbered flit once its
slots have left. A retry request to send that is pending when the link is disabled
is kept, and it is sent by rule 3 of section 4.3 once the link is enabled again.
Pending acknowledgment and credit counts are kept while the link is disabled and
are returned once it is enabled again. The following events are dropped, counted
in DROP_COUNT and flagged in STATUS.event_dropped: every event for an absent link,
kinds 3 and 4 for a disabled link, kinds 1 and 2 for a disabled link whose region
is empty with no replay pending, and kinds 5 to 7.

A LINK_ENABLE write executed in core_clk cycle t (the register reads the new value
from cycle t + 1) applies to the flit choice of the link-cycles issued from cycle t,
to the drop rules above for events taken from cycle t + 1, and to slot_ready from
cycle t + 2. slot_ready of cycle t + 1, in x16 with its projection of link-cycle t,
still follows the old value.

6. Ring
=======

6.1 Beat
--------

The ring is a one-beat register ring on ring_clk through every copy of the block.
The following table gives the beat.

========  ==========  =============================================================
Bits      Name        Meaning
========  ==========  =============================================================
47:44     hop         requests: hops still to go; responses: hops since the answer
43        response    0 request, 1 response
42        write       1 write, 0 read
41        error       responses: the request failed
40        reserved    0
39:32     address     register address
31:0      data        write data, read data, or zero
========  ==========  =============================================================

6.2 Node
--------

The beat taken from ring_in in ring_clk cycle k leaves on ring_out in cycle k + 1,
as follows.

- A request with hop not zero is forwarded with hop decreased by one.
- A response is forwarded with hop increased by one, saturating at 15.
- A request with hop zero is consumed. If the node holds no request, the request is
  taken and the beat leaves empty. If the node already holds one, the beat leaves as
  an error response with hop 0 and data 0 in its place.
- An empty beat carries the node's response, if one is ready, with hop 0.

A taken request crosses to core_clk, is executed on the registers, and its response
crosses back. A response copies the write bit and the address of its request.
Writes answer with the request's 32 data bits, also when the write is refused or
ignored. Reads answer with the register value. A request to an unmapped address,
and a refused mode write, answer with the error bit set, and an unmapped read with
data zero. A write to a read-only register or bit is ignored and answered without
error. The node holds one request from consumption until its response has left.
The response leaves at the first ring_clk edge, from the sixth after the one that
consumed the request (the seventh where the handshake meets a synchronizer's
capture window), at which ring_in brings no beat. The node takes the next request from the
edge after the one that sent its response.

6.3 Resets on the ring
----------------------

A request taken while the core is in reset, or held when a core reset begins, is
answered with an error response with data zero, also when its success response was
ready but not yet sent. It stays an error response when passing beats keep it from
leaving until after the core reset has ended. The ring side sees the core reset
through a synchronizer, so a request taken up to three ring_clk cycles after
core_rst_n rises can still be answered with an error. A success response can still
leave up to the fourth ring_clk edge after core_rst_n falls. An error response
means that the access has no lasting effect: it was not executed, or the core reset
that caused the error cleared the register again.

From the third ring_clk edge after ring_rst_n falls until the second edge after it
rises, the node takes no beat, ring_out_valid is low, and the core side drops any
request that it holds (a write already executed stays executed). A request taken
at the first or second edge after the fall is dropped by both sides, so it is never
executed and gets no response. A request taken before the fall is executed, with
the core out of reset, and its response is lost unless it has left on ring_out by
the second edge after the fall.

7. Registers
============

7.1 Map
-------

The registers are 32 bits wide, in the core domain. The following table lists them.
Unlisted bits read zero and ignore writes.

=======  ===============  ======  ===========  ====================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  ====================================
00h      ID               RO      5458_4C4Ch   block identifier
01h      MODE             RW      0            1:0 mode code (section 2)
02h      LINK_ENABLE      RW      Fh           3:0 enable per link
03h      THRESHOLD        RW      0010_0010h   9:0 acknowledgment, 25:16 credit
04h      STATUS           mixed   see below    see below
05h      DROP_COUNT       RO/W    0            15:0 events dropped
06h      DISCARD_COUNT    RO/W    0            15:0 events discarded
08h-0Bh  REPLAY_COUNT[L]  RO/W    0            15:0 replays started on link L
=======  ===============  ======  ===========  ====================================

The counters saturate at FFFFh, and a write of any value clears them. An event in
the same cycle as a clearing write still counts, so the counter then holds one (or
two). Counters and sticky bits follow their events by one core_clk cycle. STATUS
holds the following bits. The sticky bits reset to zero and are cleared by writing
one to them, and a set in the same cycle as the clear wins. REPLAY_COUNT counts every
accepted retry request with S not equal to W, a restart included.

=====  ================  ======  ==================================================
Bit    Name              Access  Meaning
=====  ================  ======  ==================================================
0      mode_refused      W1C     a MODE write was refused
1      ack_discarded     W1C     an acknowledgment was discarded
2      retry_discarded   W1C     a retry request was discarded
3      event_dropped     W1C     an event was dropped
11:8   region_empty      RO      per link: every stored flit acknowledged
15:12  replay_active     RO      per link: a retry request received and not yet
                                 applied, or a replay in progress
16     idle              RO      pipeline and every context empty, nothing pending,
                                 pending acknowledgment and credit counts included
=====  ================  ======  ==================================================

7.2 Thresholds
--------------

A credit and acknowledgment flit outranks new protocol flits once the pending
acknowledgment count reaches THRESHOLD[9:0] or the pending credit count reaches
THRESHOLD[25:16] (section 4.3). A count reaches its threshold when it is not zero
and at least equal to the threshold, so a threshold of zero or one gives that rank
whenever the count is not zero.

THRESHOLD can be written at any time, also while counts are pending and beats
flow. The new value applies from one link-cycle on. In x16, slot_ready of the
link-cycle after it already counts on the flit that this link-cycle forms under the
new value, so the rules of sections 3.1 and 3.2 hold across the write.

7.3 Mode change
---------------

A MODE write is carried out only when every LINK_ENABLE bit is clear, those of
absent links included, every region is empty, no replay or retry request is
pending, every context is empty and the pipeline is empty (STATUS.idle with
region_empty all set). It then clears every context, pointer, sequence number and
event accumulator in one cycle. Pending acknowledgment and credit counts keep
STATUS.idle low, so a link that holds them is enabled to return them before the
mode change. A MODE write at any other time changes nothing, sets
STATUS.mode_refused and answers with the error bit. A write of the current mode
follows the same rule.

8. Resets
=========

8.1 Core reset
--------------

core_rst_n is synchronized to core_clk by two flops and resets the core logic
synchronously. It must be held low for at least 25 ns (five ring_clk periods), so
that the ring side sees it and every clock gate, pipeline stage and crossing is
cleared. The core logic is in reset from the second rising edge of core_clk after
core_rst_n falls. From that edge slot_ready is low and rx_event is ignored, and
from the third edge flit_valid is low, so a flit formed before the reset can still
leave in the cycle after the second edge. The core logic leaves reset at the second
rising edge of core_clk after core_rst_n rises. From the third rising edge on,
rx_event is taken and slot_ready can be high. During the core reset ring requests
are answered with an error.

The core reset clears every context, pointer, sequence number, accumulator and
register to its reset value. The ring keeps forwarding beats.

8.2 Ring reset
--------------

ring_rst_n is synchronized to ring_clk by two flops. It must be held low for at
least 25 ns (five ring_clk periods), so that the core side sees it and drops the
crossing. The node takes beats from the third rising edge of ring_clk after
ring_rst_n rises. The core side, its traffic and its registers are not affected.

8.3 Both resets
---------------

Both resets may be asserted and released in any order and at any time. Each
domain then follows its own rule above. Every edge count in this section assumes
that the pin changes outside the synchronizer's capture window. A change inside it
can be taken one edge later.

9. Scan
=======

In mode shift scan_en is high and both clocks run at 10 ns, in phase. Eight chains
run from scan_in[i] to scan_out[i]. The scan flops invert, so a chain of odd length
inverts the pattern. Chain lengths are given in the plan.
