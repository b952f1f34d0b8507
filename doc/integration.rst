..
   ============================================================================
   integration.rst  Datasheet for the port floorplan
   ============================================================================

==============================
cxl_txll integration
==============================

1. Block
========

cxl_txll is a hard block of the port floorplan, one copy in each x16 port, so a
switch carries sixteen of them. It is a flat ASAP7 layout with eight
fakeram_256x128 macros along its north edge, about 45,000 standard cells and two
clocks, core_clk (941 ps) and ring_clk (5 ns). The ports and registers are
specified in the document cxl_txll interface and the structure in cxl_txll plan.

The figures below come from run RP-2 (runs/RP-2.rst: the layout of commit
0da5507, signed off at commit b5720ef), whose views handoff/ holds, measured
either by the sign-off command on its final database or by an OpenSTA session on
the same database and parasitics. Each table names its run. The figures of sections 2 to 12 are printed
by ``make datasheet`` from a build and the sign-off report of that build.

2. Outline
==========

The block is a rectangle with its origin at the south-west die corner. The
following table gives its outline.

===========================  ==========================================  ======
Item                         Value                                       Run
===========================  ==========================================  ======
die                          238.464 x 149.040 um (35,540.7 um2)         RP-2
core                         234.144 x 142.830 um, (2.160, 4.050) to     RP-2
                             (236.304, 146.880)
margin, core to die edge     2.160 um west, east and north, 4.050 south  RP-2
site                         asap7sc7p5t, 0.054 x 0.270 um, 529 rows     RP-2
macros                       8 x fakeram_256x128, 16.72 x 84.0 um, from  RP-2
                             y = 62.88 um to the north core edge
utilization                  55.6% placed, 51.89% at the floorplan       RP-2
===========================  ==========================================  ======

The macros sit flush with the north core edge, and the outer ones flush with the
west and east core edges, so only the 2.16 um margin separates an SRAM from a
neighbour on those three sides. The logic fills the lower 59 um of the core by
the south pins. Plan section 6 derives the core size and the macro placement.

3. Pins
=======

3.1 Edges
---------

Signal pins are on the south and north edges only, on M5, each 0.024 um wide and
0.5 um long from the die edge, centred on M5 tracks. The west and east edges carry
no pin. The following table gives the two groups.

======  =====  ===========================  =======================  ======
Edge    Pins   Span (x, um)                 Pitch (um)               Run
======  =====  ===========================  =======================  ======
south   1,084  2.268 to 236.220             0.192 to 0.240 (0.216)   RP-2
north   119    110.748 to 127.740           0.144                    RP-2
======  =====  ===========================  =======================  ======

The south pins are spread over the core width at a mean pitch of 0.216 um (four or
five M5 tracks). The north group is centred on the die (x = 119.232 um) in the gap
between the second and third SRAM pairs.

3.2 Order
---------

The order is fixed by the committed pin file (cxl_txll.pins, section 13), which the
flow reads. Each edge lists its pins from west to east, and within each bus the
lowest bit is to the west. The following table gives the south edge.

==============  ==========================================================
Position        Pins
==============  ==========================================================
lanes 0 to 31   slot_data[8k] to [8k+7], then flit_data[8k] to [8k+7], for
                lane k
control         slot_valid, slot_link, slot_mask, slot_ready, slot_next_link,
                flit_valid, flit_link, flit_ready, rx_event
lanes 32 to 63  as lanes 0 to 31
CRC             flit_data[512] to [527]
==============  ==========================================================

The north edge holds the ring input at its west end and the ring output at its
east end, as the following table gives.

==============  ==========================================================
Position        Pins
==============  ==========================================================
west            ring_in_valid, ring_in_data[0] to [47]
                scan_in[0] to [7]
centre          scan_en, core_rst_n, core_clk, ring_clk, ring_rst_n
                scan_out[0] to [7]
east            ring_out_valid, ring_out_data[0] to [47]
==============  ==========================================================

4. Layers
=========

Signals in the block use M2 to M7, and M8 and M9 carry power only. Routed wire
lies on M2 to M7 (434 mm, most of it on M2 to M4), none on M1, M8 or M9. The
following table gives the track pitch of each layer in the preferred direction.

