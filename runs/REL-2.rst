..
   ============================================================================
   REL-2.rst  First build of release 1.1, stopped in the ECO
   ============================================================================

=====================================================
REL-2  First build of release 1.1, stopped in the ECO
=====================================================

1. Run
======

REL-2 is the first build of release 1.1. It ran in a clean clone of commit 1b92627,
placed so that the locked limits resolve, from an empty build folder on eight
threads, starting at 00:02::

    make gds handoff FLOW_CPUS=0-7 FLOW_THREADS=8

Release 1.1 changes the retry buffer's clocking (plan sections 4.2 and 5.1). A
clock gate at each SRAM opens only in its bank's access cycles, and the read
register has a gate of its own. The flow hangs the SRAM gates on the register tree,
repairs hold at the SRAM inputs to a margin measured on REL-1 at global route,
repairs hold in the ECO to 3 ps instead of 8 ps, and leaves optimize_mirroring out
(sections 3 and 4). ECO round 1 of commit 1b92627 decided to route the whole block,
because its 66 Vt swaps counted as changed nets (566 in all, over the limit of
400). The run was stopped there, commit 8c708d3 compares nets by footprint, and
the clone was moved on to it at 02:10. ``make`` reran only the ECO stage, since no
other stage's inputs had changed.

The build did not reach sign-off. ECO round 3 stopped at 03:50 with RSZ-0074 in
its timing repair (section 5), and make stopped the ECO stage and deleted its
database. There is no final database, GDS, hand-off view or sign-off run of
release 1.1, and release 1.0 (REL-1, commit 56c40db) stays the signed-off
release. Every figure below is the flow's own, and a copy of the database that
round 2 wrote was kept outside the build for the figures of section 6.

The host, as ``scripts/host.sh`` recorded it in build/cxl_txll/host.txt::

    host         vm
    cpu          Intel(R) Xeon(R) Processor @ 2.00GHz
    id           family 6, model 85, stepping 4, microcode 0x1
    cores        15
    memory       47 GB
    kernel       7.3.0-fc-v793
    openroad     26Q2 
    yosys        Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    flags        fpu vme de pse tsc msr pae mce cx8 apic sep mtrr pge mca cmov pat pse36 clflush mmx fxsr sse sse2 ss ht syscall nx pdpe1gb rdtscp lm constant_tsc rep_good nopl xtopology nonstop_tsc cpuid tsc_known_freq pni pclmulqdq ssse3 fma cx16 pcid sse4_1 sse4_2 x2apic movbe popcnt tsc_deadline_timer aes xsave avx f16c rdrand hypervisor lahf_lm abm 3dnowprefetch cpuid_fault pti ssbd ibrs ibpb stibp fsgsbase tsc_adjust bmi1 hle avx2 smep bmi2 erms invpcid rtm avx512f avx512dq rdseed adx smap clflushopt clwb avx512cd avx512bw avx512vl xsaveopt xsavec xgetbv1 xsaves arat pku ospke md_clear flush_l1d arch_capabilities

2. Stages
=========

The following table gives the flow's figures per stage (setup at SS, hold at FF,
the flow's extraction from the routing stage on) against REL-1, and the MD5 of
each stage's DEF as the stage report now gives it.

==============  ==============  ==============  ===========  ===========  ========  ================================
Stage           Setup (ps)      Hold (ps)       Area (um2)   Area (um2)   Ended     DEF MD5, REL-2
                REL-1 / REL-2   REL-1 / REL-2   REL-1        REL-2
==============  ==============  ==============  ===========  ===========  ========  ================================
synthesis       \- / \-         \- / \-         5,970        5,965        00:03     327ef6c4... (netlist)
floorplan       \- / \-         \- / \-         \-           \-           00:03     1b2ff8a4d1df6ec4b634cca32b0be4d7
placement       +7.0 / -18.5    \- / \-         6,177        6,174        00:11     3e69539070995872d5713aa2a6efc20a
clock tree      +1.3 / -8.9     -0.4 / -1.7     7,047        7,107        00:21     f60ecc25e8fd5feb29d6608e67205049
global route    -0.2 / -16.6    +4.9 / +4.8     7,103        7,155        00:40     3433da2b0e01060deb0d7b8a35ab6bff
routing         -13.0 / -22.1   -13.4 / -6.5    7,103        7,155        01:58     9dd43778719a15f2087ca95afc7181a0
ECO round 1     -9.4 / -14.9    +4.6 / +2.5     7,199        7,171        03:43     \-
ECO round 2     +15.6 / -14.9   +4.6 / +2.5     7,199        7,171        03:46     \-
ECO round 3     \- / \-         \- / \-         \-           \-           03:50     stopped, RSZ-0074
==============  ==============  ==============  ===========  ===========  ========  ================================

