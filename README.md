# cxl_txll

cxl_txll is the transmit link layer of one x16 port of a bifurcated CXL switch. It
packs 16-byte slots from the transaction layer into 528-bit flits, keeps every
numbered flit in a 512-entry retry buffer, regenerates the CRC-16 and replays on
request, for up to four links that share one pipeline cycle by cycle. The block is
flat, on ASAP7 at 941 ps (1.0625 GHz), with the retry buffer in eight
fakeram_256x128 macros, two banks of four. The specification is in
[doc/interface.rst](doc/interface.rst) (ports and registers) and
[doc/plan.rst](doc/plan.rst) (structure, floorplan, clocks, budgets).

![Routed layout of run REL-1: the eight SRAMs in four pairs along the north edge, the logic below them by the south pins](runs/pictures/REL-1_layout.png)

## Targets and results

The following table holds the specification's targets against the latest signed-off
figures, those of release 1.0, with the run that gave each (records in
[runs/](runs/README.rst)). Release 1.1 has not been signed off yet (below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, 28 ps uncertainty, 5% OCV | slack >= 0 | +15.6 ps at SS (signoff slack, func and shift, SS/TT/FF) | REL-1 | 56c40db |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +4.6 ps at FF (signoff slack, func and shift, SS/TT/FF) | REL-1 | 56c40db |
| Placed setup at SS, trial netlist | WNS no worse than -47 ps | -17.5 ps (-26.0 ps with the final floorplan) | PL-3, PL-4 | 19c9026, fed967c |
| Throughput, x16 workload | >= 1,000 flits per 1,000 cycles | 1,000 (signoff bench) | REL-1 | 56c40db |
| Flit latency, every mode | <= 7 cycles | 6 (signoff bench) | REL-1 | 56c40db |
| Replay latency, every mode | <= 8 cycles | 6 (signoff bench) | REL-1 | 56c40db |
| Starting utilization | 52% | 51.96% at the floorplan (check_floorplan) | REL-1 | 56c40db |
| Outline | 1.6:1, pin edge long; die at most 35,600 um2 | 238.464 x 149.040 um, 35,541 um2 (signoff goals) | REL-1 | 56c40db |
| SLVT share of instances | <= 32% | 4.54% (2,139 of 47,068, check_slvt on 6_final.odb) | REL-1 | 56c40db |
| Scan chains | 8, lengths within 5% | 8 of 1,147 and 1,148 flops, shift simulated through each (make signoff-own) | REL-1 | 56c40db |
| Clock-pin slew | <= 60 ps at TT | 19.6 ps at TT, 0 of 9,184 pins over (signoff clocks) | REL-1 | 56c40db |
| Port registers from the mean arrival | within signoff's bound | 16.2 ps at FF against a bound of 47.05 ps, 0 of 1,100 over (signoff clocks) | REL-1 | 56c40db |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 (signoff routing) | REL-1 | 56c40db |
| Withdrawn fakeram7_256x256 | no instance or view | none (check_kit on the kit and the final netlist) | REL-1 | 56c40db |
| Static IR drop per rail | <= 3%, 3 mW per SRAM | 1.23% (8.6 mV, VDD) at 78.1 mW on the workload (estimate: typical-only SRAM view) | REL-1 | 56c40db |
| Slew and capacitance | Liberty and SDC limits | no miss, worst slew 285.8 ps of 320 (signoff electrical, 13 of 13) | REL-1 | 56c40db |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines and branches; default draw 29 of 30 and 20 of 20 (REL-1); draws 2 to 5 at least 28 of 30 and 19 of 20 (runs/MR-1.rst) | REL-1, MR-1 | 56c40db, 1c6152a |

Figures from the flow's own extraction are estimates until the sign-off command
has timed the same database. The SRAM has only a typical timing view, so every path
through it rests on that view with a 10% derate.

## Release 1.1, not signed off

Release 1.1 gates the retry buffer's clocks to recover the power and area that
release 1.0 spent on them. Each SRAM has a clock gate of its own, opened only in
the cycles in which its bank is accessed, because the macro's view charges its
clock-pin energy on every edge whatever its chip enable, and the read register has
a gate that opens only after a buffer read (plan sections 4.2 and 5.1). The power
breakdown behind it is [runs/PW-1.rst](runs/PW-1.rst), which put the bank that a
cycle does not access at 11.7 mW and the read register at 0.85 mW of REL-1's
78.1 mW. `make bank-gate` checks each gate edge by edge against the accesses, and
the bench passes unchanged (flit latency 6, replay latency 6, 1,000 flits per
1,000 cycles). The flow hangs the SRAM gates on the register tree, repairs hold at
the SRAM inputs at global route to a margin measured on REL-1, repairs hold in the
ECO to 3 ps, routes a round by the nets whose footprint changed, and leaves out
optimize_mirroring, whose flips moved with the process's environment and made a
build on another host part from REL-1's at the clock tree stage
([runs/REL-2.rst](runs/REL-2.rst), section 3). signoff/cxl_txll.toml adds goals on
power_mw (at most 66) and cell_area_um2 (at most 7,199).

Release 1.1 is not signed off. Its first build, REL-2, ran from an empty build
folder in a clean clone on this host (Intel Xeon, family 6, model 85, stepping 4,
AVX-512) through ECO round 2: global route without overflow,
routing with 0 violations, 83 hold buffers in the ECO against REL-1's 652, an
incremental ECO route of 397 nets in 50 minutes, and 7,170.6 um2 of standard
cells. Setup stood at -14.9 ps after round 2, on paths that Vt swaps cannot
mend, and round 3 stopped in its timing repair with RSZ-0074 (no tree from the
global routes of the failing paths' driver), which failed the ECO stage. There
is no final database, GDS, view or sign-off run of release 1.1 yet. The
sign-off command's power check, run alone on a copy of ECO round 2's database,
gave 64.804 mW on the sign-off workload, 17.1% under REL-1's 78.1 mW (SRAM clock
pins 11.25 mW against 22.84). The next work is that stop, the setup of the retry_event to slot_ready
paths, and the full pass. The committed views in
[handoff/](handoff/) and runs/signoff.csv are still release 1.0's. Those views
were seen to rebuild in FP-5 and REL-1, and not in the build on another host
that parted at the clock tree stage. `make signoff` on this commit fails rebuilt
and record until release 1.1's are committed.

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

To build the release from a clean clone, placed so that the locked limits
resolve:

```
make signoff FLOW_CPUS=0-7 FLOW_THREADS=8
signoff run signoff/cxl_txll.toml --release
```

On eight threads of the current machine the first command took four hours in
REL-1, of which the two whole detailed routes took 65 and 74 minutes and the
sign-off run 19 minutes. Every result is rebuilt from committed files.

The views are built by `make handoff` into `build/cxl_txll/handoff/`; the text
views are also committed in [handoff/](handoff/). The integration datasheet is
[doc/integration.rst](doc/integration.rst) (section 13 for the views). Sizes
are those of REL-1.

| View | File | Bytes | Committed |
|---|---|---|---|
| GDS, filled, as signed off | cxl_txll.gds | 95,218,468 | no |
| Netlist for timing and simulation, without physical-only cells | cxl_txll.v | 5,978,023 | no |
| Netlist with every instance and the supply connections | cxl_txll_physical.v | 34,755,788 | no |
| SPEF, SS (maximum RC), TT and FF (minimum RC) | cxl_txll_ss.spef, cxl_txll_tt.spef, cxl_txll_ff.spef | 92,700,806 each | no |
| SDC, mode func | cxl_txll_func.sdc | 7,264 | yes |
| SDC, mode shift | cxl_txll_shift.sdc | 5,118 | yes |
| LEF abstract | cxl_txll.lef | 241,259 | yes |
| Liberty model of mode func at SS, TT and FF | cxl_txll_ss.lib, cxl_txll_tt.lib, cxl_txll_ff.lib | 1,003,684, 1,001,996, 1,001,000 | yes |
| Pin order | cxl_txll.pins | 100,155 | yes |

Open, each with its figure:

- The incremental ECO route still stops on DRT-1231 (runs/FP-3.rst, section 3),
  so a round of more than 400 changed nets routes the whole block again. In REL-1
  round 1 changed 2,611 nets and its whole route took 74 minutes. In REL-2 an
  incremental route of 396 nets stopped on it once and then routed clean, but it
  took 41 and 50 minutes.
- A build is not certain to repeat the routed layout across hosts (History,
  REL-0). The first stage at which another host's build of commit 1de148d parted
  from REL-1's was the clock tree, where optimize_mirroring's flips follow the
  process's environment; release 1.1's flow leaves it out, and the stages up to
  global routing were shown to repeat under different folders, environments and
  CPU sets (runs/REL-2.rst, section 3). Detailed routing, the ECO and the finish
  stage were not run twice that way.
- The proof that no more slots are accepted than the nine positions hold
  (`make formal`, formal-sched_*) is bounded at 64 cycles. No unbounded proof
  was decided.
- One surviving mutant stays: txll_ring.sv line 173 (an answer one or two core
  cycles early, which shows only with a ring period of 4.705 ns or less, while
  the specification fixes 5 ns). The txll_ring proofs start from the all-zero
  state and cover txll_ring alone.
- REPLAY_COUNT bits 11 to 15 and its saturation are read by a bench run of their
  own (`make replay-count`), in CI but outside the sign-off runs.The same run
  passed on the final netlist of FP-5 (`make replay-count-netlist`, Verilator
  with the kit's cell models, 262,190 replays in 801,513 cycles, 47 minutes on
  one core after a 9-minute build). On the final netlist of REL-1 it was started
  after the GDS and had not ended when this section was written.
- DRC runs on the windows that the sign-off command draws (72 of the die's 360
  in REL-1), not the whole die.
- The SDC sets no clock-path slew limit, so the project has no own per-pin clock
  slew check. The sign-off command's clocks check judges the 60 ps bound.
- The timing models carry no derate, power or mode shift, and the abstract no
  antenna data. Mode shift needs the kit's clock-gate Liberty without its enable
  condition (doc/integration.rst, section 13).
- The SRAM has only a typical timing view. Power, IR drop and every path through
  the SRAM rest on it with a 10% derate and are estimates.

## History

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
