# Flint-DET

Flint-DET is the faster-than-Nyquist equalizer and turbo detector slice of an E-band backhaul
modem, implemented in ASAP7 at 800 MHz. A slice estimates the channel from pilot blocks, applies
MMSE weights to each block's spectrum, and runs a two-pass reduced-state max-log BCJR on the I and
Q rails of the time samples that the shared transform engine returns. Two blocks are detected at
once, one per 2,088 cycles. The slice is one flat level, `flint_det`, with three modes (`wide`,
`narrow`, scan `shift`) on one layout.

![Routed layout](runs/img/layout_routed.png)

![Routed layout of release 1.1](runs/img/layout_scale.png)

The picture shows the final database of run route-seventh: M3 (dark blue), M4 and M5 wires and the
macros' M4 obstructions (hatched); the M6 to M9 grid and the cell outlines are not drawn. The north
row, with no cell rows between it and the core's north edge, holds the front end's stores (received spectra, weights, the three equalized stacks), the south
row the forward and backward metric stores, the clock entry gap and the a priori stores. The placed
picture of an earlier run is `runs/img/layout.png`. The second picture is the final database of
release 1.1 (run eco-scale-fixed) with the same layers, and the cells that its ECO added in red: the two
groups of the new extrinsic cones above and to the right of the south macro row, and the hold
buffers at the ports.

**Status: releases 1.0 and 1.1 signed off.** Release 1.1 (runs eco-scale, eco-scale-fresh and
eco-scale-fixed, section Release 1.1) ended in SIGNOFF PASS of `signoff/flint_det_scale.toml` on
the ECO database, and the 1.0 configuration in SIGNOFF PASS on the 1.0 database of the same build.
Run eco-scale-fixed did both with one command, `make signoff-scale`, on a fresh clone of commit
726ee76 with an empty build folder, with every clock wire of 1.0 kept through the ECO. Run route-seventh rebuilt every stage from an empty build folder on a fresh
clone of commit 2008cde with `make signoff SIGNOFF_FLAGS=--record`, and `signoff run
signoff/flint_det.toml` ended in SIGNOFF PASS with 27 checks passed and none pending
(runs/route-seventh.rst, runs/signoff.csv). Its floorplan has no cell rows between the north macro
row and the core's north edge (runs/north-strip.rst), which the floorplan check now holds. The own
scripts for the targets that sign-off does not measure (clock targets, cell mix, scan shift, views
read-back, floorplan) pass on the same database. The design departs from the plan in the ways
listed under Open items, chiefly the planned size that trial synthesis set.

## Release 1.0

Release 1.0 is commit acbe820, tagged `v1.0`. Its release run rebuilt every stage from an empty
build folder on a fresh clone and ended, after `make signoff SIGNOFF_FLAGS=--release`, in SIGNOFF
PASS with 30 checks passed and none pending, the `lock` and `rebuilt` checks included
(runs/release-1.0.rst). The flow stages were built from commit b85b19e and only the view stages
from acbe820, whose one flow change sorts the derate lines of the written SDC files. The final
database is byte for byte that of route-seventh, so the figures below hold for the release.

Closed in this release: hand-off views of every mode (a timing model of `wide`, `narrow` and
`shift` at SS and FF with an early twin, the SDC of each mode, the abstract and the pin order,
committed in `views/` and checked by sign-off), the models' comparison with the netlist, the
integration notes, the planned size as trial synthesis corrected it, the floorplan without cell
rows above the north macros, and the proof and schedule checks behind the surviving mutants.
Open items are listed at the end.

## Release 1.1

Release 1.1 was first tagged `v1.1` (run eco-scale). Its database with every clock wire of 1.0
kept (run eco-scale-fixed, below) is tagged `v1.1.1`, and is the one to hand off. Release 1.1
scales the extrinsic values of both LLR units by three quarters (doc/spec.rst section
4.5; release 1.0 sends them unscaled). It is a functional ECO on the release 1.0 database. The
frozen RTL, flow and 1.0 configuration are unchanged and still rebuild 1.0. The RTL, model, model
tests and regenerated cases of 1.1 are one patch, `eco/scale.patch`, which `make scale-source`
applies to a copy in `build/flint_det/scale/src`. The ECO is one Tcl file a step in `eco/`
(`make scale`): synthesis of the patched RTL with the 1.0 script, the new cones of the 32 extrinsic
registers copied into the 1.0 database and the dead gates removed, the new cells placed with every
1.0 cell locked, an incremental route of the touched nets with every clock wire fixed, a repair pass for each mode that reads
the extracted parasitics before the constraints, a second incremental route, fill and GDS. Its
views are in `views/1.1/`, beside those of 1.0.