=====  ==========  ==========  ===========================================
Layer  Direction   Pitch (um)  Use in the block
=====  ==========  ==========  ===========================================
M1     vertical    0.036       cell pins, rails
M2     horizontal  0.036       signals, rails
M3     vertical    0.036       signals
M4     horizontal  0.048       signals, clock, SRAM supply pins
M5     vertical    0.048       signals, clock, pins, straps
M6     horizontal  0.064       signals, clock, straps
M7     vertical    0.064       signals, clock, straps
M8     horizontal  0.080       power mesh
M9     vertical    0.080       power mesh, supply pins
=====  ==========  ==========  ===========================================

The abstract obstructs M1 to M7 over the whole die, except for a clearance around
each signal pin on M5, so the port floorplan routes no signal across the block and
reaches it only at its pins. On M8 and M9 the abstract holds only the supply
straps (section 5.1), and the space between them is left to the port's power
grid.

Inside the die the block keeps its own margins (section 2), and its macros keep a
halo of 2.0 um from its standard cells. DRC of the block against an abutting
neighbour was not run, so the port floorplan should keep at least the usual
spacing rules of each layer between the die edge and its own shapes.

5. Supply
=========

5.1 Pins
--------

VDD and VSS are fed only through the M9 straps of the block grid, which are its
supply pins. The following table gives them.

=====  ======  =====  ==========  ==========  ===========================  ======
Rail   Layer   Count  Width (um)  Pitch (um)  Position (um)                Run
=====  ======  =====  ==========  ==========  ===========================  ======
VSS    M9      11     1.6         21.6        x = 3.36 + 21.6n             RP-2
VDD    M9      11     1.6         21.6        x = 5.76 + 21.6n             RP-2
=====  ======  =====  ==========  ==========  ===========================  ======

The straps are vertical and run from y = 4.041 to 146.889 um. The grid below them
is given in plan section 7.

5.2 Static drop
---------------

The static drop limit is 3% of the supply per rail (21 mV at 0.7 V), shared
between the block and the levels above it, because their drops add. The block's
share is its drop from its M9 pins to any cell, measured by the sign-off ir check
on the workload's activity with ideal supplies on all 22 strap shapes. The
following table gives it and what remains for the port and chip grid.

=====  ===================  =============================  ===================  ======
Rail   Block drop           Worst cell                     Left for the levels  Run
                                                           above
=====  ===================  =============================  ===================  ======
VSS    1.15%, 8.04 mV       clkbuf_leaf_124_core_clk_regs  1.85%, 13.0 mV       RP-2
       (estimate)           at (157.14, 79.11) um
VDD    1.09%, 7.64 mV       clkbuf_1_1_0_core_clk_regs     1.91%, 13.3 mV       RP-2
       (estimate)           at (149.58, 68.04) um
=====  ===================  =============================  ===================  ======

The figures hold only if the port grid feeds every one of the 22 straps. Both
figures are estimates because the SRAM power rests on its typical-only view and
3 mW per macro (section 11).

6. Clocks
=========

6.1 Entry
---------

core_clk and ring_clk enter at the north pins x = 119.244 um and 119.388 um, at
the centre of the die edge. Each drives a tree of its own inside the block. The
core_clk pin drives two BUFx24 root buffers and ring_clk one. The core_clk tree
is built from BUFx12 buffers on M4 to M7 and contains 13 clock gates (ICG cells
with scan_en as test enable), one for each link's context, one for each SRAM and
one for the read register. The SRAM gates hang on the register tree (plan section
5.1). The
ring_clk tree clocks 100 flops and the lockup latch. The constraints assume that a
BUFx4_ASAP7_75t_L drives every input, the clocks included. The worst clock-pin
slew is 23.0 ps at TT (limit 60 ps, run RP-2).

6.2 Insertion delay
-------------------

The port tree must treat each clock pin of the block as a sink with the block's
mean insertion delay, so that the block's registers are clocked with the port
registers of the other blocks. The following table gives the insertion delay from
the clock pin to the register clock pins in mode func. Mean, minimum and maximum
are taken midway between the early and late arrival of each pin, and the last two
columns give the extremes with the block's 5% OCV derate.

