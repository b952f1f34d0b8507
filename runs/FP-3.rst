..
   ============================================================================
   FP-3.rst  Full pass with the scan_en tree and the outline goal
   ============================================================================

==========================================================
FP-3  Full pass with the scan_en tree and the outline goal
==========================================================

1. Run
======

``make signoff`` ran from an empty build folder in a clean clone of commit
7d7f56d, placed so that the locked limits resolve, on eight threads on cores 0
to 7. The RTL is that of commit 19c9026, the floorplan that of commit fed967c.
Against FP-2 the flow

- builds the scan_en tree of its own at placement (Plan, section 5.3; the cause
  of the FP-2 slew misses is in runs/SE-1.rst);
- routes an ECO round only on the nets it changed, and routes the whole block
  again in a second session when that route stops or leaves violations;
- runs ECO rounds until setup keeps 5 ps and hold 2 ps, with setup repaired to
  10 ps;
- keeps the 10 fF load on the inputs, now with its reason;
- builds the hand-off views with ``make handoff`` and checks the timing model
  against the block.

The limits include the outline goal (die area at most 35,600 um2). Run with
``--only goals,record`` on the FP-2 database, it passed 4 of 4 goals with
die_area_um2 = 35,541.

2. Stages
=========

The following table gives the flow's own figures per stage (setup at SS, hold at
FF, the flow's extraction from the routing stage on).

=============  =========  ========  =========  ======  ===========  ==========
Stage          WNS (ps)   TNS (ps)  Hold (ps)  Slew    scan_en      Area (um2)
                                               misses  tree (ps)
=============  =========  ========  =========  ======  ===========  ==========
placement      -26.0      -377      \-         \-      127.8        6,155
clock tree     -16.6      -25       -0.5       0       127.8        6,991
global route   -21.8      -65       +5.0       0       134.6        7,026
routing        +5.0       0         -10.9      50      143.2        7,026
ECO round 1    +4.9       0         +2.9       0       143.1        7,056
=============  =========  ========  =========  ======  ===========  ==========

Global routing ended without overflow, and detailed routing with 0 violations.
The 50 slew misses of the routing stage were on 18 nets, none on the scan_en
tree, whose worst slew rose by 8.6 ps from the global-route estimate to the
extraction.

3. ECO
======

Round 1 repaired 18 slew nets with 26 buffers, resized 26 cells and inserted 4
setup and 43 hold buffers, and 775 nets changed. The incremental route of these
nets stopped in its first iteration, 7.5 minutes in, on a pin of an unchanged
flop::

    [ERROR DRT-1231] Pin u_pack.cx_slots\[244\]$_DFF_P_/SE does not have access point
    eco: incremental route stopped: DRT-1231

The second session routed the whole block again (46,196 nets) with 0 router
violations. The round took 53 minutes: 15 for the stopped session and 38 for
the whole route. Round 1 left setup at +4.9 ps, 0.1 ps under the 5 ps floor, so
make started round 2. Round 2 was stopped by hand during its repair, because
round 1 already held setup and hold above the FP-2 figures (+4.5 and +1.4 ps)
and a second round of about 53 minutes would not have left time for the
sign-off run. The database of round 1 was put back and ``make signoff`` went on
from the finish stage. A ``make`` of commit 7d7f56d therefore runs one more
round than this record.

The incremental route fails in the same way as in FP-2, where the stop was on
u_ctx.gen_link[1].slots_q[718]/SE. It also fails with nothing changed: a
``detailed_route`` in a new session on FP-2's routed database stops on the same
pin in its first iteration. Three different attempts ended on DRT-1231: routing
only the changed nets with the unchanged cells locked, the same after
``pin_access`` and with the guides of routed nets cleared, and the unchanged
nets' wires marked FIXED. Every pin named was the SE pin of an SDFHx1. The
cause lies in the router's resumption on a routed block, which this flow can't
reach, so the ECO keeps its fallback and a round still routes the whole block.

4. Sign-off run
===============

The whole sign-off run of ``make signoff`` (``signoff run signoff/cxl_txll.toml
-D results=build/cxl_txll``, signoff 1.6d, both modes, SS, TT and FF, lock
judged against the locked limits) ended SIGNOFF PASS. The tool's verdict
lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 28 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 61 s
    PASS  crossings    8 of 8 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  corners      11 of 11 items passed, 145 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 166 s
    PASS  macros       7 of 7 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  power        4 of 4 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  ir           2 of 2 items passed, 407 s
    PASS  routing      6 of 6 items passed, 415 s
    PASS  drc          3 of 3 items passed, 525 s
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  constrained  19 of 19 items passed, 598 s
    PASS  exceptions   3 of 3 items passed, 598 s
    PASS  sdc          21 of 21 items passed, 598 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The [[rebuilt]] entries were added after this run, with the views of this run
