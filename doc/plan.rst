..
   ============================================================================
   plan.rst  Specification: structure, floorplan, clocks and budgets
   ============================================================================

==============================
cxl_txll plan
==============================

1. Design
=========

cxl_txll is the transmit link layer of one x16 port of a CXL switch, on ASAP7,
flat, at 941 ps. One pipeline packs 16-byte slots into 528-bit flits, stores every
numbered flit in a retry buffer, regenerates the CRC-16 after the new/replay select
and replays on request. It serves up to four links and changes link context every
cycle to follow the port's bifurcation. The retry buffer keeps 512 entries of 512
bits in eight fakeram_256x128 macros, two banks deep and four macros wide. The
withdrawn fakeram7_256x256 shape appears in no view that the flow reads.

What is seen at the ports and registers is given in the interface document (cxl_txll
interface). This document gives the structure, the floorplan, the clocks and the
budgets from which the sizes follow.

2. Units
========

The RTL has one module per file. The following table lists the units in the order
of the data flow.

================  =================================================================
Module            Function
================  =================================================================
txll_sched        frame by mode, link-cycle issue, slot_ready, flit_ready sampling
txll_ctx          context store with the PK bypass, one clock gate per link
txll_pack         slot compaction, crossbar, packed and held slots, flit formation
txll_retry        event decode and accumulation, pointers, replay state
txll_rbuf         retry buffer: two banks of four txll_sram, bank mux, read register
txll_out          new, replay and control select, replay-start mark, output register
txll_crc          CRC-16 over the 512 slot bits
txll_ring         ring node on ring_clk and the crossing to core_clk
txll_csr          core-domain registers
txll_sram         wrapper of fakeram_256x128
txll_clock_gate   wrapper of the ICG cell
txll_sync         flop synchronizer, two stages unless set
================  =================================================================

3. Pipeline
===========

A frame position issued in cycle t is a link-cycle. It passes the stages in the
following table. The retry buffer is accessed at one fixed stage, so the read of one
link-cycle and the write of another never meet and one access per cycle suffices.

=====  =====  ====================================================================
Stage  Cycle  Work
=====  =====  ====================================================================
IN     t      slot handshake, input registers, rx_event register, flit kind
CX     t+1    context read by link, bypass flag, slot compaction, event accumulation
PK     t+2    context loop, crossbar, write-back, flit header, buffer command
RB     t+3    macros sample the command, new flit to a delay register
RD     t+4    SRAM read, bank mux into the read register, second delay register
SL     t+5    new, replay or control select, replay-start mark, CRC, output register
out    t+6    flit on the ports
=====  =====  ====================================================================

A new flit leaves 6 cycles after the beat that completes it, against the limit of 7.
A retry request received in its link's own cycle reaches PK through the controller's
register and its first replayed flit leaves 6 cycles later, against the limit of 8.
One spare cycle can serve a register between the macros and the bank mux or a
second CRC stage. It moves both latencies, because new and replayed flits must stay
aligned at SL.

In x16 the same context is in PK every cycle. The loop from the PK register through
bypass select, slot occupancy, pointer increment and write-back select back to the
PK register is one cycle. The wide slot data follows select signals computed from
small counts, so each 128-bit multiplexer sees one select level per cycle.

slot_ready comes from a projected slot count per link. It adds each granted beat
and subtracts four for each link-cycle that will form a protocol flit, so beats
granted but not yet written back are counted. The causes of a link-cycle without a
protocol flit are decoded ahead of the grant where they can be: flit_ready from the
pin, a retry kind on rx_event, a full region predicted from the pointers less the
flits in flight, and a credit flit due. A retry request received in the link's own
cycle turns that link-cycle into a replay after its beat was granted. Three packed
slots and that stranded beat need four held slots, so HELD_SLOTS is at least 4.

