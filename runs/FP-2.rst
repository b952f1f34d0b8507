..
   ============================================================================
   FP-2.rst  Full pass on the committed floorplan, with shift hold repair
   ============================================================================

==============================================================
FP-2  Full pass on the committed floorplan, with shift hold repair
==============================================================

1. Run
======

The RTL of commit 19c9026 went from synthesis to a GDS and the hand-off views in
build/backend (RESULTS=build/backend), on eight threads on cores 0 to 7, with the
floorplan of commit fed967c (51.88% at the floorplan) and the flow of commit
64860f6. Against FP-1 the flow

- adds, for hold repair only, a copy of each clock at the shift period, exclusive
  with the functional clocks, so that paths between ring_clk and core_clk flops,
  which mode shift times together, get hold buffers (doc/plan.rst, section 5.3);
- counts SLVT instances without fill and taps in the stage reports;
- routes the whole block again in each ECO round, and repairs slew and
  capacitance there with 20% of headroom (section 3 gives why).

2. Stages
=========

The following table gives the stage reports (flow/open.tcl, stage_report). Setup
is at SS, hold at FF, on the flow's own extraction (RCX) from the routing stage on,
with both the functional clocks and the shift copies loaded.

==========================  ========  ========  ========  ========  ========
Item                        place     cts       grt       route     ECO 2
==========================  ========  ========  ========  ========  ========
standard cells              35,026    44,235    44,949    44,949    45,312
cell area (um2)             6,097     6,936     6,990     6,990     7,021
setup WNS (ps)              -26.0     -10.5     -18.1     +0.1      +4.5
setup TNS (ps)              -377      -10.5     -32.0     0         0
hold WNS at FF (ps)         \-        -0.4      +4.9      +0.9      +1.4
slew misses                 \-        0         0         12        0
router violations           \-        \-        \-        0         0
utilization                 52.3%     54.9%     55.0%     55.0%     55.1%
==========================  ========  ========  ========  ========  ========

Global routing, from the tool's own lines (build/backend/6_1_grt.log)::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2        635326   173734      27.35%             0 /  0 /  0
  M3        837000   243132      29.05%             0 /  0 /  0
  M4        648181   167467      25.84%             0 /  0 /  0
  M5        740841    81853      11.05%             0 /  0 /  0
  M6        577977    60306      10.43%             0 /  0 /  0
  M7        584550     2694       0.46%             0 /  0 /  0
  Total    4023875   729186      18.12%             0 /  0 /  0

No layer overflows; M2 to M4 carry most of the wire, and M7 is nearly unused.
Detailed routing took 33.5 minutes (peak 21.3 GB) and ended with 0 violations.

At global route the worst hold path from ring_clk to core_clk flops in the shift
copy of the clocks (u_ring.request to u_ring.u_request_sync.stage1, the path that
missed by 176 ps in FP-1) met with +13.8 ps, from an OpenSTA session on
6_1_grt.odb.

The scan chains (build/backend/scan_chains.rpt): 8 chains of 1,145 and 1,146
flops (spread 0.09%), chain 4 passes from ring_clk to core_clk through
scan_lockup_4.

3. ECO rounds
=============

Three versions of the ECO ran on the routed database of this run.

A. Incremental routing of the changed nets (flow/eco.tcl as in commit 0a579d4,
   then with the wires of the cells beside each new or resized cell dropped too).
   The router stopped with DRT-1231 (a pin of an unchanged flop without an access
   point: SE, SI or D pins of u_ctx and flit_data flops) on each attempt, a new pin
   each time. After the fourth stop in one session, the next detailed_route ended
   with 4,011 violations (shorts and spacing on M2 to M4), so the round was
   stopped and its database discarded.
B. Every net's wires dropped and the whole block routed again along the global
   routes, as the routing stage does. The round ended with 0 router violations,
   setup +4.2 ps and hold +2.8 ps, but 71 slew misses of up to 27 ps over 320 ps,
   on scan-enable nets (SE pins of u_ctx.slots_q and u_pack.pk_beat) and on C
   pins of gates behind u_pack.pk_flit_beat: the new routing loaded nets that the
   repair had left just under the limit. The round rule of the time (stop once a
   round reduced no miss) then ended the ECO, so this version was discarded too.
