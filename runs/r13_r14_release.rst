R13 and R14: release runs on the clean rebuild
==============================================

``signoff run --release`` on the build of R12 (fresh clone of commit
``50a6901``), once with the configuration of release 1.0 (R13) and once with
that of release 1.1 (R14), side by side with 7 jobs each, in 30 and 32
minutes, most of it in DRC.

R13, ``signoff/hongze_caf.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt, levels, faults

R14, ``signoff/hongze_caf_eco1.toml``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 371 s
    PASS  faults       3 of 3 items passed, 173 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hongze_caf_eco1: 32 passed; not applicable: rebuilt, levels

Both reports mark the run as a release run and list no check as not run.
The checks that did not apply have nothing to judge: no committed view
under ``[[rebuilt]]`` and no hardened block below the block, and for
release 1.0 no ``[frozen]`` start and no ``[[fault]]``. Every figure equals
R12's. ``signoff/pending`` held only the two rows of the project's own
current density check (one via4 at 1.025 of its limit on each layout), which
the sign-off command does not judge and which stay open.

Release 1.1 is commit ``50a6901``, the commit that R12 cloned. The commits
after it change only documents and records.
