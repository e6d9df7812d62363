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
patch, made as a metal-only ECO on the routed release 1.1. Release 1.3 makes
the APB bridge wait, after an APB reset, for a sample of the core's reset
level, made as a functional ECO on the routed release 1.2. Release 2.0 is
release 1.3's function with two butterfly units, laid out anew on an
outline of its own. Releases 1.4 and 2.0.1 are releases 1.3 and 2.0 with
the APB bridge's reply kept through a core reset, so that a refused access
always ends with `apb_pslverr`, each made as a functional ECO on the routed
release it mends. Release 2.1 is release 2.0 on less power, a drop-in
replacement on the same outline and pins: every SRAM port and the largest
idle register groups are clock-gated, laid out anew.

![Routed layout](doc/layout.png)

The final layout of run R08 (release 1.0): capture memories B (top) and A
(bottom) on the west, spectrum banks on the east, the logic spine between
the rows, and the process monitor's keep-out in the north-east corner. Cells
are shaded by density. The 25 cells of the release 1.1 ECO lie in the
register area of the spine, the patches of release 1.2 lie on the macros'
side edges, the four cells of release 1.3 sit beside the APB bridge on the
south edge, and the tie cell of release 1.4 beside the bridge's reply flop,
550 um north of it; none shows at this scale.

## Releases

| Release | Commit | Design | Verdict | Runs |
|---|---|---|---|---|
| 1.0 | `7d470d5` | RTL freeze `fdb5859`, one butterfly unit, layout of R08 | signed off: `SIGNOFF PASS` in the release runs R10, R13, R17 and R23; the own current density check is open (listed) | R08, R09, R10, R12, R13, R16, R17, R22, R23, R32, R39 |
| 1.1 | `50a6901` | release 1.0 with the search-idle ECO (`eco/search_idle.patch`) on its routed layout | signed off: `SIGNOFF PASS` in the release runs R14, R18 and R24; the own current density check is open (listed) | R11, R12, R14, R16, R18, R22, R24, R32, R39 |
| 1.2 | `27b85f7` | release 1.1 with two via4 cuts and a met5 patch at each of the 464 macro supply crossings, on its routed layout | signed off: `SIGNOFF PASS` in R15, R16, R22 and the release runs R19 and R25, every own check passing, nothing listed | R15, R16, R19, R22, R25, R32, R39 |
| 1.3 | `4f58be9` | release 1.2 with the APB bridge's settle register (`eco/apb_settle.patch`) on its routed layout | signed off: `SIGNOFF PASS` in R22 and the release run R26, every own check passing, nothing listed | R20, R21, R22, R26, R32, R39 |
| 2.0 | `f087267` | release 1.3's function with two butterfly units (`eco/bu2_units.patch`), RTL freeze `7d470d2a0c`, layout of R38 | signed off: `SIGNOFF PASS` in R39 (`--record`, fresh clone) and the release run R40, every own check passing, nothing listed | R27 to R42 |
| 1.4 | `ca0e1b6` | release 1.3 with the APB bridge's reply kept through a core reset (`eco/apb_reply.patch`) on its routed layout | signed off: `SIGNOFF PASS` in R51 (`--record`) and the release run R55 (`--release`); every own check passes but the sequencer's reset proof, which gives no answer as on release 1.3 (listed) | R50 to R56 |
| 2.0.1 | `ca0e1b6` | release 2.0 with the same ECO on its routed layout | signed off: `SIGNOFF PASS` in R52 (`--record`) and the release run R55 (`--release`); every own check passes but release 2.0's clock-slew check, which the unchanged tree fails as in release 2.0 (listed) | R50 to R56 |
| 2.1 | not released | release 2.0 with `eco/bu2_power.patch` (SRAM port and register-group clock gates), RTL freeze `73a4de7`, layout of R47 | not signed off: `SIGNOFF FAIL` in R47 on the power goals alone (120.21 mW against 118.0); the own clock-slew and abstract checks are listed in `signoff/pending` | R43 to R49 |

All eight configurations rebuild from this repository: `make signoff`
builds release 1.0 to GDS, applies the functional ECO of release 1.1 to a
copy of its sources and to its routed database, the metal-only ECO of
release 1.2 to that result, the functional ECO of release 1.3 to release 1.2
and that of release 1.4 to release 1.3, lays out the derivatives of releases
2.0 and 2.1, applies the functional ECO of release 2.0.1 to release 2.0, and
signs off all eight. A fresh clone's run of all eight has not been made yet;
R39's ran the first five. The committed `rtl/`, `tb/` and `model/` are those
of release 1.0. Releases 1.1 and 1.2 share one patched copy, release 1.3
applies its own patch after release 1.1's, and release 1.4 one more after
release 1.3's. Releases 1.0 to 1.2 keep the reset fault of the APB bridge
described below, releases 1.0 to 1.3, 2.0 and 2.1 the fault of its reply,
and releases 1.0 to 2.0 stay as released. Every layout stage
depends on the content of its sources rather than their dates, so a new
checkout over a finished build redoes nothing. The README's figures for
release 1.3 come from R22, a fresh clone of commit `4f58be9` that rebuilt
all four releases with one `make signoff`, R32, a fresh clone of
`4f6df80`, signed them off again, and R39 once more. Release 2.0's figures
come from R39, a fresh clone of its release commit `f087267` with an empty
build folder and an empty HOME that rebuilt and signed off all five
configurations with one `make signoff` (status 0 in 2 hours 50 minutes,
every own check and routed-netlist proof passing), and from
R38, the main build's layout of the same commit, whose final DEF R39
reproduced byte for byte. The commits after `f087267` change only
documents, records and the layout picture up to release 2.1's work. The
figures of releases 1.4 and 2.0.1 come from R50 to R55, the main build of
commit `ca0e1b6` on a new machine, which rebuilt releases 1.0 to 1.3 and
2.0 from the committed scripts with the figures of their release runs
before the ECO stages ran; the commits after it change CI, the sign-off
configurations' wording, documents and records.

