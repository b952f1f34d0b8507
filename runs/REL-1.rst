..
   ============================================================================
   REL-1.rst  Release run of release 1.0
   ============================================================================

==================================
REL-1  Release run of release 1.0
==================================

1. Run
======

REL-1 ran ``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8`` from an empty build
folder in a clean clone placed so that the locked limits resolve, starting at
12:48. The clone was made at commit f3aecfc, whose handoff/ held the Liberty
models and mode SDCs of REL-0, a build on an earlier machine that did not repeat
FP-5 from detailed routing on (README, History). When ECO round 1 had inserted
the same 652 hold buffers as FP-5, the clone was moved on to commit 56c40db,
which puts the views of FP-5 back and differs from f3aecfc in those five files
only. No stage of the flow reads them; only the rebuilt check of the sign-off
command does. ``make`` then built the hand-off views, ran the whole sign-off run
and the project's own checks, and the release run followed on the same build::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8
    taskset -c 8-13 signoff run signoff/cxl_txll.toml --release --out <folder>

The RTL is that of commit de6863e and the flow that of commit e8741a5, and the
folders rtl/, constraints/ and flow/ equal those of FP-5 (runs/FP-5.rst). The
build repeats FP-5 stage for stage. Every figure of the table below, the ECO
counts and the seven text views equal FP-5's. Release 1.0 is commit 56c40db,
and this record and the documents that quote it come after it.

2. Stages
=========

The following table gives the flow's own figures per stage (setup at SS, hold at
FF, the flow's extraction from the routing stage on) and the time each stage
ended.

=============  =========  ========  =========  ======  ===========  ==========  ========
Stage          WNS (ps)   TNS (ps)  Hold (ps)  Slew    scan_en      Area (um2)  Ended
                                               misses  tree (ps)
=============  =========  ========  =========  ======  ===========  ==========  ========
synthesis      \-         \-        \-         \-      \-           5,970       12:49
placement      +7.0       0         \-         \-      130.3        6,177       12:57
clock tree     +1.3       0         -0.4       0       130.3        7,047       13:03
global route   -0.2       -0.2      +4.9       0       138.1        7,103       13:21
routing        -13.0      -46.2     -13.4      19      113.6        7,103       14:32
ECO round 1    -9.4       -23.1     +4.6       0       106.2        7,199       15:58
ECO round 2    +15.6      0         +4.6       0       106.2        7,199       16:01
finish, GDS    +15.6      0         +4.6       0       106.2        7,199       16:05
=============  =========  ========  =========  ======  ===========  ==========  ========

Global routing ended without overflow, and detailed routing with 0 violations
after 65 minutes on eight threads.

3. ECO
======

Round 1 mended the 19 slew misses with 28 buffers on 18 nets, inserted 3 setup
buffers, resized 9 cells and inserted 652 hold buffers. Its 2,611 changed nets
were more than the 400 above which a round routes the whole block, so it routed
all 47,917 nets again in 74 minutes (``detailed_route`` elapsed 1:14:14) with 0
router violations. It left setup at -9.4 ps and hold at +4.6 ps.

Round 2 found hold and the electrical limits met and setup under its floor, so
it swapped 152 cells on the failing paths to SLVT and routed nothing, which took
setup to +15.6 ps with hold unchanged. Round 3 found timing met and repaired
nothing. The SLVT share rose from 4.2% to 4.5% (2,139 of 47,068 instances).
Every count and slack of the three rounds equals FP-5's (runs/FP-5.rst,
section 3). Only the time differs, since FP-5's whole route took 36.0 minutes
on a faster machine.

4. Sign-off run
===============

The whole sign-off run of ``make signoff`` (``signoff run signoff/cxl_txll.toml
-D results=build/cxl_txll``, signoff 1.6d, modes func and shift at SS, TT and
FF) ended SIGNOFF PASS at 16:35, with lock and rebuilt (7 of 7 views equal to
handoff/) judged and record within 2% of runs/signoff.csv. The tool's verdict
lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 81 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  crossings    8 of 8 items passed, 127 s
    PASS  placement    4 of 4 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  macros       7 of 7 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  corners      11 of 11 items passed, 331 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 415 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  clocks       16 of 16 items passed, 1156 s
    PASS  constrained  19 of 19 items passed, 1156 s
    PASS  exceptions   3 of 3 items passed, 1156 s
    PASS  sdc          21 of 21 items passed, 1158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna, levels, faults

The release run (``signoff run signoff/cxl_txll.toml --release``, the release
bars, with no pending row) on the same build, started at 16:35 and ended at
17:11, with the same figures (setup +15.6 ps, hold +4.6 ps)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  grid         7 of 7 items passed, 331 s
    PASS  crossings    8 of 8 items passed, 390 s
    PASS  placement    4 of 4 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  macros       7 of 7 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 658 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  bench        16 of 16 items passed, 1189 s
    PASS  clocks       16 of 16 items passed, 1235 s
    PASS  constrained  19 of 19 items passed, 1235 s
    PASS  exceptions   3 of 3 items passed, 1235 s
    PASS  sdc          21 of 21 items passed, 1240 s
    PASS  rtl          7 of 7 items passed, 1464 s
    PASS  ir           2 of 2 items passed, 1547 s
    PASS  gatesim      24 of 24 items passed, 1579 s
    PASS  mutants      2 of 2 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 2017 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths per mode and corner from the run of ``make signoff`` (report.json,
slack check):

