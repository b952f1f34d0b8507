..
   ============================================================================
   README.rst  Table of runs
   ============================================================================

==============================
cxl_txll runs
==============================

Each run that decided something has a record of its own in this folder. The
following table lists them. Setup figures are at SS in mode func, hold at FF.
Placement figures use placement parasitics and ideal clocks. A commit marked *
means an earlier working state of the files of that commit.

=====  =========  ============  ===========  ===========  =========  ========  =====  ===========
Run    Commit     Stage         WNS (ps)     TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)
=====  =========  ============  ===========  ===========  =========  ========  =====  ===========
HS-1   a8d2c4e*   synthesis     \-           \-           \-         \-        \-     5,246-5,861
PL-1   a8d2c4e*   placement     -197.8       -5,561       \-         \-        \-     5,441
PL-2   19c9026*   placement     -94.5        -377         \-         \-        \-     6,064
PL-3   19c9026    placement     -17.5        -232         \-         \-        \-     6,087
FP-1   19c9026    cts           -3.9         -14          +1.4       \-        \-     6,881
FP-1   19c9026    global route  -23.1        -100         +4.8       0         \-     6,930
FP-1   19c9026    route         -28.7        -77          -5.1       0         0      6,930
FP-1   19c9026    ECO round 2   +2.6         0            +5.0       0         0      6,947
PL-4   fed967c    placement     -26.0        -377         \-         \-        \-     6,097
FP-2   64860f6    grt           -18.1        -32          +4.9       0         \-     6,990
FP-2   64860f6    route         +0.1         0            +0.9       0         0      6,990
FP-2   64860f6    ECO round 2   +4.5         0            +1.4       0         0      7,021
FP-2   64860f6    sign-off      +4.5         0            +1.4       \-        0      7,021
FP-3   7d7f56d    placement     -26.0        -377         \-         \-        \-     6,155
FP-3   7d7f56d    grt           -21.8        -65          +5.0       0         \-     7,026
FP-3   7d7f56d    route         +5.0         0            -10.9      0         0      7,026
FP-3   7d7f56d    ECO round 1   +4.9         0            +2.9       0         0      7,056
FP-3   7d7f56d    sign-off      +4.9         0            +2.9       \-        0      7,056
FP-4   ff37710    placement     +7.0         0            \-         \-        \-     6,177
FP-4   ff37710    grt           -0.2         -0.2         +4.9       0         \-     7,105
FP-4   ff37710    route         -1.6         -1.6         -13.1      0         0      7,105
FP-4   5b0e050    ECO round 1   +15.5        0            +4.7       0         0      7,204
FP-4   5b0e050    sign-off      +15.5        0            +4.7       \-        FAIL   7,204
FP-5   e8741a5    placement     +7.0         0            \-         \-        \-     6,177
FP-5   e8741a5    grt           -0.2         -0.2         +4.9       0         \-     7,103
FP-5   e8741a5    route         -13.0        -46.2        -13.4      0         0      7,103
FP-5   e8741a5    ECO round 2   +15.6        0            +4.6       0         0      7,199
FP-5   e8741a5    sign-off      +15.6        0            +4.6       \-        0      7,199
REL-1  56c40db    placement     +7.0         0            \-         \-        \-     6,177
REL-1  56c40db    grt           -0.2         -0.2         +4.9       0         \-     7,103
REL-1  56c40db    route         -13.0        -46.2        -13.4      0         0      7,103
REL-1  56c40db    ECO round 2   +15.6        0            +4.6       0         0      7,199
REL-1  56c40db    sign-off      +15.6        0            +4.6       \-        0      7,199
REL-2  1b92627    placement     -18.5        -87.9        \-         \-        \-     6,174
REL-2  1b92627    grt           -16.6        -57.7        +4.8       0         \-     7,155
REL-2  1b92627    route         -22.1        -166.4       -6.5       0         0      7,155
REL-2  8c708d3    ECO round 2   -14.9        -54.5        +2.5       0         0      7,171
RP-1   c5fc8f6    placement     -51.4        -624.8       \-         \-        \-     6,163
RP-1   c5fc8f6    grt           -46.6        -443.5       +4.3       0         \-     7,243
RP-2   533b1b1    placement     -15.9        -63.0        \-         \-        \-     6,151
RP-2   533b1b1    grt           -9.8         -37.6        +4.3       0         \-     7,164
RP-2   533b1b1    route         -3.6         -6.7         -4.2       0         0      7,164
RP-2   0da5507    ECO round 1   +10.0        0            +2.6       0         0      7,173
RP-2   b5720ef    sign-off      +4.0         0            +2.6       \-        0      7,173
=====  =========  ============  ===========  ===========  =========  ========  =====  ===========