## Targets and results, release 1.3

Release 1.3 is signed off. The whole sign-off of its configuration ended
`SIGNOFF PASS` in R22, and the release run R26 on R22's build ended
`SIGNOFF PASS` with nothing open or not run. Every own check on its layout
passed, and `signoff/pending` holds no row for it. Its grid is release
1.2's, so the power grid figures are release 1.2's.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.487 ns, as release 1.2 | sign-off, R22 (`4f58be9`) |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.070 ns, as release 1.2 | sign-off, R22 (`4f58be9`) |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes at every corner; worst APB reset removal at ss +0.381 ns (release 1.2: +0.402 ns) | sign-off, R22 (`4f58be9`) |
| Port budgets (samples 18 ns in, result 6.0 ns out and 5.4 ns in, APB 10 ns) | from the mean clock arrival | met | sign-off, R22 (`4f58be9`) |
| Cycles per hypothesis, one butterfly unit | 12,600 | 12,557 | sign-off bench, R22 (`4f58be9`) |
| Cells, estimate | about 38,000 | 40,014 synthesized | sign-off, R22 (`4f58be9`) |
| Static IR drop per rail, 5 mW per macro, fed at the met5 stripe ends | 3% of 1.8 V | VDD 0.28%, VSS 0.26% at 112.3 mW | sign-off, R22 (`4f58be9`) |
| DC current density of met4, met5, feed points and via4 (LEF limits at 90 C, no derating to 100 C in the kit) | 1.0 of the LEF limit | worst via4 0.595 (1.48 mA a cut, VSS at `u_capture_a0`), met5 0.186, met4 0.332, feed point 0.164 | `make check-current-density`, R22 (`4f58be9`) |
| Overlapping resets of minimum length, either first by 10 to 80 ns, or together | no listed miss | 93 trials, no failing check | `make reset-overlap-eco3`, CI on `4f58be9` |
| ECO: new logic cells, flops and hold cells (stage count) | 20 | 4 (two flops, a tie cell, an AND gate), no hold cell | ECO stage report, R22 (`4f58be9`) |
| ECO: cells added with the fill put back (stage count) | 60 | 15 (11 fill) | ECO stage report, R22 (`4f58be9`) |
| ECO: cells added, removed, moved (sign-off, no fill) | 20, 10, 0 | 4, 0, 0 | sign-off frozen and goals, R22 (`4f58be9`) |
| ECO: nets rerouted | 100 | 13 | sign-off frozen and goals, R22 (`4f58be9`) |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged but the two new flops | unchanged | sign-off frozen, R22 (`4f58be9`) |
| ECO: LEF abstract and supply nets | release 1.2's | byte for byte and line for line equal | `make eco3-views`, `make check-supply-equal`, R22 (`4f58be9`) |
| ECO: release 1.2's bridge planted back | the `apb_reset` run fails | fails | sign-off faults, R22 (`4f58be9`) |
| Routed netlist against the RTL, equivalence tool | every point proved | 578 of 578 | `make equiv-final`, R22 (`4f58be9`) |
| Die fixed at RTL freeze | 5,293,300 to 5,293,500 um2 | 5,293,396 um2 | sign-off goal, R22 (`4f58be9`) |
| SRAM address and mask pin slew, slow corner | 0.040 ns (10-90%), 0.030 ns (20-80%) | 0.0371 ns at the pin, 0.0278 ns at its driver | `make check-sram-drivers`, R22 (`4f58be9`) |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.158 ns (fast corner) | `make check-capture-hold`, R22 (`4f58be9`) |
| Cells outside the approved list (synthesis, ECO database, GDS) | 0 | 0 | `make check-cells`, R22 (`4f58be9`) |
| DRC, LVS, antennas | clean | clean | sign-off, R22 (`4f58be9`) |

Cycles per hypothesis, in this table and in those below, are the core cycles
between the first and last record headers of the sustained workload, with the
queue kept full, divided by the hypotheses completed between them, so records
and set-up are included.

Releases 1.0 to 1.2 keep their figures (R12, R15 and R16, again in R22)
wherever the ECOs do not reach. Release 1.0 has 40,010 synthesized cells and
release 1.1 40,160. Chain 2 has 1,088 flops from release 1.1 on, and chain 7
92 in release 1.3.

## Targets and results, release 2.0

