# cxl_txll

cxl_txll is the transmit link layer of one x16 port of a bifurcated CXL switch. It
packs 16-byte slots from the transaction layer into 528-bit flits, keeps every
numbered flit in a 512-entry retry buffer, regenerates the CRC-16 and replays on
request, for up to four links that share one pipeline cycle by cycle. The block is
flat, on ASAP7 at 941 ps (1.0625 GHz), with the retry buffer in eight
fakeram_256x128 macros, two banks of four. The specification is in
[doc/interface.rst](doc/interface.rst) (ports and registers) and
[doc/plan.rst](doc/plan.rst) (structure, floorplan, clocks, budgets).

![Routed layout of run FP-3: the eight SRAMs in four pairs along the north edge, the logic below them by the south pins](runs/pictures/FP-3_layout.png)

## Targets and results

The following table holds the specification's targets against the latest measured
figures, with the run that gave each (records in [runs/](runs/README.rst)).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, 28 ps uncertainty, 5% OCV | slack >= 0 | +4.9 ps at SS (signoff slack, func and shift, SS/TT/FF) | FP-3 | 7d7f56d |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +2.9 ps at FF (signoff slack, func and shift, SS/TT/FF) | FP-3 | 7d7f56d |
| Placed setup at SS, trial netlist | WNS no worse than -47 ps | -17.5 ps (-26.0 ps with the final floorplan) | PL-3, PL-4 | 19c9026, fed967c |
| Throughput, x16 workload | >= 1,000 flits per 1,000 cycles | 1,000 (also on the RTL of e3fabbc) | bench, signoff function run | 7d7f56d |
| Flit latency, every mode | <= 7 cycles | 6 | bench test=modes | fed967c |
| Replay latency, every mode | <= 8 cycles | 6 | bench test=modes | fed967c |
| Starting utilization | 52% | 51.88% at the floorplan | PL-4 | fed967c |
| Outline | 1.6:1, pin edge long; die at most 35,600 um2 | 238.464 x 149.040 um, 35,541 um2 (signoff goals) | FP-3 | 7d7f56d |
| SLVT share of instances | <= 32% | 4.85% (2,198 of 45,349, check_slvt on 6_final.odb) | FP-3 | 7d7f56d |
| Scan chains | 8, lengths within 5% | 8 of 1,145 and 1,146 flops, shift simulated through each (make signoff-own) | FP-3 | 7d7f56d |
| Clock-pin slew | <= 60 ps at TT | 25.7 ps at TT, 0 of 9,164 pins over (signoff clocks) | FP-3 | 7d7f56d |
| Port registers from the mean arrival | within signoff's bound | 33.3 ps at SS against a bound of 47.05 ps, 0 of 1,100 over (signoff clocks) | FP-3 | 7d7f56d |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 (signoff routing) | FP-3 | 7d7f56d |
| Withdrawn fakeram7_256x256 | no instance or view | none (check_kit) | make ci | fed967c |
| Static IR drop per rail | <= 3%, 3 mW per SRAM | 1.15% (8.1 mV, VSS) at 77.6 mW on the workload (estimate: typical-only SRAM view) | FP-3 | 7d7f56d |
| Slew and capacitance | Liberty and SDC limits | no miss, worst slew 271.9 ps of 320 (signoff electrical, 13 of 13); scan_en pins at most 64.2 ps | FP-3 | 7d7f56d |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | default draw 29 of 30 and 20 of 20; draws 2 to 5 at least 28 of 30 and 19 of 20 (runs/MR-1.rst) | MR-1 | 1c6152a |

Figures from the flow's own extraction are estimates until the sign-off command
has timed the same database. The SRAM has only a typical timing view, so every path
through it rests on that view with a 10% derate.

## Status

