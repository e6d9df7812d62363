R05: first whole sign-off run
=============================

The RTL of commit ``fdb5859`` (the RTL freeze) went through ``make final``
on the flow of R04, and the whole sign-off ran on that layout in both modes
(about 21 minutes on 6 cores). An earlier attempt on the R04 layout stopped
in every netlist check, because the nets of the SRAM pin drivers carried
their instances' names and the netlist could not be read back; the nets
were renamed (design review L-03).

Verdict and the items that failed::

    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 606 crossings with no [[crossing]] entry
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  goals        0 of 1 items passed
            fail bench_cycles_per_hypothesis: 12557 (at most 7600)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for hongze_caf
    SIGNOFF FAIL hongze_caf (not signed off): 26 passed; failed: mutants,
    crossings, goals, record

Every other check passed, DRC and LVS included. The main figures:

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Setup, func, ss 1.60 V 100 C             +0.385 ns
Setup, shift, ss                         +6.381 ns
Hold, func and shift, ff 1.95 V -40 C    +0.087 ns
Core clock latency at ss / skew          4.19 ns / 0.41 ns
Port skew                                0.189 ns
Clock-pin slew (typical)                 112 ps
Power on the workload                    112.0 mW (71.3 mW in macros)
Static IR drop                           0.05% (0.86 mV)
Placed cells without taps                44,962
Utilization                              47.8%
Router violations, DRC markers           0, 0
=======================================  ==============================

The setup slack is lower than R04's +0.906 ns because the fixes to the
capture writer and the clock-gate enables gave a new netlist and placement;
the worst path is still in the Farrow's Horner stages.

Causes and fixes:

- Crossings: the configuration named only the reset crossings. The
  synchronized levels, Gray pointers and the data they qualify are now
  listed; ``--only crossings`` then passed, 9 of 9.
- Mutants: seven survivors in the whole-design draw (register write enable,
  low product bits of the rotation and the Farrow, the core reset's scan
  bypass, an inverted SRAM clock, two unreset flops, one prefix-tree bit).
  They need sharper tests, not design changes.
- Goals: the locked 7,600 is the two-unit figure; the block is built with
  one unit (R01). Listed in ``signoff/pending``.
- Record: needs a run with ``--record``.

Unchecked here: the IR drop is fed along every met5 strap, as the chip grid
joins the block there; no bump positions were given, so the figure says
little. The SRAM paths rest on typical-only views.