Release 2.0 is release 1.3's function built with two butterfly units
(`make bu2-source`: the committed sources, the patches of releases 1.1 and
1.3, then `eco/bu2_units.patch`), synthesized, floorplanned and laid out
anew by `make bu2-TARGET`, which runs any target in the derivative's own
build folder. Its RTL is frozen at commit `7d470d2a0c` and its outline is
written into `flow/bu2.mk` as numbers. It is signed off: the whole sign-off
run of `signoff/hongze_caf_bu2.toml` with `--record` ended `SIGNOFF PASS` in
R39, a fresh clone of the release commit `f087267` with an empty build
folder and an empty HOME, and the release run R40 on R39's build ended
`SIGNOFF PASS` with nothing open or not run. Every own check passed on the
layout at its release. The clock-slew report became a check afterwards
(commit `5bea463`), which the released layout fails at the flow's own
limit of 0.18 ns; that row stands in `signoff/pending`. The layout is shown in
[doc/layout_bu2.png](doc/layout_bu2.png), and the figures of its first
full pass R33 stand in the record of R30 to R36.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Cycles per hypothesis, two butterfly units | 7,600 | 7,445 | sign-off bench, R39 (`f087267`) |
| Cells, estimate | about 38,000 | 50,696 synthesized, 57,433 placed | sign-off, R39 (`f087267`) |
| Die fixed at RTL freeze | 5,530,650 to 5,530,850 um2 | 5,530,750.68 um2 (2,781.62 x 1,988.32 um) | sign-off goal, R39 (`f087267`) |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | 12.0 ns, slack >= 0 | +0.404 ns | sign-off, R39 (`f087267`) |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.086 ns | sign-off, R39 (`f087267`) |
| Sample clock 40 ns, APB clock 20 ns, shift mode at 40 ns | slack >= 0 | met in both modes at every corner | sign-off, R39 (`f087267`) |
| Port budgets, registers on port paths near the mean clock arrival | 0.5 ns (core) | met, port skew 0.108 ns | sign-off, R39 (`f087267`) |
| Clock-pin slew at the typical corner | 150 ps | 131.31 ps, 0 of 8,532 pins over (R33: 176.71 ps, 249 over) | sign-off, R39 (`f087267`) |
| Clock-pin slew, own check at the final SDC's limit, every tree pin, three corners, two modes | 0.18 ns (the flow's limit) | fails: 642 pins over at slow (worst 0.737 ns on spine-tap nets), 125 at typical (0.456 ns), 60 at fast; listed in `signoff/pending` | `make bu2-clock-slew` on the released layout (`e0b943e`), run at `5bea463` |
| Core clock tree at ss: mean latency, skew, depth | | 4.01 ns, 0.394 ns, 10 to 15 levels (R33: 3.34, 0.461, 7 to 11; release 1.3: 4.16, 0.298, 10 to 12) | `make bu2-clock-trees`, R38 (`e0b943e`) |
| Global routing | no overflow | 0 tracks over (R33: 36), 4.78 m | flow, R38 (`e0b943e`) |
| Static IR drop per rail, 5 mW per macro, fed at the met5 stripe ends | 3% of 1.8 V | 0.36% at 137.6 mW (clock trees 21.9 mW) | sign-off, R39 (`f087267`) |
| DC current density of met4, met5, feed points and via4 | 1.0 of the LEF limit | worst 0.657 (VDD via4), two cuts at every ring crossing | `make bu2-check-current-density`, R39 (`f087267`) |
| Grid: two via4 cuts at every stripe/ring crossing, no stripe on a ring end | every crossing | 472 crossings, 944 cuts, no ring end | grid step and `make bu2-check-supply-grid`, R39 (`f087267`) |
| DRC, LVS, antennas, router | clean | clean, 0 router violations | sign-off, R39 (`f087267`) |
| Line and branch coverage, mutants | the command's bars | 99.82%, 99.10%; 28 of 30 and 17 of 20 killed | sign-off, R39 (`f087267`) |
| Routed netlist against the RTL, equivalence tool | every point proved | 578 of 578 | `make bu2-equiv-final-base`, R39 (`f087267`) |
| Reset proofs of the sequencer and the bridge, two units | exit 0, bad inputs a difference | both proved, both bad inputs a difference | `make reset-proofs-bu2`, R39 (`f087267`) |
| I/O unit testbench | only the listed misses | release 1.1's eleven listed misses, no other | `make io-bench-bu2`, R39 (`f087267`) |
| Cells outside the approved list (synthesis, placed, tree, routed, final, GDS) | 0 | 0 | `make bu2-check-cells`, R39 (`f087267`) |
| Scan: eight chains in their domains, shift through every chain | all | 1,303 to 1,305 flops in each core chain, 616 and 92; every chain shifts | `make bu2-scan-shift`, R39 (`f087267`) |
| SRAM address and mask pin slew, slow corner | 0.040 ns | 0.0373 ns | sign-off, R39 (`f087267`) |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.174 ns (fast corner) | `make bu2-check-capture-hold`, R39 (`f087267`) |
| Hand-off views and their checks | all written and checked | 17 files in the manifest; release 1.0's view checks pass | `make bu2-views`, `make test-views-checks-bu2`, R39 (`f087267`) |

## Targets and results, releases 1.4 and 2.0.1

Releases 1.4 and 2.0.1 are releases 1.3 and 2.0 with `eco/apb_reply.patch`
after their own patches (`make eco4-source`, `make bu2eco1-source`), made by
one ECO stage on each routed release (`make eco4-layout`,
`make bu2eco1-layout`). Both are signed off: the whole sign-off runs of
`signoff/hongze_caf_eco4.toml` and `signoff/hongze_caf_bu2_eco1.toml` with
`--record` ended `SIGNOFF PASS` in R51 and R52 at commit `ca0e1b6`, and the
release runs R55 (`--release`) on the same build ended `SIGNOFF PASS` with
nothing open or not run. Every
figure that the ECO does not reach is the mended release's, and the runs
gave them again: setup, hold, power, IR drop and clock trees equal release
1.3's (R22) and release 2.0's (R39).