Latest full pass, FP-3 (runs/FP-3.rst): `make signoff` from a clean clone of
commit 7d7f56d, RTL 19c9026, with the scan_en tree of its own (runs/SE-1.rst)
and the outline goal in the limits. Its whole sign-off run (signoff 1.6d, every check,
modes func and shift, SS, TT and FF, lock judged, goals including die_area_um2)
ended `SIGNOFF PASS cxl_txll: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, and the project's own checks passed (floorplan, SLVT 4.85%, check_kit, scan shift through all 8 chains, four-state reset, and the timing models within 3 ps or 2% of the block, worst 3.3 ps).
Sign-off setup +4.9 ps at SS and hold +2.9 ps at FF (FP-2: +4.5 and +1.4 ps);
45,349 placed cells, 7,055.5 um2 of standard cells, 55.2% utilization; one ECO
round with 0 router violations (a second, asked for at 0.1 ps under the 5 ps
floor, was stopped by hand). The scan_en tree keeps every enable pin at or
under 66.7 ps after routing, against 290.6 ps on the generic tree of FP-2.

RTL: the RTL was frozen at commit 19c9026 until a bench case showed that a
burst of acknowledgments in link-cycles stalled by flit_ready made the retry
controller keep an excess total, so that two accepted slots were lost and two
sent twice. txll_retry now holds a negative headroom and decides its credit
flit with the thresholds that slot_ready used (commits 0aaf422 for the bench
case, de6863e for the RTL and f8fe007 for the proofs; Interface specification,
sections 5.2 and 7.2). On the new RTL the bench, coverage (100% lines and
branches) and the mutant check (29 of 30 and 20 of 20) pass.

FP-4 (runs/FP-4.rst), the first full pass on the new RTL and meant as the
release run, gained 33 ps of setup at placement over FP-3 and ended the ECO with
setup +15.5 ps and hold +4.7 ps, but its sign-off run ended `SIGNOFF FAIL` in
routing, drc and lvs (the ECO's Vt swaps were written after an extraction, which
drops the router's patches), crossings (a scan chain passed from a
synchronizer's first stage to its lockup latch), rebuilt and record (handoff/
and runs/signoff.csv still hold FP-3). Commit e8741a5 mends the flow. FP-5, the
pass with those fixes, ran in the same clone from placement on. The stitch no
longer passes from the synchronizer to the lockup latch. Routing ended with
setup -13.0 ps and hold -13.4 ps, ECO round 1 (652 hold buffers, whole-block
route) with -9.4 ps and +4.6 ps, and round 2 swapped 152 cells to SLVT in
0.9 minutes, which left setup +15.6 ps and hold +4.6 ps (flow figures). A whole
sign-off run on its final database (`signoff run signoff/cxl_txll.toml -D
results=build/cxl_txll`, started by hand beside `make signoff`) ended
`SIGNOFF FAIL cxl_txll (not signed off): 28 passed; failed: rebuilt, record`,
with setup +15.6 ps and hold +4.6 ps. Both failures are the expected ones:
handoff/ and runs/signoff.csv still hold FP-3 (cell area 7,199.1 against
7,055.5 um2). The release therefore needs only FP-5's views and figures
committed, then `make signoff` and `--release` from a clean clone. FP-5 has no
record of its own yet, and its own checks had not ended.

FP-5's views then went into handoff/ and a second whole run on its build with
`--record` wrote runs/signoff.csv; it ended `SIGNOFF PASS cxl_txll: 29 passed;
not applicable: frozen, antenna, levels, faults, record`, with rebuilt 7 of 7,
and the project's own checks of `make signoff` passed, the timing models within
2.4 ps of the block (runs/FP-5.rst).

Release 1.0 is the next step: `make signoff` and `signoff run
signoff/cxl_txll.toml --release` from a clean clone of the commit that holds
FP-5's views (handoff/) and figures (runs/signoff.csv). `make handoff` builds
every view for integration (doc/integration.rst, section 13).

Open:

- The release run (above).
- FP-5 did not start from an empty build folder (synthesis, floorplan and power
  grid came from FP-4); the release run does.
- The incremental ECO route stopped on DRT-1231 in three of four sessions of
  FP-4, as in every session of FP-2 and FP-3; routing again the net of the pin
  it names led to a stop on another pin. Only a round of 155 changed nets routed
  clean (16.5 minutes). A round of more than 400 changed nets therefore routes
  the whole block at once (34 minutes in FP-4).
- The flow's Vt-swap round and the stitch guard of commit e8741a5 have run only
  on FP-4's databases, not in a full pass.
- The proof that no more slots are accepted than the nine positions hold
  (`make formal`, formal-sched_*) is bounded at 64 cycles; no unbounded proof
  was decided.
- One surviving mutant stays: txll_ring.sv line 173 (an answer one or two core
  cycles early, which shows only with a ring period of 4.705 ns or less, while
  the specification fixes 5 ns). The txll_ring proofs start from the all-zero
  state and cover txll_ring alone. REPLAY_COUNT bits 11 to 15 and its saturation
  are read by a bench run of their own (`make replay-count`), outside the
  sign-off runs. The same run passed on the final netlist of FP-5
  (`make replay-count-netlist`, Verilator with the kit's cell models): 262,190
  replays in 801,513 cycles, as on the RTL, in 47 minutes on one core after a
  9-minute build. It is in neither CI nor sign-off.
- DRC runs on the windows that the sign-off command draws, not the whole die.
- The SDC sets no clock-path slew limit, so the project has no own per-pin clock
  slew check; the sign-off command's clocks check judges the 60 ps bound.
- The timing models carry no derate, power or mode shift, the abstract no
  antenna data, and mode shift needs the kit's clock-gate Liberty without its
  enable condition (doc/integration.rst, section 13). The datasheet's figures are
  those of FP-2; `make datasheet` prints them from a build.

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
| `make formal` | proofs that surviving txll_ring mutants change no output, and the bound on held slots of txll_sched (in CI), each with a run that must find a difference |
| `make scan-enable` | per-net figures and a picture of the scan_en tree on the routed and final block (installs matplotlib from PyPI if missing) |
| `make model` | the Murphi models of the retry protocol (outside CI; installs Debian's rumur) |

Tools needed: the machine's `signoff` command (the project's sign-off, configured in
`signoff/cxl_txll.toml`), Yosys with read_slang, SymbiYosys with yosys-abc, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of the installed OpenROAD flow.
