R10: release run on the clean rebuild
=====================================

``signoff run signoff/hongze_caf.toml --release`` on the build of R09 (fresh
clone of commit ``d3e0f60``), where nothing may be open, in 23 minutes on
8 cores.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The report marks the run as a release run and lists no check as not run.
The four checks that did not apply have nothing to judge in this block: no
``[frozen]`` start, no committed view under ``[[rebuilt]]``, no hardened
block below it, and no ``[[fault]]`` listed. Every figure equals R08's and
R09's (setup +0.487 ns, hold +0.070 ns, 112.28 mW, 40,010 synthesized cells,
12,557 cycles per hypothesis). ``signoff/pending`` was empty.

Release 1.0 is commit ``7d470d5``. Its design, constraints, flow and
checks equal those of ``d3e0f60``; the later commits change only documents
and the runs folder, and one Makefile comment and an unused rule.
