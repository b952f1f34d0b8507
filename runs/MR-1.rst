..
   ============================================================================
   MR-1.rst  Mutant draws 2 to 5 and the bench that followed
   ============================================================================

=====================================================
MR-1  Mutant draws 2 to 5 and the bench that followed
=====================================================

1. Run
======

The sign-off command's mutants check draws 30 mutants over all modules and 20 more
in control logic, and `--seed N` gives another draw. The bench of commit 0296ed5
passed the default draw (29 of 30 and 20 of 20 in the whole sign-off run on
FP-2). Draws 2 to 5 were then run on the same sources, with
`signoff run signoff/cxl_txll.toml --only mutants --seed N` (draws 2 and 3 also
with drc, on the FP-2 database). Two of the four draws failed the bar of 85% over
all modules:

========  ================  ================  =======
Draw      All modules       Control logic     Verdict
========  ================  ================  =======
2         25 of 30, 83.3%   18 of 20, 90%     FAIL
3         22 of 30, 73.3%   19 of 20, 95%     FAIL
4         27 of 30, 90.0%   19 of 20, 95%     pass
5         28 of 30, 93.3%   17 of 20, 85%     pass
========  ================  ================  =======

The 26 survivors fell into three groups. Most were in the register access
crossing of txll_ring (the response captured, aborted or answered at the wrong
time, the ring reset's view on the core side) and in REPLAY_COUNT bits. Others
were in the retry controller (the quiet condition of STATUS, the credit limit,
the last free entry of a region, the stored retry sequence number of one link,
a retry request to send on a disabled link, an event on the pins in the last
cycle of a core reset). Three were in the slot_ready projection of the
scheduler. The bench checked slot_ready only for safety and for liveness in
quiet cycles, tested the ring access mainly in steady traffic, and read each
REPLAY_COUNT at values that left some bits at zero.

2. Changes
==========

The RTL is unchanged (frozen at 19c9026). The bench keeps its twelve runs, the
most that the sign-off command takes, and three runs gained cases:

- stress, with +ready: slot_ready is held in every cycle of every run to an exact
  rule, now stated in the interface specification (section 3.1), and directed x16
  cases grant beats of every size after stall causes known ahead.
- wrap, with +retry: a core reset with a retry request to send on the pins in its
  last cycle, a retry request to send held while its link is disabled, retry
  requests presented in each cycle of the 4 x4 frame, a full x16 region with
  acknowledgments gathered behind a stall, STATUS read behind a stall for each
  kind of pending work, and the credit threshold reached on the pins.
- resets, with +crossing: a write taken at each of 60 points around a core reset
  and 70 around its end, a ring reset at each edge around the take, an answer
  held on a busy ring past the end of a core reset, and each REPLAY_COUNT read at
  three counts so that bits 0 to 10 are read as 1 and as 0.

The interface specification gained the slot_ready rule (section 3.1), the fate of
a retry request to send on a disabled link (section 5.5) and the outcome of a
register access taken around each reset (section 6.3), each stating the RTL's
behaviour at the ports.

Six mutants of txll_ring change no output under the specified clocks and resets.
`make formal` proves this for five of them with SymbiYosys (abc pdr) on a miter of
txll_ring and the mutant, from the all-zero state, with ring_clk asynchronous at
4.7 to 5.6 ns, core_clk at 941 ps, resets of at least 25 ns and, where the case
needs it, access_done and the read data driven as txll_csr drives them. Each proof
has a partner run with a wider environment or a visible change, which must find
a difference and does.

3. Results
==========

The following table gives the same draws on the bench of commit 1c6152a.

========  ================  ================  =======
Draw      All modules       Control logic     Verdict
========  ================  ================  =======
1         29 of 30, 96.7%   20 of 20, 100%    pass
2         29 of 30, 96.7%   19 of 20, 95%     pass
3         29 of 30, 96.7%   20 of 20, 100%    pass
4         28 of 30, 93.3%   20 of 20, 100%    pass
5         29 of 30, 96.7%   19 of 20, 95%     pass
========  ================  ================  =======

Draw 1 is the default. The bench passes 16 of 16 items, coverage stays at 100% of
lines and branches, the bench figures are unchanged (1,000 flits per 1,000
cycles, flit latency 6, replay latency 6). The whole sign-off run on the FP-2
database with the bench of commit 7a78e67 ended SIGNOFF PASS (29 passed), with
gatesim at 24 of 24 items on the synthesized and the final netlist.

4. Survivors left
=================

The following table lists every survivor of the five draws on the new bench.

=====================================  ==================================================
Mutant                                 Status
=====================================  ==================================================
txll_ring.sv 81, abort without         proved to change no output (make formal)
holding (draw 1)
txll_ring.sv 179/182, waiting reset    proved, with access_done as txll_csr drives it
to one (draw 3)
txll_ring.sv 178, waiting stuck at     proved, as above
one (draw 5)
txll_ring.sv 202, response data        proved, with the read data as txll_csr registers
loaded every cycle (draw 5)            it
txll_ring.sv 92, request without       proved
~acknowledge_seen (draw 4)
txll_ring.sv 173, answer without       not proved; the acknowledge rises one or two core
access_done or waiting (draws 2, 4)    cycles early, still before the next ring edge; a
                                       difference needs a ring period of five core
                                       periods (4.705 ns) or less; a proof at 4.94 to
                                       5.18 ns did not end in 30 minutes
txll_sched.sv 183, clear stuck at one  not proved; the case needs six held slots after
for a four-slot beat (draw 2)          a grant, which the grant rule never allows; about
                                       15,000 cycles met the other conditions without it
=====================================  ==================================================

Not checked: the proofs cover txll_ring alone and start from the all-zero state;
REPLAY_COUNT bits 11 to 15 are never read as 1 (that takes 2,048 replays a link).

Later finding
=============

The statement above that the grant rule never allows six held slots is wrong.
A bounded search with SymbiYosys on txll_sched inside the core pipeline (ctx,
pack, retry, out and csr, every input free after reset; formal/sched_core.sv)
reaches the case of line 183 by two routes that the Interface specification
does not exclude. A THRESHOLD write that lowers a threshold while credits or
acknowledgments are pending turns a link-cycle that slot_ready had counted on
for a full flit into a credit flit (trace at step 5). Three acknowledgments
that sum past 2,048 in link-cycles stalled by flit_ready wrap the retry
controller's headroom, so the region reads as full (trace at step 11). On both
routes an accepted slot also goes past the nine positions (traces at step 6).
``make formal`` keeps the four traces (formal-sched_clear_threshold,
formal-sched_clear_acks, formal-sched_overflow_threshold and
formal-sched_overflow_acks), each of which must be found. With both routes
ruled out no trace exists to depth 16; the unbounded proof (abc pdr) did not
end in 7 minutes and is not in ``make formal``. What the ports show in these
cases has not been established by a bench run yet, and the RTL is unchanged.

REPLAY_COUNT bit 15 read as 1 takes 32,768 replays on a link, about 131,000
core cycles for the four links at one retry request per link-cycle, or about
2.6 s of simulation, more than the 2 s that a bench run may take. The
specification fixes ring_clk at 5 ns and the sign-off bench check applies
exactly that period, so line 173 can't be reached by a case.
