# cxl_txll

cxl_txll is the transmit link layer of one x16 port of a bifurcated CXL switch. It
packs 16-byte slots from the transaction layer into 528-bit flits, keeps every
numbered flit in a 512-entry retry buffer, regenerates the CRC-16 and replays on
request, for up to four links that share one pipeline cycle by cycle. The block is
flat, on ASAP7 at 941 ps (1.0625 GHz), with the retry buffer in eight
fakeram_256x128 macros, two banks of four. The specification is in
[doc/interface.rst](doc/interface.rst) (ports and registers) and
[doc/plan.rst](doc/plan.rst) (structure, floorplan, clocks, budgets).

![Routed layout of run RP-2: the eight SRAMs in four pairs along the north edge, the logic below them by the south pins](runs/pictures/RP-2_layout.png)

## Targets and results

The following table holds the specification's targets against the figures of the
latest signed-off build, RP-2 (records in [runs/](runs/README.rst)). RP-2 is the
layout of commit 0da5507, signed off at commit b5720ef (below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, 28 ps uncertainty, 5% OCV | slack >= 0 | +4.0 ps at SS, slot_mask[0] to u_sched.ready_q[2] (signoff slack, func and shift, SS/TT/FF) | RP-2 | b5720ef |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +2.6 ps at FF, at an SRAM address input with the SRAM's hold time of 55 ps (signoff slack, func and shift, SS/TT/FF) | RP-2 | b5720ef |
| Placed setup at SS, trial netlist | WNS no worse than -47 ps | -17.5 ps (-26.0 ps with the final floorplan) | PL-3, PL-4 | 19c9026, fed967c |
| Throughput, x16 workload | >= 1,000 flits per 1,000 cycles | 1,000 (signoff bench) | RP-2 | b5720ef |
| Flit latency, every mode | <= 7 cycles | 6 (signoff bench) | RP-2 | b5720ef |
| Replay latency, every mode | <= 8 cycles | 6 (signoff bench) | RP-2 | b5720ef |
| Starting utilization | 52% | 51.89% at the floorplan (flow report) | RP-2 | b5720ef |
| Outline | 1.6:1, pin edge long; die at most 35,600 um2 | 238.464 x 149.040 um, 35,541 um2 (signoff goals) | RP-2 | b5720ef |
| SLVT share of instances | <= 32% | 4.25% (1,984 of 46,663, flow report of 6_final.odb) | RP-2 | b5720ef |
| Scan chains | 8, lengths within 5% | 8 of 1,148 and 1,149 flops (scan_chains.rpt) | RP-2 | b5720ef |
| Clock-pin slew | <= 60 ps at TT | 23.0 ps at TT, 0 of 9,186 pins over (signoff clocks) | RP-2 | b5720ef |
| Port registers from the mean arrival | within signoff's bound | 22.7 ps at TT against a bound of 47.05 ps, 0 of 1,100 over (signoff clocks) | RP-2 | b5720ef |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 (signoff routing) | RP-2 | b5720ef |
| Withdrawn fakeram7_256x256 | no instance or view | none (check_kit on the kit and the final netlist) | RP-2 | b5720ef |
| Static IR drop per rail | <= 3%, 3 mW per SRAM | 1.15% (8.0 mV, VSS) at 65.1 mW on the workload (estimate: typical-only SRAM view) | RP-2 | b5720ef |
| Slew and capacitance | Liberty and SDC limits | no miss, worst slew 254 ps of 320 (signoff electrical, 13 of 13) | RP-2 | b5720ef |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 (RP-2); draws 2 to 5 of release 1.0 at least 28 of 30 and 19 of 20 (runs/MR-1.rst) | RP-2, MR-1 | b5720ef, 1c6152a |
| Power on the workload (goal of release 1.1) | <= 66 mW | 65.1 mW (signoff goals; estimate: typical-only SRAM view) | RP-2 | b5720ef |
| Standard-cell area (goal of release 1.1) | <= 7,199 um2 | 7,172.9 um2 (signoff goals) | RP-2 | b5720ef |

Figures from the flow's own extraction are estimates until the sign-off command
has timed the same database. The SRAM has only a typical timing view, so every path
through it rests on that view with a 10% derate on its delays and on its own setup
and hold checks (the 50 ps of every input become 55 ps).

## Current build, RP-2

RP-2 ([runs/RP-2.rst](runs/RP-2.rst)) lays out five repairs (design review,
section 5) on top of release 1.1's clock gates:

- a retry request to send waits only for a link-cycle that starts or restarts a
  replay, so retry requests received can no longer hold it back; it leaves by
  cycle t + 2P + 5 (interface specification, sections 4.3 and 5.4);
- in x16 an acknowledgment over a stall whose room rests on the gathered
  acknowledgments is a hazard for slot_ready (section 3.1);
- slot_ready is low in every cycle of a core reset (section 8.1);
- the core side's request synchronizer has four stages, so a ring write taken
  as the ring reset starts is never executed, at the cost of one ring_clk cycle
  per register access (sections 6.2 and 6.3);
- the SRAM's own setup and hold checks carry the 10% of its typical-only view.

Release 1.1's clock gates give each SRAM a gate of its own, opened only in the
cycles in which its bank is accessed, and the read register a gate that opens
only after a buffer read (plan sections 4.2 and 5.1, [runs/PW-1.rst](runs/PW-1.rst)).

RP-2 ran from an empty build folder in a clean clone on this host (AMD EPYC,
family 25, model 1, stepping 1), on eight threads: `make route`, then `make gds
handoff`, the text views committed (aa0cf87), `signoff run
signoff/cxl_txll.toml --record` (SIGNOFF PASS, figures committed in b5720ef) and
`make signoff` on commit b5720ef. Both whole sign-off runs ended SIGNOFF PASS,
the second `SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna,
levels, faults`, with lock, rebuilt (7 of 7 views equal to handoff/), goals and
record judged. The flow's figures: global route without overflow, detailed routing with 0 violations in 28
minutes, and an ECO of 85 hold buffers whose incremental route of 201 nets took
19.5 minutes after a first attempt stopped on DRT-1231.

Signed off are the RTL, the bench and its coverage and mutants, the layout of the
final database with its GDS (DRC in the windows that the sign-off command draws,
LVS, routing layers, electrical limits, power and static IR drop), the timing in
modes func and shift at SS, TT and FF, the constraints and their exceptions, the
clock-domain crossings (the request synchronizer listed with four stages), and the
committed text views in [handoff/](handoff/), which sign-off rebuilt from the final
database and found equal. The project's own checks of `make signoff` passed:
floorplan, SLVT 4.25%, check_kit, scan shift through all 8 chains on the final
netlist, the four-state reset on the RTL and the final netlist, the clock gates
(`make bank-gate`), the ring reset sweep (`make ring-skew`), the replay path's
setup slack (+474.3 ps at SS and +553.5 ps at FF, against REL-1's +486.2 and
+556.0 ps) and the timing models against the block at SS and FF, within 3 ps or
2%.

The release run on the same build, `signoff run signoff/cxl_txll.toml --release`
in the clone at commit 194f123 (which adds only records and documents to b5720ef),
ended `SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna, levels,
faults`, with the same figures. The views in handoff/ were seen to rebuild on this
host only.

To rebuild RP-2 from a clean clone, placed so that the locked limits resolve:

```
make signoff FLOW_CPUS=0-7 FLOW_THREADS=8
```

On this host the flow took 80 minutes (synthesis to the hand-off views) and each
whole sign-off run 11 minutes. Every result is rebuilt from committed files.

The views are built by `make handoff` into `build/cxl_txll/handoff/`; the text
views are also committed in [handoff/](handoff/). The integration datasheet is
[doc/integration.rst](doc/integration.rst) (section 13 for the views). Sizes
are those of RP-2.

| View | File | Bytes | Committed |
|---|---|---|---|
| GDS, filled, as signed off | cxl_txll.gds | 94,535,996 | no |
| Netlist for timing and simulation, without physical-only cells | cxl_txll.v | 5,951,958 | no |
| Netlist with every instance and the supply connections | cxl_txll_physical.v | 34,760,382 | no |
| SPEF, SS (maximum RC), TT and FF (minimum RC) | cxl_txll_ss.spef, cxl_txll_tt.spef, cxl_txll_ff.spef | 91,606,014 each | no |
| SDC, mode func | cxl_txll_func.sdc | 7,721 | yes |
| SDC, mode shift | cxl_txll_shift.sdc | 5,428 | yes |
| LEF abstract | cxl_txll.lef | 241,259 | yes |
| Liberty model of mode func at SS, TT and FF | cxl_txll_ss.lib, cxl_txll_tt.lib, cxl_txll_ff.lib | 1,003,727, 1,002,024, 1,000,635 | yes |
| Pin order | cxl_txll.pins | 100,155 | yes |

## Release 1.0

Release 1.0 is commit 56c40db, signed off by run REL-1 ([runs/REL-1.rst](runs/REL-1.rst)).
`make signoff` ran from an empty build folder in a clean clone placed so that
the locked limits resolve, on eight threads, and built the layout, the GDS and
every hand-off view. The clone was made at commit f3aecfc and moved on to
56c40db, which differs only in the committed views, before make built the views
(runs/REL-1.rst, section 1). Its whole sign-off run ended `SIGNOFF PASS cxl_txll: 30 passed; not
applicable: frozen, antenna, levels, faults`, with lock, rebuilt (7 of 7 views
equal to handoff/), goals and record judged. The release run on the same build,
`signoff run signoff/cxl_txll.toml --release`, ended `SIGNOFF PASS cxl_txll: 30 passed; not applicable: frozen, antenna,
levels, faults`, with the same figures (setup +15.6 ps, hold +4.6 ps).

Signed off are the RTL, the bench and its coverage and mutants, the layout of
the final database with its GDS (DRC in the windows that the sign-off command
draws, LVS, routing layers, electrical limits, power and static IR drop), the
timing in modes func and shift at SS, TT and FF, the constraints and their
exceptions, and the committed text views, which sign-off rebuilt from the final
database and found equal. The project's own checks of `make signoff` passed:
floorplan, SLVT 4.54%, check_kit, scan shift through all 8 chains on the final
netlist, the four-state reset on the RTL and the final netlist, and the timing
models against the block at SS and FF, worst 2.4 ps (flit clock-to-output at SS),
within 3 ps or 2%.

To build release 1.0, check out commit 56c40db in a clean clone placed so that
the locked limits resolve, and run `make signoff FLOW_CPUS=0-7 FLOW_THREADS=8`
and `signoff run signoff/cxl_txll.toml --release`. On eight threads of the
machine of that time the first command took four hours in REL-1, of which the
two whole detailed routes took 65 and 74 minutes and the sign-off run 19 minutes.

Open, each with its figure:

- The incremental ECO route still stops on DRT-1231 at pins of nets that the
  round did not touch (runs/FP-3.rst, section 3). In RP-2 the first attempt
  stopped after 7 minutes, and the second, with that pin's net freed, routed 201
  nets clean in 19.5 minutes. A round of more than 400 changed nets still routes
  the whole block.
- A build is not certain to repeat the routed layout across hosts (History,
  REL-0 and REL-2). optimize_mirroring, whose flips followed the process's
  environment, is out of the flow, and the stages up to global routing were shown
  to repeat under different folders, environments and CPU sets (runs/REL-2.rst,
  section 3). RP-2's views were seen to rebuild on this host only, and its
  stages from detailed routing on were not run twice.
- The proof that no more slots are accepted than the nine positions hold
  (`make formal`, formal-sched_*) is bounded at 64 cycles. No unbounded proof
  was decided.
- The sign-off draw's one surviving mutant, txll_ring.sv line 81 (holding stuck
  at 1 in the abort term), is proved to change no output by
  formal-abort_holding. Two txll_ring mutants outside the draw change an output
  only with a ring period of 4.705 ns or less, while the specification fixes
  5 ns: line 177 (an answer one or two core cycles early, formal-waiting_stuck)
  and line 92 (the next request raised while acknowledge is still seen,
  formal-request_after_acknowledge). At 5 ns the margin of the second is 295 ps,
  and a simulation of both copies over 200,000 ring cycles at four phases showed
  no difference at the ports, so the bench does not kill it. The txll_ring proofs
  start from the all-zero state and cover txll_ring alone.
