# cxl_txll

cxl_txll is the transmit link layer of one x16 port of a bifurcated CXL switch. It
packs 16-byte slots from the transaction layer into 528-bit flits, keeps every
numbered flit in a 512-entry retry buffer, regenerates the CRC-16 and replays on
request, for up to four links that share one pipeline cycle by cycle. The block is
flat, on ASAP7 at 941 ps (1.0625 GHz), with the retry buffer in eight
fakeram_256x128 macros, two banks of four. The specification is in
[doc/interface.rst](doc/interface.rst) (ports and registers) and
[doc/plan.rst](doc/plan.rst) (structure, floorplan, clocks, budgets).

![Routed layout of run FP-2: the eight SRAMs in four pairs along the north edge, the logic below them by the south pins](runs/pictures/FP-2_layout.png)

## Targets and results

The following table holds the specification's targets against the latest measured
figures, with the run that gave each (records in [runs/](runs/README.rst)).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every mode and corner, 28 ps uncertainty, 5% OCV | slack >= 0 | +4.5 ps at SS (signoff slack, func and shift, SS/TT/FF) | FP-2 | 64860f6 |
| Hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +1.4 ps at FF (signoff slack, func and shift, SS/TT/FF) | FP-2 | 64860f6 |
| Placed setup at SS, trial netlist | WNS no worse than -47 ps | -17.5 ps (-26.0 ps with the final floorplan) | PL-3, PL-4 | 19c9026, fed967c |
| Throughput, x16 workload | >= 1,000 flits per 1,000 cycles | 1,000 | bench, signoff function run | fed967c |
| Flit latency, every mode | <= 7 cycles | 6 | bench test=modes | fed967c |
| Replay latency, every mode | <= 8 cycles | 6 | bench test=modes | fed967c |
| Starting utilization | 52% | 51.88% at the floorplan | PL-4 | fed967c |
| Outline | 1.6:1, pin edge long | 238.5 x 149.0 um die | PL-4 | fed967c |
| SLVT share of instances | <= 32% | 4.89% (2,215 of 45,312, check_slvt on 6_final.odb) | FP-2 | 64860f6 |
| Scan chains | 8, lengths within 5% | 8 of 1,145 and 1,146 flops | PL-4 | fed967c |
| Clock-pin slew | <= 60 ps at TT | 26.1 ps at TT, 0 of 9,164 pins over (signoff clocks) | FP-2 | 64860f6 |
| Port registers from the mean arrival | within signoff's bound | 34.2 ps at SS against a bound of 47.05 ps, 0 of 1,100 over (signoff clocks) | FP-2 | 64860f6 |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 (signoff routing) | FP-2 | 64860f6 |
| Withdrawn fakeram7_256x256 | no instance or view | none (check_kit) | make ci | fed967c |
| Static IR drop per rail | <= 3%, 3 mW per SRAM | 1.17% (8.2 mV, VSS) at 77.7 mW on the workload (estimate: typical-only SRAM view) | FP-2 | 64860f6 |
| Slew and capacitance | Liberty and SDC limits | no miss (signoff electrical, 13 of 13) | FP-2 | 64860f6 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | default draw 29 of 30 and 20 of 20; draws 2 to 5 at least 28 of 30 and 19 of 20 (runs/MR-1.rst) | MR-1 | 1c6152a |

Figures from the flow's own extraction are estimates until the sign-off command
has timed the same database. The SRAM has only a typical timing view, so every path
through it rests on that view with a 10% derate.

## Status