Run eco-scale (runs/eco-scale.rst, commits 9245c45 to 8b6933f) rebuilt the 1.0 database from an
empty build folder with `make final`, signed 1.0 off again (`make signoff`: SIGNOFF PASS, 30
passed, `lock` and `rebuilt` included), and then ran `make scale`, `make scale-checks` and
`signoff run signoff/flint_det_scale.toml --record` in the same build folder. That run ended in
SIGNOFF PASS with 31 checks passed (N/A antenna, levels, record). Its `frozen` check found no 1.0
cell moved or resized, 860 cells added against a budget of 962, and only the 409 cells of the old
cones removed. Hold at FF is +9.4 ps in every mode, which closes the scan-input hold of release 1.0
(+3.8 ps on `scan_in[9]`). The function checks of the patched copy are in
runs/eco-scale-function.rst: the patched bench passes all 12 runs bit-exact, and sign-off's two
faults show the 1.0 RTL failing the 1.1 bench and the 1.0 cases failing the 1.1 RTL.

Run eco-scale-fresh (runs/eco-scale-fresh.rst) ran `make signoff-scale`, which chains all of the
above, as one command on a fresh clone of commit b0827b0 with an empty build folder: 4 hours 18
minutes on 13 cores, ending in `SIGNOFF PASS flint_det: 30 passed` and `SIGNOFF PASS
flint_det_scale: 31 passed`. Its 1.0 final DEF is that of release 1.0, and its ECO database's final
DEF is byte for byte that of run eco-scale, so the figures of run eco-scale hold for both runs.

Run eco-scale-fixed (runs/eco-scale-fixed.rst) ran `make signoff-scale` as one command on a
fresh clone of commit 726ee76 with an empty build folder: 4 hours 42 minutes (16,936 s) on 8 threads a step, ending in
`SIGNOFF PASS flint_det: 30 passed` and `SIGNOFF PASS flint_det_scale: 31 passed`. Its 1.0 final DEF is that of release 1.0. Its ECO routes make every clock
wire FIXED, which the detailed router never rips up, and compare each clock wire with its wire
before the route afterwards: both routes ended with 0 markers and all 321 clock wires unchanged,
and `make scale-clock-wires` found every clock net of the ECO database equal to 1.0's, entry by
entry with its patches (in the plain route of run eco-scale the router had moved parts of 10).
The skew of 1.1 is now 1.0's, 53.4 ps. The insertion is 324.9 / 322.9 ps against 1.0's 324.6 /
322.6 ps: every arrival moved by the same 0.3 ps, because the new cones' nets run beside the
trunk `clock_root` and its extracted capacitance rose from 8.155 to 8.360 fF
(`scripts/spef_coupling.py`, runs/eco-scale-fixed.rst section 3). The clock figures therefore
depend on the wires beside the tree as well as on the tree, and equal 1.0's only where the ECO's
wires keep out of coupling range of the trunk; such a keep-out was not tried.

The route that holds the clock wires as special wires in a scratch session (`make scale
ECO_ROUTE=held`, runs/eco-held-route.rst) is kept as a trial; it did not converge with the clock
patches held. The schedule checks and the proofs behind the surviving mutants run on the patched
copy in `make scale-checks` (`make scale-schedule-checks` and `make scale-mutant-proof`) and so
were part of run eco-scale-fixed.

