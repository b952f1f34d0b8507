..
   ============================================================================
   PW-1.rst  Power breakdown of release 1.0
   ============================================================================

=======================================
PW-1  Power breakdown of release 1.0
=======================================

1. Run
======

PW-1 splits the 78.1 mW that the sign-off power check of REL-1 reported (TT,
sign-off workload activity) into groups, units and gating candidates. It reads
REL-1's per-instance power table, the workload activity, the final netlist and
the stage databases, and changes nothing::

    python3 scripts/power_breakdown.py --build BUILD --power POWER

BUILD was REL-1's build folder and POWER the power folder of its sign-off run.

The tables below are the script's output, rounded to 0.01 mW. The instance sum
is 54.13 mW, and the sign-off tool adds 3 mW for each of the eight macros.

2. Method
=========

Groups are found by name and net. Clock buffers drive clknet_* nets, the SRAM
clock buffers are clkbuf_sram*, the context trees sit behind the four ICG cells
of txll_ctx, and clkload* are the dummy loads of clock tree synthesis. Hold
buffers are the hold* BUFx2 cells, and the stage that added each is found by
listing hold* instances in the databases after clock tree, global route and
ECO. The scan_en tree is the buffers on scan_enable_* nets. A cell's switching
power is that of the net it drives, as in the sign-off table.

The SRAM clock pin is charged 1.345 pJ on each edge, times the clock pin's
transition density. Flop internal power is split by a least-squares fit over
all 9,183 flops against clock, output and input transition densities, which
gives 0.60 fJ per clock edge. Combinational cells are charged to the units of
the flops whose D pins they reach, in equal shares where a cell reaches
several units. Cells that reach only the CRC bits of flit_data form the crc
row. A register recirculates when its own QN is found within five cells
backward from its D pin. Its load fraction is one less the probability, from
the activity's duties at the mux inputs, that the mux output follows the
feedback input.

3. Breakdown
============

The following table gives the breakdown of REL-1's 78.1 mW.

===================================  =====  ======
Group                                mW     Share
===================================  =====  ======
SRAM clock pins                      22.84  29.2%
SRAM data, address and control pins  0.00   0.0%
SRAM outputs (read data nets)        0.07   0.1%
SRAM constant, 3 mW x 8              24.00  30.7%
clock tree, core                     5.76   7.4%
clock tree, context gated            1.59   2.0%
clock tree, ring                     0.03   0.0%
clock dummy loads                    0.30   0.4%
clock tree to SRAMs                  0.16   0.2%
context clock gates                  0.00   0.0%
registers, clock pins                7.31   9.4%
registers, data (internal)           2.59   3.3%
registers, output nets               1.18   1.5%
logic                                8.86   11.3%
hold buffers                         1.25   1.6%
scan_en tree                         0.00   0.0%
port buffers                         1.06   1.4%
leakage, standard cells              0.09   0.1%
leakage, SRAMs                       1.03   1.3%
total                                78.13  100.0%
===================================  =====  ======

The macro's internal power in REL-1 is its clock pin alone. The view also gives
0.013 pJ per transition on every input pin, which would add 6.05 mW on the
workload, but the sign-off power did not charge it. The scan_en tree is idle in
mode func.

The following table gives registers and logic by unit.

===========  =====  ===============  ==============  ==========  =================
Unit         Flops  Clock pins (mW)  Flop data (mW)  Logic (mW)  Hold buffers (mW)
===========  =====  ===============  ==============  ==========  =================
pack         1657   2.11             1.63            2.19        0.00
out          1544   1.97             1.24            1.21        0.01
ctx          4528   1.49             0.73            1.64        0.00
crc          16     0.02             0.03            2.08        0.00
rbuf         525    0.67             0.03            1.30        0.15
retry        536    0.68             0.09            0.21        0.00
csr          168    0.21             0.01            0.00        0.00
ring         180    0.13             0.01            0.00        0.00
sched        25     0.03             0.01            0.08        0.00
sync         4      0.00             0.00            0.00        0.00
no register  0      0.00             0.00            0.14        1.09
===========  =====  ===============  ==============  ==========  =================

The following table gives the hold buffers by the stage that added them and by
what they drive.