The block is **signed off**: the whole sign-off run on FP-2 (`signoff run
signoff/cxl_txll.toml -D results=build/backend`, signoff 1.6d, every check, modes
func and shift, SS, TT and FF, with an empty signoff/pending) ended
`SIGNOFF PASS cxl_txll: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, first with the bench of commit 64860f6 and again with the bench
of commit 7a78e67 (runs/MR-1.rst). Its lines and worst paths per mode and corner
are in runs/FP-2.rst, section 4; runs/signoff.csv holds the recorded figures.
A `make signoff` from a clean clone of commit 6f91a5c rebuilt the same final
DEF and netlist byte for byte and also ended SIGNOFF PASS, with the project's
own checks passing (runs/FP-2.rst, section 4).

RTL freeze: the RTL is frozen at commit 19c9026 (the files under rtl/ and
design.json). No report of runs FP-1 and FP-2 called for an RTL change; later RTL
changes need a reason from a report, a review or a failing test. Line and branch
coverage are 100% and run in CI (`make function`).

Latest full pass, FP-2 (runs/FP-2.rst): RTL 19c9026, floorplan of fed967c, flow
64860f6, in build/backend. Die 238.464 x 149.040 um, core 234.144 x 142.830 um,
45,312 placed cells without fill, 7,021 um2 of standard cells, 55.1%
utilization. Sign-off timing: setup +4.5 ps at SS, hold +1.4 ps at FF, the same
as the flow's own figures after two ECO rounds; no slew or capacitance miss;
0 router violations, 0 DRC violations on the windows that the sign-off command
drew. The project's own checks on its final database and netlist
(`make signoff-own`) pass: utilization at the floorplan 51.88%, outline, macros,
pins in order, layers, 8 scan chains of 1,145 and 1,146 flops with scan shift
simulated through each, the four-state reset simulation, SLVT 4.89%, no
fakeram7_256x256 instance or view.

Open:

- Each ECO round routes the whole block again (about 35 minutes), because
  incremental routing stopped on DRT-1231; the first round's routing raised
  scan-enable slews past the limit, which a second round repaired. The cause is
  not known.
- DRC runs on the windows that the sign-off command draws, not the whole die.
- Mutants: draws 2 and 3 of the sign-off command's mutant check failed on the
  bench of the FP-2 sign-off run (25 and 22 of 30). The bench gained cases and
  an exact slot_ready check, and every draw from 1 to 5 now passes
  (runs/MR-1.rst). Five surviving txll_ring mutants are proved by `make formal`
  to change no output under the specified clocks and resets, from the all-zero
  state and for txll_ring alone. Two survivors are neither caught nor proved:
  txll_ring.sv line 173 (the answer raised one or two core cycles early, which
  shows only with a ring period of 4.705 ns or less) and txll_sched.sv line 183
  (a grant with six slots held, which the grant rule never reaches).
- The SDC sets no clock-path slew limit, so the project has no own per-pin clock
  slew check; the flow reports the worst clock-pin slew (32.7 ps at the worst
  corner in FP-2) and the sign-off command's clocks check judges the 60 ps bound.

## Use

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage with a
checkpoint under `build/cxl_txll/`, driven by make. A stage reruns when the content
of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (bench, coverage, mutants), `make formal`, flow through placement, own checks, bad-input tests, `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching |
| `make gds` | clock tree, routing, ECO, finish and the GDS |
| `make handoff` | views for integration in `$(RESULTS)/handoff`: GDS, netlists without and with physical cells, SPEF per corner, standalone SDC per mode, LEF abstract, pin order (checked against `flow/cxl_txll.pins`) and a Liberty model of mode func per corner |
| `make check-model` | the Liberty models against the block at SS and FF, by interface (part of `make signoff`); `make test-handoff` shows it and the pin-order check failing on bad inputs |
| `make signoff` | everything from a clean checkout, then `signoff run` and the project's own checks |
| `make formal` | proofs that surviving txll_ring mutants change no output (in CI), each with a run that must find a difference |
| `make model` | the Murphi models of the retry protocol (outside CI; installs Debian's rumur) |

Tools needed: the machine's `signoff` command (the project's sign-off, configured in
`signoff/cxl_txll.toml`), Yosys with read_slang, SymbiYosys with yosys-abc, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of the installed OpenROAD flow.
