R23 to R26: release runs on the rebuild of all four releases
============================================================

``signoff run --release`` on the build of R22 (fresh clone of commit
``4f58be9``), from a checkout of the same commit beside the lock folder,
with the configuration of release 1.0 (R23), release 1.1 (R24), release 1.2
(R25) and release 1.3 (R26). R23 ran beside the end of R22's sign-off, R24
after it, and R25 and R26 side by side while R22's own checks and a CI run
went on, which slowed them. Each ended ``SIGNOFF PASS`` with nothing open and
nothing not run, and the lock item, which had no lock folder to read in R22,
passed in each.

R23, ``signoff/hongze_caf.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt, levels, faults

R24, ``signoff/hongze_caf_eco1.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 355 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 142 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco1: 32 passed; not applicable: rebuilt, levels

R25, ``signoff/hongze_caf_eco2.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       18 of 18 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1318 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco2: 31 passed; not applicable: rebuilt, levels, faults

R26, ``signoff/hongze_caf_eco3.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1339 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco3: 32 passed; not applicable: rebuilt, levels

The command does not judge the project's own rows of the pending list (keys
without a colon), so the own current density rows of releases 1.0 and 1.1
do not enter these verdicts. Those two own checks failed in R22 with the
verdict that their rows describe, and they stay open. Releases 1.2 and 1.3
have no pending row, and their own checks all passed in R22.