The targets of release 1.1, from run eco-scale-fixed, are listed below. Function figures are those of
sign-off's run on the patched copy.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per block | at most 2,200 | 2,088 | eco-scale-fixed, signoff bench |
| Bench on the patched RTL, 12 runs bit-exact | pass | PASS, 17 of 17 items | eco-scale-fixed, signoff bench |
| 1.0 RTL under the 1.1 bench, 1.0 cases under the 1.1 RTL | fail | both fail 12 of 12 runs | eco-scale-fixed, signoff faults |
| Coverage of lines and branches | 90% | 99.5% / 98.4% | eco-scale-fixed, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | eco-scale-fixed, signoff mutants |
| Gate-level bench, equivalence, RTL comparison | pass | PASS, PASS, PASS | eco-scale-fixed, signoff gatesim, equiv, rtl |
| Rate switches under traffic, patched RTL | at least 0.625 ns | 0.625 ns, 152 checks pass | eco-scale-fixed, make scale-system-tests |
| Scan shift through every chain | 16 chains | 16 chains, 6,973 flops, pass | eco-scale-fixed, tests/scan |
| No 1.0 cell moved | 0 | 0 moved, 0 resized | eco-scale-fixed, signoff frozen |
| Cells added | at most 962 | 860 (802 in the cones, 58 hold buffers) | eco-scale-fixed, signoff frozen |
| Setup after routing, SS, wide / narrow / shift (worst of the setup and output-setup checks) | 0 | +26.9 / +363.7 / +1018.8 ps | eco-scale-fixed, signoff slack |
| Setup of the extrinsic paths, wide, SS | 0 | +180.1 ps | eco-scale-fixed, eco/report.tcl |
| Hold after routing, FF, every mode | at least 8 ps | +9.4 ps | eco-scale-fixed, signoff slack |
| Slew at every corner | at most 0.32 ns | 0.312 ns at FF | eco-scale-fixed, signoff electrical |
| SLVT share of cells | at most 28% | 22.5% | eco-scale-fixed, scripts/cell_mix.py |
| Insertion delay, wide / narrow | at most 350 ps | 325.4 / 323.4 ps | eco-scale-fixed, scripts/clock_targets.tcl |
| Skew, both functional modes | at most 80 ps | 54.0 ps | eco-scale-fixed, scripts/clock_targets.tcl |
| Branch mismatch into the rate mux | at most 20 ps | 0.2 ps | eco-scale-fixed, scripts/clock_targets.tcl |
| Router markers | 0 | 0 | eco-scale-fixed, signoff routing |
| Static IR drop, VDD / VSS | at most 3% | 2.02% / 2.10% | eco-scale-fixed, signoff ir |
| DRC, LVS | clean | PASS, PASS | eco-scale-fixed, signoff drc, lvs |
| Views read back, models against the netlist | pass, within 3 ps | PASS, every group within 3 ps | eco-scale-fixed, make scale-check-views, scale-compare-models |
| Power on the workload | (recorded) | 84.4 mW | eco-scale-fixed, signoff power |

## RTL freeze

The RTL is frozen as of commit 8330c26 (doc/spec.rst, section 10.9): 4 trellis states, 16
macros, 79,986 standard cells after synthesis. The frozen netlist gives a die of 221.13 x 147.42
um (32,599.0 um2) and a core of 216.81 x 143.10 um (31,025.5 um2) at 53.00% starting utilization
in a 3:2 rectangle. From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