committed in handoff/. ``signoff run --only rebuilt`` on this build then passed
7 of 7 items. A second whole run with ``--record`` on the same build renewed runs/signoff.csv
and ended ``SIGNOFF PASS cxl_txll: 28 passed``, with record not applicable
while it records.

Worst paths per mode and corner from the run (report.json, slack check):

=============  ==============================  ==============================
Mode, corner   Setup                           Hold
=============  ==============================  ==============================
func SS        +4.9 ps, u_retry.event_acks[4]  +13.3 ps, slot_data[455] to
               to slot_ready[0]                u_pack.cx_slots[455]/D
func TT        +151.7 ps, slot_mask[3] to      +9.5 ps, u_ctx.gen_link[3]
               slot_ready[0]                   .slots_q[707] to [2][707]/SI
func FF        +223.5 ps, slot_mask[3] to      +2.9 ps, flit_data[367] to
               slot_ready[0]                   u_ctx.gen_link[2].slots_q[125]/SI
shift SS       +4,447.5 ps, rx_event[19] to    +13.3 ps, as func SS
               slot_ready[0]
shift TT       +4,596.5 ps, as shift SS        +9.5 ps, as func TT
shift FF       +4,675.9 ps, as shift SS        +2.9 ps, as func FF
=============  ==============================  ==============================

The following table compares FP-3 with FP-2. Sign-off figures come from each
pass's whole run, flow figures from the flow's reports.

==================================  ====================  ====================
Figure                              FP-2                  FP-3
==================================  ====================  ====================
setup WNS, sign-off (func SS)       +4.5 ps               +4.9 ps
setup TNS, sign-off                 0                     0
hold WNS, sign-off (FF)             +1.4 ps               +2.9 ps
clock-pin slew, sign-off (TT)       26.1 ps               25.7 ps
port registers from the mean (SS)   34.2 ps               33.3 ps
worst slew, sign-off (func SS)      \-                    271.9 ps (limit 320)
slew misses after routing           12                    50 (none on scan_en)
worst scan_en pin slew, final       277.1 ps              64.2 ps
router violations, routing / ECO    0 / 0                 0 / 0
ECO rounds                          2                     1 (second stopped)
ECO time per round                  about 35 min (whole)  53 min (15 stopped
                                                          incremental, 38 whole)
placed cells without fill           45,312                45,349
standard cell area                  7,021.3 um2           7,055.5 um2
die area (goal at most 35,600)      35,540.7 um2          35,540.7 um2
power on the workload (estimate)    77.7 mW               77.6 mW
static IR drop, worst rail          1.17% (VSS)           1.15% (VSS, 8.07 mV)
DRC, sampled windows                0 on 72 of 360        0 on 72 of 360
==================================  ====================  ====================

The power and the IR drop rest on the SRAM's typical-only view and are
estimates. The own checks of ``make signoff`` (``make signoff-own``): floorplan
(utilization 51.88% at the floorplan, outline, macros, keep-outs, pins,
layers, 8 chains), SLVT 4.85% (2,198 of 45,349), check_kit, scan shift through
all 8 chains on the final netlist (1,346 cycles), the four-state reset on the
RTL and the final netlist, and the timing model check at SS and FF, all passed.
The model's worst differences were 3.3 ps (1.8%) on the rx_event setup at SS
and 3.2 ps (1.0%) on the flit clock-to-output at FF, within 3 ps or 2%. The
bad-input tests of the hand-off failed as they must: a swapped pin in the pin
order, and one clock-to-output arc slowed in the SS model (947.8 ps off).

5. Layout
=========

The picture pictures/FP-3_layout.png is drawn from the final GDS by
flow/image.py. The SRAMs sit in four pairs along the north edge and the logic
fills the lower part of the core by the south pins, as in FP-2. The scan_en tree
of FP-2 and of FP-3 is drawn in pictures/fp3_scan_en.png (SE-1, section 6).

6. Not run or open
==================

- ECO rounds still route the whole block again (section 3), and the second round
  was stopped by hand.
- DRC ran on 72 of the die's 360 windows that the tool drew, not the whole die.
- The RTL of this pass is 19c9026. The change to txll_retry that followed
  (commits 0aaf422, de6863e and f8fe007) has not been through a full pass.
- The release run (``signoff run --release`` from a clean clone) was not run.
