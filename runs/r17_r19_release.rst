R17 to R19: release runs on the clean rebuild
=============================================

``signoff run --release`` on the build of R16 (fresh clone of commit
``27b85f7``), with the configuration of release 1.0 (R17), release 1.1 (R18)
and release 1.2 (R19). R17 and R18 ran side by side with seven jobs each,
and R19 started when R17 ended. Each took about 25 minutes, most of it in
DRC, and each ended ``SIGNOFF PASS`` with nothing open and nothing not run.

R17, ``signoff/hongze_caf.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt, levels, faults

R18, ``signoff/hongze_caf_eco1.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 367 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco1: 32 passed; not applicable: rebuilt, levels

R19, ``signoff/hongze_caf_eco2.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       18 of 18 items passed, 380 s
    PASS  drc          3 of 3 items passed, 1191 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco2: 31 passed; not applicable: rebuilt, levels, faults

The command does not judge the project's own rows of the pending list (keys
without a colon), so the own current density rows of releases 1.0 and 1.1
do not enter these verdicts. Those two own
checks failed in R16 with the verdict that their rows describe, and they
stay open. Release 1.2 has no pending row, and its own checks all passed in
R16.