Global routing ended without overflow (0), detailed routing with 0 violations
after 78 minutes on eight threads, and the clock-pin slew stayed under 33 ps at
every stage. The power grid's DEF is f1ef3f1e5dad974cd0ee9fb8dadb90df and the
global placement's 7c6406c6bdd3fe4f1abbb4045e0f0778. The CI runs of commits 1b92627 and
8c708d3, on six threads in another folder, gave the same hashes from the
floorplan to placement.

3. Repeatability across hosts
=============================

A clean clone of commit 1de148d, built with ``make signoff FLOW_CPUS=0-7
FLOW_THREADS=8`` on another host of the same kind (Intel Xeon, family 6, model 85,
AVX-512), ended with the rebuilt check failing: its Liberty models and mode SDCs
differed from those of REL-1 while LEF and pin order were equal. The MD5 of each
stage's DEF (written by ``write_def`` after ``read_db`` in a session of its own)
was taken for REL-1's build on this host and set against that build's. The
following table gives them.

================  ================================  ================================
Stage             Other host                        This host, REL-1
================  ================================  ================================
1_synth.v (file)  986ac4a96d879b32bef81d72c1a50843  986ac4a96d879b32bef81d72c1a50843
2_floorplan       784795e10b471bac8679b98173de377f  784795e10b471bac8679b98173de377f
3_pdn             d1c8aea273136ec23eef01097c284f64  d1c8aea273136ec23eef01097c284f64
4_1_global_place  a92f2b63b147a1ad81d2ea36ed2a67eb  a92f2b63b147a1ad81d2ea36ed2a67eb
4_place           f16cb48bc763fe673673d2796274d117  f16cb48bc763fe673673d2796274d117
scan_chains.tsv   0fd75c7c6ade3e9c47d873f412112459  0fd75c7c6ade3e9c47d873f412112459
5_cts             dce07e1068e744604decc981f911495b  4181e2a63d3b5d134a38e263c48843aa
6_1_grt           04c8964630c0d955b8d3984ad496160c  64d85d8223e1c6550cce9faf286e5969
6_1_grt.guide     75e07b4700e19c7b93af49bda6b1f287  9bdd0bbf99d4d64c9caeaf624eae01f0
6_route           ebf2a8d39dfcfc31f59cb9f202d72523  8475f9e16c8050f716201274d2e5cf52
6_final           a5571843226606d5cf61a31dbe8cabd4  2fbdd895c89941ad39580e921f17afb9
================  ================================  ================================

The two builds part at the clock tree stage. That stage was run again on this host
from REL-1's 4_place.odb with the flow of commit 1de148d, three times, each with
one thing changed that the flow never reads. The following table gives the
results.

==============================================  ===================  ================
Run of cts.tcl from REL-1's placement           DEF MD5              Cells mirrored
==============================================  ===================  ================
REL-1 (its own results folder, cores 0 to 7)     4181e2a6...          16,581
another results folder                           cb31112a...          16,579
the same, with an unread environment variable    cb1067f2...          16,579
the same folder, on cores 8 to 14                b8e4efa4...          16,581
==============================================  ===================  ================

The four databases differ only in the orientation of two to four hold buffers,
which ``optimize_mirroring`` sets after the tree is legalized. The step's choice
follows something that the path, the environment and the CPU set move, most
likely the process's memory layout, so it can part two hosts' builds with no
difference in the tools' arithmetic. The other host's build was not available to
confirm that its 5_cts differs from REL-1's in the same way. Without the step, two runs with different results folders, an
environment variable and CPU sets gave one DEF (c31e7719...), and two global
routes of that database under different environments gave one DEF and one guide
file. ``optimize_mirroring`` was taken out of placement and the tree stage
(commit 1b92627). It had given back 1% of the wire length. No other step was
seen to depend on the environment, but detailed routing, the ECO and the finish
stage were not run twice under different environments.

