R37 to R42: the derivative closed and released
==============================================

R37 was a series of clock-tree and routing trials in scratch builds, R38
the layout of the release candidate in the main build with the checks that
judge a tree in minutes, R39 a fresh clone that rebuilt and signed off all
five configurations with one ``make signoff``, R40 the release run of the
derivative on R39's build, and R41 and R42 the CI dry runs.

R37: clock and routing trials
-----------------------------

R33 failed one sign-off item, the clock-pin slew at the typical corner
(176.71 ps against 150 ps at 249 of 8,532 pins). The new report
``make bu2-clock-slew`` extracts the routed layout at the typical and the
slow corner and gives the worst clock pin by class and by the kind of cell
that drives it. On R33's layout it read::

    clock-slew corner typical limit 0.150 ns
    registers    8532    0.1856    224  u_capture_b_odd.port0_read_data[0]$_DFF_P_/CLK, capture_clock_buffer_u_capture_b_odd_u_macro_0/X
    gates           4    0.2068      4  u_front_end_clock_gate.u_cell/CLK, clk_core_root/X
    srams          16    0.2483     10  u_capture_b_odd.u_macro/clk0, capture_clock_buffer_u_capture_b_odd_u_macro_0/X
    driver tree builder    worst 0.1489 ns at u_peak_unit.candidate_magnitude[4]$_DFF_P_/CLK