=============  =================================  ==================================
Mode, corner   Setup                              Hold
=============  =================================  ==================================
func SS        +15.6 ps, u_retry.event_acks[1]    +19.0 ps, u_ctx.gen_link[0]
               to slot_ready[2]                   .slots_q[266] to [1][266]/SI
func TT        +177.5 ps, scan_in[4] to           +11.1 ps, as func SS
               u_ring.core_reset_seen/SI
func FF        +233.8 ps, as func TT              +4.6 ps, flit_data[477] to
                                                  u_ctx.gen_link[0].slots_q[484]/SI
shift SS       +4,468.2 ps, ring_in_data[45]      +19.0 ps, as func SS
               to u_ring.held_data[7]/D
shift TT       +4,614.4 ps, rx_event[16] to       +11.1 ps, as func SS
               slot_ready[2]
shift FF       +4,691.3 ps, as shift TT           +4.6 ps, as func FF
=============  =================================  ==================================

The following table compares REL-1 with FP-3, the last pass on the RTL before
the txll_retry change. Sign-off figures come from each pass's whole run, flow
figures from the flow's reports.

==================================  ====================  ====================
Figure                              FP-3                  REL-1
==================================  ====================  ====================
setup WNS, sign-off (func SS)       +4.9 ps               +15.6 ps
setup TNS, sign-off                 0                     0
hold WNS, sign-off (FF)             +2.9 ps               +4.6 ps
clock-pin slew, sign-off (TT)       25.7 ps               19.6 ps
port registers from the mean (SS)   33.3 ps               15.8 ps
worst slew, sign-off (func SS)      271.9 ps              285.8 ps (limit 320)
slew misses after routing           50                    19
scan_en tree slew, flow, final      143.1 ps              106.2 ps
router violations, routing / ECO    0 / 0                 0 / 0
ECO rounds with repair              1 (second stopped)    2 (repair, Vt swap)
ECO time                            53 min                74 min route, 3 min
                                                          swap
placed cells without fill           45,349                47,068
standard cell area                  7,055.5 um2           7,199.1 um2
SLVT share                          4.85%                 4.54%
die area (goal at most 35,600)      35,540.7 um2          35,540.7 um2
power on the workload (estimate)    77.6 mW               78.1 mW
static IR drop, worst rail          1.15% (VSS, 8.07 mV)  1.23% (VDD, 8.61 mV)
DRC, sampled windows                0 on 72 of 360        0 on 72 of 360
timing model, worst difference      3.3 ps                2.4 ps
==================================  ====================  ====================

The power and the IR drop rest on the SRAM's typical-only view and are
estimates. The project's own checks of ``make signoff`` (``make signoff-own``)
passed: floorplan (51.96% at the floorplan, outline, macros, keep-outs, 1,203
ports in the order of flow/cxl_txll.pins, layers, 8 chains of 1,147 and 1,148
flops), SLVT 4.54% (2,139 of 47,068), check_kit on the kit and the final netlist,
scan shift through all 8 chains on the final netlist (1,348 cycles), the
four-state reset on the RTL and the final netlist, and the timing model check at
SS and FF. The model's worst difference was 2.4 ps on the flit clock-to-output
at SS (flit_data[521], 508.2 ps on the block against 505.9 ps in the model),
within 3 ps or 2%. The bad-input tests of the hand-off failed as they must: a
swapped pin in the pin order, and one clock-to-output arc slowed in the SS model
(953.3 ps off). ``make signoff`` ended without an error at 16:47.

5. Layout
=========

The picture pictures/REL-1_layout.png is drawn from the final GDS by
flow/image.py. The SRAMs sit in four pairs along the north edge and the logic
fills the lower part of the core by the south pins, as in FP-3.

6. Not run or open
==================

- The clone moved from commit f3aecfc to 56c40db during the run (section 1).
  Both commits hold the same flow, RTL and constraints.
- DRC ran on the 72 of the die's 360 windows that the sign-off command drew, not
  the whole die.
- ECO round 1 routed the whole block again, since a round of more than 400
  changed nets does (README, Open).
- runs/signoff.csv was not written again. It holds the figures of FP-5's
  recording run, which the record check found equal to REL-1's.
- REPLAY_COUNT on the final netlist (``make replay-count-netlist``) ran outside
  both sign-off runs. It passed on the final netlist of FP-5; on the netlist of
  REL-1 it was started at 16:05 and had not ended when this record was written.
- REL-0, the build on the earlier machine, has no record, because its build
  was lost with that machine.
