R20 to R22: functional ECO of the APB bridge on routed release 1.2
==================================================================

Release 1.3 makes the APB bridge wait, after an APB reset, for a sample of
the core's reset level taken since that reset ended. R20 is the ECO stage
(``make eco3-layout``) on release 1.2's ``eco2/6_final.odb`` and the first
sign-off runs of ``signoff/hongze_caf_eco3.toml`` on it, R21 the same run
with ``--record``, and R22 a fresh clone of commit ``4f58be9`` that rebuilt
and signed off all four releases with one ``make signoff``. R20 and R21 ran
with the patch's bridge but before the sign-off bench had its overlap sweep,
so their ``faults`` check failed as it had to: the planted release 1.2
bridge passed the old ``apb_reset`` run.

The patch
---------

``eco/apb_settle.patch`` goes on after release 1.1's patch. In
``caf_apb_bridge`` the core-alive synchronizer resets to 0, and a settle
register of two ``clk_apb`` flops, cleared by the APB reset and filled with
1, gates the transfer start, so no decision is taken before the
synchronizer's first sample after the reset. In the sign-off bench the
``apb_reset`` run gains 15 overlap trials (core reset ending 20 to 75 ns
after the APB reset, a write, a push and a read in turn, and each kind once
more at 150 ns) and a push held through an APB reset at 27 points of the
transfer. The bench keeps its twelve runs, and the twelve together take
11 s of simulation. On release 1.2's bridge the run fails with ten errors:

::

    ERROR 196952.3 ns [apb_reset]: overlap, stale read data: first ID read served after the push, core reset ending 25 ns after the APB reset returned 00000000
    ERROR 199472.1 ns [apb_reset]: overlap, pslverr push queued a search: 1 records after the push, core reset ending 25 ns after the APB reset, which ended with status 1
    ERROR 205471.5 ns [apb_reset]: overlap, pslverr write took effect: DELAY_FRAC reads a5a50023 after the write, core reset ending 35 ns after the APB reset, which ended with status 1
    SUMMARY apb_reset: 1374 checks, 10 errors, ...

Four of the new checks cannot fail on that bridge, which also answers a core
in reset with ``apb_pslverr`` and also takes a held transfer again. They
were seen to fail on two other bad copies: one that answers without
``apb_pslverr`` (``overlap, served in the core reset``, three times) and one
that starts no transfer after an APB reset until ``apb_psel`` has been low
(the three held-push checks). The reset-window bench's overlap test
(``make reset-overlap-eco3``) passes on release 1.3 in all 93 trials with
no failing check (seeds 1 to 6), and still fails on releases 1.0 and 1.2 on
exactly its five listed misses.

The stage
---------

``flow/eco_apb_settle.tcl`` ran in 7 s on eight threads. Its report:

::

    chain link u_apb_bridge.state\[1\]$_DFFE_PP0P_ -> u_apb_bridge.state\[0\]$_DFFE_PP0P_, clock clknet_leaf_1_clk_apb, reset net728, scan enable net3780
    chain link u_apb_bridge.u_core_alive_sync.stage\[1\]$_DFF_PP1_ -> u_apb_bridge.apb_prdata\[13\]$_DFFE_PP0P_ kept in true polarity
    synchronizer: ...stage\[0\]$_DFF_PP1_ takes u_apb_bridge.core_alive, ...stage\[1\]$_DFF_PP1_ drives u_apb_bridge.core_alive_apb, _69132_ drives _00001_ from it
    placed u_apb_bridge.eco_settle_one              sky130_fd_sc_hd__conb_1      at  1534.100   108.800
    placed u_apb_bridge.settle\[0\]$_DFF_PP0_       sky130_fd_sc_hd__sdfrtp_2    at  1530.880   111.520
    placed u_apb_bridge.settle\[1\]$_DFF_PP0_       sky130_fd_sc_hd__sdfrtp_2    at  1542.380   103.360
    placed u_apb_bridge.eco_psel_settled            sky130_fd_sc_hd__and2_2      at  1535.940    92.480
    nets routed again: 11
    cells added: 4 logic, flops and hold cells, 11 fill
    logic cells removed: 0

