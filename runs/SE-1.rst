..
   ============================================================================
   SE-1.rst  Scan enable slew after the ECO reroute of FP-2
   ============================================================================

======================================================
SE-1  Scan enable slew after the ECO reroute of FP-2
======================================================

1. Tree as built
================

The scan enable of FP-2 reaches 9,167 SE pins (9,163 SDFHx1 flops and 4
ICGx1 clock gates). The lock-up latch scan_lockup_4 is a DLLx1 with no SE pin
and is not on the tree. From the port the net passes a hold buffer (BUFx2),
the port buffer input79 (BUFx8) and then five levels of place* buffers that
repair_design made in the placement stage, so an SE pin sits 3 to 7 buffers
from the port (8 after the ECO). The tree is neither balanced nor a chain.
Leaf nets drive 1 to 107 SE pins (28.8 on average), and 36 nets drive SE pins
and further buffers together. The 344 buffers use seven masters from BUFx2
to BUFx24 (43.6 um2). 47 leaf nets carry 49 to 107 SE pins each, 2,958 pins
in all, over sink boxes of 15 to 38 um HPWL. All the slews that follow are
at SS on the flow's own extraction (RCX) of each stage. They were taken by
scripts/scan_enable_tree.tcl, one OpenROAD session for each of 6_1_grt.odb,
6_route.odb and 6_eco.odb with the flow's constraints, the SS corner alone
and the stage's SPEF, and by scripts/scan_enable_wires.py for the guide
lengths and the path resistance from the SPEF.

The next table gives the wire length of the tree by layer over all 346 nets
(M5 and M6 carry only a few upper-level nets).

==================  ========  ========  ========  ==========  ==========
Stage               M2 (um)   M3 (um)   M4 (um)   M5-M6 (um)  total (um)
==================  ========  ========  ========  ==========  ==========
global route guide  5,285     4,832     427       165         10,708
routing stage       2,880     5,662     1,556     192         10,289
after ECO round 2   2,902     5,627     1,542     199         10,271
==================  ========  ========  ========  ==========  ==========

The detailed router moved wire from the guides' M2 to M3 and M4, so to
lower-resistance layers, and the ECO's routing of the whole block kept both
length and layer mix within 0.3%. No net moved to a thinner layer.

2. Where the slew comes from
============================

On every large leaf net the slew at the far SE pin comes from the wire
resistance that charges the SE pins, not from the driver. The routed tree of
such a net is 1.7 to 3.5 times its HPWL, almost all on M2 and M3, with a
V1/V2 stack (17.2 ohm per cut) to each pin. The path resistance to the far
pin is 1.3 to 2.4 kohm, about 62 ohm per um of HPWL. The Elmore delay to that
pin splits into 90 to 94% for wire resistance times SE pin capacitance and the
rest for wire resistance times wire capacitance. The driver itself sees 83 to
89% pin load and gives 48 to 130 ps, while the far pin reaches 190 to 290 ps.

Leaves with few pins are safe by a wide margin. The next table gives the
worst SE slew of the leaf nets grouped by SE count, over both databases
(each net counted once in each).

==========  ======  =============  ===================  ===============
SE pins     nets    worst slew     wire share, median   routed / HPWL
==========  ======  =============  ===================  ===============
1 to 16     194     136 ps         6 ps                 1.43
17 to 24    110     194 ps         19 ps                1.71
25 to 48    242     189 ps         33 to 66 ps          2.0 to 2.2
49 to 80    84      249 ps         97 to 127 ps         2.6 to 2.8
81 to 107   10      291 ps         213 ps               2.86
==========  ======  =============  ===================  ===============

The wire share is the root-square difference between the far-pin slew and
the driver slew.

3. Cause
========

The flow sizes this tree on an estimate that misses much of the wire
resistance of its largest nets. The placement estimate, which repair_design
used to build the tree and which the ECO session falls back to for every net
it changes, gives 124 to 150 ps on the ten worst nets where RCX gives 194 to
291 ps (1.35 to 2.3 times). The global-route estimate was close (-10% to
+11%), but at 191 to 289 ps it was under 320 ps, so repair_design in the
global route stage did not see these nets as over the limit.

ECO round 1 set the slew target at 256 ps (20% margin) and so found net10661
(97 SE pins, 68 of them on u_ctx slots_q and 25 on u_pack.pk_beat, 291 ps) and
net10755 (88 SE pins, 72 of them on u_ctx slots_q, 285 ps). The repair did not
split their load. The database after round 2 shows BUFx24 wire buffers
inserted along each of these nets and along net10860, and each new buffer took
over a cluster of 82 to 87 SE pins with 2 to 8 pins left on the old driver.
The placement estimate puts those clusters at 98 to 146 ps. After the routing
of round 1 the record of FP-2 gives 74 pins over 320 ps (up to 347 ps), round
2 found 4 nets to repair, and after round 2 the clusters still read 200 to 258
ps. The round-1 database was overwritten by round 2, so the 347 ps figure is
not measured again here.