=========  ======  =========  =====================  =========  =========  ======
Clock      Corner  Mean (ps)  Min to max (ps)        Early min  Late max   Run
=========  ======  =========  =====================  =========  =========  ======
core_clk   SS      298.7      271.8 to 323.9         250.6      346.5      RP-2
core_clk   TT      224.3      202.6 to 249.4         187.2      266.9      RP-2
core_clk   FF      182.6      163.6 to 207.1         151.3      221.6      RP-2
ring_clk   SS      89.2       87.8 to 92.3           81.2       99.0       RP-2
ring_clk   TT      65.3       63.8 to 67.3           59.1       72.5       RP-2
ring_clk   FF      51.9       50.3 to 53.9           46.6       58.1       RP-2
=========  ======  =========  =====================  =========  =========  ======

core_clk reaches 9,085 register clock pins and ring_clk 101. The eight SRAM clock
pins lie at 271.7 to 296.1 ps at SS, 205.7 to 228.6 ps at TT and 168.6 to 190.8 ps
at FF (estimates, section 11). Mode shift uses the same trees, and the sign-off
clocks check gives the same means in both modes.

7. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers, the mean
of section 6.2. In the handed-off constraints, one set for each corner, this is
a reference pin at the register nearest that mean, as the following table gives
for run RP-2.

=========  ======  ===================================================  ======
Clock      Corner  Reference pin                                        Run
=========  ======  ===================================================  ======
core_clk   SS      u_ctx.gen_link[0].slots_q[13]$_DFF_P_/CLK            RP-2
core_clk   TT      u_ctx.gen_link[3].slots_q[263]$_DFF_P_/CLK           RP-2
core_clk   FF      u_pack.cx_slots[242]$_DFF_P_/CLK                     RP-2
ring_clk   SS      u_ring.holding$_SDFF_PN0_/CLK                        RP-2
ring_clk   TT      ring_out_data[0]$_SDFF_PN0_/CLK                      RP-2
ring_clk   FF      ring_out_data[32]$_SDFF_PN0_/CLK                     RP-2
=========  ======  ===================================================  ======

Every data port is registered at the block boundary. The following table gives the time left outside
the block in each mode. Minimum delays are zero.

================  ==================================  =========  ==========  ======
Interface         Ports                               Clock      func (ps)   shift
================  ==================================  =========  ==========  ======
slot input        slot_valid, slot_link, slot_mask,   core_clk   424         5 ns
                  slot_data, slot_ready,
                  slot_next_link
flit output       flit_valid, flit_link, flit_data,   core_clk   376         5 ns
                  flit_ready
receive events    rx_event                            core_clk   329         5 ns
ring              ring_in_valid, ring_in_data,        ring_clk   2,500       5 ns
                  ring_out_valid, ring_out_data
scan              scan_en, scan_in, scan_out          core_clk   470.5       5 ns
resets            core_rst_n, ring_rst_n              own clock  section 8   5 ns
================  ==================================  =========  ==========  ======

Each input is driven by a BUFx4_ASAP7_75t_L and each port carries 10 fF. The
clocks have 28 ps of setup and 8 ps of hold uncertainty. The two clocks are
asynchronous in mode func and run in phase at 10 ns in mode shift.

The budgets hold for the port only while the block's port registers stay close to
the mean. The following table gives the largest distance of a port register's
clock arrival from the mean, from the sign-off clocks check.

=======  ======================  =====================  ======
Corner   core_clk (1,100 regs)   ring_clk (93 regs)     Run
=======  ======================  =====================  ======
SS       22.6 ps (max 47.05)     1.8 ps (max 250)       RP-2
TT       22.7 ps (max 47.05)     1.9 ps (max 250)       RP-2
FF       22.1 ps (max 47.05)     2.1 ps (max 250)       RP-2
=======  ======================  =====================  ======

The following table gives the worst slack of the paths from and to each
interface's ports inside the block, setup at SS and hold at FF, in mode func with
the budgets above. It comes from an OpenSTA session on the final database and
parasitics, not from the sign-off command.

================  ==========  ==========  ======
Ports             Setup, SS   Hold, FF    Run
================  ==========  ==========  ======
slot inputs       +4.0 ps     +4.2 ps     RP-2
slot outputs      +138.8 ps   +69.1 ps    RP-2
flit_ready        +157.0 ps   +24.4 ps    RP-2
flit outputs      +304.8 ps   +42.9 ps    RP-2
rx_event          +45.9 ps    +16.4 ps    RP-2
ring inputs       +1,865 ps   +9.6 ps     RP-2
ring outputs      +2,324 ps   +47.8 ps    RP-2
================  ==========  ==========  ======

