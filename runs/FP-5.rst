..
   ============================================================================
   FP-5.rst  Full pass with the Vt-swap round and the stitch guard
   ============================================================================

===========================================================
FP-5  Full pass with the Vt-swap round and the stitch guard
===========================================================

1. Run
======

FP-5 ran in the clone of FP-4 (runs/FP-4.rst), moved on to commit e8741a5, with
``make signoff`` on eight threads on cores 0 to 7. Synthesis, the floorplan and
the power grid were kept from FP-4, because none of their inputs changed in
content; placement and every later stage ran again, because the scan stitch
changed. Against FP-4 the flow

- keeps the part of a scan chain on the other clock from passing to its lockup
  latch from a synchronizer's first stage;
- swaps Vt in an ECO round of its own, which reads the database and the SPEF,
  swaps the logic cells of failing setup paths to SLVT and writes the database
  without extracting, so that the router's patches stay.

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
global route   -0.2       -0.2      +4.9       0       138.1        7,103
routing        -13.0      -46.2     -13.4      19      113.6        7,103
ECO round 1    -9.4       -23.1     +4.6       0       106.2        7,199
ECO round 2    +15.6      0         +4.6       0       106.2        7,199
=============  =========  ========  =========  ======  ===========  ==========

Global routing ended without overflow, and detailed routing with 0 violations.

3. ECO
======

Round 1 inserted 652 hold buffers and mended the 19 slew misses; 2,611 nets
changed, more than the 400 above which a round routes the whole block at once,
so it routed all 47,917 nets again in 36.0 minutes with 0 router violations.
It left setup at -9.4 ps (five endpoints) and hold at +4.6 ps.

Round 2 found hold and the electrical limits met and setup under its floor, so
it was a Vt-swap round: it swapped 152 cells on the failing paths to SLVT in
0.9 minutes, which took setup to +15.6 ps with hold unchanged. The worst path
after the swaps runs from u_retry.event_acks[1] to slot_ready[2]
(6_eco_swap_paths.rpt holds the paths the round read). Round 3 found timing met
and repaired nothing. The SLVT share rose from 4.2% to 4.5% (2,139 of 47,068
instances).

4. Sign-off
===========

A whole sign-off run on the final database (``signoff run
signoff/cxl_txll.toml -D results=build/cxl_txll``, signoff 1.6d) ended
``SIGNOFF FAIL cxl_txll (not signed off): 28 passed; failed: rebuilt, record``,
with setup +15.6 ps at func SS and hold +4.6 ps at func FF. Both failures were
the expected ones: handoff/ held the Liberty models and SDCs of FP-3, and
runs/signoff.csv the figures of FP-3 (cell area 7,199.1 against 7,055.5 um2,
2.0%). The LEF abstract and the pin-order file equalled FP-3's.

The text views of FP-5 (LEF abstract, pin-order file, both SDCs, the three
Liberty models) were then copied from the build into handoff/ of the clone, and
a second whole run wrote runs/signoff.csv (``signoff run signoff/cxl_txll.toml
-D results=build/cxl_txll --record``). It ended ``SIGNOFF PASS cxl_txll: 29
passed; not applicable: frozen, antenna, levels, faults, record``, with lock and
rebuilt (7 of 7 views equal) passed, setup +15.6 ps at func SS, hold +4.6 ps at
func FF, power 78.1 mW on the workload (estimate: typical-only SRAM view), IR
drop 1.23% (8.6 mV), 0 DRC violations in the drawn windows and LVS 7 of 7.

The project's own checks of ``make signoff`` (``make signoff-own``) passed:
floorplan (51.96% at the floorplan, 1,203 ports in the order of
flow/cxl_txll.pins, 8 chains of 1,147 and 1,148 flops), SLVT 4.54% (2,139 of
47,068), check_kit, scan shift through all 8 chains (1,348 cycles), the
four-state reset on the RTL and the netlist, and the timing models within 3 ps
or 2% of the block at SS and FF, worst 2.4 ps (flit clock-to-output at SS,
flit_data[521], 508.2 ps on the block against 505.9 ps in the model). The
bad-input tests failed as they must (a swapped pin order; a Liberty with one
arc slowed, 953.3 ps off).

Their views and runs/signoff.csv are those that the release commit holds.

5. Not run or open
==================

- FP-5 did not start from an empty build folder: synthesis, the floorplan and
  the power grid come from FP-4. The release run starts from an empty one.
