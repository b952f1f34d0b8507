..
   ============================================================================
   design_review.rst  Review findings and their tests
   ============================================================================

==============================
cxl_txll design review
==============================

1. Findings
===========

The plan was reviewed before any design work by readers who had no part in it and
got only the requirements and the plan. Each finding below comes with the case that
showed it. The fixes are part of the specification (doc/interface.rst) and the plan
(doc/plan.rst). The following table lists the findings of the first review.

==  ========  ===========================================  ===============================================  ==========================
No  Severity  Failing case                                 Fix                                              Test or run
==  ========  ===========================================  ===============================================  ==========================
1   serious   x16, three packed slots, flit_ready low or   slot_ready from a projected slot count that      bench test=stress
              a replay for three link-cycles: three full   counts granted beats, every stall cause decoded
              beats granted against 3 + HELD_SLOTS slots   ahead of the grant; HELD_SLOTS at least 4 for
                                                           the beat stranded by a retry request
2   serious   flit 40 stored without the acknowledgment    header built in PK and stored; credit and        bench test=stress
              and credit counts written at SL; its replay  acknowledgment flits numbered, stored and
              loses them                                   replayed; SL sets only the mark and the CRC
3   serious   the kit's SRAM model ORs a write into the    the project's simulations use a model of its     bench test=wrap
              old word, so a reused entry replays A | B    own in which a write replaces the word
4   serious   context clock gate open only in the PK       gate also open during the synchronized core      bench test=resets and
              cycle, so reset never reaches the context    reset and in the mode-change clear cycle         test=errors from random
                                                                                                            starts; four-state run
5   serious   mode change with flits unacknowledged: the   mode write only when every region is empty       bench test=errors
              pointers clear and late acknowledgments      and nothing is pending; events for disabled or
              corrupt the window                           absent links dropped and counted; out-of-window
                                                           events discarded and flagged
6   serious   full-load x16: new flits outrank every       a credit and acknowledgment flit past its        bench test=workload
              credit flit, so the peer starves             threshold outranks new protocol flits
7   minor     a transaction layer that registers its       registered slot_next_link                        every bench run (driver)
              link choice is one cycle late in 2 x8
8   minor     context-loop budget 25 ps too generous       loop logic and wire budgeted at 750 ps           placed timing at SS
9   minor     52% utilization left out taps and the scan   core sized from the cell area after the scan     floorplan check
              swap                                         swap, plus taps
10  minor     port budgets were gross figures              net budgets stated, port registers by the pins   signoff port budgets
==  ========  ===========================================  ===============================================  ==========================

2. Second review
================

A second reading of the plan and the requirements raised five more cases. Each held
for the plan, and each is settled in the specification. The following table lists
them.

==  ========  ===========================================  ===============================================  ==========================
No  Severity  Failing case                                 Fix                                              Test or run
==  ========  ===========================================  ===============================================  ==========================
11  serious   4 x4, both ends' regions full with           protocol and plain credit flits stop one          bench test=errors
              acknowledgments due: an acknowledgment flit  entry short of full; the last entry is kept  
              overwrites flit 0, or blocking it hangs      for a flit that returns an acknowledgment
              both ends
12  serious   one lone slot, then a pause: the packed      a link-cycle without a beat sends the held       bench test=errors
              slot never leaves and the link hangs         slots as a flit with empty generic slots
13  serious   a retry request for the next unsent number   a request equal to the write pointer is          bench test=errors
              (after a lost retry-request flit) gets no    answered with an unnumbered replay-start flit
              replay-start mark, so the peer stalls
14  serious   a disabled link drops the acknowledgment     a disabled link keeps applying acknowledgments   bench test=errors
              that would empty its region, so every mode   and retry requests and replaying until its
              write is refused                             region is empty
15  serious   flit_ready dropped six cycles ahead still    flit_ready must be low seven cycles before the   bench test=errors
              lets the link-cycle issued then send a flit  first cycle that cannot take a flit
==  ========  ===========================================  ===============================================  ==========================

3. Model counterexamples
========================

The Murphi models (model/README.rst) were run before the retry controller was
written. Each counterexample that they found became a directed case of the
testbench, which prints a CASE line when it runs and fails if its situation is not
reached. The following table lists them.