RP-1, the first layout of the repairs, was stopped at global route and has no
record of its own (RP-2.rst, section 2). PL-4 is the placement with the floorplan
of commit fed967c (51.88% at the floorplan), which has no record of its own
(FP-1, section 1, gives why the floorplan changed). The layout pictures are pictures/FP-1_layout.png and
pictures/FP-2_layout.png. FP-2 ran in build/backend (RESULTS=build/backend).

The sign-off row is the whole sign-off run on the FP-2 database, which ended
SIGNOFF PASS (FP-2, section 4); its DRC figure is for the windows that the
sign-off command drew. signoff.csv is generated by the sign-off command (signoff
run --record), now from a whole run on the FP-5 build, and the check record holds
later runs to it.

FP-3 ran from a clean clone of commit 7d7f56d (RTL 19c9026) and is recorded in
FP-3.rst; SE-1 is the analysis of the scan_en slews of FP-2 and the tree that
followed, with its figures from FP-3. The layout picture of FP-3 is
pictures/FP-3_layout.png.

MR-1 is a verification run with no layout: the mutant draws 2 to 5 of the
sign-off command, the bench cases that followed and the draws on the new bench.

FP-4 is the first full pass on the txll_retry change, meant as the release run.
Its sign-off run failed in routing, drc and lvs (router patches lost by the ECO's
Vt swaps), crossings (a scan chain stitched from a synchronizer's first stage to
a lockup latch), rebuilt and record (the views and figures of FP-3); FP-4.rst
gives the causes and the fixes of commit e8741a5.

FP-5 runs the fixes of commit e8741a5 in the clone of FP-4, from placement on.
Its ECO round 2 swapped 152 cells to SLVT and routed nothing. Its first whole
sign-off run ended SIGNOFF FAIL with 28 passed and only rebuilt and record failed
(the views and figures of FP-3); with its views in handoff/, a second whole run
with --record ended SIGNOFF PASS (29 passed), setup +15.6 ps and hold +4.6 ps.
FP-5.rst records it; its views and signoff.csv are those of the release commit.

REL-1 is the release run of release 1.0: ``make signoff`` from an empty build
folder in a clean clone, then ``signoff run --release`` on the same build. It
repeats FP-5 stage for stage, and both sign-off runs ended SIGNOFF PASS. REL-1.rst
records it, with the layout picture pictures/REL-1_layout.png. signoff.csv still
holds the figures of FP-5's recording run, and every figure of REL-1 equals them.

PW-1 is an analysis with no build: REL-1's sign-off power of 78.1 mW broken down by
group and unit, with the gating candidates that release 1.1 takes up.

REL-2 is the first build of release 1.1, from an empty build folder in a clean
clone of commit 1b92627, moved on to commit 8c708d3 for the ECO stage. It stopped
in ECO round 3 on RSZ-0074, with no sign-off run, and REL-2.rst records it as far
as it ran, with the repeatability and hold analyses of the release.

RP-2 is the layout of the five repairs of the design review's section 5 on top of
release 1.1's clock gates, from an empty build folder in a clean clone of commit
533b1b1, moved on to commit 0da5507 before the ECO stage. A whole sign-off run
with --record ended SIGNOFF PASS (29 passed) and wrote signoff.csv, and ``make
signoff`` followed on commit b5720ef, then ``signoff run --release`` on the same
build; both ended SIGNOFF PASS (30 passed). RP-2.rst records it, with the layout
picture pictures/RP-2_layout.png.
