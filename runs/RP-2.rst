..
   ============================================================================
   RP-2.rst  Layout of the five repairs, to sign-off
   ============================================================================

==============================================
RP-2  Layout of the five repairs, to sign-off
==============================================

1. Run
======

RP-2 lays out the RTL and constraints of five repairs (design review, section 5)
on top of release 1.1's clock gates. It ran in a clean clone of commit 533b1b1,
placed so that the locked limits resolve, from an empty build folder on eight
threads. The clone was moved on to commit 0da5507 before the ECO stage started.
Between the two only the bench, the documents, the proofs and the Makefile's
check targets changed, so no stage of the flow saw a changed input::

    make route FLOW_CPUS=0-7 FLOW_THREADS=8
    make gds handoff FLOW_CPUS=0-7 FLOW_THREADS=8

The repairs are:

- a retry request to send waits only for a link-cycle that starts or restarts a
  replay (txll_pack, txll_retry),
- in x16 an acknowledgment over a stall is a hazard for slot_ready when the room
  rests on the gathered acknowledgments (txll_retry),
- slot_ready is masked by the synchronized core reset (txll_sched),
- the core side's request synchronizer has four stages (txll_sync, txll_ring),
- the SRAM's setup and hold checks carry the 10% of its typical-only view
  (set_timing_derate -cell_check 1.10, constraints/cxl_txll_common.sdc).

The host, as ``scripts/host.sh`` recorded it in build/cxl_txll/host.txt, is not
the one of REL-1 and REL-2::

    host         vm
    cpu          AMD EPYC
    id           family 25, model 1, stepping 1, microcode 0x1000065
    cores        15
    memory       47 GB
    kernel       7.3.0-fc-v793
    openroad     26Q2
    yosys        Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)

2. RP-1, the first layout
=========================

RP-1 ran the same commands on commit c5fc8f6, the first form of the repairs. It
was stopped at the start of detailed routing, because global routing ended at
-46.6 ps of setup at SS. The worst paths ran from u_retry.retry_event to
u_sched.ready_q (the x16 projection of slot_ready), and from
u_retry.now_pending_acks to the event registers through the drop rules. Both pass
through next_replay_on, which the repair had made a select by
cx_take_retry_request, a signal that is itself late through retry_good. Commit
533b1b1 makes retry_good the last select again and folds the pause into the
other arm, and below_replay reads cx_replay_now directly. The function is
unchanged (bench, 12 runs).

A synthesis of commit 0da5507 on four threads gave the same netlist (MD5
0d36ffa2643421dd026d0a42b758de90) as RP-2's on eight.

3. Stages
=========

The following table gives the flow's figures per stage (setup at SS, hold at FF,
the flow's extraction from the routing stage on) for RP-1 and RP-2, with the
time each RP-2 stage ended and the MD5 of its DEF.

==============  ================  ==============  ===============  ========  ================================
Stage           Setup (ps)        Hold (ps)       Area (um2)       Ended     DEF MD5, RP-2
                RP-1 / RP-2       RP-1 / RP-2     RP-1 / RP-2
==============  ================  ==============  ===============  ========  ================================
synthesis       \- / \-           \- / \-         \- / 5,958       12:56     0d36ffa2... (netlist)
floorplan       \- / \-           \- / \-         \- / \-          12:57     fceb26eb8ee22d677c80284928b96058
placement       -51.4 / -15.9     \- / \-         6,163 / 6,151    13:00     410f4aacef34d8996b92ec0c2a94b834
clock tree      -34.9 / -10.8     -11.1 / -6.6    7,126 / 7,087    13:04     697d6b57f00ab1e1af3eabcc64faf654
global route    -46.6 / -9.8      +4.3 / +4.3     7,243 / 7,164    13:12     1e7a171be3e939d188ed53431059c04a
routing         \- / -3.6         \- / -4.2       \- / 7,164       13:44     8711ac56fd3df4b71f6c93b8532779d2
ECO round 1     \- / +10.0        \- / +2.6       \- / 7,173       14:11     \-
ECO round 2     \- / +10.0        \- / +2.6       \- / 7,173       14:12     nothing to repair
finish          \- / +10.0        \- / +2.6       \- / 7,173       14:14     36524a4761020604d8f1fcbeec0c6d36
==============  ================  ==============  ===============  ========  ================================

Global routing ended without overflow, and detailed routing with 0 violations
in 28 minutes on eight threads. The power grid's DEF is
fc24fdeb94d670353f2e80270da7596e and the global placement's
7b1c4b877cac360a3a9815f26e0a4615. The guide file's MD5 is
e6518206949fdc1aacd5461a019bc804.

The hold buffers that each stage inserted are given in the following table,
against REL-1 and REL-2 (from the logs).

============  =======  =======  =======
Stage         REL-1    REL-2    RP-2
============  =======  =======  =======
clock tree    7,875    8,735    8,653
global route  725      618      996
ECO           652      83       85
============  =======  =======  =======

Global route inserted more hold buffers than in REL-2 because the SRAM's hold
requirement grew from 50 ps to 55 ps at all 1,104 macro inputs.

4. ECO
======