The slot inputs have the least setup margin, so their outside budget of 424 ps
can grow by no more than 4.0 ps. The whole block meets setup with +4.0 ps at SS
and hold with +2.6 ps at FF in the sign-off run.

8. Resets
=========

Both resets are active low and asynchronous, and each enters a two-flop
synchronizer of its own clock. The constraints bound the wire from the pin to the
synchronizer to one period of that clock (941 ps and 5 ns) and check no hold on
it. Each reset must be held low for at least 25 ns, five ring_clk periods (plan
section 5.2). The following table gives what each reset alone does at the ports
(interface section 8).

============  ==============================================  ==========================================
Reset         During the reset                                After release
============  ==============================================  ==========================================
core_rst_n    from the second core_clk edge after the fall,   core logic out of reset at the second
              slot_ready low and rx_event ignored, and from   core_clk edge after the rise, rx_event
              the third flit_valid low; ring requests         taken and slot_ready possible from the
              answered with an error, the ring keeps          third
              forwarding beats
ring_rst_n    from the third ring_clk edge after the fall to  beats taken from the third ring_clk edge
              the second after the rise, no beat taken,       after the rise
              ring_out_valid low, a request held on the
              core side dropped, core ports unaffected
============  ==============================================  ==========================================

A copy in ring reset forwards no beat, so beats on the ring through that copy are
lost. The resets may be asserted and released in any order. Interface section 6.3
gives the effect on ring accesses in flight.

9. Scan
=======

In mode shift scan_en is high and the tester drives core_clk and ring_clk in
phase at 10 ns (100 MHz). Chain i runs from scan_in[i] to scan_out[i]. The scan
flops invert, so a chain of odd length inverts the pattern. The following table
gives the chains.

=====  =======  ======================  ==================  ========  ======
Chain  Flops    Clock                   Lockup latch        Inverts   Run
=====  =======  ======================  ==================  ========  ======
0      1,149    core_clk                none                yes       RP-2
1      1,148    core_clk                none                no        RP-2
2      1,148    core_clk                none                no        RP-2
3      1,148    core_clk                none                no        RP-2
4      1,148    100 ring_clk, then      scan_lockup_4       no        RP-2
                1,048 core_clk          (DLLx1, ring_clk)
5      1,148    core_clk                none                no        RP-2
6      1,148    core_clk                none                no        RP-2
7      1,148    core_clk                none                no        RP-2
=====  =======  ======================  ==================  ========  ======

The 9,185 flops are stitched by placement, so the order within a chain changes
with each layout and is given by the netlist. The lockup latch is open while
ring_clk is low and passes chain 4 from its ring_clk flops to its core_clk flops.
scan_en is also the test enable of the clock gates and must stay high for the
whole shift. It enters on the north edge and reaches its 9,198 enable pins through
a buffer tree of six levels that follows the chains (Plan, section 5.3), so that
its slew stays far below the library's limit at 100 MHz. Scan shift was
simulated through all eight chains on the RP-2 netlist.

10. flit_ready
==============

The flit output cannot stall. flit_ready[L] is sampled in the cycle before each
link-cycle of link L, and the flit of that link-cycle leaves six cycles later, so
a flit of link L can leave in cycle c only if flit_ready[L] was high in cycle
c - 7. An ARB/MUX that cannot take a flit of link L in cycle c must hold
flit_ready[L] low from cycle c - 7 at the latest (interface section 4.4). A low
flit_ready also blocks the slot beat of that link-cycle.

11. SRAM model
==============

fakeram_256x128 has a typical view only. The flow and the sign-off command read
that view at SS, TT and FF. The constraints derate the SRAM's delays by 10% (0.90
early, 1.10 late) in place of the 5% of every other cell, and its own setup and
hold checks by 10% (1.10 on both, so the 50 ps of every input become 55 ps). The
figures that rest on that view are estimates:

- timing of paths through the SRAMs,
- the SRAM clock pin arrivals of section 6.2,
- power and static drop (sections 5.2 and 12), which take the SRAM power from
  that view and 3 mW per macro.

