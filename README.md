# Flint-DET

Flint-DET is the faster-than-Nyquist equalizer and turbo detector slice of an E-band backhaul
modem, implemented in ASAP7 at 800 MHz. A slice estimates the channel from pilot blocks, applies
MMSE weights to each block's spectrum, and runs a two-pass reduced-state max-log BCJR on the I and
Q rails of the time samples that the shared transform engine returns. Two blocks are detected at
once, one per 2,088 cycles. The slice is one flat level, `flint_det`, with three modes (`wide`,
`narrow`, scan `shift`) on one layout.

![Routed layout](runs/img/layout_routed.png)

The picture shows the final database of run route-sixth: M3 (dark blue), M4 and M5 wires and the
macros' M4 obstructions (hatched); the M6 to M9 grid and the cell outlines are not drawn. The north
row holds the front end's stores (received spectra, weights, the three equalized stacks), the south
row the forward and backward metric stores, the clock entry gap and the a priori stores. The placed
picture of an earlier run is `runs/img/layout.png`.

**Status: signed off.** `signoff run signoff/flint_det.toml` on the final database of run
route-sixth ends in SIGNOFF PASS, with 28 checks passed and none pending (runs/route-sixth.rst,
runs/signoff.csv). Route-fifth rebuilt every stage from an empty build folder with the flow of
commit a7f54c1 and passed sign-off with 2.6 ps of hold at FF (runs/route-fifth.rst). Route-sixth
reran its ECO and later stages with the hold margin of commit bde5ffb (8 ps), which leaves room
for the hold that flat timing at a top loses. The flow's stages are unchanged since that commit,
so `make final` on a clean checkout rebuilds route-sixth. The own scripts for the targets that sign-off
does not measure (clock targets, cell mix, scan shift, views read-back) pass on the same database.
The design departs from the plan in the ways listed under Open items, chiefly 4 trellis states
with 16 macros and 54% more cells than planned.

## RTL freeze

The RTL is frozen as of commit 8330c26 (doc/spec.rst, section 10.9): 4 trellis states, 16
macros, 79,986 standard cells after synthesis. The frozen netlist gives a die of 221.13 x 147.42
um (32,599.0 um2) and a core of 216.81 x 143.10 um (31,025.5 um2) at 53.00% starting utilization
in a 3:2 rectangle. From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

The figures below come from the runs named in the last column (runs/), on the frozen RTL. Sign-off
figures are those of the passing run on route-sixth (runs/signoff.csv, runs/route-sixth.rst).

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
| Cells after synthesis (4 states) | about 52,000 planned | 79,986 (signoff counts 79,970) | make synth |
| Starting utilization, 3:2 outline | 53% | 53.00%, 221.13 x 147.42 um die | route-sixth |
| Setup at placement, wide, SS, ideal clocks | at least -62 ps | +3.5 ps | route-sixth |
| Setup after routing, SS, wide / narrow / shift | 0 | +20.3 / +372.8 / +1018.5 ps | signoff slack, flow reports |
| Hold after routing, FF, every mode | 0 | +8.1 ps | signoff slack |
| Slew at every corner | at most 0.32 ns | 0.287 ns at FF, on a scan-enable pin | signoff electrical |
| SLVT share of cells | at most 28% | 22.4% | scripts/cell_mix.py |
| Insertion delay, wide / narrow | at most 350 ps | 340.3 / 338.1 ps | scripts/clock_targets.tcl |
| Skew, both functional modes | at most 80 ps | 48.9 ps | scripts/clock_targets.tcl |
| Branch mismatch into the rate mux | at most 20 ps | 0.5 ps | scripts/clock_targets.tcl |
| Routing overflow, router markers | 0 | 0, 0 | route-sixth, signoff routing |
| Static IR drop, VDD / VSS | at most 3% | 2.02% / 2.10% | signoff ir |
| DRC, LVS | clean | PASS, PASS | signoff drc, lvs |
| Power on the workload | (recorded) | 84.3 mW, 60.6 mW of it in the macros | signoff power |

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
make ci                                                   # the checks of continuous integration
make signoff                                              # the whole rebuild, own scripts and sign-off
signoff run signoff/flint_det.toml                        # the sign-off run on build/flint_det
```

The ECO stages (`eco_extract`, `eco_wide`, `eco_narrow`, `eco`, flow/eco.tcl) repair slew, setup
at SS and hold at FF on the extracted wires of the routed database and reroute only the nets they
change. A whole run from an empty build folder took 1 hour 42 minutes on 8 threads (route-fifth), of
it 41 minutes in detailed routing (peak 28.5 GB) and 25 in the ECO. The sign-off run takes about
13 minutes more.

The test command of continuous integration is `make ci`, which `.ci/run` calls. It runs the
model, clock, whole-top and scan tests and `signoff run --only lock,design,bench,coverage,mutants`
beside the flow through placement with the floorplan check and `--early`, as two make jobs; it took
17 and 21 minutes on a fresh clone with an empty HOME (commits 11f18e6 and 614be9b), against the 20
aimed at.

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

## Open items

- The trellis runs with 4 states, the size nearest the planned cell count. The slice then holds
  16 macros, not 19, and is still 54% over the planned 52,000 cells (runs/synth_states.rst).
- The two rows between the north macros and the core's north edge take cells, and the latest
  clock leaf sits there (340.3 ps of the 350 ps insertion budget). A placement blockage over them
  clashed with the taps in those rows (DPL-0004 in a trial run), so they are still open.
- Three mutants survive (two in all logic, one in control). One is equivalent and two cannot reach
  a port under the controller's schedule, by reading and by bench runs with the mutations applied
  by hand (runs/mutant-survivors.rst). No test can catch them and no formal proof backs them.
- The crossings of the clock switch are listed with the scheme "other", which signoff takes on
  the written reason; the handshake itself is tested by tests/clock.
- Sign-off's DRC deck runs on a drawn sample of the die's windows (69 of 345 in route-sixth), and
  the macros are black boxes with typical-only timing, so macro paths, power and IR drop are
  estimates.
