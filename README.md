# Flint-DET

Flint-DET is the faster-than-Nyquist equalizer and turbo detector slice of an E-band backhaul
modem, implemented in ASAP7 at 800 MHz. A slice estimates the channel from pilot blocks, applies
MMSE weights to each block's spectrum, and runs a two-pass reduced-state max-log BCJR on the I and
Q rails of the time samples that the shared transform engine returns. Two blocks are detected at
once, one per 2,088 cycles. The slice is one flat level, `flint_det`, with three modes (`wide`,
`narrow`, scan `shift`) on one layout.

![Routed layout](runs/img/layout_routed.png)

The picture shows the final database of run route-ninth, drawn with `scripts/layout_picture.py`
from M3 (dark blue), M4 (light blue) and M5 (green) only; the M6 to M9 grid and the cells are not
drawn, and the macros are the blank blocks. The north row, with no cell rows between it and the
core's north edge, holds the front end's stores (received spectra, weights, the three equalized
stacks), the south row the forward and backward metric stores, the clock entry gap and the a
priori stores.

**Status: release 1.2 signed off.** Run route-ninth (runs/route-ninth.rst) laid out the RTL of
release 1.2 from an empty build folder, and `signoff run signoff/flint_det.toml --record` on its
database ends in SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and record not
applicable). Every own script passes on the same database, the model comparison included.

## Release 1.2

Release 1.2 is a new layout from the RTL, built by the flow of release 1.0 with the changes
below. Against release 1.1 it changes the following:

- Recursion stage two of both recursion units loads its LLR unit in the step's first cycle there,
  so the last step of a half-period leaves during the turnaround. A decoder that answers a block's
  I rail only after its Q1 rail no longer stops the slice (doc/spec.rst section 5.3).
- The branch metric carries the whole a priori cost outside the cap at 255 (doc/spec.rst sections
  4.2 and 4.5), so in a second-pass extrinsic the step's own a priori cost cancels. A rail
  without channel information now gives 0 at every step.
- `spec_rx` takes no header beat while both received buffers are held (doc/interface.rst
  section 3).
- The three-quarter scaling of the extrinsic values, an ECO patch in release 1.1, is in the RTL.
- `scan_en` is left free in the `shift` mode and timed at 40% of the `clk_scan` period, so its
  fan-out is repaired and timed, and the `shift` models carry its setup and hold arcs.
- The unused module `port_flop` is removed.
- The recursion units register the branch-metric threshold `255 << shift` without its bit 7,
  which every shift sets, so that no flop holds a constant.
- Detailed placement puts each input's port buffer at its pin, and the floorplan stage keeps the
  outline set at RTL freeze for any netlist.
- The ECO passes, the final reports and the SDC views read the extracted parasitics before the
  constraints, so the port budgets count from the mean clock arrival on the extracted wires, as
  sign-off's do.
- Two ECO stages mend the last misses on the rerouted database: `eco_swap` gives the cells on a
  path under the setup margin their SLVT twins, and `eco_split` splits nets over the slew limit
  over two new buffers and reroutes them.

Each of the three function changes has a bench run that fails on the RTL before it and passes after
it (`ends_even`, `ends_odd` and `pilots_params` with their follow-on tests, tb/), and sign-off's
`faults` check plants the old unit back and expects that run to fail (tests/faults/). The function
changes widen the metric paths of both recursion units and both LLR units and change the header
parser, units that hold 41,281 of the 81,322 cells (runs/synth_units.csv), so the slice was laid
out again from synthesis on the frozen outline, macro rows and pins rather than patched.

Run route-ninth ran in one build folder on 8 threads, from synthesis to the views, the own
scripts and `signoff run signoff/flint_det.toml --record`, with the flow of commit 4532feb.
Later commits change only a comment of `flow/floorplan.tcl` among the stages' inputs, so `make`
at the head of the tree builds the same database from an empty folder; that was not run again. The
run was started three times (runs/route-ninth.rst): the first start let the floorplan derive the
outline from the new netlist, which left the frozen outline, and the second was stopped when CI's
floorplan check after global placement found two cells over a rowless strip.

## Earlier releases

Release 1.0 is commit acbe820, tagged `v1.0`, signed off by its release run (runs/release-1.0.rst).
Release 1.1 is commit e2a4ebf, tagged `v1.1.1`: a functional ECO on the 1.0 database that scales
the extrinsic values by three quarters, signed off by run eco-scale-fixed (runs/eco-scale-fixed.rst)
with `signoff/flint_det_scale.toml`. Its views are in `views/1.1/`. The ECO's scripts and patch
stay in `eco/`, with `signoff/flint_det_scale.toml`, outside the build and CI: the patch applies to
the 1.0 sources only, so they run at commit e2a4ebf, whose `make signoff-scale` rebuilds 1.0 and
then the ECO and signs both off. Every figure of those releases is in their records and in
runs/signoff.csv.