The credit decision in CX uses the acknowledgment and credit limits registered in
the cycle before, which are the ones the projection of that cycle used, so a
THRESHOLD write cannot turn a projected protocol flit into a credit flit. The
retry controller keeps the headroom of a link (outstanding flits less the
acknowledgments gathered) in 12 bits. Once negative it is held, so acknowledgments
gathered over stalled link-cycles cannot wrap it into a total that seems to fit.

4. Context store and retry buffer
=================================

4.1 Context store
-----------------

Each link's context holds three packed slots, HELD_SLOTS held slots and about 54
bits of pointers and counts. The following table derives its size.

=========================  =====================  ============
Item                       Per link               Four links
=========================  =====================  ============
packed slots               3 x 128 = 384 bits     1,536 bits
held slots (HELD_SLOTS 4)  4 x 128 = 512 bits     2,048 bits
pointers and counts        about 54 bits          216 bits
total                      about 950 bits         3,800 bits
=========================  =====================  ============

The table uses the first planned value of HELD_SLOTS. The design uses 6 (section
9), which adds 2 x 128 bits a link, about 1,000 bits in all.

Each link's context has its own clock gate. The gate is enabled in that link's PK
cycle, during the synchronized core reset and in the clear cycle of a mode change.

4.2 Retry buffer
----------------

The buffer keeps 512 entries of 512 bits, slots only, because the CRC is generated
again on replay. Bank b holds entries 256b to 256b + 255, and macro (b, j) holds slot
j of each of them, so each bank is four macros wide and a link-cycle reads or writes
one whole bank. The entry of a sequence number is the link's region base plus the
number modulo the region size, and bit 8 of the entry selects the bank. A pointer
carries one bit more than the region index, so a full region is told from an empty
one.

Each macro is clocked through a clock gate of its own, and the four gates of a bank
open together in the cycle before the edge on which that bank is accessed, from the
registered chip enable of the bank. The macro's view charges 1.345 pJ on every clock
edge, chip enable or not, so an ungated bank that is not accessed draws about
2.9 mW a macro. One cycle accesses at most one bank. The read register loads only in
the cycle after a buffer read, and during reset, so that it leaves reset at zero.
The SL select masks it in every other cycle.

5. Clocks, resets and scan
==========================

5.1 Clocks
----------

core_clk (941 ps) and ring_clk (5 ns) are asynchronous. Both enter at the centre of
the north edge. The clock gates are ICG cells whose test enable is scan_en, one for
each link's context, one for each SRAM and one for the read register. The SRAM
gates hang on the register tree, each at its macro's clock pin and followed by a
buffer, and are balanced with the command and read registers, because each macro
input needs about 50 ps of hold. The tree builder would hang them on a leaf and
clock the macros a gate and a buffer late.

The only paths between the clocks are the ring crossing and the two reset-state
synchronizers. The request passes through a four-flop synchronizer, two stages more
than the core side's view of the ring reset, so that the core side sees a ring reset
no later than a request raised at the same ring_clk edge. The acknowledge passes
through a two-flop synchronizer, and the address and data are held stable while the
request is up. Their delay is bounded by the constraints to one period of the
capturing clock.

5.2 Resets
----------

Each reset is synchronized into its own domain by a two-flop synchronizer and acts
on the logic as a synchronous reset. Each domain also receives the other's reset
state through a synchronizer. The minimum length of each reset follows from the
slower clock, because the ring side must see a core reset and the core side must
see a ring reset. A level must be stable for two ring_clk edges to pass a two-flop
synchronizer and may arrive just after an edge, which gives three periods. One more
period lets the receiving side act on it, and one period of margin covers the
synchronizer's own reset release. Five ring_clk periods give the minimum of 25 ns
for both resets. 25 ns is 27 core_clk periods, far more than the core's two
synchronizer stages and its one-cycle clear.

5.3 Scan
--------