=====  ==============================================  ==================================
Case   Counterexample                                  Bench run and case
=====  ==============================================  ==================================
L1     a second retry request before the first reply   test=errors, CASE repeated_request
       gives two replays the receiver cannot tell
       apart
L2     a corrupted first replayed flit deadlocks a     test=errors, CASE lost_replay_mark
       receiver without a timeout
L3     without the full-region rule both ends fill     test=errors, CASE last_entry
       their last entry and deadlock
L4     every replay flit ahead of a retry request to   test=request_priority,
       send holds it back, and the peer's timeout      CASE request_over_restarts
       brings a second replay
P1     HELD_SLOTS 3 drops a slot when a retry request  test=stress, CASE held_three_strand
       strands a beat on three packed slots
P2     slot_ready that counts its own link-cycle's     test=stress, CASE two_strands
       flit overflows after two strands
P3     a retry decode one cycle late grants a second   test=stress, CASE retry_in_flight
       beat during the replay
P4     x16 without the PK bypass reads a context one   test=stress, CASE one_slot_stalls
       write-back old
P5     a full-region check that ignores flits in       test=stress, CASE room_in_flight
       flight overwrites an unacknowledged entry
=====  ==============================================  ==================================

4. Retry buffer clock gates
===========================

Release 1.1 gates the clock of each SRAM and of the read register (plan sections
4.2 and 5.1). The cases below were worked through against the change. Readers
outside the change have not reviewed it. The following table lists the cases.

==  ========  ===========================================  ===============================================  ==========================
No  Severity  Failing case                                 Fix                                              Test or run
==  ========  ===========================================  ===============================================  ==========================
16  serious   the tree builder hangs a macro's gate on a   each gate is taken off the tree before it is     REL-2, SRAM clocks from
              leaf, so the macro is clocked a gate and a   built and hung higher up at the macro's clock    the mean at each stage
              buffer after its command registers, and its  pin
              50 ps of input hold fails
17  serious   a gate enabled by the PK command opens one   enable from the registered chip enable, which    make bank-gate
              cycle early and misses the access            the macro samples in the same cycle
18  serious   a read register gated by its bank select     gate also open during reset, so the register     make bank-gate, four-state
              stays unknown from reset to the first        leaves reset at zero
              replay
19  minor     gates closed in scan shift leave the macros  scan_en is each gate's test enable               make bank-gate (200 shift
              and the read register unclocked while the                                                     cycles)
              chains shift
==  ========  ===========================================  ===============================================  ==========================

5. Faults after release 1.1's first build
=========================================

Five faults were found in the RTL and constraints after REL-2, each with the
input that showed it. Each fix came with a test that fails on the RTL or
constraints before it. The following table lists them.

==  ========  ===========================================  ===============================================  ==============================
No  Severity  Failing case                                 Fix                                              Test or run
==  ========  ===========================================  ===============================================  ==============================
20  serious   retry requests received every few flits      a retry request to send waits only for a         test=request_priority
              restart the replay, and a retry request to   link-cycle that starts or restarts a replay      (CASE request_over_restarts),
              send waits behind them without bound, so     (interface sections 4.3 and 5.4)                 the bound in every run,
              the peer's timeout brings a second replay                                                     model case L4
21  serious   x16, an acknowledgment total discarded over  such an acknowledgment is a hazard for           test=discarded_acks
              a stall takes away the room that slot_ready  slot_ready also when the room rests on the
              counted on, and a slot is lost               acknowledgments gathered (section 3.1)
22  moderate  slot_ready keeps its value into the first    slot_ready masked by the synchronized reset      test=reset_start, and the
              cycle of a core reset, so a beat accepted    (section 8.1)                                    reset check of every run
              at the reset's first clearing edge is lost
23  moderate  a ring write taken as the ring reset starts  the request synchronizer has two stages more     make ring-skew,
              is executed when the reset's crossing wire   than the ring reset view (section 6.3)           make test-ring-skew
              is slower than the request's
24  moderate  the SRAM's own setup and hold checks get     set_timing_derate -cell_check 1.10, early and    sign-off timing of the
              none of the 10% that its typical-only view   late, on the SRAM                                new layout
              is said to carry
==  ========  ===========================================  ===============================================  ==============================