The two settle flops sit beside the state register, the AND gate beside the
gate that read ``apb_psel``, and the tie cell with one site of fill on each
side. No endpoint that a new or rewired net reaches came under 0.1 ns of
hold on placement parasitics, so no delay cell was added. The former input
inverter of the synchronizer (``_69132_``, at y 201 um between the core-alive
flop and the synchronizer) now drives the in-reset net from stage 1, so no
cell was removed; the net from stage 1 to it and back to the gates at
y 90 to 110 um is about 200 um long, which costs nothing against the 20 ns
``clk_apb`` period. Of the 11 nets routed again, the APB reset net and a
scan enable net are long because the new flops join them. The detailed
router ended with no violation and the antenna check found none.

Frozen figures and goals
------------------------

The goals went into the configuration before the first run. A run of the
frozen check alone (R20, on the first layout) settled how fill counts: with
11 fill cells gone and 11 put back it reported ``cells_added`` 4 and
``cells_removed`` 0, so the goals are in those terms and the 60 cells in all
are held by ``make`` on the stage's count.

====================================  ===========  ==========================
Figure                                Limit        R20 to R22
====================================  ===========  ==========================
Logic cells, flops, hold cells        20           4 (stage report)
Cells added in all, fill included     60           15 (stage report)
``cells_added`` (sign-off, no fill)   20           4
``cells_removed``                     10           0
``cells_moved``                       0            0
``nets_rerouted``                     100          13
Ports, pins, pin order, outline       unchanged    unchanged
Placement                             unchanged    unchanged
Clock tree                            2 flops      the two settle flops
LEF abstract                          release 1.2  byte for byte equal
Supply nets                           release 1.2  line for line equal
====================================  ===========  ==========================

Sign-off counts two more rerouted nets than the stage, neighbours that the
router moved.

Timing before and after
-----------------------

Sign-off slack in ns, R16 (release 1.2) against R21 (release 1.3). Only the
removal checks of the APB reset net, which was routed again, moved.

=====================================  ==========================  ==========================
Figure                                 Release 1.2 (R16)           Release 1.3 (R21)
=====================================  ==========================  ==========================
Setup, func, ss / tt / ff              +0.487 / +3.716 / +4.698    +0.487 / +3.716 / +4.698
Hold, func, tt / ff                    +0.165 / +0.070             +0.165 / +0.070
Removal at ``apb_prdata[18]``, ss      +0.402                      +0.381
Removal at ``apb_prdata[18]``, ff      +0.121                      +0.113
Setup, shift, ss / tt / ff             +5.298 / +8.282 / +9.525    +5.298 / +8.282 / +9.525
Hold, shift, ss / tt / ff              +0.434 / +0.165 / +0.070    +0.434 / +0.165 / +0.070
Power, workload                        112.3 mW                    112.3 mW
IR drop ``VDD`` / ``VSS``              0.277% / 0.260%             0.277% / 0.260%
=====================================  ==========================  ==========================

``make eco3-paths`` reads the paths that the ECO feeds or rewires on the
flow's parasitics of both layouts (slow setup, fast hold, functional mode).
The transfer start lost about 0.3 ns of setup to the AND gate and keeps more
than 6.1 ns. The new flops' paths have at least 17.6 ns of setup and 0.207 ns
of hold (``settle[1]`` D). The shift mode gives the same hold figures.

Other checks of R20 and R21
---------------------------