In mode shift both clocks run at 10 ns, driven in phase by the tester, and the
constraints time them together. There are eight chains of equal length within 5%,
stitched by placement. A chain that passes from ring_clk to core_clk flops does so
through a lockup latch, and no chain ends on the first stage of a synchronizer.

The flow times one mode at a time and reads the functional constraints, in which
paths between ring_clk and core_clk flops have no check. For hold repair it adds a
copy of each clock at the shift period, exclusive with the functional clocks and
timed for hold alone, so that those paths get hold buffers in the same session. The
sign-off command times each mode on its own.

scan_en reaches the enable pins of the 9,183 scan flops and of the 13 clock gates.
It is distributed by a buffer tree of its own, built at placement
right after the chains are stitched, and not by the flow's generic repair. Shift runs
at 100 MHz, so slew and not delay sizes the tree. The slew of a long net on M2 and
M3 is set by the resistance of its wire, which grows with the square of its length,
so each level keeps its nets short. The following table gives the levels.

=======  ============  =====  ===========================================
Level    Cell          Count  Load
=======  ============  =====  ===========================================
root     BUFx16f       1      two trunks, from the north pin
trunk    BUFx12f       2      the taps of four chain strips, along the
                              north edge
tap      BUFx8         8      the chain buffer in the middle of its strip
chain    BUFx12f       8      the branches of its chain
branch   BUFx8         72     eight leaves, consecutive along the chain
leaf     BUFx6f        576    16 consecutive flops of the chain, and a
                              clock gate on the nearest leaf
=======  ============  =====  ===========================================

A leaf drives about 17 fF over a box of about 10 um. The tree's target is 160 ps at
placement, half the library's 320 ps limit, because the routed wire of such nets is
up to twice what the placement estimate assumes. Its nets and buffers are marked do
not touch once built, so that no repair or ECO reroutes or resizes them, and every
stage report gives the tree's worst slew. The run record SE-1 gives the cause of the
slew misses that the generic tree showed after routing.

6. Floorplan
============

6.1 Core size
-------------

The core is sized so that standard cells, taps and macros fill 52% of it at the
floorplan, the cells counted after the scan flop swap. The die is a 1.6:1 rectangle
with the south edge long and 2.16 um between core and die edge. The plan assumed
about 8,700 um2 of cells. The following table gives the areas that the floorplan
of run PL-2 was sized from.

========================  =============
Item                      Area (um2)
========================  =============
standard cells            5,909
taps                      170
macros (8 x 16.72 x 84)   11,236
total                     17,315
core at 52%               about 33,300
========================  =============

The floorplan rounds the core to rows and tracks, which gives 230.7 x 142.6 um
(52.65% at the floorplan) and a die of 235.0 x 146.9 um. The macros take 84 um of
the core height, which leaves about 58 um below them for the logic.

6.2 Pins
--------

The south edge carries 1,084 pins, one per 0.21 um of a 231 um core edge, on M5. Byte lane k (0 to 63) is slot_data[8k+7:8k] followed by
flit_data[8k+7:8k], with lane 0 at the west corner and the CRC bytes after lane 63.
The control pins of the slot and flit interfaces and rx_event sit together between
lanes 31 and 32. The north edge carries the clocks, resets, scan and ring pins,
grouped at its centre. The pin order is a committed file that the flow reads.

6.3 Placement
-------------

Slot j of every stage lies in quarter j of the width, above its own byte lanes. The
input, output and CRC registers sit by the south pins, the crossbar and context
store in the middle band, and the retry buffer along the north edge. The macros
form four pairs, one above each quarter. Pair j holds macro (0, j), mirrored so that
its pins face east, and macro (1, j), with its pins facing west, around a channel of
about 14 um for the bank mux, the read register and the SRAM input hold buffers.
The macros are flush with the north core edge. A gap at the centre of the north
edge, between pairs 1 and 2, takes the north pins, the ring node, the CSR and the
clock entry.

