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

Replay counter
==============

Commit e85d205 adds a bench run of its own, +test=replays (``make replay-count``),
outside the twelve sign-off runs. In mode 3 it drives 262,190 replays over the
four links and reads each REPLAY_COUNT over the ring at a pattern (5555h,
5145h, 4515h, 1455h for links 0 to 3), at its complement, at FFFFh, after 5 to 8
further replays, after a clearing write to each link in turn and after 3 to 9
replays more. The run takes 801,513 cycles (755 us of simulated time) and ends
BENCH PASS. On cores 8 to 14 of the shared machine it took 4.3 to 7.5 s of wall
time over nine runs, and the Verilator build about 67 s. On the mutant benches of
the sign-off command (unique X start, random reset values) it took 4.7 to 5.9 s.

Draws 2 to 5 were run again on commit ff37710, the bench before the new run. The
following table gives their scores.

========  ================  ================  ===========
Draw      All modules       Control logic     Wall time
========  ================  ================  ===========
2         29 of 30, 96.7%   19 of 20, 95%     108 s
3         28 of 30, 93.3%   20 of 20, 100%    134 s
4         28 of 30, 93.3%   20 of 20, 100%    103 s
5         29 of 30, 96.7%   19 of 20, 95%     106 s
========  ================  ================  ===========

None of their survivors is in REPLAY_COUNT. The nine drawn mutants that touch it
are caught by the sign-off runs already, and each was run again on the mutant
bench rebuilt with the bench of commit e85d205 and +test=replays alone. The
following table gives the outcome.

=====  ======  ===============================================  =================  ===============================================
Draw   Number  Change in txll_csr.sv                            Sign-off runs      +test=replays
=====  ======  ===============================================  =================  ===============================================
2      7       line 99, write decode stuck at 0                 caught (ring)      caught, REPLAY_COUNT[2] FFFFh after its clear
2      106     line 143, link 2 bit 10 stuck at 0               caught (resets)    caught, REPLAY_COUNT[2] 0115h for 4515h
2      109     line 99, 'replay_link == link' stuck at 0        caught (ring)      caught, REPLAY_COUNT[3] FFFFh after its clear
3      92      line 132, bit 13 of the sum stuck at 1           caught (random)    caught, REPLAY_COUNT[0] B555h for 5555h
3      96      line 99, write decode inverted                   caught (random)    caught, REPLAY_COUNT[3] 0 for EBAAh
4      3       line 83, select_replay_count inverted            caught (random)    caught, REPLAY_COUNT[0] read answers an error
4      25      line 113, replay_started_pulse reset value       caught (random)    caught, REPLAY_COUNT[1] 5146h for 5145h
5      3       line 231, read of link 2 bit 6 stuck at 0        caught (resets)    caught, REPLAY_COUNT[2] BAAAh for BAEAh
5      105     line 99, write_access stuck at 1                 caught (random)    caught, REPLAY_COUNT[2] 75D5h for BAEAh
=====  ======  ===============================================  =================  ===============================================

Because no draw holds a mutant of bits 11 to 15 or of the saturation, seven such
changes were made by hand on a copy of the RTL (line 165, every link) and run
through the twelve sign-off runs and through +test=replays. The following table
gives the outcome. The twelve runs pass every one of them.

====================  ==============  ================================================
Change                Sign-off runs   +test=replays
====================  ==============  ================================================
bit 11 stuck at 0     pass            fails, REPLAY_COUNT[0] 0555h for 5555h
bit 12 stuck at 0     pass            fails, REPLAY_COUNT[0] 0555h for 5555h
bit 13 stuck at 0     pass            fails, REPLAY_COUNT[0] 1555h for 5555h
bit 14 stuck at 0     pass            fails, REPLAY_COUNT[0] 1555h for 5555h
bit 15 stuck at 0     pass            fails, REPLAY_COUNT[0] 2AAAh for AAAAh
wraps past FFFFh      pass            fails, REPLAY_COUNT[0] 0004h past saturation
stops at FFFEh        pass            fails, REPLAY_COUNT[0] FFFEh for FFFFh
====================  ==============  ================================================

``make test-replay-count`` keeps two of them (bit 13 and the wrap) as bad inputs
that must fail. Not run: +test=replays on a netlist, and the hand-made changes as
mutants of the sign-off command, which draws only its own. Draw 3 left a survivor
in txll_retry.sv line 479 (bit 9 of link 2's ack_sequence stuck at 0), which the
table of section 3, made on the RTL before the txll_retry change, does not hold.
The wrap run acknowledged only up to about 384 on the 128- and 256-entry regions
before its replay, so bit 9 was never set there. It now carries those links past
640 and fails if any link has acknowledged less than 512 before the fill. On the
draw-3 mutant bench rebuilt with that bench, the wrap run passes with no mutant
and catches mutant 32 (a missing FLIT_REPLAY of sequence 636 on link 2). The run
grew from about 27,600 to 34,404 cycles.