============  ==========  =======  ====
Stage         Drives      Buffers  mW
============  ==========  =======  ====
clock tree    scan input  5320     0.29
clock tree    logic       1932     0.45
clock tree    flop data   547      0.13
clock tree    SRAM input  76       0.09
global route  scan input  432      0.03
global route  logic       291      0.10
global route  flop data   2        0.00
ECO round 1   scan input  991      0.07
ECO round 1   logic       264      0.09
ECO round 1   SRAM input  1        0.00
============  ==========  =======  ====

4. Registers and gating
=======================

No wide register of REL-1 has an enable or hold mux, apart from the four
context stores, which already have their own gates. The wide pipeline registers
load every cycle, and only the read register of txll_rbuf (read_q, read_data in
the netlist) loads useful data only on a replay read. In the workload
bank_select never rises, so its 512 flops load zeros every cycle. The
recirculating registers are the per-link pointers and counts of txll_retry
(nine of 40 bits), the CSR counters and the ring crossing registers.

The following table lists the wide registers and the largest recirculating
ones. The pipeline registers cx_slots, rb_flit, rd_flit and sl_flit match
pk_beat. Load is the fraction of cycles that load new data. A saving is the clock
pin and leaf wire power times the cycles not loaded, less one ICG (0.0024 mW,
the busiest context gate of REL-1).

=========================  ====  ===============  =============  =====  =================
Register                   Bits  Clock pins (mW)  Hold mux (mW)  Load   Gating saves (mW)
=========================  ====  ===============  =============  =====  =================
read_q (read_data)         512   0.65             none           0.000  0.85
u_csr.replay_count         64    0.08             0.00           0.141  0.09
u_retry.received_sequence  40    0.05             0.00           0.000  0.07
u_retry.pending_acks       40    0.05             0.00           0.062  0.06
u_retry.pending_credits    40    0.05             0.00           0.062  0.06
u_retry.received_acks      40    0.05             0.00           0.166  0.05
u_pack.pk_beat             512   0.65             none           0.985  0.01
flit_data                  528   0.67             none           0.985  0.01
u_ctx slots_q, link 0      1128  1.43             0.88           gated  already gated
u_ctx slots_q, links 1-3   3384  0.39             2.28           gated  already gated
=========================  ====  ===============  =============  =====  =================

Each cycle accesses one bank, and the other bank's clock pins still burn
1.345 pJ an edge in the view. The following table gives the gain from gating
each bank's SRAM clock with its registered chip enable, which is stable from
the start of RB.

======  ==========  ===============  =======================  =================
Bank    ce_in duty  Clock pins (mW)  SRAM clock buffers (mW)  Gating saves (mW)
======  ==========  ===============  =======================  =================
bank 0  0.516       11.42            0.08                     5.57
bank 1  0.469       11.42            0.08                     6.11
======  ==========  ===============  =======================  =================

The ranked candidates, with the cost of one ICG taken off each, are the SRAM
clock of bank 1 (6.11 mW), of bank 0 (5.57 mW), the read register (0.85 mW),
and the txll_retry pointer sets, of which the largest saves 0.07 mW. Gating the
pipeline registers is not worth an ICG.

5. Avoidable power
==================

The SRAM clock of the idle bank costs 11.7 mW in REL-1, because the macros are
clocked every cycle whatever their chip enable. A gate per bank, enabled by
command_enable, gives it back in the figure, though a real SRAM may not charge
a disabled clock edge. The read register costs 0.85 mW on a workload without
replays and can be gated by its bank select.

Of the 9,856 hold buffers, 6,743 drive only scan inputs and take 0.39 mW in
mode func, because each follows the previous flop's QN. They fix shift-mode
hold between neighbours, and a scan order that keeps neighbours apart on the
clock tree, or a delay cell on SI, would give that back. The 763 clock dummy
loads take 0.30 mW.

The 24 mW constant comes on top of the macro view's own 23.9 mW, which
already includes each macro's 2.86 mW of clock power. If the constant stands
for the same power, REL-1's total is counted twice for the macros.

6. Not run or open
==================

- The SRAM input-pin energy (6.05 mW on the workload) is not in REL-1's total
  and was not traced in the sign-off tool.
- Whether the 3 mW constant duplicates the macro view was not checked against
  the sign-off tool's documentation.
- The ECO stage added 1,256 hold* cells, while its log counts 652 hold buffers.
  The difference was not traced.
- The workload has no replay, so every load fraction of replay state and of the
  read register is zero. No gating was built or timed.