7. Power
========

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps that also reach the macros' M4 supply pins, M7 straps, and
an M8 and M9 mesh whose M9 straps are the block's supply pins. The static drop
limit is 3% of the supply on each rail, with 3 mW for each SRAM macro. The
following table gives the straps that the power-grid stage builds (flow/settings.tcl).

=====  ==========  ==========  ===========
Layer  Direction   Width (um)  Pitch (um)
=====  ==========  ==========  ===========
M1     rails       0.018       one row
M2     rails       0.018       one row
M5     vertical    0.12        5.4
M6     horizontal  0.288       5.4
M7     vertical    0.544       10.8
M8     horizontal  1.6         21.6
M9     vertical    1.6         21.6
=====  ==========  ==========  ===========

The M5 pitch of 5.4 um is a multiple of the row height, and it puts several straps
over each macro's M4 supply pins, which run the macro's full height. The upper
pitches double at each step up, because each layer carries the current of the one
below over a wider span. The macros draw 24 mW. With logic power of the same
order the block draws about 70 mA per rail at 0.7 V, against a drop budget of
21 mV at TT. The drop is measured by the sign-off command's ir check on the
workload's activity, and the figure stands in the README with its run.

8. Timing budget
================

At SS, 0.63 V and 100 C, the period of 941 ps loses 28 ps of setup uncertainty and
5% OCV on cells and nets, and the SRAM's typical-only view is derated by 10% on its
delays and on its setup and hold checks. The following table derives the main
budgets.

===============================  ==================================================  ========
Path                             Derivation                                          Budget
===============================  ==================================================  ========
PK loop, logic and wire          (941 - 28 - 28) / 1.05 - 85 (SDFHx1 clock to Q)     750 ps
slot input, slot_ready           941 - 424 - 28 - 30 (port skew) - 15 (clock OCV)    444 ps
flit output, flit_ready          941 - 376 - 28 - 30 - 15                            492 ps
rx_event                         941 - 329 - 28 - 30 - 15                            540 ps
SRAM clock to output             218 x 1.10                                          240 ps
===============================  ==================================================  ========

The loop budget is rounded down from 758 ps. The clock OCV term is 5% of about
300 ps of insertion delay. Because the port budgets are tight, every port register
sits by its pin. Hold is also checked at FF.

9. Size
=======

The plan estimated about 48,000 placed instances and about 9,000 flops. HELD_SLOTS
sets the size of the context store, and the first syntheses at each allowed value
gave the counts in the following table (flat, SS, after the scan flop swap, run
HS-1 in runs/).

==========  ==============  =======  ================
HELD_SLOTS  Instances       Flops    Cell area (um2)
==========  ==============  =======  ================
4           29,811          8,037    5,246
5           31,622          8,559    5,580
6           32,960          9,045    5,861
==========  ==============  =======  ================

HELD_SLOTS is 6, the value nearest the estimate. The flop count matches the plan,
but ASAP7's compound cells absorb much of the logic, so the instance count stays
about 30% below the estimate and the planned size is corrected to about 35,000
placed instances. The design is neither padded nor cut to reach the estimate. The
smaller cell area also gives a smaller core than the plan first assumed (section 6.1),
since the core is sized from the cells actually synthesized.

10. Verification
================

The testbench checks the ports and registers against its reference model in the
twelve runs that the sign-off command repeats for gate-level simulation and mutants,
so each run is kept short. REPLAY_COUNT needs 65,535 replays on a link to saturate,
far more than such a run can hold, so one more run (+test=replays,
``make replay-count``, part of CI) stands outside the sign-off runs. In mode 3 it
issues about 262,000 retry requests over the four links and reads each link's
counter over the ring at a pattern and at its complement, so that every bit is read
as 1 and as 0, then at FFFFh, again after further replays, after a clearing write to
each link in turn and after a few replays more. ``make test-replay-count`` runs the
same case on copies of the RTL with bit 13 stuck at 0 and with a counter that wraps
past FFFFh, and passes only when both fail.
