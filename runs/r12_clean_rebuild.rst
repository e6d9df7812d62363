R12: make signoff from a fresh clone, both releases
===================================================

A fresh clone of commit ``50a6901``, with an empty build folder and the
locked limits available for the lock check, ran ``make signoff``: cell list,
synthesis, the flow to GDS of release 1.0 and its hand-off views, the
patched copy and its synthesis, the ECO stage and its views, the sign-off
command on both configurations, and the own checks on both final layouts.
It took 77 minutes on the shared machine and ended with status 0.

::

    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 420 s
    PASS  faults       3 of 3 items passed, 228 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco1: 32 passed; not applicable: rebuilt, levels
    own check check-current-density: OPEN, listed in signoff/pending
    own check check-current-density-eco: OPEN, listed in signoff/pending

Release 1.0 came out as before: its final DEF is byte for byte that of R08
and R09. The ECO stage wrote a final DEF byte for byte equal to R11's, and
the LEF abstract of release 1.1 equals release 1.0's. Both record checks
passed, so every main figure lies within 2% of ``runs/signoff.csv``, and
the endpoint figures of ``make eco-paths``, run afterwards on this build,
equal R11's.

=========================================  ==================  ==================
Figure                                     release 1.0         release 1.1
=========================================  ==================  ==================
Setup, func, ss                            +0.487 ns           +0.487 ns
Hold, func, ff                             +0.070 ns           +0.070 ns
Synthesized cells                          40,010              40,160
Placed cells without taps                  44,867              44,892
Power on the workload                      112.3 mW            112.3 mW
IR drop, VDD                               0.29%               0.29%
Cycles per hypothesis                      12,557              12,557
Mutants killed, all and control            28/30, 18/20        28/30, 18/20
Frozen figures                             n/a                 25 added, 0 moved,
                                                               68 nets rerouted
Scan chain 2                               1,085               1,088
Capture hold, worst margin                 +0.158 ns (fast)    +0.158 ns (fast)
=========================================  ==================  ==================

The own checks passed on both layouts: approved cells (40,010 and 419,996
instances for release 1.0, 40,160 and 420,017 for release 1.1, none outside
the list), reset domains (685 and 688 asynchronous pins), the four-state
run, scan shift of the eight chains, capture-flop distance and read window,
SRAM pin slews, clock trees and feed points, and for release 1.0 the
floorplan and view checks. Current density failed on both with the one
via4 that ``signoff/pending`` lists (1.025 of its limit), which the target
reports as open.

Not run here: ``make ci`` (run on its own on a clean clone), and the
unit testbenches in ``tests/unit``, which no target runs.
