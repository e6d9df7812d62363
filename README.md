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

Release 1.1 adds a search-idle interrupt for whole batches of queued work
and a revision field, made as a functional ECO on the routed release 1.0.

![Routed layout](doc/layout.png)

The final layout of run R08 (release 1.0): capture memories B (top) and A
(bottom) on the west, spectrum banks on the east, the logic spine between
the rows, and the process monitor's keep-out in the north-east corner. Cells
are shaded by density. The 25 cells of the release 1.1 ECO lie in the
register area of the spine and do not show at this scale.

## Releases

| Release | Commit | Design | Verdict | Runs |
|---|---|---|---|---|
| 1.0 | `7d470d5` | RTL freeze `fdb5859`, one butterfly unit, layout of R08 | signed off: `SIGNOFF PASS` in the release run R10, again in R13; the later own current density check is open (listed) | R08, R09, R10, R12, R13 |
| 1.1 | `50a6901` | release 1.0 with the search-idle ECO (`eco/search_idle.patch`) on its routed layout | signed off: `SIGNOFF PASS` in the release run R14; the own current density check is open (listed) | R11, R12, R14 |

Both releases rebuild from this repository: `make signoff` builds release
1.0 to GDS, applies the ECO to a copy of its sources and to its routed
database, and signs off both. The committed `rtl/`, `tb/` and `model/` are
those of release 1.0. The README's figures come from R12, a fresh clone of
commit `50a6901` that rebuilt both releases, and equal those of R11 (checks
of commit `dbc10f4`). Later commits change only documents and records.

## Targets and results, release 1.1

Release 1.1 is signed off. The whole sign-off of its configuration ended
`SIGNOFF PASS` in R11 (31 checks, with `--record`) and in R12 (32 checks,
the lock and record included), and the release run R14 on R12's build ended
`SIGNOFF PASS` with nothing open or not run. Every own check on its layout
passed except current density, which fails at one via4 and is listed in
`signoff/pending` (below). Release 1.0's configuration passed again on the
unchanged 1.0 layout in R12 and R13.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.487 ns | sign-off, R12 (`50a6901`) |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.070 ns | sign-off, R12 (`50a6901`) |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes | sign-off, R12 (`50a6901`) |
| Port budgets (samples 18 ns in, result 6.0 ns out and 5.4 ns in, APB 10 ns) | from the mean clock arrival | met | sign-off, R12 (`50a6901`) |
| New paths of the ECO, slow and fast, both modes | slack >= 0 | setup +1.961 ns, hold +0.283 ns at worst | `make eco-paths`, R12 (`50a6901`) |
| Cycles per hypothesis, one butterfly unit | 12,600 | 12,557 | sign-off bench, R12 (`50a6901`) |
| Cells, estimate | about 38,000 | 40,160 synthesized from the patched RTL | sign-off, R12 (`50a6901`) |
| ECO: logic cells, flops and hold cells | at most 60 | 25 (22 gates, 3 flops, no hold cell) | ECO stage report, R12 (`50a6901`) |
| ECO: cells added in all, fill put back included | at most 150 | 74 (25 and 49 filler cells; 53 filler cells removed) | ECO stage report, R12 (`50a6901`) |
| ECO: start cells moved | 0 | 0 | sign-off frozen and goals, R12 (`50a6901`) |
| ECO: nets rerouted | at most 500 | 68 | sign-off frozen and goals, R12 (`50a6901`) |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged but the three new flops | unchanged | sign-off frozen, R12 (`50a6901`) |
| ECO: LEF abstract | equal to release 1.0's | equal | `make eco-views`, R12 (`50a6901`) |
| Die fixed at RTL freeze | 5,293,300 to 5,293,500 um2 | 5,293,396 um2 | sign-off goal, R12 (`50a6901`) |
| Static IR drop per rail, 5 mW per macro, fed at the met5 stripe ends | 3% of 1.8 V | VDD 0.29%, VSS 0.27% at 112.3 mW | sign-off, R12 (`50a6901`) |
| DC current density of met4, met5, feed points and via4 | 1.0 of the LEF limit | 0.16 on met5, 0.145 at feed points, 1.025 at one via4 (open) | `make check-current-density`, R12 (`50a6901`) |
| SRAM address and mask pin slew, slow corner | 0.040 ns (10-90%), 0.030 ns (20-80%) | 0.0371 ns at the pin, 0.0278 ns at its driver | `make check-sram-drivers`, R12 (`50a6901`) |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.158 ns (fast corner) | `make check-capture-hold`, R12 (`50a6901`) |
| Cells outside the approved list (patched synthesis, ECO database, GDS) | 0 | 0 | `make check-cells`, R12 (`50a6901`) |
| DRC, LVS, antennas | clean | clean | sign-off, R12 (`50a6901`) |

Release 1.0's figures (R08 at commit `bf659b6`, and again in R12) are the
same wherever the ECO does not reach: 40,010 synthesized cells and 44,867
placed, the same slack, power and drop, and scan chain 2 at 1,085 flops.

## Status

