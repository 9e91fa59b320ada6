# Flint-DET

Flint-DET is the faster-than-Nyquist equalizer and turbo detector slice of an E-band backhaul
modem, implemented in ASAP7 at 800 MHz. A slice estimates the channel from pilot blocks, applies
MMSE weights to each block's spectrum, and runs a two-pass reduced-state max-log BCJR on the I and
Q rails of the time samples that the shared transform engine returns. Two blocks are detected at
once, one per 2,088 cycles. The slice is one flat level, `flint_det`, with three modes (`wide`,
`narrow`, scan `shift`) on one layout.

![Placed layout](runs/img/layout.png)

**Status: not signed off.** The figures below come from the runs named in each row, at the commit
given in the table's notes. Open items stand in `signoff/pending` and in the last section.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per block | at most 2,200 | 2,088 | bench workload |
| Bench on RTL (11 runs, bit-exact against the model) | pass | PASS, 16 of 16 items | signoff --only lock,design,bench |
| Mutants | 26 of 30, 14 of 20 | PASS (8-state RTL) | signoff --only mutants |
| Rate switches under traffic, shortest clk_core phase | at least 0.625 ns | 0.625 ns, 10 switches, bit-exact | tests/system |
| Cells after synthesis (4 states) | about 52,000 planned | 79,622 | runs/synth_states.rst |
| Starting utilization, 3:2 outline | 53% | see runs/runs.csv | make place |
| Setup at placement, wide, SS | at least -62 ps | +2.8 ps | runs/placement-repair.rst |
| SLVT share of cells | at most 28% | 23.2% (placed) | runs/placement-repair.rst |
| Insertion delay, skew, branch mismatch | 350 ps, 80 ps, 20 ps | not yet on the final tree | scripts/clock_targets.tcl |
| Static IR drop per rail | 3% | not run | signoff ir |
| Setup and hold, every mode, SS and FF | no negative slack | not run on routed parasitics | signoff timing |
| DRC, LVS | clean | not run | signoff drc, lvs |

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage, driven by make. Every stage writes a
checkpoint under `build/flint_det/` and runs again only when the content of its inputs changes.

```
make synth floorplan scan pdn global_place detail_place   # through placement
make place                                                # the same, with timing and floorplan checks
make ci                                                   # the checks of continuous integration
```

The test command of continuous integration is `make ci`, which `.ci/run` calls.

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
| `scripts/` | The project's own checks: floorplan, clock targets, cell mix, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Runs table and the record of each run that decided something |

## Open items

- The trellis runs with 4 states, the size nearest the planned cell count; the slice then holds
  16 macros, not 19, and is still 53% over the planned 52,000 cells (runs/synth_states.rst).
- The clock tree, routing, GDS and the full sign-off run are in progress; their figures are not
  yet recorded.
