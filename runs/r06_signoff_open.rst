R06: whole sign-off run, open on the cycle goal only
====================================================

The same layout as R05 (the RTL freeze, commit ``fdb5859``), run again at
commit ``d36d211`` with the crossings listed and the sharper mutant tests,
and with ``--record`` to write ``runs/signoff.csv``. About 25 minutes on
8 cores.

::

    PASS  crossings    9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            fail bench_cycles_per_hypothesis: 12557 (at most 7600) [open: ...]
    SIGNOFF OPEN hongze_caf (not signed off): 28 passed; open: goals;
    not applicable: frozen, rebuilt, levels, faults, record

=============================  ==========  ==========
Check or figure                R05         R06
=============================  ==========  ==========
Crossings                      FAIL        PASS
Mutants, whole design          23 of 30    28 of 30
Mutants, control logic         17 of 20    17 of 20
Record                         ERROR       recorded
Setup, func, ss                +0.385 ns   +0.385 ns
Hold, ff                       +0.087 ns   +0.087 ns
Power                          112.0 mW    112.0 mW
=============================  ==========  ==========

The two whole-design survivors left (an inverted clock on the write-only port
of ``u_capture_a1``, and an unreset flop that the running FFT clock clears
during any reset of the specified length) cannot change a port in a use that
the specification allows; the reasons are in the testbench's commit message.
The goal stays open as ``signoff/pending`` says: the locked 7,600 is the
two-unit figure.