4. Hold from global route to routing
====================================

In REL-1 hold at FF went from +4.9 ps at global route to -13.4 ps after detailed
routing, and ECO round 1 inserted 652 hold buffers, which changed 2,611 nets and
routed the whole block in 74 minutes. ``scripts/hold_shift/run.sh`` times the
worst hold path of every endpoint at FF twice on the same netlist, once on the
global-route estimate of 6_1_grt.odb and once on the extraction of 6_route.odb,
and splits each change into launch clock, capture clock, data path and the
library's hold time with CRPR. The following table gives REL-1's worst-moved
endpoints within 25 ps of the limit (change is routed less estimated, in ps; a
positive part helps hold).

==============================  ===========  =====  ======  ======  ======  =======  =====
Endpoint                        From         grt    routed  change  launch  capture  data
==============================  ===========  =====  ======  ======  ======  =======  =====
b0.s0/addr_in[5]                addr[5]      36.5   13.1    -23.4   -28.2   +25.7    -19.7
b1.s0/addr_in[5]                addr[5]      35.0   12.8    -22.2   -28.2   +26.6    -19.5
b0.s0/wd_in[117]                rb_flit      7.5    -12.6   -20.1   -21.3   +25.7    -23.0
b1.s0/wd_in[117]                rb_flit      6.2    -13.4   -19.6   -21.3   +26.6    -23.4
b0.s0/wd_in[125]                rb_flit      12.0   -6.9    -19.0   -21.4   +25.7    -21.6
b0.s1/we_in                     write        39.0   20.8    -18.2   -22.8   +28.9    -22.4
b1.s0/wd_in[125]                rb_flit      10.7   -7.1    -17.8   -21.4   +26.6    -21.4
b0.s0/wd_in[127]                rb_flit      10.4   -6.7    -17.1   -21.9   +25.7    -19.5
==============================  ===========  =====  ======  ======  ======  =======  =====

bN.sM stands for u_rbuf.gen_bank[N].gen_slot[M].u_sram.u_macro, and the
startpoints are u_rbuf.command_address, rb_flit and u_rbuf.command_write.
Of REL-1's 43 routed violations, 41 lie at SRAM inputs (38 wd_in, 2 addr_in,
1 we_in) and 2 at scan inputs.

The data path carries the loss. On these paths the summed net capacitance falls
from 20 to 36 fF in the estimate to 11 to 26 fF in the extraction (0.53 to 0.76
of it), while the routed length equals the guides' (rb_flit[117], for example,
17.5 fF estimated and 9.5 fF extracted), and resistance falls only to 0.88 to
0.95. Of their wire, 62% to 100% runs in the band beside and over the macros,
where the macros' obstructions leave no metal below. A fit of extracted C
against routed length over 45,678 signal nets gives 0.125 fF/um for M4 in that
band and 0.077 fF/um for M6 over the macros, against the platform's 0.189 and
0.176, while M4 and M6 elsewhere extract at 1.09 and 1.12 times the platform's
values. The clock tree comes out about 20 ps faster routed (its M5 nets extract
at 0.80 of the estimate), but launch and capture move together and give at most
5 ps to any of the paths above. The macro pins themselves add nothing beyond
their place in the band.

The error follows the region, which a layer value cannot hold. Layer values fitted
to the extraction remove the mean shift (0.6 ps) but leave the SRAM inputs' 1st
percentile at 14.8 ps and their worst at 20.6 ps. The flow therefore repairs hold
at the SRAM inputs at global route to 12 ps, the loss that 95% of those
endpoints stayed within (9.8 ps) and the ECO's 2 ps floor, through a hold
uncertainty at the macros' clock pins that is set for that repair alone
(flow/global_route.tcl). Every other endpoint keeps the 5 ps margin, within
which 99% of the flop endpoints stayed (6.2 ps at D, 5.7 ps at SI). The ECO then
repairs hold to 3 ps, one above its floor, instead of 8 ps, which had it buffer
1,203 endpoints for 91 under the floor.

