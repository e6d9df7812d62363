R09: make signoff from a fresh clone, the exit criteria
========================================================

A fresh clone of commit ``d3e0f60``, with an empty build folder and the
locked limits available for the lock check, ran ``make signoff``: cell list,
synthesis, the flow to GDS, the hand-off views with their manifest, the
picture, the whole sign-off command and every own check, in 31 minutes on
the shared machine, 25 of them in DRC.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The final DEF is byte for byte the one of R08 (SHA-256 ``674f564f...``), so
every figure equals R08's and the record check found all 19 recorded
figures within 2%. ``make signoff`` ended with status 0, so every own check
passed, and each of their bad-input tests failed as it should.

Exit criteria
-------------

=============================================  ================================  ======
Criterion                                      Result                            Met
=============================================  ================================  ======
Instances outside the approved list            0 in the synthesized netlist      yes
                                               (40,010), the placed (85,004),
                                               clock-tree (85,839), routed
                                               (86,528) and final (419,996)
                                               databases, and 0 of 419,996
                                               cell references in the GDS
Sustained workload, one butterfly unit         12,557 cycles per hypothesis,     yes
                                               at most 12,600
Every target on the outline fixed at RTL       ``SIGNOFF PASS`` on the die of    yes
freeze                                         2,721.82 x 1,944.80 um, and
                                               every own check passed
=============================================  ================================  ======

The own checks gave the same figures as in R08: worst read-hold margin
+0.158 ns (fast), worst SRAM pin slew 0.0371 ns at slow (0.0278 ns at its
driver), ``clk_core`` at slow 3.968 to 4.266 ns with 0.298 ns of skew, and
the eight scan chains of 1,087, 1,083, four of 1,085, 616 and 90 flops
shifted in full. The manifest names commit ``d3e0f60`` and a clean tree for
all 14 views.

Not checked here: the SRAMs' timing beyond their typical view, current
density in the supply grid, and metal density (which the sign-off's DRC
leaves out).