C. As B, with repair_design at 20% slew and capacitance margin and a round
   whenever anything is missed (at most three): round 1 buffered 23 nets for slew and added 4
   hold buffers; after routing it had setup +8.1 ps, hold +0.4 ps and 74 slew
   misses, again on scan-enable nets. Round 2 repaired those (164 nets changed),
   routed the block again with 0 violations and met everything in the flow's
   timing: setup +4.5 ps at SS, hold +1.4 ps at FF (+13.4 ps at SS), no slew or
   capacitance miss. Round 3 found nothing to repair. Each round took about 35
   minutes, most of it detailed routing.

Why a whole-block routing of the same guides loads the scan-enable nets so much
more than the routing stage did (slews from under 256 ps to 347 ps) was not
found in this run; it stays open.

4. Sign-off run
===============

First whole sign-off run on FP-2 (`signoff run signoff/cxl_txll.toml -D
results=build/backend --record`, signoff 1.6d, both modes, SS, TT and FF):
slack passed every item in func and shift at SS, TT and FF, so the shift hold
misses of FP-1 are gone, and electrical passed every slew and capacitance item.
Both checks failed only on their pending rows ('nothing fails under the pending
row: remove the row'); the rows were removed, and runs/signoff.csv holds that
run's figures.

Second whole run, with the empty pending list (`signoff run
signoff/cxl_txll.toml -D results=build/backend`, signoff 1.6d, same database,
about 12 minutes). The tool's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 61 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    8 of 8 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   13 of 13 items passed, 149 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  macros       7 of 7 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 244 s
    PASS  power        4 of 4 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 295 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  exceptions   3 of 3 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 614 s
    PASS  constrained  19 of 19 items passed, 614 s
    PASS  sdc          21 of 21 items passed, 615 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cxl_txll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths per mode and corner from that run (report.json, slack check):

=============  ==============================  ==============================
Mode, corner   Setup                           Hold
=============  ==============================  ==============================
func SS        +4.5 ps, u_retry.event_acks[5]  +14.5 ps, scan_in[6] to
               to slot_ready[0]                u_out.sl_flit[457]/SI
func TT        +151.0 ps, slot_link[0] to      +9.0 ps, u_ctx.gen_link[3]
               slot_ready[0]                   .slots_q[535] to [0][685]/SI
func FF        +222.0 ps, slot_link[0] to      +1.4 ps, flit_data[367] to
               slot_ready[0]                   u_ctx.gen_link[2].slots_q[125]/SI
shift SS       +4,461.8 ps, rx_event[19] to    +14.5 ps, as func SS
               slot_ready[0]
shift TT       +4,605.8 ps, as shift SS        +9.0 ps, as func TT
shift FF       +4,684.4 ps, as shift SS        +1.4 ps, as func FF
=============  ==============================  ==============================

Other figures of the same run: clock-pin slew 26.1 ps at TT (at most 60),
0 of 9,164 pins over; port registers 34.2 ps from the mean arrival of core_clk
at SS (at most 47.05 ps), 0 of 1,100 over; static IR drop 1.17% on VSS and
1.12% on VDD (at most 3%); power 77.7 mW on the workload; DRC 0 violations on
the 72 windows of 360 that the tool drew (43,683 markers in 18 rules that the
tool does not judge); LVS-style tracing of metal and vias to the cells' pins,
since the kit has no LVS deck. The mutants check passed with one survivor,
txll_ring.sv line 81 (holding stuck at 1 in the abort term).

Rebuild from a clean clone of commit 6f91a5c (`make signoff` with FLOW_CPUS=0-7,
on an empty build folder, from synthesis to the GDS, the hand-off views, the
whole sign-off run and the project's own checks, about three hours): the final
DEF and netlist are identical byte for byte to those of build/backend, and the
run ended `SIGNOFF PASS cxl_txll: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults` (lock was not applicable in the clone's
folder, which has no lock to compare), with the same recorded figures. The
project's own checks passed (floorplan, SLVT 4.89%, scan shift through all 8
chains, four-state reset, check_kit).

A third whole run on build/backend with the bench of commit 7a78e67 (runs/MR-1.rst)
ended `SIGNOFF PASS cxl_txll: 29 passed`, gatesim 24 of 24 items.

5. What to fix first
====================

- Find why routing the whole block again in the ECO raises the slew of the
  scan-enable nets, or give the scan-enable tree its own slew margin at the
  tree stage, so that one ECO round suffices.
- Make the incremental ECO routing work (DRT-1231), since a whole-block routing
  costs about 35 minutes a round.
- Setup (+4.5 ps) and hold (+1.4 ps) margins in the flow are small; the sign-off
  figures of section 4 are the ones that count.
