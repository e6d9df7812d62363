R15: two via4 cuts at every macro supply crossing of routed release 1.1
=======================================================================

Release 1.2 replaces the single via4 cut at each crossing of a met5 supply
stripe with a macro's met4 ring by a pair of cuts under a met5 patch. R15 is
the stage (``make eco2-layout``) on release 1.1's ``eco/6_final.odb``, the
hand-off views of the three releases (``make views``), the whole sign-off of
``signoff/hongze_caf_eco2.toml`` with ``--record``, and the own checks on the
new layout, on the tree of commit ``5124c0f``. A first whole run of the same
tree without ``--record`` passed every check but ``record``, which had no
row yet.

::

    PASS  frozen       18 of 18 items passed, 379 s
            note: layer/met4: frozen.except allows 2 changes
    PASS  ir           2 of 2 items passed, 611 s
    PASS  lvs          11 of 11 items passed, 780 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hongze_caf_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Crossings and cuts
------------------

The stage found 32 side rings on the eight macros and 472 crossings of a
stripe of the ring's own net. 464 carried a single-cut via and got a pair
and a patch, so the via4 cuts at the crossings went from 464 to 928. The
other eight are the ring ends: the ``vccd1`` rings of the lower-row macros
``u_capture_a0``, ``u_capture_a1``, ``u_bank2`` and ``u_bank3`` end at
y 582.54 um, inside the ``VDD`` stripe at y 582.08 um, and held no via, so
they stay as they were. No pair had to move along its ring.

::

    via rule M4M5_PR: cut 0.800 um at a pitch of 1.600 um, enclosure 0.190 um on met4 and 0.310 um on met5; strap width 1.600 um
    macro supply rings: 32
    crossings: 472 found, 464 patched, 8 left
    via4 cuts at the crossings: 464 before, 928 after
    ring-end crossings: 8
      u_capture_a0.u_macro vccd1 VDD west x 55.310 y 582.080: left, no via today

The new via is ``via5_6_1740_3200_2_1_1600_1600``: two rows of one cut, met4
and met5 as wide as the ring (0.47 um of enclosure across it), 0.19 um of
met4 and 0.40 um of met5 at the ends of the pair. ``make check-supply-eco``
found every one of the 9,271 via4 cuts of the supply nets enclosed, the
worst by 0.40 um on both metals, at an ordinary grid via.

Frozen, supply nets and abstract
--------------------------------

The frozen check on a scratch copy of the configuration without ``except``
failed on ``layer/met4`` with ``VDD`` and ``VSS`` named, each for a new via
on its met4 enclosure, which settled the names under ``except``. With them
listed it passed all 18 items: netlist, placement, base layers, clock tree,
ports, pins, pin order, outline and the nine frozen layers. The goals read
0 cells added, removed, resized and moved, and 2 nets rerouted.

``make check-supply-eco`` compares the final DEF with release 1.1's: every
section but the supply nets, their pins and the via definitions is the same,
and in those the only changes are the 464 vias and patches that the stage
lists (``PASS supply ECO: 464 crossings patched and 8 left``). Its bad
inputs each failed: a signal wire moved by one met1 pitch, a removed
met3-to-met4 via of ``VDD``, a centred pair at the ring end of
``u_capture_a0`` (met4 enclosure -0.74 um) and a DEF cut short.

``make views`` wrote the three sets. The release 1.1 abstract still equals
release 1.0's, and release 1.2's differs from release 1.1's by 228 met5
rectangles on ``VDD`` and 236 on ``VSS``, one for each listed patch. The
abstract check passed (``70 stripes and 228 patches`` on ``VDD``), and the
comparison failed on a dropped patch and on a signal pin moved by a track.
The logic netlist of release 1.2 is byte for byte release 1.1's.

Before and after
----------------

Release 1.1 figures are from its whole sign-off in R12, release 1.2 figures
from R15. Current density is ``make check-current-density`` on each run's
IR currents.

============================================  ===========================  ===========================
Figure                                        Release 1.1 (R12)            Release 1.2 (R15)
============================================  ===========================  ===========================
Worst via4, ``VSS`` (u_capture_a0, y 378.08)  1.025, 2.553 mA, one cut     0.595, 1.481 mA a cut
Worst via4, ``VDD`` (u_bank3, y 391.68)       0.886, 2.205 mA, one cut     0.512, 1.274 mA a cut
Worst met5 segment                            0.163                        0.186
Worst met4 segment                            0.314                        0.332
Worst feed point                              0.145 (VSS, 2.358 mA)        0.164 (VSS, 2.661 mA)
IR drop ``VDD``                               0.290% (5.22 mV)             0.277% (4.99 mV)
IR drop ``VSS``                               0.275% (4.95 mV)             0.260% (4.68 mV)
Setup, func, ss / tt / ff (ns)                +0.487 / +3.716 / +4.698     +0.487 / +3.716 / +4.698
Hold, func, ss / tt / ff (ns)                 +0.434 / +0.165 / +0.070     +0.434 / +0.165 / +0.070
Setup, shift, ss / tt / ff (ns)               +7.762 / +9.947 / +10.896    +7.762 / +9.947 / +10.896
Hold, shift, ss / tt / ff (ns)                +0.434 / +0.165 / +0.070     +0.434 / +0.165 / +0.070
Power                                         112.3 mW                     112.3 mW
============================================  ===========================  ===========================

The pair at ``u_capture_a0`` was expected to carry 1.28 to 1.39 mA a cut,
half of the single cut's current. It carries 1.48 mA, because the crossing
now has half the resistance and draws 2.96 mA of the macro's current into
its stripe where the single cut drew 2.55 mA. The same shift raises the
stripe's current towards its west feed point, so the worst met5 segment and
feed point rise a little. All stay far inside their limits. The LEF gives
the limits at 90 C and the slow corner is at 100 C, and the kit has no
derating, so the 0.405 left on the worst via is what covers that.

What failed or stayed unchecked
-------------------------------

- The first ``make check-current-density`` on the new layout failed with
  ``the IR run's 140 feed points differ``. The sign-off run had stretched
  one ``VDD`` feed box (east end of the stripe at y 1,479.68) along the
  stripe to the nearest node of its solver, as it does when a box covers
  no node, and the check compared box centres. It now asks that each box
  hold exactly one of the project's feed points, and fails on a box moved
  100 um.
- The first feed-point bad input without met5 was cut at the last line of
  a net's wiring on the new DEF, which lost the net's closing semicolon.
  The bad input now keeps it.
- ``make views`` rewrote release 1.1's final DEF in the working build from
  its database with the project's DEF writer, which keeps the keep-out's
  routing obstructions that the stock final report leaves out, and the
  supply comparison then failed on ``BLOCKAGES``. The cause was the dates of
  a fresh checkout in an old build folder, and the stock DEF was put back.
  A clean build writes each DEF once.
- The signal parasitics of the hand-off views differ in the last digits for
  wires under a patch (the slow model's worst setup from 0.310 to
  0.311 ns). Sign-off's slack did not move.
- The eight ring-end crossings stay without a via, as in releases 1.0 and
  1.1.
- The four-state run reads the synthesized netlist, which is release 1.1's,
  so it was not run again for release 1.2.
