R07: make signoff from a clean checkout
=======================================

A fresh clone of commit ``d36d211`` in a folder of its own, with an empty
build folder and no lock folder beside it, ran ``make signoff``: synthesis,
the whole flow to GDS, the hand-off views, the picture and the sign-off
command, in 29 minutes on the shared machine.

::

    PASS  drc          3 of 3 items passed, 1560 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hongze_caf
    SIGNOFF FAIL hongze_caf (not signed off): 27 passed; failed: record;
    open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equalled R06's (setup +0.385 ns, hold +0.087 ns, 112.03 mW,
40,010 synthesized cells, 2,611,858 um of wire), so the layout rebuilds
exactly from the committed files. The record check failed only because the
clone was taken before ``runs/signoff.csv`` was committed, and the lock check
had no lock folder to compare with. The failed command stopped the target
before the own checks; the target now runs them whatever the verdict. Run
separately on that build, they passed, with the SRAM pin-driver distances
open as listed.