Round 1 found 93 hold endpoints at FF and inserted 85 hold buffers, 18 slew
buffers on 10 nets, resized 3 cells to another Vt and swapped the pins of one.
It changed 200 nets. Its first incremental route stopped after 7 minutes on
DRT-1231 at u_ctx.gen_link[1].slots_q[380]/SE, a pin of a net that it had not
touched. The second freed that net (scan_enable_7_1_0_net) and routed 201 nets
clean in 19.5 minutes. Round 2 found timing met and repaired nothing. The fresh
global route that later rounds now begin with (commit 26cf9b8) was not needed.

5. Sign-off
===========

The text views that ``make handoff`` built were committed (aa0cf87), and the
clone was moved on to that commit. A whole sign-off run with --record followed on
the build, 11 minutes on 14 cores, and its figures were committed in b5720ef::

    signoff run signoff/cxl_txll.toml -D results=build/cxl_txll --record --out <folder>
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  crossings    9 of 9 items passed, 65 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  power        4 of 4 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 521 s
            note: survivor 4 (all): rtl/txll_ring.sv:81: u_ring.holding stuck at 1 in 'holding & core_reset_seen', in the logic of u_ring.abort
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cxl_txll: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths, with the pins as the tool prints them, are given in the
following table.

===============  =========  ======================================================================================
Item             Slack      Path
===============  =========  ======================================================================================
setup/func/SS    +3.97 ps   slot_mask[0] to u_sched.ready_q[2]$_SDFF_PN0_/D
output_setup/SS  +138.8 ps  core_rst_n_sync$_DFF_P_/QN to slot_ready[2]
hold/func/FF     +2.57 ps   u_rbuf.command_address[5]$_SDFF_PN0_/QN to u_rbuf.gen_bank[1].gen_slot[1].u_sram.u_macro/addr_in[5]
hold/func/SS     +15.2 ps   u_out.rd_flit[474]$_DFF_P_/QN to read_data[495]$_DFF_P_/SI
===============  =========  ======================================================================================

The worst hold path ends at an SRAM address input, whose hold time is now 55 ps
(50 ps with the derate of 1.10), so the macro's own check carries the margin that
the documents give it. slot_ready's new reset mask puts the synchronized reset's
flop on the slot_ready output paths, with 138.8 ps to spare at SS, and the port
registers stayed within 22.7 ps of the mean arrival (bound 47.05 ps).

The following table compares the sign-off figures with those of release 1.0
(REL-1). Power and IR drop rest on the SRAM's typical-only view.

=====================================  =============  =============
Figure                                 REL-1          RP-2
=====================================  =============  =============
setup slack, worst mode and corner     +15.6 ps       +4.0 ps
hold slack, worst mode and corner      +4.6 ps        +2.6 ps
power on the sign-off workload         78.131 mW      65.101 mW
standard-cell area                     7,199.1 um2    7,172.9 um2
synthesis cells                        33,852         33,579
timed endpoints                        40,114         40,140
wire length                            436,467 um     434,255 um
static IR drop, worst rail             1.23%          1.15%
clock-pin slew at TT                   19.6 ps        23.0 ps
port registers from the mean           16.2 ps        22.7 ps
mutants caught, all and control        29/30, 20/20   29/30, 20/20
=====================================  =============  =============

``make signoff`` followed on commit b5720ef in the same clone. It found every
stage up to date, built nothing, and ran the whole sign-off run and the project's
own checks::

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna, levels, faults
    check_floorplan: PASS utilization    51.89 % at the floorplan, target 52 % within 0.5
    check_floorplan: PASS scan           8 chains of 1149 1148 1148 1148 1148 1148 1148 1148 flops, SE on scan_en
    check_slvt: PASS 1984 of 46663 instances SLVT, 4.25 %, limit 32 % (build/cxl_txll/6_final.odb)
    scan_shift: PASS 8 chains of 1148 to 1149 flops shift 1349 cycles (build/cxl_txll/6_final.v, 137 s)
    four_state: PASS no control output unknown after reset (build/cxl_txll/6_final.v, 17 s)
    bank_gate: PASS
    ring_skew: PASS (18 s)
    replay_path: ss setup slack 474.3 ps, u_rbuf.gen_bank[1].gen_slot[0].u_sram.u_macro/rd_out[127] to read_data[127]$_DFF_P_/D
    replay_path: ff setup slack 553.5 ps, u_rbuf.gen_bank[1].gen_slot[0].u_sram.u_macro/rd_out[127] to read_data[127]$_DFF_P_/D
    check_model: ss: every interface within 3 ps or 2%
    check_model: ff: every interface within 3 ps or 2%

Its figures equal those of the recording run. The release run followed on the
same build, with the clone moved on to commit 194f123, which adds only this
record, the README and the integration datasheet::

    taskset -c 0-7 signoff run signoff/cxl_txll.toml -D results=build/cxl_txll --release --out <folder>
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna, levels, faults

The replay path from the macros through the bank mux kept its slack within 12 ps
of REL-1's (+486.2 ps at SS and +556.0 ps at FF).

6. Not run or open
==================

- The stages from detailed routing on were not run twice, and RP-2's views were
  seen to rebuild on this host only.
- DRC ran on the 72 of the die's 360 windows that the sign-off command drew.
- REPLAY_COUNT on the final netlist (``make replay-count-netlist``) was not run.
- RP-1 has no database left; its figures above come from its stage reports.
- The ECO's fresh global route for later rounds (commit 26cf9b8) did not run,
  since round 2 found nothing to repair, so RSZ-0074 was not met again or shown
  to be cured.