The figures below come from the runs named in the last column (runs/), on the frozen RTL. Sign-off
figures are those of the passing run on route-seventh (runs/signoff.csv, runs/route-seventh.rst), made
by the flow of commit 2008cde.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per block | at most 2,200 | 2,088 | signoff bench |
| Bench on RTL, 12 runs bit-exact against the model | pass | PASS, 17 of 17 items | signoff bench |
| Coverage of lines and branches | 90% | 99.5% / 98.4% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | PASS, 24 of 24 | signoff gatesim |
| Final netlist against the RTL and the synthesized netlist | pass | PASS, PASS | signoff rtl, equiv |
| Rate switches under traffic, shortest clk_core phase | at least 0.625 ns | 0.625 ns, 10 switches, bit-exact | tests/system (152 checks) |
| Scan shift through every chain | 16 chains | 16 chains of 435 or 436 flops, pass | tests/scan |
| Cells after synthesis | about 80,000 planned | 79,986 (signoff counts 79,970) | make synth |
| Starting utilization, 3:2 outline | 53% | 53.00%, 221.13 x 147.42 um die (32,599.0 um2) | route-seventh |
| Setup at placement, wide, SS, ideal clocks | at least -62 ps | +77.5 ps | route-seventh |
| Setup after routing, SS, wide / narrow / shift (worst of the setup and output-setup checks) | 0 | +27.3 / +363.5 / +1018.8 ps | signoff slack |
| Hold after routing, FF, every mode | 0 | +3.8 ps, on a scan input | signoff slack |
| Slew at every corner | at most 0.32 ns | 0.312 ns at FF, on a scan-enable pin | signoff electrical |
| SLVT share of cells | at most 28% | 22.4% | scripts/cell_mix.py |
| Insertion delay, wide / narrow | at most 350 ps | 324.6 / 322.6 ps | scripts/clock_targets.tcl |
| Skew, both functional modes | at most 80 ps | 53.4 ps | scripts/clock_targets.tcl |
| Branch mismatch into the rate mux | at most 20 ps | 0.2 ps | scripts/clock_targets.tcl |
| Routing overflow, router markers | 0 | 0, 0 | route-seventh, signoff routing |
| Static IR drop, VDD / VSS | at most 3% | 2.02% / 2.10% | signoff ir |
| DRC, LVS | clean | PASS, PASS | signoff drc, lvs |
| Power on the workload | (recorded) | 84.3 mW, 60.6 mW of it in the macros (36.6 mW Liberty, 24.0 mW from the specification's 1.5 mW each) | signoff power |

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage, driven by make. Every stage writes a
checkpoint under `build/flint_det/` and runs again only when the content of its inputs changes.

```
make synth floorplan scan pdn global_place detail_place   # through placement
make place                                                # the same, with timing and floorplan checks
make route                                                # clock tree, global and detailed routing
make final                                                # ECO on the routed database, fill, GDS, reports
make views                                                # abstract, timing models and constraints
make check-views                                          # the views read back against the final reports
make compare-models                                       # each timing model against the netlist at a top
make views-commit                                         # refresh views/ from the build
make mutant-checks                                        # proofs and schedule checks behind the surviving mutants
make ci                                                   # the checks of continuous integration
make signoff SIGNOFF_FLAGS=--record                       # the whole rebuild, own scripts and sign-off
signoff run signoff/flint_det.toml                        # the sign-off run on build/flint_det
make scale                                                # release 1.1: patched copy, synthesis and ECO
make scale-checks                                         # its views, own scripts and rate-switch tests
make scale-views-commit                                   # refresh views/1.1/ from the build
make signoff-scale                                        # 1.0 rebuild and sign-off, then the ECO and sign-off of 1.1
make scale-mutant-proof                                   # the proofs behind the survivors on the patched copy
make scale ECO_ROUTE=plain                                # the ECO routes of runs eco-scale and eco-scale-fresh (move clock wires)
make scale ECO_ROUTE=held                                 # the ECO with the clock wires held as special wires (trial, does not route clean)
make scale-clock-wires                                    # every clock wire of the ECO database against 1.0's (in scale-checks)
```

`make signoff-scale` runs in four steps so that no two detailed routes, and no sign-off run and a
detailed route, run side by side: the 1.0 flow, then the ECO beside the 1.0 views, then the 1.0
sign-off beside the 1.1 views and own checks, then the 1.1 sign-off. From an empty build folder it
took 4 hours 18 minutes (run eco-scale-fresh) and 4 hours 42 minutes (run eco-scale-fixed) and needs
up to about 30 GB of memory.

The ECO stages (`eco_extract`, `eco_wide`, `eco_narrow`, `eco`, flow/eco.tcl) repair slew, setup
at SS and hold at FF on the extracted wires of the routed database and reroute only the nets they
change. A whole run from an empty build folder took 1 hour 48 minutes on 8 threads (route-seventh), of
it 40 minutes in detailed routing (peak 28.5 GB in route-fifth) and 25 in the ECO. The sign-off run
took 19 minutes more.

The test command of continuous integration is `make ci`, which `.ci/run` calls. It runs the
model, clock, whole-top, mutant and scan tests and `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through placement with the floorplan check and `--early`, as two make jobs; it took
17 and 21 minutes on a fresh clone with an empty HOME (commits 11f18e6 and 614be9b), and 29 minutes
at commit 313f62f with `make mutant-checks` added, on 5 cores shared with other runs, against the
20 aimed at. A third job runs the bench of release 1.1 on the patched copy with its two faults
(`make scale-ci`). `.ci/run` on a fresh clone of commit 8b6933f with an empty HOME passed in 1,596 s
(27 minutes) on 5 cores shared with the view and check runs of eco-scale. CI of the landing
after commit 0144ced took 2,135 s, above the 20 minutes aimed at. The layout job is the longest:
global placement alone took 928 s in the fresh clone of runs held-clock-1 and -2, and the
function job took 584 s on 7 cores at commit 0144ced. The proofs behind survivors 8 and 92, added
since, make the function job about 7.5 minutes longer on two cores.

## Tools

The design needs these installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and `signoff`, the project's sign-off
command. Only `signoff` decides sign-off: a design is signed off when `signoff run
signoff/flint_det.toml` ends in SIGNOFF PASS. The process kit is ASAP7 from the OpenROAD flow's
platform folder; no kit file is kept in this repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flint_det.sv` is the top |
| `models/` | Behavioural models of the three fakeram macros |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Test cases (`cases/`, written by `gen_cases.py`), unit, clock and whole-top simulations |
| `constraints/` | One SDC per mode, with the shared clocks, budgets and exceptions |
| `flow/` | Synthesis, floorplan, scan, power grid, placement, clock tree, routing and finishing scripts |
| `scripts/` | The project's own checks: floorplan, clock targets, cell mix, views, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Runs table and the record of each run that decided something |
| `views/` | Committed hand-off views: abstract, timing model of each mode and corner, SDC of each mode, pin order; those of release 1.1 in `views/1.1/` |
| `eco/` | Release 1.1: the patch of the sources, the ECO steps and their make rules; `eco/route.tcl` routes with the clock wires fixed by default, `eco/route_held.tcl` is the trial route with the clock wires held, and `eco/trial/` a check of its wire copy (runs/eco-held-route.rst) |

## Open items

- Trial synthesis set the planned size in the targets above, at 4 trellis states and 16 macros,
  against the first estimate of 52,000 cells and 19 macros at 8 states. Eight states gave 114,800
  cells, and 4 states, the size nearest the estimate, 79,622 (runs/synth_states.rst, doc/spec.rst
  section 2.1). The function and the throughput are those of the first plan.
- Release 1.0: sign-off's worst hold at FF is +3.8 ps, on `scan_in[9]`, where the flow's ECO read
  +11.2 ps, because the 1.0 flow reads each mode's constraints before the parasitics. The 1.0 flow
  is left as it is, so that it rebuilds the 1.0 database. Release 1.1 closes it (+9.4 ps), since
  its repair passes read the parasitics first.
- Release 1.1: every clock wire is 1.0's and the skew equals 1.0's, but the insertion is 0.3 ps
  above 1.0's (324.9 / 322.9 ps against 324.6 / 322.6 ps), because the new cones' nets run beside
  the clock trunk and add 0.2 fF to it (runs/eco-scale-fixed.rst, section 3). A keep-out around
  the trunk during the ECO routes, which would keep 1.0's figures, was not tried.
- Three mutants survive (two in all logic, one in control), and sign-off's check counts them.
  Mutant 17 is proven equivalent by Yosys. Mutant 92 is proven equivalent from reset by a
  k-induction proof of the operation words, and the hold order that keeps mutant 8 unread is
  proven by PDR with SymbiYosys; each proof fails on its planted schedule faults
  (runs/mutant-survivors.rst, `make mutant-checks`). That the bit which mutant 8 corrupts, read
  only by prefetches and idle steps, reaches no store or extrinsic word is not proven, and no
  second engine checks the PDR proof.
- The crossings of the clock switch are listed with the scheme "other", which signoff takes on
  the written reason; the handshake itself is tested by tests/clock.
- Sign-off's DRC deck runs on a drawn sample of the die's windows (69 of 345 in route-seventh), and
  the macros are black boxes with typical-only timing, so macro paths, power and IR drop are
  estimates.
