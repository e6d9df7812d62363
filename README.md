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
Release 1.2 gives every macro supply connection two via4 cuts under a met5
patch, made as a metal-only ECO on the routed release 1.1.

![Routed layout](doc/layout.png)

The final layout of run R08 (release 1.0): capture memories B (top) and A
(bottom) on the west, spectrum banks on the east, the logic spine between
the rows, and the process monitor's keep-out in the north-east corner. Cells
are shaded by density. The 25 cells of the release 1.1 ECO lie in the
register area of the spine, and the patches of release 1.2 lie on the
macros' side edges; neither shows at this scale.

## Releases

| Release | Commit | Design | Verdict | Runs |
|---|---|---|---|---|
| 1.0 | `7d470d5` | RTL freeze `fdb5859`, one butterfly unit, layout of R08 | signed off: `SIGNOFF PASS` in the release runs R10, R13 and R17; the own current density check is open (listed) | R08, R09, R10, R12, R13, R16, R17 |
| 1.1 | `50a6901` | release 1.0 with the search-idle ECO (`eco/search_idle.patch`) on its routed layout | signed off: `SIGNOFF PASS` in the release runs R14 and R18; the own current density check is open (listed) | R11, R12, R14, R16, R18 |
| 1.2 | `27b85f7` | release 1.1 with two via4 cuts and a met5 patch at each of the 464 macro supply crossings, on its routed layout | signed off: `SIGNOFF PASS` in R15, R16 and the release run R19, every own check passing, nothing listed | R15, R16, R19 |

All three releases rebuild from this repository: `make signoff` builds
release 1.0 to GDS, applies the functional ECO to a copy of its sources and
to its routed database, applies the metal-only ECO to that result, and signs
off all three. The committed `rtl/`, `tb/` and `model/` are those of release
1.0, and releases 1.1 and 1.2 share the patched copy. The README's figures
for release 1.2 come from R16, a fresh clone of commit `27b85f7` that
rebuilt all three releases, and equal those of R15. Later commits change
only documents, records, unit tests and the targets that CI runs.

## Targets and results, release 1.2