REL-2 ran this flow, and ``make hold-shift`` measured its shift the same way. The
following table gives the two builds side by side (FF, endpoints within 25 ps of
the limit at global route).

============================================  ===========  ===========
Figure                                        REL-1        REL-2
============================================  ===========  ===========
routed hold violations                        43           52
of them at SRAM inputs                        41           19
of them at scan inputs                        2            33
endpoints under the 2 ps floor, routed        91           99
SRAM wd_in endpoints within 25 ps at grt      796          352
SRAM wd_in loss, 99th percentile (ps)         15.0         21.0
flop SI loss, 99th percentile (ps)            5.7          7.5
routed hold WNS at FF (ps)                    -13.4        -6.5
============================================  ===========  ===========

The SRAM margin halved the SRAM inputs near the limit and left 19 of them under
zero, against 41. Their loss did not shrink, since the gated macro clocks gain
less from routing than REL-1's buffered ones (22 ps against 29 ps on average at
wd_in). Scan inputs, at the 5 ps margin, took 33 of the misses, against 2. The
ECO's 3 ps target then found 153 endpoints under it and inserted 83 hold buffers,
against 652 for REL-1's 8 ps.

5. ECO
======

The following table gives the hold buffers that each stage's repair inserted, as
its log reports them (RSZ-0032), against REL-1.

============  =====  =====
Stage         REL-1  REL-2
============  =====  =====
clock tree    7,875  8,735
global route  725    618
ECO           652    83
total         9,252  9,436
============  =====  =====

The clock tree stage inserted 860 more than REL-1's. Its tree clocks the
registers behind the gates 23 ps ahead of the free ones (315.6 against 338.5 ps
at SS), where REL-1's were 6 ps apart (321.6 and 327.7), and the extra buffers
were not traced further.

Round 1 mended 13 slew misses with 18 buffers, repaired setup with 5 buffers, 3
upsized cells, 66 Vt swaps and 19 pin swaps, and inserted the 83 hold buffers. By
footprint, 396 nets had changed, so the round routed incrementally. The first
session stopped after 41 minutes, in the router's second optimization
iteration, on DRT-1231 (no access point) at u_ctx.gen_link[0].slots_q[97]/SE, a pin on a scan_en net that
the round had not touched. The second session freed that net as well and routed
397 nets clean in 50.1 minutes, with 0 violations, leaving setup at -14.9 ps and
hold at +2.5 ps. The incremental route took nearly as long as REL-1's whole
route (74 minutes). Its first iteration alone took 16 minutes for 396 nets,
against 21 minutes for the first iteration of the whole route.

The following table gives the rounds.

=========  ==========================  =====================  =============  ===========
Round      REL-1                       REL-2                  Nets routed    Time (min)
                                                              REL-1 / REL-2  REL-1 / REL-2
=========  ==========================  =====================  =============  ===========
1          whole route, 652 hold bufs  incremental, 83 hold   47,917 / 397   74 / 41 + 50
2          152 Vt swaps                112 Vt swaps           0 / 0          3 / 1.8
3          nothing to repair           stopped, RSZ-0074      \- / \-        \- / 4
=========  ==========================  =====================  =============  ===========