No port path of section 7 passes through an SRAM, because every port register
sits by its pin.

12. Power
=========

Power is measured by the sign-off power check at TT in mode func, on the
activity of the bench workload (x16 traffic at 1,000 flits per 1,000 cycles, about
4.1 us). The activity comes from a simulation without cell delays, so glitch
power is left out. The following table gives it by group.

=======================  ==========  ======
Group                    Power (mW)  Run
=======================  ==========  ======
SRAM macros (estimate)   36.3        RP-2
sequential               10.4        RP-2
combinational            11.1        RP-2
clock tree               7.2         RP-2
total (estimate)         65.1        RP-2
=======================  ==========  ======

Leakage is 1.1 mW of the total. Sixteen copies draw about 1.04 W on this
workload.

13. Views
=========

The views are built by ``make handoff`` from the final database of the results
folder (RESULTS, build/cxl_txll by default) and written to its handoff/ folder.
The text views are also committed in handoff/ for each release, and the sign-off
run compares them with the ones just built. The GDS, netlists and SPEF are never
committed and come from the build. The following table lists the views.

========================  ===========  ==================================================
File                      Committed    Content
========================  ===========  ==================================================
cxl_txll.gds              no           layout with fill, as signed off
cxl_txll.v                no           netlist without fill, tap and other physical-only
                                       cells, for simulation and timing
cxl_txll_physical.v       no           netlist with every instance and the supply
                                       connections, for physical verification
cxl_txll_ss.spef          no           parasitics for SS (maximum RC)
cxl_txll_tt.spef          no           parasitics for TT
cxl_txll_ff.spef          no           parasitics for FF (minimum RC)
cxl_txll_func.sdc         yes          constraints of mode func
cxl_txll_shift.sdc        yes          constraints of mode shift
cxl_txll.lef              yes          abstract: pins, supply straps, obstructions
cxl_txll_ss.lib           yes          timing model of mode func at SS
cxl_txll_tt.lib           yes          timing model of mode func at TT
cxl_txll_ff.lib           yes          timing model of mode func at FF
cxl_txll.pins             yes          pin order by edge, with layer and position
========================  ===========  ==================================================

The ASAP7 kit has one set of extraction rules, so the three SPEF files come from
one extraction, and each corner is timed on it with its own Liberty. The SDC views
stand alone. The port budgets hold numbers in place of the mean clock arrival that
the project's constraints find, one set for each corner, so a ``set corner`` of
ss, tt or ff must precede reading them. Each exception keeps its reason as a
comment. OpenSTA reads each view with the netlist, the SPEF and the kit's Liberty
and finds every endpoint constrained. The kit's clock-gate Liberty gives the
rising CLK to GCLK arc only when the enable or the test enable is high, and OpenSTA
then stops the clock with scan_en held at 1. Mode shift is therefore timed with
that condition removed from a copy of the Liberty, as the sign-off run does.

The LEF abstract gives the outline, the site, every signal pin on M5 at the die
edge as placed, and VDD and VSS as pins made of their M8 and M9 straps. It
obstructs M1 to M7 over the whole block, except for a clearance of one spacing
around each pin on M5, so that no route can cross the block. The kit has no
antenna rules, so the abstract has no antenna data.

The timing models are written with the clocks propagated and no source latency,
so their arcs from the clock pins include the block's insertion delay, which the
clock pins also carry as min_clock_tree_path and max_clock_tree_path. The input
constraints are taken at the slews that a BUFx4 driver gives the ports, and the
clock-to-output arcs are tables over the output load. The area is the die area.
The models carry no derate, so the chip's 5% on-chip variation is applied by the
integrator, and they have no power data and no mode shift. A check of the
project's own (``make check-model``, run by ``make signoff``) compares, for each
interface, the worst input setup and hold and the worst clock-to-output of the
model with OpenSTA on the final netlist and SPEF at SS and FF, under the same port
conditions, and fails on a difference of more than 3 ps or 2%. The clock ports are
driven at the slew that their driver gives them in the block on both sides, since
the model holds the clock port's net as one lumped load.

In mode shift both clocks run in phase at 10 ns, and every scan port has half a
period from the core_clk arrival at the port registers. scan_en is held constant
in each mode. It must settle before shift clocking starts and stay still through
the shift and the capture, because its tree has no timing check at speed.