- The repair of the ring reset crossing rests on each crossing wire staying
  within one core_clk period, as the SDC bounds it, and costs one ring_clk cycle
  per register access (interface specification, section 6.2). `make ring-skew`
  models the wires and a late synchronizer in a zero-delay simulation.
- The bench's bound check of a retry request to send excuses a request when a
  link-cycle in its window is stalled, which hides about a fifth of the requests
  of the random runs from it. Flits that leave in the first two cycles of a core
  reset are not compared with the reference model. HELD_SLOTS 4 is not part of
  the bench; test=discarded_acks passed once at 4 by hand.
- REPLAY_COUNT bits 11 to 15 and its saturation are read by a bench run of their
  own (`make replay-count`), in CI but outside the sign-off runs. The same run
  passed on the final netlist of FP-5 (`make replay-count-netlist`, Verilator
  with the kit's cell models, 262,190 replays in 801,513 cycles, 47 minutes on
  one core after a 9-minute build). It was not run on the final netlist of RP-2.
- DRC runs on the windows that the sign-off command draws (72 of the die's 360
  in RP-2), not the whole die.
- The SDC sets no clock-path slew limit, so the project has no own per-pin clock
  slew check. The sign-off command's clocks check judges the 60 ps bound.
- The timing models carry no derate, power or mode shift, and the abstract no
  antenna data. Mode shift needs the kit's clock-gate Liberty without its enable
  condition (doc/integration.rst, section 13).
