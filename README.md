# Hongze-CAF

Hongze-CAF is a TDOA/FDOA cross-ambiguity estimator for an airborne GNSS
interference-hunting payload. It takes two 1,024-sample captures (a fixed
reference sensor A and a moving sensor B), resamples B under a delay,
delay-rate and acceleration hypothesis with a cubic Farrow interpolator,
removes the Doppler rate with a quadratic-phase NCO, transforms A times
conj(B') with a block-floating-point FFT, zooms into the coarse peak with a
second transform at one eighth of the bin spacing, and steps the Doppler rate
around the best result. Results leave as five-word records of 64 bits. The
block is one flat sky130hd level, `hongze_caf`, at 83.3 MHz with eight SRAM
macros, built with one butterfly unit (`BUTTERFLY_UNITS = 1`).

![Routed layout](doc/layout.png)

The routed layout: capture memories B (top) and A (bottom) on the west,
spectrum banks on the east, the logic spine between the rows, and the
process monitor's keep-out in the north-east corner.

## Targets and results

Figures come from the whole sign-off run R06 at commit `d36d211` (RTL of
commit `fdb5859`) unless a row says otherwise. Runs are described in
[runs/README.rst](runs/README.rst).

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.385 ns | sign-off, R06 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.087 ns | sign-off, R06 |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes (shift setup +6.38 ns) | sign-off, R06 |
| Port budgets (samples 18 ns in, result 6.0 ns out and 5.4 ns in, APB 10 ns) | from the mean clock arrival | met, port skew 0.19 ns | sign-off, R06 |
| Cycles per hypothesis, one butterfly unit | 12,600 | 12,557 | bench `+test=workload` |
| Cycles per hypothesis, two butterfly units (not the built size) | 7,600 | 7,445 | `scripts/run_workload.sh 2` |
| Cells, estimate | about 38,000 | 40,010 synthesized, 44,962 placed and routed without taps | R01, R06 |
| Starting utilization on a 1.4 : 1 rectangle | 45% | 44.98%, die 2,721.82 x 1,944.80 um (5,293,396 um2) | `make check-floorplan` |
| Static IR drop per rail, 5 mW per macro | 3% of 1.8 V | 0.05% (0.86 mV) at 112 mW, fed along every met5 strap | sign-off, R06 |
| Cells outside the approved list (synthesized, placed, tree, routed, final, GDS) | 0 | 0 | `make check-cells` |
| Keep-out 15% x 20% in the north-east, no cells or met1 to met4 | empty | empty | `make check-floorplan` |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, antennas clean | sign-off, R06 |

## Status

The block is not signed off. The last whole sign-off run (R06) ended
`SIGNOFF OPEN`: 28 checks passed and the cycle goal is open, as
`signoff/pending` lists it. The other open items below are the project's own
or weaknesses that no check fails on.

Closed:
- Specification, interface and design review (`doc/`), the bit-exact
  reference model (`model/`) and the top-level testbench (`tb/`).
- Full RTL at the chosen size. RTL freeze is declared at commit `fdb5859`:
  later RTL changes need a reason from a report, a review or a failing test.
  The outline is fixed at 2,721.82 x 1,944.80 um (core 10.12 to 2,711.70 by
  10.88 to 1,933.92 um).
- Flow from synthesis to GDS with scan, three clock trees, zero router
  violations, and the hand-off views (`make views`).
- Sign-off checks that pass on the final layout: lock, design, bench,
  coverage, mutants (28 of 30 and 17 of 20), gate simulation, size,
  equivalence, RTL match, structure, crossings, placement, macros, grid,
  routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, slack,
  clocks, electrical, SDC, constraints and exceptions. The record check
  did not apply in the run that wrote `runs/signoff.csv`.

Open:
- The locked cycle goal of 7,600 is the two-unit figure. The block is built
  with one unit, the size nearest the cell estimate, whose figure is about
  12,600 (measured 12,557). Listed in `signoff/pending`.
- 21 of the 168 SRAM address and mask pin inverters lie 10.1 to 14.8 um
  from their pin, against an aim of 10 um (`make check-sram-drivers`,
  listed in `signoff/pending`). Their slew is at most 0.037 ns as the timer
  reports it. The cells' Liberty measures slew from 20% to 80% and the
  macros' from 10% to 90%, so on a linear edge that is about 0.049 ns in the
  macros' terms, over their 0.04 ns limit. The sign-off electrical check
  passes the pins, and no pin is listed as a macro pin held to the SDC.
- The SRAMs have a typical timing view only, so every SRAM path figure is an
  estimate (derated by 10%). The timer has no arc for the end of the macros'
  read-data window, so the hold side of the read capture rests on the
  capture flops lying 3.8 to 11.9 um from the pins and on their clock
  arriving within 0.17 ns of the macro's.
- The sign-off limits give a planned size of 76,000 cells, twice the
  specification's estimate of about 38,000; the size check therefore allows
  up to 114,000 synthesized cells. The design's 40,018 would also pass at
  1.5 times 38,000.
- The IR drop is fed along every met5 strap, where the chip grid joins the
  block. No bump or strap feed positions were given, so the 0.05% says
  little about the drop in the chip.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off command's function checks
(`lock,design,bench,coverage,mutants`), synthesis, the flow through placement with
its placed-design checks, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, and the project's own checks (floorplan
and scan targets, reset domains, four-state run, scan shift, capture-flop
and SRAM pin-driver distances). `make signoff` rebuilds everything to GDS and
the hand-off views, then runs the whole sign-off and the own checks on the
final layout. Other targets: `make synth`, `make place`, `make route`,
`make final`, `make views`, `make layout-picture`.

The project needs the `signoff` command, the sky130A PDK in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python
module, Python 3 with numpy and pytest, and the team's synthesis, layout,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and quiet SRAM models for simulation |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generated cases, unit testbenches, own checks' bad inputs |
| `constraints/` | the SDC for both modes |
| `flow/` | flow settings and hook scripts |
| `scripts/` | floorplan generator, approved cell list, own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, implementation, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