Its extraction reads the same pin as sign-off's worst, 9 ps higher
(185.6 against 176.7 ps), and counts 224 pins over where sign-off counted
249. At the slow corner the same classes read 0.290 ns (registers behind
the capture branches), 0.332 ns (the gates on the riser), 0.388 ns (SRAM
clock pins) and 0.235 ns (the tree builder's leaves).

The leaf nets of R33 showed 1.57 times their typical slew at the slow
corner (514 nets, 1.51 to 1.75), and their routed slews came within 2% of
the tree builder's estimate on average and up to 17% above it. The tree
is built at the slow corner, so its slew target is 150 ps x 1.57 / 1.3 =
0.18 ns there, set with ``set_max_transition -clock_path``, and its cells
are ``clkbuf_8`` and ``clkbuf_16``: ``clkbuf_4`` reaches 150 ps at the
typical corner with 0.05 pF.

All trials ran from the same synthesis on the frozen outline, with 5 or 6
threads each in ``build/bu2x``, and each was judged by the slew report,
``report_clock_trees.tcl`` at the slow and the fast corner and the global
router's overflow. Every change below was kept in the later trials unless
said otherwise.

=====  ==================================================  ========  ==========  ======  =====  =======
Trial  Change                                              Overflow  Worst slew  Skew    Mean   Delay
                                                                     tt (ns)     (ns)    (ns)   buffers
=====  ==================================================  ========  ==========  ======  =====  =======
R33    first full pass                                     36        0.186       0.461   3.34   176
A      riser repeaters, capture branch leaves, slew        100       0.129       0.425   4.03   271
       target and cells, channel blockages, two group
       taps a spine tap
B      four group taps a spine tap                         62        0.130       0.487   3.84   179
C      trunk as a chain of repeaters (not kept)            73        0.130       0.482   4.38   351
E      B with met1 and met3 derated by 0.1, met2 by 0.05   18        0.130       0.492   3.81   179
F      B with met1 and met3 at 0.1, non-default rules on   43        0.130       0.476   3.82   179
       the root only (not kept)
G      E with met2 at 0.1 and the branches evened out on   54        0.130       0.378   3.96   281
       the global routes, judged on unrouted nets
M      E with the mouths of the upper row's gaps at 0      166       0.131       0.749   4.01   179
       (not kept)
N      met2 at 0, branches evened out as in G              0         0.129       0.437   4.01   301
O      each delay cell judged with its nets routed         0         0.129       0.381   3.98   292
=====  ==================================================  ========  ==========  ======  =====  =======

Trial D was C with met1 and met3 at 0.1 (58 tracks over). Trials H and I
chose the delay cells of G in other ways, the cell that came nearest and a
goal taken over to the placement's estimate, and ended at 0.433 and 0.438
ns of skew. Trial P offered O the strong clock buffers as small steps as
well and came out as O. Trials J and K gave each slot one group of all its
flops: the trees under them reached 5.3 ns, and they were stopped. L
stopped on an error of the trial's own script.

The slew fixes hold in every trial from A on. The capture branches now end
on leaves of at most nine pins within 150 um (0.065 ns at the flops, typical
corner), the riser runs in three parts of about 330 um (0.101 ns at the
gates), and the worst pin is a leaf of the tree builder at 0.129 ns.

The skew did not follow. The group taps' mean arrivals spread by 0.24 ns
after the tree on the placement's estimate and by 0.38 ns once routed, and
the routed figure was later than the estimate by 0.00 to 0.28 ns (standard
deviation 0.06 ns): most for the trunks with the longest nets and the
largest trees below them. The estimate from the global routes followed the
routed arrivals better (correlation 0.85 against 0.74). A step after global
routing (``flow/bu2/post_global_route.tcl``) therefore evens the group taps
out again on that estimate. Its first version judged each delay cell on
nets that had no global route yet, which the estimate gives no wire at all
(trials G and N); the kept version routes each candidate's nets before it
judges it (trial O). It brought the groups from 0.52 to 0.21 ns apart on
the estimate and the routed skew to 0.38 ns.

Global routing ended with one or two tracks over at a time: horizontally
where both butterfly units' buses cross the western edge of their regions
towards the crossbar, and vertically in the upper mouth of the front-end
column and in the upper banks' channel, where the wires to the upper
macros' far edges pass. The soft blockages that keep placement out of the
channels between neighbouring macros did not clear the channel (trial A).
Derating met1 and met3 by 0.1 and met2 not at all cleared it, and detailed
routing stayed without violations.

R38: release candidate
----------------------

Commit ``e0b943e`` carries trial O's settings with a second pass of the
step after global routing. ``make bu2-layout`` took 7 min 11 s on 8
threads from the unchanged synthesis to GDS and the picture. Global routing
ended without overflow (4,783,878 um of wire against R33's 4,692,001 um)
and detailed routing without violations. The step after global routing put
135 delay cells in front of the 122 group taps::

    [INFO FLW-0937] 122 clk_core groups evened out on the global routes with 135 delay cells:
        means within 0.523 ns before, 0.204 ns after

``make bu2-clock-slew`` read 0.131 ns at the typical corner and 0.208 ns at
the slow corner, both on a leaf of the tree builder under the peak unit's
gate (``u_peak_unit.square_low[107]``). The capture flops saw 0.064 ns, the
gates 0.102 ns and the SRAM clock pins 0.086 ns. ``make bu2-clock-trees``
gave a mean latency of 4.012 ns and 0.394 ns of skew at the slow corner,
1,230 clock buffers and 10 to 15 levels; ``make bu2-place-report`` gave
+0.392 ns of placed setup.

Sign-off's clock, slack and electrical groups on this layout
(``--only clocks,slack,electrical``, 3 min 23 s) passed every item but one::

    slew/func/tt_025C_1v80  pass  131.31 ps (at most 150), u_peak_unit.square_low[107]$_DFF_P_/CLK; 0 of 8532 pins over
    pending/slew/*          fail  nothing fails under the pending row hongze_caf_bu2:clocks:slew/*: remove the row
    figures: period_ns=12 setup_slack_ns=0.40374 hold_slack_ns=0.085811

The row was removed (commit ``f087267``), which is the release commit. The
own checks of ``make signoff-own-bu2`` passed on the layout in 10 min 25 s,
the capture flops' read-hold margin at +0.174 ns (fast corner). Their
current density check read the IR results of R33's sign-off run, the last
in the main build, so it judged nothing new here; R39 ran it on its own.

R39: fresh clone, five configurations
-------------------------------------

A fresh clone of the release commit ``f087267`` with an empty build folder
and an empty HOME ran ``make signoff SIGNOFF_ARGS=--record`` on 8 threads
for the flows and two sign-off runs side by side. It rebuilt releases 1.0
to 1.3 and the derivative from synthesis, and the derivative's final DEF
came out byte for byte R38's. Every run ended ``SIGNOFF PASS``:

=============  =====================================================
Release        Verdict
=============  =====================================================
1.0            ``SIGNOFF PASS``, 28 passed
1.1            ``SIGNOFF PASS``, 30 passed
1.2            ``SIGNOFF PASS``, 29 passed
1.3            ``SIGNOFF PASS``, 30 passed
2.0            ``SIGNOFF PASS``, 28 passed, the die-area goal included
=============  =====================================================

The derivative's figures::

    figures: bench_cycles_per_hypothesis=7445 synth_cells=50696 die_area_um2=5.5308e+06
        cell_area_um2=6.6364e+05 wire_length_um=3.6443e+06 power_mw=137.59 period_ns=12
        setup_slack_ns=0.40374 hold_slack_ns=0.085811
    SIGNOFF PASS hongze_caf_bu2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its clock-pin slew was 131.31 ps at the typical corner (0 of 8,532 pins
over), its skew 0.389 ns by sign-off's count, its port skew 0.108 ns, the
power 137.6 mW with 21.9 mW in the clock trees and 71.3 mW in the macros,
the IR drop 0.36%, line and branch coverage 99.82% and 99.10%, and 28 of 30
mutants and 17 of 20 control mutants killed, the same survivors as in
R33. The lock check had no lock folder beside the clone to compare with
and was not applicable; ``signoff lock`` in the working checkout passed.
The own checks and proofs that follow in ``make signoff`` all passed: the
derivative's seventeen (approved cells, floorplan, reset domains, four-state
run, scan shift through the eight chains of 1,303 to 1,305 flops and 616 and
92, capture-flop distance, SRAM pin slews of 0.0375 ns at most, read hold
+0.174 ns, clock trees, feed points, current density 0.657 at worst, the
grid's ring crossings, the routed-netlist proof, the I/O bench, the reset
proofs, the view checks and the clock-pin slew report), those of releases
1.0 to 1.3 with the two listed current density rows of releases 1.0 and 1.1
reported as open, and every routed netlist proved against its RTL (578 of
578 points each) with both bad inputs ending in a difference. ``make
signoff`` ended with status 0 after 169 min 53 s. Its ``--record`` rows
replace R33's in ``runs/signoff.csv``, and release 1.3's power row moved
from 112.305 to 112.297 mW.

R40: release run
----------------

``signoff run signoff/hongze_caf_bu2.toml --release -j 6`` on R39's build,
into a folder of its own, beside R39's last runs, took 57 min 27 s and ended
with exit 0::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_bu2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Nothing was open or not run. The record check compared R39's recorded
figures with the release run's, all 19 equal.

R41 and R42: CI dry runs
------------------------

``bash .ci/run`` on a clean clone of ``f087267`` with an empty HOME passed
in 27 min 36 s, while two of R39's sign-off runs shared the machine. Its
five parts all ended with exit 0. The derivative's bench took 804 s of the
function part, and the reset-proof part ended first.

R42 ran the same at commit ``075ffcd``, which changes only documents,
records and the layout picture, on an otherwise idle machine: it passed in
27 min 25 s, the derivative's function part setting the time again.