| Target (specification) | Limit | Release 1.4 | Release 2.0.1 | Source |
|---|---|---|---|---|
| Refused access met by a core reset, sign-off bench, 0 to 200 ns in 4 ns steps | completes once with `apb_pslverr` | 204 trials, all pass | 204 trials, all pass | sign-off bench, R51, R52 |
| The same in the reset-window bench, 2 ns steps, every 1 ns phase of the core clock | as above | 1,212 trials, all pass; release 1.3's bridge fails 226 | 1,212 trials, all pass; release 2.0's bridge fails 226 | `make reset-refused-eco4`, `reset-refused-bu2eco1` and their `test-` targets, R50 |
| Released bridge planted back | the `apb_reset` run fails | fails (`refused write to ID met by a core reset at 64 ns: completed without pslverr`) | fails, the same line | sign-off faults, R51, R52 |
| Core clock, setup at ss, 5% OCV, 3% uncertainty | slack >= 0 | +0.487 ns | +0.404 ns | sign-off, R51, R52 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.070 ns | +0.086 ns | sign-off, R51, R52 |
| Cycles per hypothesis | 12,600 and 7,600 | 12,557 | 7,445 | sign-off bench, R51, R52 |
| ECO: cells added, removed, moved (sign-off, no fill) | 4, 0, 0 | 1 (a tie cell), 0, 0 | 1, 0, 0 | sign-off frozen and goals, R51, R52 |
| ECO: nets rerouted | 8 | 2 | 2 | sign-off frozen and goals, R51, R52 |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged | unchanged | sign-off frozen, R51, R52 |
| ECO: LEF abstract and supply nets | the mended release's | byte for byte and line for line equal | equal | `make eco4-views`, `bu2eco1-views`, `check-supply-equal-*`, R50 |
| Routed netlist against the RTL, equivalence tool | every point proved | 578 of 578; release 1.3's netlist differs at the reply | 578 of 578; release 2.0's netlist differs | `make equiv-final-eco4`, `equiv-final-bu2eco1` and their `test-` targets, R54 |
| Reset proofs of the sequencer and the bridge | exit 0, bad inputs a difference | bridge proved; sequencer's `transform_done` no answer, as release 1.3 (listed) | both proved | `make reset-proofs-eco4`, `reset-proofs-bu2eco1`, R54 |
| Every other own check of the mended release (cells, resets, four-state run, scan shift, capture flops and hold, SRAM pins, clock trees, feed points, current density, supply nets equal; for release 2.0.1 also the grid, I/O bench and view checks) | pass | pass | pass, but release 2.0's clock-slew check (listed) | `make signoff-own-eco4`, `signoff-own-bu2eco1`, R54 |
| Line and branch coverage, mutants | the command's bars | 99.82%, 99.09%; 93.3% and 90% of the control draw | 99.82%, 99.10%; 93.3% and 85% | sign-off, R51, R52 |
| Synthesized cells of the patched RTL (the equivalence reference) | about 38,000 | 40,087 | 50,983 | sign-off, R51, R52 |
| Power on the sustained workload | | 112.3 mW | 137.6 mW | sign-off, R51, R52 |
| DRC, LVS, antennas, router | clean | clean | clean | sign-off, R51, R52 |

## Targets and results, release 2.1

Release 2.1 is release 2.0's copy with `eco/bu2_power.patch` after it
(`make bu2p-source`), laid out anew by `make bu2p-TARGET` on release 2.0's
outline and grid. Its RTL is frozen at commit `73a4de7`. It is not signed
off: the whole sign-off run of `signoff/hongze_caf_bu2_power.toml` with
`--record` on the main build's layout of commit `0349c92` (R47) ended
`SIGNOFF FAIL` with 28 checks passed and the power goals missed, and two own
checks are listed. The layout is shown in
[doc/layout_bu2p.png](doc/layout_bu2p.png). A fresh clone's `make signoff`
of all eight configurations has not been run. Its work is deferred, and its
RTL carries release 2.0's bridge without the reply mend of release 2.0.1.

| Target (specification) | Limit | Result | Source |
|---|---|---|---|
| Power on the sustained workload | 118.0 mW | 120.21 mW, missed and listed (R44: 117.49 mW; release 2.0: 137.59 mW) | sign-off goal, R47 (`0349c92`) |
| Energy per hypothesis | 10,543 nJ | 10,740 nJ, missed and listed (R44: 10,496 nJ) | sign-off goal, R47 (`0349c92`) |
| Cycles per hypothesis, two butterfly units | 7,600 | 7,445 | sign-off bench, R47 (`0349c92`) |
| Die, release 2.0's | 5,530,650 to 5,530,850 um2 | 5,530,750.68 um2 | sign-off goal, R47 (`0349c92`) |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty | slack >= 0 | +0.204 ns | sign-off, R47 (`0349c92`) |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.083 ns | sign-off, R47 (`0349c92`) |
| Port budgets at the mean clock arrival | 0.5 ns (core) | met, port skew 0.164 ns | sign-off, R47 (`0349c92`) |
| Clock-pin slew at the typical corner | 150 ps | 107.5 ps | sign-off, R47 (`0349c92`) |
| Clock-path slew, every tree pin, three corners, two modes | 0.150 ns | 207 pins over at slow (worst 0.328 ns), 4 at typical, 0 at fast; listed | `make bu2p-clock-slew`, R47 layout |
| Core clock tree at ss: skew, mean latency (aims 0.30 ns, 3.5 ns) | aims | 0.526 ns, 6.44 ns, 21 to 26 levels, 2,580 clock buffers; aims missed | `make bu2p-clock-trees`, R47 layout |
| Read data held 0.20 ns after the macro's clock edge, all corners | margin >= 0 | +0.161 ns (fast), +0.221 ns (slow) | `make bu2p-check-capture-hold`, R47 layout |
| Static IR drop per rail | 3% of 1.8 V | 0.33% | sign-off, R47 (`0349c92`) |
| DC current density | 1.0 of the LEF limit | worst 0.480 (VSS via4) | `make bu2p-check-current-density`, R47 layout |
| DRC, LVS, antennas, router | clean | clean | sign-off, R47 (`0349c92`) |
| Line and branch coverage, mutants | the command's bars | 99.83%, 98.65%; 93.3% and 85% of the control draw killed | sign-off, R47 (`0349c92`) |
| Routed netlist against the RTL, equivalence tool | every point proved | 884 of 884 | `make bu2p-equiv-final-base`, R47 layout |
| Abstract and feed points equal to release 2.0's | equal | feed points, outline and keep-out equal; 241 pins moved within their ranges; listed | `make check-abstract-bu2p`, R47 layout |
| Clock gates by kind | 4 unit, 6 register-group, 16 port, 80 capture | as expected | `make clock-gates-bu2p`, R47 layout |
| Every other own check of release 2.0 (cells, floorplan, resets, four-state run, scan shift, capture flops, SRAM pins, feed points, grid, I/O bench, reset proofs, views) | pass | pass | `make signoff-own-bu2p`, R47 layout |

Power by part on the same workload, in mW (sign-off; release 2.0 from R39):