The reroute adds a random part of its own. Inside the same guides the router
draws a new tree for each large net, which changes the path resistance to the
far pin. On the leaf nets whose pins were unchanged, the worst slew moved by
-34 to +55 ps. net10647 (107 SE pins) went from 222 to 277 ps with 3.6% more
wire, because its path resistance rose from 1,619 to 2,244 ohm. This is more
than the 10% change of wire load that the ECO script expects.

Lines from the reports and logs of FP-2::

  6_route.rpt       slew violations                                  12
  6_eco_1.log       [INFO RSZ-0034] Found 23 slew violations.
  6_eco_1.log       [INFO RSZ-0038] Inserted 32 buffers in 23 nets.
  6_eco_1.rpt       slew violations                                  74
  6_eco_2.log       [INFO RSZ-0034] Found 4 slew violations.
  6_eco_2.log       [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
  6_eco_2.rpt       slew violations                                   0

The 12 misses of the routing stage are not on the scan enable. They are A1
pins of OA22x2 gates on net9536 (place9536, BUFx5, 35 loads), up to 351.1 ps.
The slew counts are the same with the flow's constraints, with scan_en held
at 0 (func) and with scan_en held at 1 (shift): 12 at the routing stage and 0
after round 2. OpenSTA checks the slew of a net held constant (with a 250 ps
limit, 81 SE pins of the routing stage fail with scan_en held at 0 as well),
so the case analysis of either mode does not hide the scan enable misses.

4. Worst nets
=============

The next table gives the geometry of the ten worst scan enable nets of the
routing stage. Lengths are M2/M3/M4 and above, in um. "split" marks a net
whose load the ECO moved to a new buffer.

=========  ==========  ===  =====  ============  ============  ============
Net        Driver      SE   HPWL   Guide         Routing       ECO 2
=========  ==========  ===  =====  ============  ============  ============
net10661   BUFx24      97   31.4   56/37/0       22/45/16      split
net10755   BUFx24      88   29.4   42/34/6       24/44/16      split
net10647   BUFx24      107  25.9   56/33/3       26/41/22      26/44/22
net10555   BUFx10      71   22.9   27/30/1       15/32/11      17/34/10
net10688   BUFx10      49   30.3   35/30/2       17/36/11      23/37/6
net10687   BUFx10      56   26.2   30/26/1       16/30/7       17/32/8
net10594   BUFx24      76   38.3   31/37/2       16/43/9       16/41/11
net10874   BUFx10      55   27.5   32/24/5       18/31/9       20/32/8
net10872   BUFx24      90   21.8   42/34/1       23/42/11      22/41/12
net10638   BUFx10      75   21.3   35/28/0       15/35/10      15/37/8
=========  ==========  ===  =====  ============  ============  ============

The next table gives their electrical figures at SS (slews in ps): wire and
pin load as STA sees it, path resistance to the far pin in the routing stage
and after round 2, the driver slew, the share of the Elmore delay due to pin
load, and the worst SE slew from each estimate and each extraction.

=========  =======  =========  =============  ======  ====  =====  ====  =====  =====
Net        Cw (fF)  Cpin (fF)  R (ohm)        driver  pin   place  grt   route  ECO 2
=========  =======  =========  =============  ======  ====  =====  ====  =====  =====
net10661   14.5     102.1      2,185 / split  71      93%   127    269   291    split
net10755   15.1     92.7       2,249 / split  60      91%   133    289   285    split
net10647   16.2     112.7      1,619 / 2,244  93      93%   124    201   222    277
net10555   10.1     74.8       1,633 / 1,628  125     94%   149    230   240    242
net10688   10.9     51.6       2,226 / 2,400  89      90%   142    212   229    237
net10687   9.0      59.0       1,995 / 2,039  98      92%   150    225   214    223
net10594   11.4     81.7       2,152 / 1,895  48      93%   134    201   222    191
net10874   10.5     57.9       2,114 / 2,222  98      91%   143    225   211    239
net10872   12.8     94.8       1,410 / 1,662  76      93%   133    233   210    225
net10638   10.3     79.0       1,256 / 1,754  130     93%   143    191   194    249
=========  =======  =========  =============  ======  ====  =====  ====  =====  =====

The buffers that the ECO added on the tree are given in the next table
(slews in ps).

=========  ==========  ======  ===  =====  ======  ===========  =========  =====
Net        Driver      Master  SE   HPWL   routed  R (ohm)      placement  RCX
=========  ==========  ======  ===  =====  ======  ===========  =========  =====
net19308   wire19300   BUFx24  84   27.8   71.1    1,777        103        212
net19567   wire19559   BUFx24  87   26.3   72.9    1,682        98         200
net19568   wire19560   BUFx24  82   30.2   72.2    2,196        146        258
=========  ==========  ======  ===  =====  ======  ===========  =========  =====

The picture runs/pictures/fp2_scan_en.png (FP-2, routing stage and after ECO
round 2) shows the die, the SRAMs, each buffer as a dot sized by drive, a
line from each buffer to the box of its sinks, and the SE pins over 256 ps:
80 in the routing stage (all on net10661 and net10755) and 25 after round 2
(on net10647 and net19568), all below the SRAMs between x = 87 and 158 um and
y = 18 and 48 um.

5. Fix
======

The scan enable now has a buffer tree of its own, built by flow/scan_enable.tcl
in the placement stage right after the chains are stitched, on the chains'
orders (Plan, section 5.3). The buffers that global placement and the port
buffering left below the pin go first. The root sits by the north pin and drives
two trunk buffers, one for each half of the die. Each trunk drives the taps at
the north end of four chain strips, each tap one chain buffer in the middle of
its strip, and each chain buffer its branches. A branch takes eight leaves and a
leaf 16 consecutive flops of its chain, so a leaf net carries about 17 fF of pins
over a box of about 10 um, against 49 to 107 pins over 15 to 38 um on the worst
nets of FP-2. The four clock gates join the nearest leaf. The tree's nets and
buffers are marked do not touch once built, so no repair or ECO resizes or
rebuffers them, and every stage report gives the tree's worst slew. The
placement stage stops when that slew passes 160 ps, half the library's 320 ps
limit, which leaves room for the factor of up to 2.3 between the placement
estimate and the extraction found above. The sizes come from the kit at SS:
SE pin 1.05 fF (SDFHx1 to SDFHx3), and from setRC.tcl per um of wire:

=====  ============  ============
Layer  R (ohm/um)    C (fF/um)
=====  ============  ============
M2     46.2          0.185
M3     36.3          0.154
M4     20.3          0.189
M5     19.3          0.172
=====  ============  ============

A first trial put each chain's buffer at the north end of its strip. Its net
ran about 180 um down the strip and gave 256 ps at the branch inputs on the
placement estimate, all of it from the wire, so the chain buffers moved to the
middle of their strips, fed by a tap at the north end.

6. Result
=========

FP-3 (runs/FP-3.rst) built the tree with 667 buffers (1 root, 2 trunks, 8 taps,
8 chain, 72 branch and 576 leaf buffers, about 17 um2 more than FP-2's tree).
The figures below come from scripts/scan_enable_tree.tcl on the routing stage
and the final database of each pass, at SS on the flow's extraction (``make
scan-enable`` writes them); the flow's stage reports give the same worst slew.

==========================  ==============  ==============  ==============
Figure                      FP-2 routing    FP-2 final      FP-3 final
                            stage                           (routing stage)
==========================  ==============  ==============  ==============
buffers                     345             349             667 (667)
SE pins per leaf net, max   107             107             20 (20)
worst slew at an SE pin     290.6 ps        277.1 ps        64.2 ps (66.7)
worst slew in the tree      290.6 ps        277.1 ps        143.1 ps (143.2)
SE pins over 256 ps         80              25              0 (0)
wire of the tree            10,289 um       10,271 um       13,181 um
==========================  ==============  ==============  ==============

The worst slew of the tree is now on the single-load tap nets, which run
about 120 um down to the chain buffers, and no leaf passes 67 ps. From the
global-route estimate to the extraction the worst slew rose by 8.6 ps (134.6
to 143.2 ps), and the ECO's reroute of the whole block moved it by 0.1 ps. The
tree keeps more than half the limit through routing, so no repair needs to
touch it. The picture runs/pictures/fp3_scan_en.png shows FP-2 after its ECO
and FP-3 final side by side.

7. Not checked
==============

The round-1 ECO database of FP-2 was overwritten by round 2, so its 74 misses
of up to 347 ps are known only from the record of FP-2. The Elmore split counts
the coupling capacitance listed in each net's own SPEF section, which gives
about half the wire capacitance that STA reports, so the wire share there is a
lower bound. Guide lengths add the long side less the short side of each guide
box and count overlapping boxes twice. The tree's delay was not measured,
because mode shift holds scan_en still and sign-off times no path from it.