Every other check of the whole run passed in R20 and again in R21:
equivalence with the patched synthesis, ``rtl`` (1,095 of 22,203 points on
random runs), crossings, gate simulation, slack, electrical, DRC, LVS,
antennas and IR drop. Coverage was 99.82% of lines and 99.32% of branches,
and mutants 28 of 30 (all) and 18 of 20 (control). The survivors are the
four of the earlier releases: the inverted clock of ``u_capture_a1``,
``load_valid_reg`` and ``transform_done`` never reset, and the bridge's
state after a core reset (line 125, proved equal within the bridge wrapper
on release 1.3 by ``make reset-proofs-eco3``). The own checks on the layout
passed: approved cells in the synthesis, database and GDS, reset domains
(690 asynchronous pins), four-state run on the patched synthesis, scan shift
of the eight chains (chain 7 at 92), capture flops and hold window
(+0.158 ns), SRAM pin slews (0.0371 ns), clock trees, feed points, current
density (worst via4 0.595) and supply nets. ``make equiv-final`` proved the
routed netlist of release 1.3 equal to its RTL, 578 of 578 points, in 20 s.

R22: all releases from a fresh clone
------------------------------------

R22 is a fresh clone of commit ``4f58be9`` with an empty build folder and
one ``make signoff``, which ended with status 0 after 2 h 00 min (peak
memory of one process 10 GB). It rebuilt release 1.0 to GDS, the three
ECOs, the four sets of hand-off views, ran the sign-off command on the four
configurations two at a time, the own checks on the four layouts and the
proof of each routed netlist. The four final DEFs are byte for byte those of
the working build of R20 and R21, and those of releases 1.0 to 1.2 are
those of R16.

::

    SIGNOFF PASS hongze_caf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hongze_caf_eco1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS hongze_caf_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  faults       1 of 1 items passed, 1352 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco3: 31 passed; not applicable: lock, rebuilt, levels
    own check check-current-density: OPEN, listed in signoff/pending
    own check check-current-density-eco: OPEN, listed in signoff/pending
    LEF abstract of release 1.3 equals release 1.2's
    supply nets of release 1.3 equal release 1.2's: 221900 lines
    eqcheck_synth: summary: EQUIVALENT, exit 0; 578 compare points (102 outputs, 464 macro pins, 12 other), 578 proved, 0 undecided, 0 different; ...

The lock item has nothing to compare in a clone without the lock folder, so
the release runs R23 to R26 (``r23_r26_release.rst``) read it. With the
new bench the release 1.3 configuration measured 99.82% of lines and
99.09% of branches, and 28 of 30 and 18 of 20 mutants caught, with the same
four survivors. ``make equiv-final`` proved all four routed netlists, 578 of
578 points each, and its two bad inputs ended with a difference (exit 1).
Every own check passed on every layout but the listed current density of
releases 1.0 and 1.1 (ratio 1.025).

Rebuild on content
------------------

Over the finished build of R22, a second clone of ``4f58be9`` laid anew (so
every file has a new date) printed with ``make -n signoff`` only the views'
manifests, the abstract comparisons and the sign-off lines, and no layout
stage, synthesis, DEF, netlist or view write. With a comment added to
``flow/eco_apb_settle.tcl`` it printed exactly release 1.3's stage, the stock
flow's final report and GDS of that variant and the pin copy. With the file
checked out again the output was that of the first call, and the stage's
content stamp kept its date.

What failed or stayed unchecked
-------------------------------

- R20 and R21 failed ``faults`` before the bench's overlap sweep went in, as
  described above.
- The four-state run was tried on the routed netlist of release 1.3 and
  failed on ``scan_out``, which follows the last flop of each chain, some
  without a reset. It runs on the patched synthesis, as for release 1.1.
- The proof that ``transform_done`` cannot change a port, exit 0 once on
  release 1.0, gave no answer in five later runs on the same inputs, on
  releases 1.0 and 1.3, so ``make reset-proofs`` and
  ``make reset-proofs-eco3`` fail on it and the mutant stays argued.
- The synchronizer's two flops keep their release 1.0 names, which end in
  ``$_DFF_PP1_``, although they now clear to 0. Sign-off's equivalence and
  ``rtl`` checks pair them by function and passed.
- The sign-off bench's overlap sweep uses one phase of the APB reset's
  release against ``clk_apb``, checks the two extra wait states only through
  each transfer's outcome, and holds only a push through an APB reset.