| Part | Release 2.0 | Release 2.1 (R47) |
|---|---|---|
| Clock network | 21.9 | 28.5 |
| Registers | 26.6 | 20.8 |
| Other logic | 17.7 | 18.4 |
| Macros, their Liberty view | 31.3 | 12.6 |
| Macros, 5 mW added for each of eight | 40.0 | 40.0 |
| Total | 137.6 | 120.2 |
| Energy a hypothesis (nJ) | 12,292 | 10,740 |

## Status

Closed:
- Specification, interface and design review (`doc/`), the bit-exact
  reference model (`model/`) and the top-level testbench (`tb/`, described
  in [tb/README.rst](tb/README.rst)), each with the additions of releases
  1.1 and 1.3, and the design-review tables of releases 1.2 (MR-01 to
  MR-05), 1.3 (BR-01 to BR-03) and 2.0 (DV-01 to DV-04).
- Full RTL at the chosen size, frozen at commit `fdb5859` (release 1.0).
  The outline is fixed at 2,721.82 x 1,944.80 um.
- Flow from synthesis to GDS with scan, three clock trees, zero router and
  DRC violations, and the hand-off views of all eight releases with their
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
- Release 1.3: the patch (`eco/apb_settle.patch`: the bridge's settle
  register, the sign-off bench's overlap sweep and held push), its
  synthesis, the scripted ECO stage on the routed release 1.2
  (`flow/eco_apb_settle.tcl`), its sign-off configuration with release
  1.2's bridge planted back as a fault, the before-and-after slack of the
  paths it touches (`make eco3-paths`) and the own checks on its layout,
  with the supply nets held to release 1.2's (`make check-supply-equal`).
  Signed off in R22 and R26.
- The own checks on the four final layouts (`make signoff-own`,
  `make signoff-own-eco`, `make signoff-own-eco2`, `make signoff-own-eco3`):
  approved cells, reset domains, four-state run, scan shift of the eight
  chains, capture-flop distance and hold window, SRAM pin slews, clock
  trees, IR feed points and current density, for release 1.0 the floorplan
  and hand-off view checks, for release 1.2 the supply nets and the abstract
  comparison, and for release 1.3 the supply nets. Each is seen to fail once
  on a bad input.
- Equivalence of each release's routed netlist with its own RTL
  (`make equiv-final`, in `make signoff`). The sign-off command's `rtl`
  item leaves about 1,096 of 22,200 compare points of every release (the
  butterfly's `imag_cosine_high` and `imag_cosine_low` bits and the like) to
  64 random runs of 20,000 cycles (1,098 of 22,188 for release 1.0, 1,096 of
  22,197 for releases 1.1 and 1.2, 1,095 of 22,203 for release 1.3). The
  equivalence tool proves every power-up of each routed netlist to act as
  some power-up of the RTL at all 102 outputs, the 464 SRAM input pins and
  12 further points, with `scan_out` off both sides and `scan_en` and
  `scan_mode` at 0: 578 of 578 points proved for each release in R22. A
  fault in those registers that reaches a pin cannot pass it.
- The unit testbench `tests/unit/io_tb.sv` runs in CI (`make io-bench`) on
  releases 1.0 and 1.1 and passes only when its failures are exactly its
  listed known misses. Both sample-reset checks depart from the
  specification (section Resets: an arm during a sample reset waits for it
  to end), and on release 1.1 nine of its `EVENTS` reads depart from section
  Search-idle event. The RTL departs from neither.
- The reset-window bench (`make reset-window`, `make reset-window-eco3`)
  and its overlap test, which passes on release 1.3 with no listed miss
  and on releases 1.0 to 1.2 only on their five listed misses.
- Release 2.0: the derivative's sources, synthesis (R27, cell counts by
  unit with `make bu2-unit-counts`), the outline from its own synthesis,
  fixed at the RTL freeze `7d470d2a0c`, the floorplan with the two
  butterfly units and their trackers side by side in the eastern spine
  (R28, R29), the grid with two via4 cuts under a met5 widening at every
  ring crossing, diodes at the SRAM inputs shared by two macros, the
  planned clock trunk (R31) with the riser in three repeated parts, the
  capture branches on leaves near their flops and the tree builder's slew
  target taken from the sign-off limit (R37), the branches evened out again
  on the global routes, and global routing without overflow (R37, R38).
  Signed off in R39 and the release run R40. Its function checks pass with
  the cycle figure at 7,445; its model tests, the reset-window bench (told
  the unit count), the overlap test with no listed miss, the I/O unit
  bench and the sequencer's and bridge's reset proofs pass on its copy. Its
  hand-off views are written by `make views` beside those of releases 1.0
  to 1.3. The placed and routed slack of the same 20 worst endpoints stand
  side by side in the record of R30 to R36 (design review, DV-02), and the
  design-review rows DV-01 to DV-04 are closed.
- Release 2.1: its sources (`eco/bu2_power.patch`, checked to change only
  `rtl/`), RTL frozen at `73a4de7` after its first full pass R45; its
  function checks on the copy (model tests, the locked bench at 7,445
  cycles, reset-window bench, overlap test, I/O bench, reset proofs,
  coverage, mutants and the wrappers' port-clock bench with four bad
  copies); its layout (R47) with setup, hold, electrical, antenna, DRC and
  LVS passing at sign-off; its hand-off views (`make views`); and CI with
  it as the design under work (R48). The design-review rows PR-01 and PR-04
  are closed.
- Releases 1.4 and 2.0.1: the patch (`eco/apb_reply.patch`: the bridge's
  reply without reset, the sign-off bench's refused accesses met by a core
  reset), its synthesis for one and two units, one scripted ECO stage for
  both routed releases (`flow/eco_apb_reply.tcl`), their sign-off
  configurations with the released bridge planted back as a fault, the
  before-and-after slack of the reply's paths (`make eco4-paths`,
  `make bu2eco1-paths`), the reset-window bench's refused run with the
  released bridges as bad inputs, and the own checks on both layouts with
  the supply nets held to the mended release's (`make signoff-own-eco4`,
  `make signoff-own-bu2eco1`).
