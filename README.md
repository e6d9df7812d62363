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

The final layout of run R08: capture memories B (top) and A (bottom) on the
west, spectrum banks on the east, the logic spine between the rows, and the
process monitor's keep-out in the north-east corner. Cells are shaded by
density.

## Targets and results

The block is signed off. The whole sign-off run R08 at commit `bf659b6`
ended `SIGNOFF PASS` with every own check passing. A fresh clone of commit
`d3e0f60` rebuilt the same layout byte for byte with `make signoff` (R09,
`SIGNOFF PASS`, every own check passing), and the release run on that build
(R10, `signoff run --release`) ended `SIGNOFF PASS` with nothing open.
Release 1.0 is commit `7d470d5`, tagged `v1.0`. Figures come from R08 and equal
R09's unless a row says otherwise; the RTL is that of the freeze at commit
`fdb5859`. SRAM figures rest on the macros' typical view and are estimates.
Runs are described in [runs/README.rst](runs/README.rst).

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.487 ns | sign-off, R08 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.070 ns | sign-off, R08 |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes (shift setup +5.30 ns) | sign-off, R08 |
| Port budgets (samples 18 ns in, result 6.0 ns out and 5.4 ns in, APB 10 ns) | from the mean clock arrival | met, port skew 0.11 ns | sign-off, R08 |
| Cycles per hypothesis, one butterfly unit | 12,600 | 12,557 | sign-off bench, R08 |
| Cycles per hypothesis, two butterfly units (not the built size) | 7,600 | 7,445 | `scripts/run_workload.sh 2`, R06 |
| Cells, estimate | about 38,000 | 40,010 synthesized, 44,867 placed and routed without taps | R01, R08 |
| Die fixed at RTL freeze, 45% starting utilization on 1.4 : 1 | 5,293,300 to 5,293,500 um2 | 2,721.82 x 1,944.80 um (5,293,396 um2), 44.98% | sign-off goal and `make check-floorplan`, R08 |
| Static IR drop per rail, 5 mW per macro, fed at the met5 stripe ends | 3% of 1.8 V | VDD 0.29% (5.22 mV), VSS 0.27% (4.95 mV) at 112.3 mW | sign-off, R08 |
| SRAM address and mask pin slew, slow corner | 0.040 ns (10-90%), 0.030 ns (20-80%) | 0.0371 ns at the pin, 0.0278 ns at its driver | `make check-sram-drivers`, R08 |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.158 ns (fast corner) | `make check-capture-hold`, R08 |
| Cells outside the approved list (synthesized, placed, tree, routed, final, GDS) | 0 | 0 | `make check-cells`, R08 |
| Keep-out 15% x 20% in the north-east, no cells or met1 to met4 | empty | empty | `make check-floorplan`, R08 |
| DRC, LVS, antennas | clean | clean | sign-off, R08 |

The clock trees at the slow corner (`make clock-trees`, R08):

| Clock | Sinks | Insertion delay (ns) | Skew (ns) | Levels |
|---|---|---|---|---|
| `clk_core` | 6,510 flops, 16 SRAM clock pins | 3.97 to 4.27 (mean 4.16) | 0.298 | 10 to 12 |
| `clk_sample` | 616 flops | 1.00 to 1.02 | 0.024 | 2 |
| `clk_apb` | 90 flops | 0.535 to 0.542 | 0.007 | 1 |

## Status

Closed:
- Specification, interface and design review (`doc/`), the bit-exact
  reference model (`model/`) and the top-level testbench (`tb/`, described
  in [tb/README.rst](tb/README.rst)).
- Full RTL at the chosen size, frozen at commit `fdb5859`. The outline is
  fixed at 2,721.82 x 1,944.80 um (core 10.12 to 2,711.70 by 10.88 to
  1,933.92 um).
- Flow from synthesis to GDS with scan, three clock trees with one branch
  for each SRAM read port and its capture flops, zero router and DRC
  violations, and the hand-off views with their manifest (`make views`).
- The whole sign-off run R08: `SIGNOFF PASS`, 29 checks passed, among them
  mutants (28 of 30 and 18 of 20), coverage (99.8% of lines, 99.3% of
  branches), gate simulation, equivalence, crossings, power, IR drop, DRC
  and LVS. The clean rebuild R09 and the release run R10 passed 30 checks,
  the lock and record checks included. `signoff/pending` is empty.
- The exit criteria on the clean rebuild R09: no instance outside the
  approved list in the synthesized, placed, clock-tree, routed and final
  netlists or in the GDS, 12,557 cycles per hypothesis with the one
  butterfly unit, and every target met on the outline fixed at RTL freeze.
- The own checks on the final layout (`make signoff-own`): approved cells,
  floorplan and scan targets, reset domains, four-state run, scan shift of
  the eight chains, capture-flop distance and hold window, SRAM pin slews,
  clock trees, hand-off views, and the IR feed points. Each is seen to fail
  once on a bad input.

Open and weaknesses:
- The SRAMs have a typical timing view only, so every SRAM path figure is an
  estimate (derated by 10%). The macros' read-data window after the rising
  edge is an assumption of 0.20 ns that no view characterizes
  (specification, section Memory read timing).
- The SRAM pin slews are read on one extraction of the final layout (the
  flow's parasitics) at all three corners.
- Four mutants survive. The testbench's README gives, for each, why it
  cannot change a port in any use that the specification allows; these are
  reasoned, not proved.
- The IR drop takes 5 mW for each macro at its centre and feeds every met5
  stripe end at the chip's supply. The chip's own drop to the stripe ends
  comes on top, and current density was not checked.
- The sign-off limits give a planned size of 76,000 cells, twice the
  specification's estimate of about 38,000, so the size check allows up to
  114,000 synthesized cells. The design's 40,010 would also pass at 1.5
  times 38,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off command's function checks
(`lock,design,bench,coverage,mutants`), synthesis, the flow through placement
with its placed-design checks, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, and the project's own checks
(floorplan and scan targets, reset domains, four-state run, scan shift,
capture-flop distance, and SRAM pin slews on the placed layout).
`make signoff` rebuilds everything to GDS and the hand-off views
(`build/handoff/`, listed in its `manifest.tsv`), then runs the whole
sign-off and the own checks on the final layout (`make signoff-own`). Other
targets: `make synth`, `make place`, `make route`, `make final`,
`make views`, `make layout-picture`, `make clock-trees`,
`make check-capture-hold`, `make check-sram-drivers`.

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
