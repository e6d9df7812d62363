R08: one clock branch per SRAM read port, and the whole sign-off run
====================================================================

The new own check of the read-data hold window (``make check-capture-hold``,
specification section Memory read timing) failed on the R06 layout. It
holds each capture flop's lag behind its macro's clock pin, net of the
late-early spread on their shared clock path, plus the flop's hold and the
0.05 ns hold uncertainty, to the 0.20 ns that the macros are assumed to keep
``dout`` valid.

::

    slow u_capture_b_odd.u_macro clk0   32 flops, worst need 0.373 ns,
         margin -0.173 ns FAIL, shared path spread credited 0.030 ns
    capture hold slow: FAIL
    capture hold typical: FAIL

The macro's clock pin and its flops parted at the tree's first branch, so
almost the whole 4.3 ns of insertion delay was on split paths, and the 5%
derate on each side came on top of the lag. The new clock-tree report
traced the latest ``clk_core`` sink (``u_search_controller.entry_delay_accel[0][19]``)
through 12 ``clkbuf`` stages of 0.24 to 0.42 ns each at the slow corner,
4.36 ns in cells and 0.14 ns in wires. Levels 2 to 9 have only 1 to 37
cells, mostly with a fanout of one to three, so the depth comes from the
branching and balancing stages of a tree that spans 2.7 mm from a port in
the middle of the south edge, not from long wires. The same trace
(``make clock-trace``) on the kept layout below gives 11 stages for the
latest sink (``u_fft_engine.g_butterfly[0].u_butterfly.imag_cosine_high[6]``),
4.15 ns in cells and 0.12 ns in wires.

The fix gives each of the ten read ports one ``clkbuf_16`` that clocks the
macro's clock pin and its 32 capture flops (``flow/capture_clock.tcl``). Three
trials on the same placement decided where it goes.

=============================  ========  ========  ========  ========
Slow corner unless named       R06       A         B         C
=============================  ========  ========  ========  ========
Branches                       none      after     before    before
                                         the tree  the tree  the tree
Clock gates copied             no        no        no        yes (3)
``clk_core`` flops, least      4.049     3.930     3.968     3.734
latency, mean (ns)             4.287     4.301     4.163     3.925
most                           4.498     4.568     4.266     4.044
Skew at the flops (ns)         0.448     0.638     0.298     0.311
Depth (levels)                 10-12     10-12     10-12     9-11
Hold buffers                   708       507       741       735
Setup, func, ss (sign-off)     +0.385    +0.297    +0.487    +0.419
Hold, ff (sign-off)            +0.087    +0.080    +0.070    +0.083
Capture hold, worst margin     -0.173    +0.183    +0.158    +0.153
=============================  ========  ========  ========  ========

Hung after the tree was built (A), the branches kept the latency of the
leaves they replaced, which the tree had not balanced for 33 sinks spread
over 400 um, and the skew rose by 0.19 ns. Hung before the tree (B), they are
sinks that the tree builder balances with the rest, and skew, latency and
setup all improved. Copying the clock gates next to their sinks as well (C)
took 0.24 ns off the mean latency and one level off the depth, but setup was
0.07 ns worse than B, and the copies add three gates that scan and
equivalence must follow, so B was kept. The sign-off figures of A, B and C
come from ``signoff run --only slack,clocks,electrical`` on each trial; B and
C also passed ``equiv`` and ``structure``.

Whole sign-off run
------------------

Layout B, rebuilt in the project's own build folder from commit ``591f9e7``
(its DEF equals the trial's), run whole at commit ``bf659b6`` with
``--record``, which wrote ``runs/signoff.csv``. The views, the picture, the
sign-off command and ``make signoff-own`` took about 32 minutes on 8 cores,
26 of them in DRC.

::

    PASS  mutants      2 of 2 items passed, 732 s
    PASS  lvs          11 of 11 items passed, 795 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hongze_caf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Every own check in ``make signoff-own`` passed as well. The figures that
moved since R06:

=====================================  ==============  ==============
Figure                                 R06             R08
=====================================  ==============  ==============
Verdict                                OPEN (goals)    PASS
Setup, func, ss                        +0.385 ns       +0.487 ns
Hold, func, ff                         +0.087 ns       +0.070 ns
Clock latency, skew (sign-off)         4.19, 0.41 ns   4.08, 0.37 ns
Port skew                              0.19 ns         0.11 ns
Placed cells without taps              44,962          44,867
Power on the workload                  112.0 mW        112.3 mW
IR drop, VDD and VSS                   0.05%, along    0.29% and 0.27%,
                                       every stripe    stripe ends
Mutants, whole design and control      28/30, 17/20    28/30, 18/20
SRAM pin slew, slow, 10-90% (cells')   0.037 ns        0.0371 (0.0278)
Capture hold, worst margin             -0.173 ns       +0.158 ns (ff)
=====================================  ==============  ==============

The IR drop is now fed only at the west and east ends of the met5 stripes,
where the chip's straps can join (``signoff/power_sources.toml``). Its worst
points are at the macros in the middle column (5.22 mV on VDD at
``u_capture_a1``, 4.95 mV on VSS at ``u_capture_b_odd``), far inside the
54 mV limit, so the grid was left as it is. Current density was not judged.
The SRAM figures rest on the macros' typical view and are estimates. The
four mutant survivors and their reasons are in the testbench's README.