- The reasons of the three qualified crossings in every sign-off
  configuration say that each crossing's data is loaded on the edge that
  moves its qualifier and held until the qualifier returns.
- The clock-slew report is a check of every clock-tree pin at three corners
  and both modes against the final SDC's clock-path limit (`make
  bu2-clock-slew`, `make bu2p-clock-slew`), seen failing on three bad
  inputs; releases 1.0 to 1.3 state no such limit.

Open and weaknesses:
- Releases 1.0 to 1.3, 2.0 and 2.1 clear the APB bridge's reply error bit
  with the core reset, so a refused access that the core answered just
  before `rst_core_n` asserts can complete without `apb_pslverr`, and a
  push refused for a full queue then reads as accepted (from 60 to 156 ns
  after the setup phase at the 12 ns and 20 ns clocks, R53). Releases 1.4
  and 2.0.1 mend it. Release 2.1's frozen RTL carries release 2.0's bridge,
  so its patch must take the mend before it is released.
- In every release an accepted transfer that the core answered just before
  a core reset can complete with `apb_pslverr` when the reset clears the
  acknowledge before the APB side sees it; the specification states this
  outcome (section Resets), and the reset clears whatever the transfer did.
- The refused-access sweeps try one core clock phase for each delay and
  kind in the sign-off bench (4 ns steps) and sample delay against phase in
  the reset-window bench (2 ns steps, three rounds), so a window narrower
  than a step at one phase could be missed. Each covers one case of each
  refusal (a write to `ID`, a `COMMAND` of 3, a read of 0x018, a push to a
  full queue), with no APB reset during the sweep, and a second completion
  more than four `clk_apb` cycles after the reset would be taken as the
  next transfer's. The sign-off bench ran in Verilator with seed 6 only.
- Release 1.4: the sequencer's `transform_done` reset proof gives no answer,
  as on releases 1.0 and 1.3, whose sequencer it keeps; the bridge's proof
  passes. Listed (`reset-proofs-eco4`).
- Release 2.0.1 keeps release 2.0's clock trees and fails release 2.0's own
  clock-slew check in the same way (642 pins over 0.18 ns at the slow
  corner). Listed (`clock-slew-bu2eco1`).
- Release 2.1 is not signed off. Its power on the sustained workload is
  120.21 mW against the goal of 118.0 mW (energy 10,740 against 10,543 nJ a
  hypothesis) in R47. The port gates took the macros' view from 31.3 to
  12.6 mW and the register-group gates the registers from 26.6 to 20.8 mW,
  but the tree built to the 0.150 ns clock-path limit draws 28.5 mW against
  release 2.0's 21.9 (its leaves drive about ten flops each where release
  2.0's drove seventeen), and the timing and slew repair of R47 added 1.8 mW
  of other logic over R44, which met the goal at 117.49 mW. Listed in
  `signoff/pending`.
- Release 2.1's own clock-slew check finds 207 clock-tree pins over
  0.150 ns at the slow corner (worst 0.328 ns) and 4 at the typical corner
  (record of R43 to R48). Three tries missed it; listed.
- Release 2.1's tree misses its aims: skew 0.526 ns (aim 0.30), mean
  latency 6.44 ns (aim 3.5) at the slow corner, and 28.5 mW of clock power
  (aim 14). Under the 0.150 ns limit a clock buffer reaches about 300 um,
  and the farthest groups lie 1.1 to 1.5 mm from the top of the column.
- Release 2.1's pins lie in release 2.0's ranges but not at its positions
  (241 of the abstract's pins differ), so it is not yet a drop-in
  replacement at the pins; outline, keep-out, grid and feed points are
  equal. The floorplan must take release 2.0's pin positions as numbers.
  Listed.
- Release 2.1: two mutants of the draw survive because of the gates, a
  capture gate's test enable held high (survivor 12, which the wrappers'
  port-clock bench kills as a bad copy) and capture A1's `csb1` held low,
  which cannot change a port because the port's gate passes an edge only
  while the select is high.
- Release 2.1: the placed and routed slack of the same worst paths have not
  been set side by side.
- Release 2.0: the core clock's skew at the slow corner is 0.394 ns (R38),
  above release 1.3's 0.298 ns and the 0.30 ns aimed at. The tree builder
  builds each of the 122 group nets of the trunk on its own, and the step
  after global routing evens them out on the global routes' estimate; what
  that estimate still misses against the detailed routes, up to 0.28 ns on
  the trunks with the longest nets, sets the rest (record of R37 to R42).
  Hold at the fast corner keeps +0.086 ns, and the mean latency rose from
  3.34 to 4.01 ns with the repeaters, the capture leaves and the delay
  cells.
- The unit I/O bench now builds its register unit with the release's own
  unit count and checks `CONFIG` against it (one unit for releases 1.0 to
  1.3, two for 2.0 and 2.1). On the derivatives the bench reads exactly
  release 1.3's files but the top, so it adds no check of its own for two
  units beyond `CONFIG`. The sequencer's `transform_done` proof ended with
  exit 0 in all three runs on the derivative, where it gave no answer in
  five runs on the one-unit releases; three runs do not show it repeatable.
- Release 2.0: its own clock-slew check (`make bu2-clock-slew`, now a
  check of every clock-tree pin at three corners and both modes against the
  final SDC's limit) fails on the released layout: 642 pins over 0.18 ns at
  the slow corner, worst 0.737 ns on the planned spine-tap nets, which the
  limit set before the tree never bounded. The release stands as it is and
  the item is listed in `signoff/pending` (`clock-slew-bu2`); sign-off's own
  clock-pin check at the typical corner passed (131.31 ps).
- Release 2.0: global routing derates met2 not at all and met1 and met3 by
  0.1 (release 1.0: 0.1 on the vertical layers, 0.2 on the horizontal), so
  the detailed router, which ended without violations, carries the margin
  that the derating held back. The soft blockages in the macro channels
  did not clear the channel's overflow on their own (R37).
- Release 2.0 against release 1.3 at the chip: the sample and APB port
  registers see their clocks later, by up to 0.25 ns at the slow corner,
  and the core's 0.22 ns earlier, so a chip tree balanced for release 1.3
  must be balanced again (integration notes, section Release 2.0).
- Release 2.0: a new mutant survives the draw, the level-0 compare of the
  peak unit's lane 0 merge stuck at 1. The equivalence tool proves it equal
  within the peak unit (`make proof-peak-merge-bu2`, in CI), and the same
  change on lane 2 is a difference. The proof covers lane 0's compare, the
  one that the netlist shows to carry the mutant, not a compare shared
  between lanes. The four survivors of releases 1.0 to 1.3 survive too,
  with the same arguments.
- CI took 22 minutes 32 seconds on a clean clone (R56) at the lowest
  priority beside two sign-off runs, above the 20 minutes aimed at; on an
  idle machine it has not been timed since the refused-access part was
  added (R49: 14 minutes 20 seconds). Release 2.1's bench and its coverage
  and mutants run in two sign-off calls side by side, and releases 1.3 and
  2.0 keep their lock and design.
- Release 2.0: a gate of the placed netlist changed from AND to OR ended
  without an answer within the 600 s budget on three gates tried (R34), so
  the placed-netlist proof is seen to fail on release 1.3's one-unit RTL
  instead.
- Releases 1.0 and 1.1, current density: one via4, the single cut that
  joins the VSS stripe at y 378.08 um to the `vssd1` ring of
  `u_capture_a0`, carries 2.55 mA against 2.49 mA (1.025 of its limit) in
  the static analysis. Listed in `signoff/pending` for both; releases 1.2
  and 1.3 close it (0.595). The LEF gives its limits at 90 C against the
  slow corner's 100 C, and the kit has no derating, so the margin of 0.405
  is what covers that gap. The analysis puts each macro's 5 mW on one node
  of its ring, so the nearest crossing takes most of it.
- Releases 1.0 to 1.2, functional fault of the APB bridge, fixed in release
  1.3. When the APB reset comes first and the core reset ends 25 to 70 ns
  after it, those releases take the core as out of reset and send the first
  transfer into it. The core serves it when its reset ends, while the
  bridge answers it with `apb_pslverr`, so a write or a command push
  answered with an error takes effect, and the core's late acknowledge
  completes the next read with the earlier transfer's data. The overlap
  test shows it as five listed misses (`make reset-overlap`, in CI). A chip
  with those releases must release `rst_core_n` no later than `rst_apb_n`.
- In every release a master that holds `apb_psel` and `apb_penable` through
  an APB reset has its transfer taken again afterwards, so a write is
  applied twice and a push queues two searches. The specification requires
  the master to end such a transfer (design review, BR-01).
- The sign-off bench's overlap sweep uses one phase of the APB reset's
  release against `clk_apb`, tests the two extra wait states only through
  the outcome of each transfer, and holds only a push, not a write, through
  an APB reset. The reset-window bench's overlap trials do not set that
  phase on purpose either.
- The SRAMs have a typical timing view only, so every SRAM path figure is an
  estimate (derated by 10%). The macros' read-data window after the rising
  edge is an assumption of 0.20 ns that no view characterizes
  (specification, section Memory read timing).
- The SRAM pin slews are read on one extraction of the final layout (the
  flow's parasitics) at all three corners.
- Four mutants survive sign-off's draw in every release. The directed reset
  bench kills none of the three reset mutants. The equivalence tool proves
  the bridge's state after a core reset unable to change a port within a
  wrapper that holds the specification's reset and protocol rules, on
  releases 1.0 and 1.3; that proof holds only for the clock ratio of the
  specification. The proof for `transform_done` never reset ended with
  exit 0 once but gave no answer in five later runs on the same inputs, so
  it is not repeatable, and `make reset-proofs` fails on it.
  `transform_done`, `load_valid_reg` never reset (no answer) and the
  inverted macro clock of `u_capture_a1` stay argued in the testbench's
  README.
- A changed gate in the butterfly logic that the `rtl` item leaves to random
  runs ended without an answer (exit 2) in `make equiv-final` rather than as
  a difference, so such a fault fails the target without being named.
- The four-state run reads the synthesized netlist of each release. On the
  routed netlist `scan_out` follows the last flop of each chain, some
  without a reset, and shows unknown.
- The core's very first cycle after a core reset cannot be reached from the
  ports, so the test of an access in that cycle rests on the later reads.
- The eight crossings where a `VDD` stripe meets the end of a lower-row
  macro's `vccd1` ring hold no via in any release.
- The IR drop takes 5 mW for each macro at one node and feeds every met5
  stripe end at the chip's supply. The chip's own drop to the stripe ends
  comes on top.
- The sign-off limits give a planned size of 76,000 cells, twice the
  specification's estimate of about 38,000. The design's 40,014 to 40,160
  would also pass at 1.5 times 38,000, and so would the derivative's
  50,696, which is 1.33 times the estimate (design review, DV-01).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs nine parts side by side. The first runs release 1.0's model
tests, the I/O unit testbench against its known misses, the reset-window
bench with its mutant copies, the overlap test and the bad inputs of the
reset proofs, and the sign-off command's `lock,design,bench`. The second
runs the patched copy of release 1.1 with its model tests, the I/O bench
and the function checks of its configuration (`lock,design,bench`), the lock
of release 1.2's configuration, and the patched copy of release 1.3 with its
overlap test (no listed miss); the third runs release 1.3's `lock,design`,
since its RTL and bench are frozen and its bench runs in `make signoff`. The
fourth runs the refused-access run of the reset-window bench on releases
1.4 and 2.0.1 and on the released bridges of 1.3 and 2.0, which must fail
it, release 2.0.1's `lock,design` and release 1.4's `lock,design,bench`. The
fifth runs release 2.0's cheap function checks
(model tests, overlap test, the proof of its surviving mutant, the I/O
bench and the bad inputs of its reset proofs) and its `lock,design`; its
bench, coverage and mutants run in `make signoff`. The other four run
release 2.1, whose work is deferred: its patch check, model tests, overlap
test, I/O bench, port-clock bench and the bad inputs of its reset proofs
with `lock,design,bench`; its coverage and mutants in a sign-off call of
their own; its synthesis, the flow through placement with the placed-design
checks, the proof of the placed netlist with its bad input (release 2.0's
RTL, which must differ), the early sign-off on the placed DEF and the own
checks on the placed layout; and its reset proofs. CI passed in 22 minutes
32 seconds on a clean clone with an empty HOME at commit `9e7b149` (R56),
run at the lowest priority while two sign-off runs shared the machine; it passed in 14 minutes 20 seconds at `56dc086` (R49) on an idle
machine, before the refused-access part was added.

`make signoff` rebuilds release 1.0 to GDS, applies the functional ECO of
release 1.1 (`make eco`: patched copy, synthesis and the ECO stage), the
metal-only ECO of release 1.2 (`make eco2-layout`) and the functional ECOs
of releases 1.3 and 1.4 (`make eco3`, `make eco4`), lays out the derivative
of release 2.0 to GDS (`make bu2-layout`) with the functional ECO of
release 2.0.1 on it (`make bu2eco1`) and release 2.1 (`make bu2p-layout`),
writes the hand-off views of the eight releases (`build/handoff/`,
`build/handoff_eco/`, `build/handoff_eco2/`, `build/handoff_eco3/`,
`build/handoff_eco4/`, after comparing each abstract with the one before,
`build/handoff_bu2/`, `build/handoff_bu2_eco1/` and `build/handoff_bu2p/`,
which also hold the final DEF, the scan chains and the feed points), then
runs the whole sign-off on the eight configurations
(`signoff/hongze_caf.toml`, `signoff/hongze_caf_eco1.toml` to
`signoff/hongze_caf_eco4.toml`, `signoff/hongze_caf_bu2.toml`,
`signoff/hongze_caf_bu2_eco1.toml` and
`signoff/hongze_caf_bu2_power.toml`), two side by side, the own checks on
the eight final layouts (`make signoff-own-bu2`, `make signoff-own-bu2eco1`
and `make signoff-own-bu2p` for the derivatives, with their I/O bench,
reset proofs, view checks and clock-slew check, for release 2.1 the
port-clock bench, the clock-gate count and the abstract held to release
2.0's, and for releases 1.4 and 2.0.1 the refused-access run, the supply
nets held to the mended release's and their reset proofs) and the proof of
each routed netlist against its RTL (`make equiv-final`, and
`make bu2-equiv-final-base`, `make equiv-final-eco4` and
`make equiv-final-bu2eco1` among the own checks). It fails if any of them fails. A new checkout over a
finished build redoes no stage, because each stage depends on stamps of its
sources' content under `build/content/`; `make adopt-build` takes over a
build made without them. `make signoff SIGNOFF_ARGS=--record` also
records each run's figures in `runs/signoff.csv`. `make reset-proofs`,
`make reset-proofs-eco3` and `make reset-proofs-bu2` run the mutant proofs. Other targets: `make synth`, `make place`,
`make route`, `make final`, `make views`, `make eco-source`,
`make eco-synth`, `make eco-layout`, `make eco2-layout`, `make eco3-source`,
`make eco3-synth`, `make eco3-layout`, `make eco-paths`, `make eco3-paths`,
`make eco2-picture`, `make layout-picture`, `make clock-trees`,
`make check-capture-hold`, `make check-sram-drivers`,
`make check-current-density`, `make check-supply-eco`,
`make check-supply-equal`, and for release 2.0 `make bu2-source`,
`make bu2-synth`, `make bu2-place`, `make bu2-final`, `make bu2-layout`,
`make bu2-unit-counts`, `make bu2-path-slack`, `make bu2-check-supply-grid`,
`make bu2-clock-slew`, `make bu2-clock-trees`, `make bu2-views`,
`make io-bench-bu2`,
`make bu2-power-sources-bu2` and any other target as `make bu2-TARGET`, and
for release 2.1 `make bu2p-source`, `make bu2p-layout`, `make
bu2p-clock-slew`, `make bu2p-clock-trees`, `make check-abstract-bu2p`,
`make clock-gates-bu2p`, `make sram-port-clocks-bu2p`, `make
signoff-own-bu2p` and any other target as `make bu2p-TARGET`, and for
releases 1.4 and 2.0.1 `make eco4-source`, `make eco4-synth`,
`make eco4-layout`, `make eco4-paths`, `make eco4-views`,
`make reset-refused-eco4`, `make signoff-own-eco4`, `make bu2eco1-source`,
`make bu2eco1-synth`, `make bu2eco1-layout`, `make bu2eco1-paths`,
`make bu2eco1-views`, `make reset-refused-bu2eco1` and
`make signoff-own-bu2eco1`.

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
| `eco/` | the patches of releases 1.1, 1.3 and 1.4 (also 2.0.1) to RTL, testbench, model and unit bench (release 1.2 changes only the layout), release 2.0's size patch and release 2.1's clock gates |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generated cases, unit testbenches, proof wrappers, own checks' bad inputs |
| `constraints/` | the SDC for both modes |
| `flow/` | flow settings, hook scripts, the ECO stages of releases 1.1 to 1.4 and 2.0.1, release 2.0's settings, grid step, clock trunk and branch balancing (`flow/bu2/`), and the make includes |
| `scripts/` | floorplan generator, approved cell list, own checks |
| `signoff/` | sign-off configurations of the four releases and of release 2.0, locked limits, feed points, pending list |
| `doc/` | specification, interface, design review, implementation, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