- The SRAM has only a typical timing view. Power, IR drop and every path through
  the SRAM rest on it, with a 10% derate on its delays and its setup and hold
  checks, and are estimates.

## History

REL-2 ([runs/REL-2.rst](runs/REL-2.rst)), the first build of release 1.1's clock
gates, stopped in ECO round 3 with RSZ-0074 at -14.9 ps of setup, and five faults
were then found in the RTL and constraints (design review, section 5). Later ECO
rounds now start from a fresh global route (commit 26cf9b8). RP-1, the first
layout of the repairs (commit c5fc8f6), was stopped at global route at -46.6 ps
of setup, because the repair had made next_replay_on a late select. Commit
533b1b1 restores the order of the selects, and RP-2 is its layout
([runs/RP-2.rst](runs/RP-2.rst), section 2).

FP-3 ([runs/FP-3.rst](runs/FP-3.rst)) was the last full pass signed off on the
RTL of commit 19c9026, with sign-off setup +4.9 ps and hold +2.9 ps. A bench
case then showed that a burst of acknowledgments in link-cycles stalled by
flit_ready made the retry controller keep an excess total, so that two accepted
slots were lost and two sent twice. txll_retry now holds a negative headroom and
decides its credit flit with the thresholds that slot_ready used (commits
0aaf422, de6863e and f8fe007; Interface specification, sections 5.2 and 7.2).

