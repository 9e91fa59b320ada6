# Flint-DET

Flint-DET is the faster-than-Nyquist equalizer and turbo detector slice of an E-band backhaul
modem, implemented in ASAP7 at 800 MHz. A slice estimates the channel from pilot blocks, applies
MMSE weights to each block's spectrum, and runs a two-pass reduced-state max-log BCJR on the I and
Q rails of the time samples that the shared transform engine returns. Two blocks are detected at
once, one per 2,088 cycles. The slice is one flat level, `flint_det`, with three modes (`wide`,
`narrow`, scan `shift`) on one layout.

![Placed layout](runs/img/layout.png)

**Status: not signed off.** The first routed database (run route-first, with the flow scripts
committed in 2cff544) gives SIGNOFF FAIL with 22 checks passed (runs/signoff-first.rst): DRC, LVS, equivalence,
gate-level simulation, placement, grid, macros, power and corners pass, while setup in wide (-10.6 ps, one endpoint), slew on the rst_n net, clock
port buffers, static IR drop, three routing markers and the RTL comparison are open. Each miss
stands in `signoff/pending` with its figure and cause.

The picture shows the placed design (run channel-blockages): the north row holds the front end's
stores (received spectra, weights, equalized stacks), the south row the forward and backward
metric stores, the clock entry gap and the a priori stores.

The flow as committed now adds clock port buffers, fixed macro clock buffers and a 10/15 ps hold
margin (run route-third, runs/route-third.rst): its own extracted reports give setup -3.6 ps in
wide at SS (five endpoints), hold +4.0 ps at FF, insertion 334.5 / 332.9 ps, skew 43.4 ps and the
same three router markers. Sign-off has not yet been run on that database; the table below is
the signed-off reading of route-first.

## RTL freeze

The RTL is frozen as of commit 8330c26 (doc/spec.rst, section 10.9): 4 trellis states, 16
macros, 79,986 standard cells after synthesis. The frozen netlist gives a die of 221.13 x 147.42
um (32,599.0 um2) and a core of 216.81 x 143.10 um (31,025.5 um2) at 53.00% starting utilization
in a 3:2 rectangle. From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

The figures below come from the runs named in the last column (runs/), on the RTL of commit
d8fb9dd (4 trellis states), which is unchanged since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per block | at most 2,200 | 2,088 | bench workload |
| Bench on RTL, 12 runs bit-exact against the model | pass | PASS | signoff --only bench |
| Coverage of lines and branches | 90% | PASS | signoff --only coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants |
| Gate-level bench, synthesized and final netlists | pass | PASS, 24 of 24 | route-first, signoff gatesim |
| Rate switches under traffic, shortest clk_core phase | at least 0.625 ns | 0.625 ns, 10 switches, bit-exact | tests/system |
| Scan shift through every chain | 16 chains | 16 of 436 flops, pass | tests/scan |
| Cells after synthesis (4 states) | about 52,000 planned | 79,606 | runs/synth_states.rst |
| Starting utilization, 3:2 outline | 53% | 52.92%, 221.13 x 147.42 um die | runs/first-place.rst |
| Setup at placement, wide, SS, ideal clocks | at least -62 ps | +60.8 ps | channel-blockages |
| Setup after routing, SS, wide / narrow / shift | 0 | -10.6 / +400.4 / +1015.3 ps | route-first |
| Hold after routing, FF | 0 | +0.3 ps | route-first |
| SLVT share of cells | at most 28% | 23.1% | route-first |
| Insertion delay, wide / narrow | at most 350 ps | 303.8 / 301.2 ps | route-first |
| Skew, both functional modes | at most 80 ps | 42.1 ps | route-first |
| Branch mismatch into the rate mux | at most 20 ps | 0.7 ps | route-first |
| Routing overflow, router markers | 0 | 0, 3 | route-first |
| Static IR drop, VDD / VSS | at most 3% | 4.69% / 12.3% | route-first, signoff ir |
| DRC, LVS | clean | PASS, PASS | route-first, signoff drc, lvs |
| Power on the workload, SS | (recorded) | 84.1 mW | route-first, signoff power |

## Building

The flow is Yosys and OpenROAD Tcl, one script per stage, driven by make. Every stage writes a
checkpoint under `build/flint_det/` and runs again only when the content of its inputs changes.

```
make synth floorplan scan pdn global_place detail_place   # through placement
make place                                                # the same, with timing and floorplan checks
make ci                                                   # the checks of continuous integration
```

The test command of continuous integration is `make ci`, which `.ci/run` calls. It runs the
model, clock, whole-top and scan tests, the flow through placement with the floorplan check, and
`signoff run --only lock,design,bench,coverage,mutants` and `--early`; it takes about 40 minutes
on this machine, over the 20 minutes aimed at, mostly in global placement and the mutants.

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

- The trellis runs with 4 states, the size nearest the planned cell count. The slice then holds
  16 macros, not 19, and is still 53% over the planned 52,000 cells (runs/synth_states.rst).
- The misses of the first sign-off run, each with its cause in `signoff/pending`: setup in wide
  (-10.6 ps, to be closed by an ECO on the routed database), rst_n slew, clock port buffers, IR
  drop on both rails, three M4 spacing markers where the 128x64 macros of a stack abut, and the
  RTL comparison (229 registers).
- The crossings of the clock switch are listed with the scheme "other", which signoff takes on
  the written reason; the handshake itself is tested by tests/clock.
