R11: the search-idle ECO on routed release 1.0
===============================================

Release 1.1 adds ``EVENTS[4]`` (search idle), ``IRQ_ENABLE[4]`` and
``CONFIG[27:24]`` = 1 to the routed layout of release 1.0. R11 is the ECO
stage (``make eco``) on the release's ``6_final.odb``, the hand-off views of
both layouts (``make eco-views``), the whole sign-off of the configuration
``signoff/hongze_caf_eco1.toml`` with ``--record`` on the tree of commit ``dbc10f4``, and
the own checks on the ECO layout (``make signoff-own-eco``).

::

    PASS  frozen       7 of 7 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1586 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 167 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hongze_caf_eco1: 31 passed; not applicable: rebuilt, levels, record

The patch
---------

``eco/search_idle.patch`` changes ``caf_registers`` and ``hongze_caf`` (the
search controller's output-register flag into the register block), the
model, the testbench (``registers`` updated for the revision, new runs
``idle_batches`` and ``idle_cycles``) and the unit bench ``io_tb``'s port
list. Its synthesis has 40,160 cells and 7,219 registers. The three new
registers are ``u_registers.events[4]``, ``irq_enable[4]`` and ``was_busy``.

Cells, chain and routing
------------------------

The stage added 22 gates and three ``sdfrtp_2`` flops, named as the patched
synthesis names its registers, and no hold cell: every endpoint it feeds
had over 0.1 ns of hold on placement parasitics. The gates sit along the
register spine between x 1,491 and 1,582 um and y 117 and 770 um, where the
address, reply and register flops are. The buffer of the FIFO flag sits by
``u_result_fifo.occupied[0]`` at x 2,361, and the ``or3_4`` that combines
busy, output register and FIFO lies between them at x 1,777. Seven gates
whose output spans more than 150 um were built in their ``_4`` size. The
flops are on ``clknet_leaf_34_clk_core`` beside ``events[0]`` and lengthen
chain 2 from 1,085 to 1,088 between ``events[3]`` and ``events[0]``.

Only the fill under each new cell came out: 53 filler cells were removed and
49 put back around the new cells, so 74 cells were added in all. The 52
nets that gained or lost a pin lost their wires and were routed again
(incremental global routing, then four passes of the detailed router to
zero violations). The antenna check then found two nets over the ratio,
which the antenna repair mended with jumpers before one more detailed
route, and none after. Sign-off counts 68 rerouted nets, the rest
being neighbours that the router moved.

=====================================  ===========  =========================
Figure                                 Limit        R11
=====================================  ===========  =========================
Logic cells, flops and hold cells      60           25 (stage report)
Cells added in all, fill included      150          74 (stage report)
``cells_added`` (sign-off, no fill)    150          25
``cells_moved``                        0            0
``nets_rerouted``                      500          68
Ports, pins, pin order, outline        unchanged    unchanged
Placement                              unchanged    unchanged
Clock tree                             3 flops      the three new flops
LEF abstract                           release's    byte for byte equal
=====================================  ===========  =========================

Sign-off's frozen check leaves filler cells out. That was settled on a
scratch copy before the run: with 53 fill cells gone it reported no
placement change and ``cells_added`` = 25. The limit of 150 cells in all is
therefore held by the stage's own count, which ``make`` also holds to 60
for the logic.

Timing before and after
-----------------------

The release's worst paths do not move. Sign-off slack in ns, R08 (release
1.0) against R11:

===========  ============  ============  ============  ============
Corner       func setup    func hold     shift setup   shift hold
===========  ============  ============  ============  ============
ss 100 C     0.487, 0.487  0.402, 0.402  5.299, 5.298  0.434, 0.434
tt 25 C      3.716, 3.716  0.165, 0.165  8.282, 8.282  0.165, 0.165
ff -40 C     4.698, 4.698  0.070, 0.070  9.525, 9.525  0.070, 0.070
===========  ============  ============  ============  ============

The endpoints that the ECO feeds, on the flow's parasitics of each layout
(``make eco-paths``), in the functional mode:

==========================================  ================  ================
Endpoint                                    slow setup, hold  fast setup, hold
==========================================  ================  ================
``events[4]`` D                             6.492, 1.350      10.006, 0.417
``irq_enable[4]`` D                         6.989, 1.503      10.127, 0.439
``was_busy`` D                              7.009, 1.375      10.196, 0.420
``response_data[4]`` D, release 1.0         2.568, 1.406      8.806, 0.403
``response_data[4]`` D, release 1.1         1.961, 1.678      8.675, 0.477
``response_data[24]`` D, release 1.0        3.762, 1.474      9.041, 0.424
``response_data[24]`` D, release 1.1        3.369, 1.295      8.905, 0.377
``irq`` D, release 1.0                      8.765, 1.167      10.857, 0.309
``irq`` D, release 1.1                      8.377, 1.314      10.758, 0.371
``events[0]`` SCD, release 1.0 and 1.1      9.882, 1.066      11.113, 0.289
==========================================  ================  ================

In the shift mode the new chain links have 1.054 ns of hold at slow and
0.283 ns at fast at worst (``events[4]`` SCD).

What failed on the way
----------------------

* After R11 the stage was made to lock every start cell while it runs, so
  that no repair or legalizing step could move one. Run again on the same
  start, it wrote a DEF byte for byte equal to that of R11, and R12 built
  release 1.1 with it.

* The first placement put the new flops at the middle of every register
  flop on the leaf (x 1,080), 400 um from ``events[0]``. They now go beside
  ``events[0]``.
* Two gates broke the 1.5 ns slew limit on placement parasitics: a
  ``nor3_2`` with a 300 um output, and later a ``nor3b_2``. The busy terms
  became ``or3``/``or2``, and gates with long outputs take the ``_4`` size.
  The stage now stops if a new output's slew exceeds 1 ns.
* The sign-off netlist reader refused a net and a cell of one name, so the
  nets lost the ``eco_`` prefix that the cells keep.
* The frozen check could not read the release's ``.odb`` (a newer database
  schema), so ``[frozen] start`` is the release's final DEF.
* The feed-point check compared the whole file, whose first line names the
  source DEF, and so failed on the ECO layout with the same stripes. It now
  compares the lines below it.

Own checks on the ECO layout
----------------------------

Approved cells (40,160 in the patched synthesis, 420,017 in the ECO
database and GDS), reset domains (688 asynchronous pins), the four-state
run, scan shift of all eight chains at their new lengths (chain 2 at 1,088),
capture-flop distance and the 0.20 ns read window, SRAM pin slews, clock
trees and the feed points passed. The current density check failed with
the one via4 that ``signoff/pending`` lists (1.025 at ``u_capture_a0``'s
``vssd1`` ring), as on release 1.0, and the release's own checks report it
as open.

Not checked: the core's very first cycle after a core reset, which the ports
cannot reach; and glitch power of the new logic, like the rest.