FP-4 ([runs/FP-4.rst](runs/FP-4.rst)), the first pass on that RTL, failed
sign-off in routing, drc and lvs (the ECO's Vt swaps were written after an
extraction, which drops the router's patches) and crossings (a scan chain passed
from a synchronizer's first stage to its lockup latch). Commit e8741a5 mends the
flow, and FP-5 ([runs/FP-5.rst](runs/FP-5.rst)) ran it from placement on, ending
SIGNOFF PASS with setup +15.6 ps and hold +4.6 ps. REL-1 repeats FP-5 stage for
stage from an empty build folder, so its views and figures equal FP-5's.

REL-0, a `make signoff` from an empty build of commit f74af36 on a machine that
was replaced before the release, did not repeat FP-5: its routing ended at setup
0.0 ps and hold -13.7 ps (FP-5: -13.0 and -13.4 ps), and after the ECO the
flow's figures were setup +15.4 ps and hold +3.3 ps. Its views were committed in
f3aecfc and taken back in 56c40db once the release build was seen to repeat
FP-5. REL-0 has no record of its own, because its build was lost with that
machine. The two builds ran the same flow inputs on eight threads, so a build is not
certain to repeat bit for bit from detailed routing on, and the committed views
hold only for a build that repeats FP-5.

## Use

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage with a
checkpoint under `build/cxl_txll/`, driven by make. A stage reruns when the content
of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (bench, coverage, mutants), the REPLAY_COUNT run, `make formal`, flow through placement, own checks, bad-input tests, `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching |
| `make gds` | clock tree, routing, ECO, finish and the GDS |
| `make handoff` | views for integration in `$(RESULTS)/handoff`: GDS, netlists without and with physical cells, SPEF per corner, standalone SDC per mode, LEF abstract, pin order (checked against `flow/cxl_txll.pins`) and a Liberty model of mode func per corner |
| `make datasheet` | every figure of sections 2 to 12 of the integration datasheet in `$(RESULTS)/datasheet.txt`, from the sign-off report of that build (`SIGNOFF_REPORT`), the hand-off views and an OpenSTA session per corner; fails if a figure is missing, which `make test-datasheet` shows on a report without its ir check |
| `make check-model` | the Liberty models against the block at SS and FF, by interface (part of `make signoff`); `make test-handoff` shows it and the pin-order check failing on bad inputs |
| `make signoff` | everything from a clean checkout, then `signoff run` and the project's own checks |
| `make replay-count` | the bench run `+test=replays` on the RTL, outside the sign-off runs: about 262,000 replays, each link's REPLAY_COUNT read with every bit set and clear, saturated at FFFFh and cleared (in CI); `make test-replay-count` shows it failing on copies of the RTL with bit 13 stuck at 0 and with a counter that wraps |
| `make replay-count-netlist` | the same run on a gate-level netlist (`SIM_NETLIST`, the final one by default) with the kit's cell models, outside CI and sign-off: a 9-minute build and 47 minutes on one core for FP-5; `make test-replay-count-netlist` shows it failing on a copy of the netlist with the flop of REPLAY_COUNT[0] bit 13 tied |
| `make bank-gate` | the retry buffer's clock gates in Icarus: each SRAM's clock rises exactly in its bank's access cycles and in shift, and the data read back equal the data written (in CI); `make test-bank-gate` shows it failing on copies of the RTL with a gate held open and opened by the other bank |
| `make hold-shift` | hold slack per endpoint at FF on the global-route estimate against the routed extraction, split into launch clock, capture clock and data path |
| `make replay-path` | setup slack of the SRAM read paths into the read register at SS and FF on the final extraction (part of `make signoff`) |
| `make formal` | proofs that surviving txll_ring mutants change no output, and the bound on held slots of txll_sched (in CI), each with a run that must find a difference |
| `make scan-enable` | per-net figures and a picture of the scan_en tree on the routed and final block (installs matplotlib from PyPI if missing) |
| `make model` | the Murphi models of the retry protocol (outside CI; installs Debian's rumur) |

Tools needed: the machine's `signoff` command (the project's sign-off, configured in
`signoff/cxl_txll.toml`), Yosys with read_slang, SymbiYosys with yosys-abc, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of the installed OpenROAD flow.