## RTL freeze

The RTL was frozen as of commit 8330c26 (doc/spec.rst, section 10.9), with 4 trellis states and
16 macros. The frozen netlist set a die of 221.13 x 147.42 um (32,599.0 um2) and a core of
216.81 x 143.10 um (31,025.5 um2) in a 3:2 rectangle, and these stay. Every RTL change since has
a failing test or a report behind it, named in its commit. The current RTL gives 81,322 cells after
synthesis and 53.44% starting utilization in the frozen outline.

## Targets and results

Every figure below comes from run route-ninth (runs/route-ninth.rst): the flow of commit 4532feb,
the own scripts on its database, and `signoff run signoff/flint_det.toml --record` on the same
build folder (runs/signoff.csv). The bench at 8 and 16 states and CI ran beside it on the same
RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per block | at most 2,200 | 2,088 | signoff bench |
| Bench on RTL, 12 runs bit-exact against the model | pass | PASS, 17 of 17 items | signoff bench |
| Bench at 8 and 16 trellis states | pass | 24 of 24 runs | make states-tests (commit f06fe4c, CI) |
| Each mend's bench test against its unit before the mend | fail | 3 of 3 planted faults caught | signoff faults |
| Coverage of lines and branches | 90% | 99.5% / 98.8% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | PASS, 24 of 24 | signoff gatesim |
| Final netlist against the synthesized netlist | pass | PASS, 6,899 of 6,899 registers | signoff equiv |
| Final netlist against the RTL | pass | PASS, 7 of 7 items | signoff rtl |
| Clock-domain crossings | pass | PASS, 11 of 11 items | signoff crossings |
| Rate switches under traffic, shortest clk_core phase | at least 0.625 ns | 0.625 ns, every check passes | make system-tests (commit f06fe4c, CI) |
| Scan shift through every chain | 16 chains | 16 chains of 428 or 429 flops (6,857), pass | make scan-tests |
| Cells after synthesis | about 80,000 planned | 81,322 (signoff counts 81,306) | make synth |
| Starting utilization, frozen 3:2 outline | 53% | 53.44%, 221.13 x 147.42 um die (32,599.0 um2) | scripts/cell_mix.py |
| Setup at placement, wide, SS, ideal clocks | at least -62 ps | +1.9 ps | make place |
| Setup after routing, SS, wide / narrow / shift (worst of the setup and output-setup checks) | 0 | +11.1 / +374.7 / +1,022.5 ps | signoff slack |
| Hold after routing, FF, every mode | 0 | +8.6 ps, on `xf_spec_in_data[60]` | signoff slack |
| Slew at every corner | at most 0.32 ns | 0.288 ns at FF, on a scan-enable pin | signoff electrical |
| SLVT share of cells | at most 28% | 22.5% | scripts/cell_mix.py |
| Insertion delay, wide / narrow | at most 350 ps | 320.4 / 318.6 ps | scripts/clock_targets.tcl |
| Skew, both functional modes | at most 80 ps | 36.1 ps | scripts/clock_targets.tcl |
| Branch mismatch into the rate mux | at most 20 ps | 0.1 ps | scripts/clock_targets.tcl |
| Routing overflow, router markers | 0 | 0, 0 | global route, signoff routing |
| Static IR drop, VDD / VSS | at most 3% | 2.02% / 2.10% | signoff ir |
| DRC, LVS | clean | PASS, PASS | signoff drc, lvs |
| Views read back, models against the netlist | pass, within 3 ps | check-views PASS; compare-models PASS, every group within 0.3 ps | make check-views, compare-models |
| Power on the workload | (recorded) | 84.5 mW, 60.6 mW of it in the macros (36.6 mW Liberty, 24.0 mW from the specification's 1.5 mW each) | signoff power |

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
make model-tests clock-tests system-tests                 # model, clock switch and whole-top simulations
make states-tests                                         # the bench at 8 and 16 trellis states
make mutant-checks                                        # proofs and schedule checks behind the surviving mutants
make scan-tests                                           # shift through every chain of the placed netlist
make ci                                                   # the checks of continuous integration
make signoff SIGNOFF_FLAGS=--record                       # the whole rebuild, own scripts and sign-off
signoff run signoff/flint_det.toml                        # the sign-off run on build/flint_det
```

The ECO stages (`eco_extract`, `eco_wide`, `eco_narrow`, `eco`, flow/eco.tcl) repair slew, setup
at SS and hold at FF on the extracted wires of the routed database and reroute only the nets they
change. The stages `eco_swap` and `eco_split` (flow/eco_swap.tcl, flow/eco_split.tcl) then mend
the last setup and slew misses on the rerouted database. Run route-ninth took 1 hour 22 minutes
on 8 threads from the floorplan to the end of detailed routing (48 minutes of it in detailed
routing, peak 28.9 GB), 28 minutes for the ECO passes, 24 for `eco_split`, and 20 for finish,
reports and views; synthesis took 4 minutes.

The test command of continuous integration is `make ci`, which `.ci/run` calls. It runs the
model, clock, whole-top, mutant and scan tests and `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through placement with the floorplan checks
of the global and the legal placement and `--early`, as two make jobs. Its time is under Open items.

## Tools

The design needs these installed tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy and pytest, and `signoff`, the
project's sign-off command. Only `signoff` decides sign-off: a design is signed off when `signoff
run signoff/flint_det.toml` ends in SIGNOFF PASS. The process kit is ASAP7 from the OpenROAD
flow's platform folder; no kit file is kept in this repository.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flint_det.sv` is the top |
| `models/` | Behavioural models of the three fakeram macros |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Test cases (`cases/`, written by `gen_cases.py`), unit, clock, whole-top, scan and mutant checks, and the planted faults of sign-off (`faults/`) |
| `constraints/` | One SDC per mode, with the shared clocks, budgets and exceptions |
| `flow/` | Synthesis, floorplan, scan, power grid, placement, clock tree, routing, ECO and finishing scripts, and the views |
| `scripts/` | The project's own checks: floorplan, clock targets, cell mix, views, model comparison, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items; `flint_det_scale.toml` is release 1.1's |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Runs table, sign-off figures, and the record of each run that decided something |
| `views/` | Committed hand-off views of release 1.2: abstract, timing model of each mode and corner, SDC of each mode, pin order; those of release 1.1 in `views/1.1/` |
| `eco/` | Release 1.1's functional ECO, which runs at commit e2a4ebf only: the patch of the sources, the ECO steps and their make rules |

## Open items

- The ECO passes of flow/eco.tcl judge the nets that they change on placement estimates. In
  route-eighth that read 55 ps of setup gain where the rerouted wires gave 24 ps, and buffered
  two scan-enable nets to 15% under the slew limit that read 7% over it once routed. The stages
  `eco_swap` and `eco_split` mend both on the rerouted database; the passes themselves are as
  they were.
- The time within which the decoder must return extrinsic credits is not specified. In
  simulation, credits returned 30 cycles late stalled the slots and gave 2,112 cycles per block.
- A second-pass extrinsic value still depends on its step's own a priori value, at every step
  but the last ones of a rail, through the tails of the following steps in beta: the forward
  survivors up to step 255 and the decisions d, the a priori signs, from step 256 on
  (doc/spec.rst section 4.5). The model test `test_extrinsic_does_not_hold_own_apriori` changes
  only the magnitude of one a priori value, which leaves the decisions alone; at its steps 0, 5
  and 130 the value can still move E through the forward survivors, and its assertion there holds
  for its seed, not for every rail.
- Trial synthesis set the planned size in the targets above, at 4 trellis states and 16 macros,
  against the first estimate of 52,000 cells and 19 macros at 8 states. Eight states gave 114,800
  cells, and 4 states, the size nearest the estimate, 79,622 (runs/synth_states.rst, doc/spec.rst
  section 2.1). The function and the throughput are those of the first plan.
- Three mutants survive (two in all logic, one in control), and sign-off's check counts them.
  Mutant 17 is proven equivalent by Yosys. Mutant 92 is proven equivalent from reset by a
  k-induction proof of the operation words, and the hold order that keeps mutant 8 unread is
  proven by PDR with SymbiYosys, whose two PDR engines run side by side until the first answers;
  each proof fails on its planted schedule faults (runs/mutant-survivors.rst, `make
  mutant-checks`). That the bit which mutant 8 corrupts, read only by prefetches and idle steps,
  reaches no store or extrinsic word is not proven, and no engine checks another's proof.
- The floorplan check judges the edge strips of a global placement on their rows only, since
  global placement leaves cells over rowless area up to its overflow target (two over the strip
  north of `u_wgt_store` in route-ninth). Cells in the strips are judged on the legal placement,
  in `make place`, the full rebuild and CI.
- The crossings of the clock switch are listed with the scheme "other", which signoff takes on
  the written reason; the handshake itself is tested by tests/clock.
- Sign-off's DRC deck runs on a drawn sample of the die's windows (69 of 345), and the macros are
  black boxes with typical-only timing, so macro paths, power and IR drop are estimates.
- CI took 1,903 s (32 minutes) on a fresh clone of commit f06fe4c with an empty HOME, on 7 cores
  beside the layout run, against the 20 minutes aimed at. The layout job, through synthesis,
  global placement (about 16 minutes) and the scan shift, is the longer of the two.