Round 2's Vt swaps left setup at -14.9 ps. The failing path, from
u_retry.retry_event$_SDFF_PN0_/CLK to slot_ready[1]$_SDFF_PP0_/D, is all SLVT
already, and its launch clock passes clkbuf_3_3_0_core_clk_regs, a tree buffer
of 79.6 ps, so round 3 had to repair it with buffers and route again. Its
repair_timing stopped on its first move with RSZ-0074 ("Failed to build tree
from global routes for pin 'u_retry.retry_event$_SDFF_PN0_/QN' and net '_00727_'
... found route to 1"), the driver of the failing paths, in the global routes
that the incremental session had rebuilt. REL-1's round 1 met a similar stop
(GRT-0703) when buffer removal was allowed, which the flow then left out. The
cause of this one was not traced, and no fix was run.

6. Power, area and the replay path
==================================

The sign-off command's power check was run alone on a copy of the database that
ECO round 2 wrote (``signoff run signoff/cxl_txll.toml --only power``, with
``results`` pointing at that copy and the synthesis netlist). It simulated the
sign-off workload on that netlist and passed with power_mw = 64.804, 17.1% under
REL-1's 78.131 and under the goal of 66. It is a partial run on a database before
round 3 and fill, not a sign-off. ``scripts/power_breakdown.py`` split it by the
method of PW-1. The following table gives the groups that moved.

===================================  ======  ======  ======
Group (mW, TT, sign-off workload)    REL-1   REL-2   Change
===================================  ======  ======  ======
SRAM clock pins                      22.84   11.25   -11.59
clock tree, core                     5.76    5.05    -0.71
registers, clock pins                7.31    6.66    -0.65
hold buffers                         1.25    0.94    -0.31
clock tree to SRAMs                  0.16    0.08    -0.08
clock dummy loads                    0.30    0.27    -0.03
port buffers                         1.06    1.11    +0.05
context and SRAM clock gates         0.00    0.02    +0.02
other groups                         39.45   39.42   -0.03
total                                78.13   64.80   -13.33
===================================  ======  ======  ======

The SRAM gates give back 11.6 mW, against PW-1's estimate of 11.7. The read
register's gate gives back 0.65 mW on its flops' clock pins and most of the core
tree's 0.71 mW, since its 512 flops now hang on a gated tree that stays still
on the workload, against PW-1's estimate of 0.85 mW for both. The ECO's 83 hold
buffers, against 652, give back part of the 0.31 mW. The standard-cell area after
ECO round 2 is 7,170.6 um2 (REL-1: 7,199.1, goal 7,199), with round 3 still to add.

The setup slack of the SRAM read paths into the read register, timed by
``make replay-path``'s script on each corner alone (the flow's extraction):

=======  ==================  ==================
Corner   REL-1, final        REL-2, ECO round 2
=======  ==================  ==================
SS       +486.2 ps           +475.1 ps
FF       +556.0 ps           +554.8 ps
=======  ==================  ==================

Both start at u_rbuf.gen_bank[1].gen_slot[0].u_sram.u_macro/rd_out and end at
read_data[127]$_DFF_P_/D (REL-1) and read_data[117]$_DFF_P_/D (REL-2). They rest on
the macro's typical-only view.

7. Not run or open
==================

- ECO round 3 stopped on RSZ-0074, so the ECO stage failed. The finish stage,
  the GDS, the hand-off views and every sign-off run of release 1.1, and with
  them its power, IR drop, DRC, LVS and sign-off timing, were not run. The committed views in handoff/ and runs/signoff.csv are still those of
  release 1.0, so ``make signoff`` on this commit fails rebuilt and record until
  a release 1.1 build is completed and its views and figures are committed.
- Setup after ECO round 2 is -14.9 ps on the retry_event to slot_ready paths.
- The goals on power_mw (66) and cell_area_um2 (7,199) have not been judged by a
  sign-off run. The power check alone gave 64.804 mW on ECO round 2's database.
- The clock tree stage's 860 extra hold buffers, and the 23 ps between gated and
  free registers, were not traced to a cause.
- The SRAM hold margin left 19 routed misses at SRAM inputs, and scan inputs
  took 33. An incremental ECO route still stops on DRT-1231 at untouched pins and
  takes as long as a whole route.
- Detailed routing, the ECO and the finish stage were not run twice under
  different environments, so only the stages up to global routing are shown to
  repeat.
- The worst paths of release 1.1 by their startpoint and endpoint pins wait for
  its sign-off run. ``scripts/worst_paths.py`` prints them from a run's
  report.json as the sign-off command gives them. On REL-1's report it gives the
  path of shift setup at TT as rx_event[16] to slot_ready[2]$_SDFF_PN0_/D, an
  input port to the D pin of the slot_ready[2] register, which REL-1.rst's table
  shortened to "rx_event[16] to slot_ready[2]".
- No layout picture of REL-2 was made, since it needs the final database. The
  README keeps REL-1's.