Closed:
- Specification, interface and design review (`doc/`), the bit-exact
  reference model (`model/`) and the top-level testbench (`tb/`, described
  in [tb/README.rst](tb/README.rst)), each with the release 1.1 additions
  (the specification's section Search-idle event, the patch's model and
  testbench changes).
- Full RTL at the chosen size, frozen at commit `fdb5859` (release 1.0).
  The outline is fixed at 2,721.82 x 1,944.80 um.
- Flow from synthesis to GDS with scan, three clock trees, zero router and
  DRC violations, and the hand-off views of both releases with their
  manifests (`make views`, `make eco-views`).
- Release 1.0: signed off (R08, R09, R10).
- Release 1.1: the patch (`eco/search_idle.patch`), its synthesis, the
  scripted ECO stage on the routed release 1.0 (`flow/eco_search_idle.tcl`),
  its sign-off configuration with the release 1.0 RTL planted back as three
  faults that the new tests must catch, and the own checks on its layout.
  Signed off in R11, R12 and R14.
- The own checks on both final layouts (`make signoff-own`,
  `make signoff-own-eco`): approved cells, reset domains, four-state run,
  scan shift of the eight chains, capture-flop distance and hold window,
  SRAM pin slews, clock trees, IR feed points and current density, and for
  release 1.0 the floorplan and hand-off view checks. Each is seen to fail
  once on a bad input.

Open and weaknesses:
- Current density: one via4, the single cut that joins the VSS stripe at
  y 378.08 um to the `vssd1` ring of `u_capture_a0`, carries 2.55 mA against
  2.49 mA (1.025 of its limit) in the static analysis, on both releases. The
  analysis puts each macro's 5 mW on one node of its ring, so the nearest
  via takes it all. Listed in `signoff/pending`; the integration notes say
  what the chip must know.
- The SRAMs have a typical timing view only, so every SRAM path figure is an
  estimate (derated by 10%). The macros' read-data window after the rising
  edge is an assumption of 0.20 ns that no view characterizes
  (specification, section Memory read timing).
- The SRAM pin slews are read on one extraction of the final layout (the
  flow's parasitics) at all three corners.
- Four mutants survive. The testbench's README gives, for each, why it
  cannot change a port in any use that the specification allows; these are
  reasoned, not proved. No drawn mutant landed in the new idle logic. Seven
  hand-made wrong versions of it, run once while the tests were written and
  not kept as a target, were each caught by the new tests.
- The core's very first cycle after a core reset cannot be reached from the
  ports, so the test of an access in that cycle rests on the later reads.
- The unit testbench `tests/unit/io_tb.sv`, which no target runs, fails two
  sample-reset checks on release 1.0: it predates the rule that an arm
  waits out a sample reset. With the patch it also reads `EVENTS[4]` where
  it expects 0. It stays as it is.
- The IR drop takes 5 mW for each macro at one node and feeds every met5
  stripe end at the chip's supply. The chip's own drop to the stripe ends
  comes on top.
- The sign-off limits give a planned size of 76,000 cells, twice the
  specification's estimate of about 38,000. The design's 40,160 would also
  pass at 1.5 times 38,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off command's function checks
(`lock,design,bench,coverage,mutants`), the patched copy of release 1.1 with
its model tests and the function checks of its configuration
(`lock,design,bench`), synthesis, the flow through placement with its
placed-design checks, equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF, and the project's own checks (floorplan
and scan targets, reset domains, four-state run, scan shift, capture-flop
distance, and SRAM pin slews on the placed layout). It takes about ten
minutes on a clean clone.

`make signoff` rebuilds release 1.0 to GDS and its hand-off views
(`build/handoff/`), applies the ECO (`make eco`: patched copy, synthesis
and the ECO stage) and writes release 1.1's views (`build/handoff_eco/`,
after comparing the LEF abstracts), then runs the whole sign-off on both
configurations (`signoff/hongze_caf.toml`, `signoff/hongze_caf_eco1.toml`)
and the own checks on both final layouts (`make signoff-own`,
`make signoff-own-eco`). It fails if any of them fails. Other targets:
`make synth`, `make place`, `make route`, `make final`, `make views`,
`make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-views`,
`make eco-paths`, `make layout-picture`, `make clock-trees`,
`make check-capture-hold`, `make check-sram-drivers`,
`make check-current-density`.

The project needs the `signoff` command, the sky130A PDK in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout with its Python
module, Python 3 with numpy and pytest, and the team's synthesis, layout,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `tb/` | top-level testbench and quiet SRAM models for simulation (release 1.0) |
| `eco/` | the patch of release 1.1 to RTL, testbench, model and unit bench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generated cases, unit testbenches, own checks' bad inputs |
| `constraints/` | the SDC for both modes |
| `flow/` | flow settings, hook scripts and the ECO stage of release 1.1 |
| `scripts/` | floorplan generator, approved cell list, own checks |
| `signoff/` | sign-off configurations of both releases, locked limits, pending list |
| `doc/` | specification, interface, design review, implementation, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