Release 1.2 is signed off. The whole sign-off of its configuration ended
`SIGNOFF PASS` in R15 (30 checks, with `--record`) and in R16 (31 checks,
the record included), and the release run R19 on R16's build ended
`SIGNOFF PASS` with nothing open or not run. Every own check on its layout
passed, current density included, and `signoff/pending` holds no row for
it. Its design, bench and synthesis are release 1.1's, so the function
figures below are release 1.1's.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.487 ns, as release 1.1 | sign-off, R16 (`27b85f7`) |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.070 ns, as release 1.1 | sign-off, R16 (`27b85f7`) |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes, every corner as release 1.1 | sign-off, R16 (`27b85f7`) |
| Port budgets (samples 18 ns in, result 6.0 ns out and 5.4 ns in, APB 10 ns) | from the mean clock arrival | met | sign-off, R16 (`27b85f7`) |
| Cycles per hypothesis, one butterfly unit | 12,600 | 12,557 | sign-off bench, R16 (`27b85f7`) |
| Cells, estimate | about 38,000 | 40,160 synthesized (release 1.1's netlist) | sign-off, R16 (`27b85f7`) |
| Static IR drop per rail, 5 mW per macro, fed at the met5 stripe ends | 3% of 1.8 V | VDD 0.28%, VSS 0.26% at 112.3 mW (release 1.1: 0.29%, 0.27%) | sign-off, R16 (`27b85f7`) |
| DC current density of met4, met5, feed points and via4 (LEF limits at 90 C, no derating to 100 C in the kit) | 1.0 of the LEF limit | worst via4 0.595 (1.48 mA a cut, VSS at `u_capture_a0`), met5 0.186, met4 0.332, feed point 0.164 | `make check-current-density`, R16 (`27b85f7`) |
| ECO: macro supply crossings with a via | two cuts each | 464 of 464 (928 cuts); 8 ring-end crossings without a via left as they were | ECO stage report, R16 (`27b85f7`) |
| ECO: cells added, removed, moved | 0 | 0, 0, 0 | sign-off frozen and goals, R16 (`27b85f7`) |
| ECO: nets rerouted | at most 2 | 2 (VDD, VSS) | sign-off frozen and goals, R16 (`27b85f7`) |
| ECO: netlist, placement, base layers, clock tree, ports, pins, pin order, outline, li1 to met4 and cuts to via3 | unchanged | unchanged | sign-off frozen, R16 (`27b85f7`) |
| ECO: supply nets | release 1.1's but for the listed vias and patches | 464 vias and patches, nothing else; every via4 cut enclosed (worst 0.40 um) | `make check-supply-eco`, R16 (`27b85f7`) |
| ECO: LEF abstract | release 1.1's plus one met5 rectangle per patch | 464 rectangles added, nothing else | `make eco2-views`, R16 (`27b85f7`) |
| Die fixed at RTL freeze | 5,293,300 to 5,293,500 um2 | 5,293,396 um2 | sign-off goal, R16 (`27b85f7`) |
| SRAM address and mask pin slew, slow corner | 0.040 ns (10-90%), 0.030 ns (20-80%) | 0.0371 ns at the pin, 0.0278 ns at its driver | `make check-sram-drivers`, R16 (`27b85f7`) |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.158 ns (fast corner) | `make check-capture-hold`, R16 (`27b85f7`) |
| Cells outside the approved list (ECO database, GDS) | 0 | 0 | `make check-cells`, R16 (`27b85f7`) |
| DRC, LVS, antennas | clean | clean | sign-off, R16 (`27b85f7`) |

Releases 1.0 and 1.1 keep their figures (R12, again in R16) wherever the
ECOs do not reach. Release 1.1 added 25 cells and three flops to release 1.0
(chain 2 at 1,088 flops); release 1.0 has 40,010 synthesized cells.

## Status

Closed:
- Specification, interface and design review (`doc/`), the bit-exact
  reference model (`model/`) and the top-level testbench (`tb/`, described
  in [tb/README.rst](tb/README.rst)), each with the release 1.1 additions
  (the specification's section Search-idle event, the patch's model and
  testbench changes), and the design-review table of release 1.2 (MR-01 to
  MR-05).
- Full RTL at the chosen size, frozen at commit `fdb5859` (release 1.0).
  The outline is fixed at 2,721.82 x 1,944.80 um.
- Flow from synthesis to GDS with scan, three clock trees, zero router and
  DRC violations, and the hand-off views of all three releases with their
  manifests (`make views`).
- Release 1.0: signed off (R08, R09, R10).
- Release 1.1: the patch (`eco/search_idle.patch`), its synthesis, the
  scripted ECO stage on the routed release 1.0 (`flow/eco_search_idle.tcl`),
  its sign-off configuration with the release 1.0 RTL planted back as three
  faults that the new tests must catch, and the own checks on its layout.
  Signed off in R11, R12 and R14.
- Release 1.2: the scripted metal-only stage on the routed release 1.1
  (`flow/eco_supply_vias.tcl`), its sign-off configuration with the supply
  nets opened in `[frozen]` and held by `make check-supply-eco`, the
  abstract comparison with release 1.1 (`scripts/compare_abstract.py`), the
  feed-point generator that accepts local widenings, and the own checks on
  its layout. Signed off in R15, R16 and R19. A close-up of one macro edge
  before and after is [doc/eco2_closeup.png](doc/eco2_closeup.png).
- The own checks on the three final layouts (`make signoff-own`,
  `make signoff-own-eco`, `make signoff-own-eco2`): approved cells, reset
  domains, four-state run, scan shift of the eight chains, capture-flop
  distance and hold window, SRAM pin slews, clock trees, IR feed points and
  current density, for release 1.0 the floorplan and hand-off view checks,
  and for release 1.2 the supply nets and the abstract comparison. Each is
  seen to fail once on a bad input.
- The unit testbench `tests/unit/io_tb.sv` runs in CI (`make io-bench`) on
  releases 1.0 and 1.1 and passes only when its failures are exactly its
  listed known misses. Both sample-reset checks depart from the
  specification (section Resets: an arm during a sample reset waits for it
  to end), and on release 1.1 nine of its `EVENTS` reads depart from section
  Search-idle event. The RTL departs from neither.
- The three reset mutants have a directed bench (`make reset-window`) and
  two of them a proof (`make reset-proofs`, below).

Open and weaknesses:
- Releases 1.0 and 1.1, current density: one via4, the single cut that
  joins the VSS stripe at y 378.08 um to the `vssd1` ring of
  `u_capture_a0`, carries 2.55 mA against 2.49 mA (1.025 of its limit) in
  the static analysis. Listed in `signoff/pending` for both; release 1.2
  closes it (0.595). The LEF gives its limits at 90 C against the slow
  corner's 100 C, and the kit has no derating, so release 1.2's margin of
  0.405 is what covers that gap. The analysis puts each macro's 5 mW on one
  node of its ring, so the nearest crossing takes most of it.
- Functional fault of the APB bridge, in all three releases, listed for a
  later functional ECO. When the APB reset comes first and the core reset
  ends 25 to 70 ns after it, the bridge takes the core as out of reset and
  sends the first transfer into it. The core serves it when its reset ends,
  while the bridge answers it with `apb_pslverr`, so a write or a command
  push answered with an error takes effect, and the core's late acknowledge
  completes the next read with the earlier transfer's data. This breaks the
  interface (section Outcomes where requests meet) and the specification
  (section Resets). The overlap test of the reset-window bench shows it and
  runs in CI as five listed misses (`make reset-overlap`). The main
  testbench did not catch it. A chip avoids it by releasing `rst_core_n` no
  later than `rst_apb_n`; every such order passed.
- The SRAMs have a typical timing view only, so every SRAM path figure is an
  estimate (derated by 10%). The macros' read-data window after the rising
  edge is an assumption of 0.20 ns that no view characterizes
  (specification, section Memory read timing).
- The SRAM pin slews are read on one extraction of the final layout (the
  flow's parasitics) at all three corners.
- Four mutants survive sign-off's draw. The directed reset bench kills none
  of the three reset mutants. The equivalence tool proves two of them
  (`transform_done` never reset, and the bridge's state after a core reset)
  unable to change a port within wrappers that hold the specification's
  reset and protocol rules; the bridge proof holds only for the clock
  ratio of the specification. `load_valid_reg` never reset gave no answer
  and, like the inverted macro clock of `u_capture_a1`, stays argued in the
  testbench's README.
- The core's very first cycle after a core reset cannot be reached from the
  ports, so the test of an access in that cycle rests on the later reads.
- The eight crossings where a `VDD` stripe meets the end of a lower-row
  macro's `vccd1` ring hold no via in any release.
- The IR drop takes 5 mW for each macro at one node and feeds every met5
  stripe end at the chip's supply. The chip's own drop to the stripe ends
  comes on top.
- The sign-off limits give a planned size of 76,000 cells, twice the
  specification's estimate of about 38,000. The design's 40,160 would also
  pass at 1.5 times 38,000.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests, the I/O unit testbench against its known misses,
the reset-window bench with its mutant copies and the bad inputs of the
reset proofs, the sign-off command's function checks
(`lock,design,bench,coverage,mutants`), the patched copy of release 1.1 with
its model tests, the I/O bench and the function checks of its configuration
(`lock,design,bench`), the lock of release 1.2's configuration, synthesis,
the flow through placement with its placed-design checks, equivalence of
the placed netlist with the RTL, the early sign-off on the placed DEF, and
the project's own checks (floorplan and scan targets, reset domains,
four-state run, scan shift, capture-flop distance, and SRAM pin slews on
the placed layout). It takes about eleven minutes on a clean clone.

`make signoff` rebuilds release 1.0 to GDS, applies the functional ECO
(`make eco`: patched copy, synthesis and the ECO stage) and the metal-only
ECO (`make eco2-layout`), writes the hand-off views of the three releases
(`build/handoff/`, `build/handoff_eco/`, `build/handoff_eco2/`, after
comparing each abstract with the one before), then runs the whole sign-off
on the three configurations (`signoff/hongze_caf.toml`,
`signoff/hongze_caf_eco1.toml`, `signoff/hongze_caf_eco2.toml`), two side
by side, and the own checks on the three final layouts. It fails if any of
them fails. `make reset-proofs` (6 minutes) runs the two mutant proofs.
Other targets: `make synth`, `make place`, `make route`, `make final`,
`make views`, `make eco-source`, `make eco-synth`, `make eco-layout`,
`make eco2-layout`, `make eco-paths`, `make eco2-picture`,
`make layout-picture`, `make clock-trees`, `make check-capture-hold`,
`make check-sram-drivers`, `make check-current-density`,
`make check-supply-eco`.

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
| `eco/` | the patch of release 1.1 to RTL, testbench, model and unit bench (release 1.2 changes only the layout) |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generated cases, unit testbenches, proof wrappers, own checks' bad inputs |
| `constraints/` | the SDC for both modes |
| `flow/` | flow settings, hook scripts and the ECO stages of releases 1.1 and 1.2 |
| `scripts/` | floorplan generator, approved cell list, own checks |
| `signoff/` | sign-off configurations of the three releases, locked limits, pending list |
| `doc/` | specification, interface, design review, implementation, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
