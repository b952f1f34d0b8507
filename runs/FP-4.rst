..
   ============================================================================
   FP-4.rst  First full pass on the retry controller change
   ============================================================================

====================================================
FP-4  First full pass on the retry controller change
====================================================

1. Run
======

FP-4 was meant as the release run. ``make signoff`` ran from an empty build
folder in a clean clone of commit ff37710, placed so that the locked limits
resolve, on eight threads on cores 0 to 7. It is the first full pass on the
txll_retry change (commits 0aaf422, de6863e and f8fe007). The ECO stage stopped
twice. Each time the clone was moved on to the commit that mended it and
``make signoff`` went on, and only the ECO stage and the stages after it ran
again, because no input of an earlier stage had changed in content. The
following table gives the three states.

=========  ===========================================================================
Commit     ECO stage
=========  ===========================================================================
ff37710    Round 1 stopped in repair_timing with GRT-0703 (no route segment at a pin
           of a merged net) in its first move, a buffer removal, inside the
           incremental global route.
5097893    Buffer removal left out. Round 1: two incremental sessions stopped on
           DRT-1231 in their third iteration (SI of u_ring.held_address[6], then SE
           of rb_flit[300]), and the whole-block route left setup at -16.7 ps
           (u_out.sl_take_new to flit_data[512] to [525]) and hold at +1.6 ps.
           Round 2: an incremental route of 155 nets, clean in 16.5 minutes, left
           setup at -2.3 ps on the same paths. Round 3 stopped in repair_timing with
           RSZ-0074 (a global route reaching one of three pins), and make deleted the
           database.
5b0e050    A round of more than 400 changed nets routes whole in its first session,
           the ECO repairs hold to 8 ps, and setup misses that the route leaves are
           mended by swapping the failing paths' logic cells to SLVT. Round 1 ended
           with setup +15.5 ps and hold +4.7 ps after 182 swaps, and round 2 found
           nothing to repair.
=========  ===========================================================================

2. Stages
=========

The following table gives the flow's own figures per stage (setup at SS, hold at
FF, the flow's extraction from the routing stage on).

=============  =========  ========  =========  ======  ===========  ==========
Stage          WNS (ps)   TNS (ps)  Hold (ps)  Slew    scan_en      Area (um2)
                                               misses  tree (ps)
=============  =========  ========  =========  ======  ===========  ==========
placement      +7.0       0         \-         \-      130.3        6,177
clock tree     +1.3       0         -0.4       0       130.3        7,047
global route   -0.2       -0.2      +4.9       0       138.1        7,105
routing        -1.6       -1.6      -13.1      19      115.9        7,105
ECO round 1    +15.5      0         +4.7       0       114.6        7,204
=============  =========  ========  =========  ======  ===========  ==========

Against FP-3 the new RTL gains 33 ps at placement (-26.0 ps there) and 21.6 ps
at global route. Round 1 of 5b0e050 inserted 28 slew buffers, 4 setup buffers
and 431 hold buffers, so 2,642 nets changed, and routed the whole block again
(47,977 nets, 0 router violations) in 34.1 minutes.

3. Sign-off run
===============

The whole sign-off run of ``make signoff`` (signoff 1.6d) ended
``SIGNOFF FAIL cxl_txll (not signed off): 24 passed; failed: crossings, routing,
drc, lvs, rebuilt, record``. The failures and their causes:

====================  ==============================================  ==========================================
Check                 What failed                                     Cause
====================  ==============================================  ==========================================
routing, drc          15,823 M2 Min_Area and 4,999 corner-spacing     The Vt swaps were written to the database
                      markers in the router's check, 18,826 V1.M2.    after the extraction of the same session,
                      EN.2 and 2,054 corner-spacing markers in the    which drops the router's patches.
                      deck
lvs                   gds/wires: 17 wires, vias or pins of the        As above.
                      database missing from the GDS, on M2
crossings             u_ring.u_core_reset_view.stage1 feeds           Placement stitched the ring_clk part of
                      scan_lockup_4 and u_ring.core_reset_seen        chain 4 to end on that first stage. The
                                                                      stitch guarded only a chain's end.
rebuilt               the three Liberty models differ                 handoff/ holds the views of FP-3.
record                cell_area_um2 7,203.9 against 7,055.5           runs/signoff.csv holds FP-3.
====================  ==============================================  ==========================================

Setup was +15.5 ps at func SS (u_retry.event_acks[0] to slot_ready[2]) and hold
+4.7 ps at func FF, on a layout without the router's patches. Power on the
workload was 78.1 mW (estimate). The project's own checks of ``make signoff``
passed: floorplan, SLVT 4.60% (2,167 of 47,128), check_kit, scan shift through
8 chains of 1,147 and 1,148 flops, the four-state reset, and the timing model
within 3 ps or 2% at SS and FF, with the bad-input tests failing as they must.

4. Fixes
========

Commit e8741a5 mends both causes in the flow:

- the ECO swaps Vt in a round of its own that reads the database and the SPEF,
  swaps, and writes the database without extracting. On the routing-stage
  database of FP-4 such a session took setup from -1.6 to +13.2 ps with 123
  swaps, and the DEF written before and after differed only in the 123
  components' masters;
- placement no longer lets the part of a chain on the other clock pass to its
  lockup latch from a synchronizer's first stage, as it already kept a chain
  from ending on one.

The next full pass starts at placement, because the stitch changed. The picture
pictures/FP-4_layout.png is drawn from the GDS of this pass.

5. Not run or open
==================

- The release run. handoff/ and runs/signoff.csv still hold FP-3.
- The incremental ECO route stopped on DRT-1231 in three of four sessions of
  this pass. Routing again the net of the pin it named (a fourth attempt) led to
  a stop on another pin. Only the round of 155 nets routed clean.
