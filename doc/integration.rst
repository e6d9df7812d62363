Hongze-CAF integration
======================

The chip places one ``hongze_caf``, a flat sky130hd hard block of 2,721.82 by
1,944.80 um that holds the logic and eight SRAM macros. It runs from one
1.8 V supply pair (``VDD`` and ``VSS``), whose only pins are the met5 supply
stripes across the block, and from three mutually asynchronous clocks. Its
240 signal pins sit on the west, south and east edges on met2 and met3, and
its wiring stays on li1 to met4. The north-east corner is kept free for
the chip's process monitor. Ports, registers and result words are given in
Hongze-CAF interface, and the reasons for the sizes below in Hongze-CAF
implementation.

Release 1.1 is release 1.0 with one functional ECO on its routed layout:
the search-idle event and the revision field (section Release 1.1 below).
Its LEF abstract, pins, outline, grid and clocks are those of release 1.0,
so a chip built for release 1.0 takes release 1.1 in its place. Release 1.2
is release 1.1 with a metal-only ECO of the macro supply connections, which
adds met5 shapes to the supply pins and changes nothing else at the
boundary (section Release 1.2 below). Release 1.3 is release 1.2 with one
functional ECO of the APB bridge, which waits for the core's reset level
after an APB reset (section Release 1.3 below). Its pins, abstract, grid and
timing views are release 1.2's but for the bridge's paths. Release 2.0 is
release 1.3 built with two butterfly units on a new layout and a larger
outline, so a chip needs a new place, new supply joins and a new clock
balance for it, and it hands off views of its own (section Release 2.0
below). Releases 1.4 and 2.0.1 are releases 1.3 and 2.0 with one functional
ECO of the bridge's reply, and take their places at the chip (section
Releases 1.4 and 2.0.1 below).

Coordinates are in um in the frame of the block, with the origin at its
south-west corner. The figures below come from the whole sign-off run R08
of the final layout unless another source is named. R08 ended
``SIGNOFF PASS`` with 29 checks passed, and the project's checks passed as
well. The kit gives the SRAMs a typical view only (tt, 1.8 V, 25 C), which
serves all three corners with a derate of 10%, so any figure that rests on
the timing or power of the macros is an estimate.

Release 1.1
-----------

What changes for the chip:

* Registers. ``EVENTS[4]`` (search idle, write 1 to clear) is set when the
  block becomes idle after a batch of queued work, ``IRQ_ENABLE[4]`` puts it
  on ``apb_irq``, and ``CONFIG[27:24]`` reads 1 (0 in release 1.0). Software
  that writes ``IRQ_ENABLE`` with bit 4 clear and ignores ``EVENTS[4]`` sees
  release 1.0. Hongze-CAF specification, section Search-idle event, gives
  the rules.
* Timing models. ``make views`` writes the views of release 1.1 into
  ``build/handoff_eco/`` beside those of release 1.0 in ``build/handoff/``,
  each folder with its manifest. The Liberty models and parasitics are
  written anew from the ECO layout, which adds 25 cells and their wiring
  (Hongze-CAF implementation, section Functional ECO of release 1.1). The
  SDCs of both modes are unchanged.
* Abstract and pins. ``make`` compares the LEF abstract of release 1.1 with
  that of release 1.0 and stops if they differ. They are equal, byte for
  byte, in the build that R11 judged, and sign-off's frozen check finds no change of ports, pin
  shapes, pin order or outline.
* Scan. Chain 2 is three flops longer (1,088), the other seven chains are
  unchanged.
* Power. The 25 cells add nothing that the power analysis shows at its
  precision (112.3 mW in R11 as in R08), and the drop and current density
  figures below hold for both releases.

Release 1.2
-----------

Every crossing of a met5 supply stripe with a macro's supply ring that had
one via4 cut now has two, under a met5 patch 3.2 um high and 1.74 um wide
that widens the stripe by 0.8 um on each side (Hongze-CAF implementation,
section Metal-only ECO of release 1.2). There are 464 such patches.

What changes for the chip:

* Abstract. The patches are part of the ``VDD`` and ``VSS`` pins, so the
  LEF abstract of release 1.2 has one more met5 rectangle on a supply pin
  for each patch (228 on ``VDD``, 236 on ``VSS``) and no other change.
  ``make`` compares it with release 1.1's abstract and stops on any other
  difference. A chip wire on met5 that is legal against this abstract keeps
  its 1.6 um spacing to the patches. The patches lie over the macros' side
  edges, away from the stripe ends, so the chip's joins at the stripe ends
  and the 282 feed points are those of releases 1.0 and 1.1.
* Netlist, pins and timing. The logic netlist is release 1.1's, byte for
  byte, and the signal pins, ports, outline, placement and every signal and
  clock wire are unchanged (sign-off's frozen check and
  ``make check-supply-eco``). Sign-off's slack is that of release 1.1 at
  every corner and in both modes. The Liberty models and SPEF are written
  again from the new layout and differ only in the last digits of the
  coupling of wires that pass under a patch (the slow model's worst setup
  slack moves from 0.310 to 0.311 ns).
* Power. The drop falls a little, from 0.29% to 0.28% on ``VDD`` and from
  0.27% to 0.26% on ``VSS``. Every via4 is within its current limit: the
  worst carries 1.48 mA per cut against 2.49 mA (0.595). The worst feed
  point takes 2.66 mA on ``VSS`` (0.164 of a 1.6 um met5 end), where it was
  2.36 mA, because the pair at ``u_capture_a0`` draws more of that macro's
  current into its stripe (section Power).

Release 1.3
-----------

The APB bridge now waits, after an APB reset, until it has sampled the
core's reset level since that reset ended, and only then decides on a
transfer (Hongze-CAF specification, section Resets). This removes the fault
of releases 1.0 to 1.2 described under Resets below, so release 1.3 needs no
order of the resets.

What changes for the chip:

* APB. A transfer whose setup phase starts at the first rising ``clk_apb``
  edge after ``rst_apb_n`` rises at the port gets at most three more wait
  states, one fewer for each later edge, none from the fourth rising edge,
  and is then served as usual, whatever the order of the resets. Releases
  1.0 to 1.2 give the same while the core is in reset, and one wait state,
  at the first edge only, while it is out of reset. With ``rst_apb_n``
  released before ``rst_core_n``, every transfer until the core reset ends
  completes with ``apb_pslverr``, read data 0 and no effect.
* The master's duty at an APB reset. A master must end a transfer that is
  open when ``rst_apb_n`` asserts, as a master on the same reset does, and
  the core has then served it once or not at all. A master that holds
  ``apb_psel`` and ``apb_penable`` through the reset has its transfer taken
  again afterwards, so a write is applied twice and a command push queues
  two searches. This holds for every release (Hongze-CAF interface, section
  Outcomes where requests meet).
* Pins, abstract and timing. Ports, pin shapes, pin order, outline, the
  LEF abstract (byte for byte release 1.2's), the supply nets and the mode
  constraints are unchanged. ``make views`` writes release 1.3's views into
  ``build/handoff_eco3/`` with their manifest. The Liberty models and SPEF
  differ from release 1.2's only in the bridge's paths: four cells (two
  flops, a tie cell and an AND gate) and 11 rerouted nets (Hongze-CAF
  implementation, section Functional ECO of release 1.3).
* Scan. Chain 7 (``clk_apb``) is two flops longer (92). The other seven
  chains are unchanged.

Release 2.0
-----------

Release 2.0 is release 1.3 built with two butterfly units
(``BUTTERFLY_UNITS = 2``) on a layout and an outline of its own. Its RTL is
release 1.3's with only the default of that parameter changed, so the
function, ports, register map, result words, resets and scan ports are
release 1.3's, and a search gives the same records at either size
(Hongze-CAF specification, section Sizes and releases). Release 1.3's
testbench, with the same cases and expected records, passed on it in R39.

The final layout was made by R38 at commit ``e0b943e``. R39, the release
run, is a fresh clone of commit ``f087267`` in which ``make signoff``
rebuilt all five configurations, and its final DEF of release 2.0 is R38's,
byte for byte. Its whole sign-off of release 2.0 ended ``SIGNOFF PASS`` with
28 checks passed. The figures of this section come from R39 unless another
source is named. The project's own reports on the main build come from R38
and describe the same layout. The known risks at the end of this document
hold for release 2.0 as well, except the single via4 cut, because every
crossing of its grid has two.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,781.62 by 1,988.32 um, 59.80 um wider and 43.52 um higher than
that of releases 1.0 to 1.3, so a chip planned for them needs a new place
for the block. The core runs from (10.12, 10.88) to (2,771.50, 1,977.44).
The keep-out for the process monitor is derived by the same rule and covers
(2,363.02, 1,588.48) to the north-east corner, 418.60 by 399.84 um
(Hongze-CAF implementation, section Release 2.0: the derivative with two
butterfly units). R38's final DEF has no cell, pin, wire or via of the block
below met5 in it, and 14 supply stripes of each net cross it on met5
(``VDD`` from y 1,610.55 and ``VSS`` from y 1,596.95 upward). As before, the
block's wiring stays on li1 to met4 and has no pin on the north edge.

Ports, pin shapes, layers, pin order and the edge of each group are those of
release 1.3, but every pin has moved. The allowed ranges follow the spine
and the front-end column of the new floorplan. They are y 594.20 to 1,107.50
on the west and east edges (release 1.3: y 587.30 to 1,073.00) and
x 1,343.90 to 1,843.90 on the south edge (release 1.3: x 1,314.00 to
1,814.00). The placer picks the positions inside them, so the table holds
for the final layout of R38 only. Positions are pin centres, and release
1.3's come from its final DEF.

=================  =====  =====  ======================  ======================
Interface          Edge   Count  R38                     Release 1.3
=================  =====  =====  ======================  ======================
Sample port        west   70     y 594.66 to 693.94      y 693.94 to 994.50
Result port        east   66     y 594.66 to 683.06      y 587.86 to 676.26
APB                south  84     x 1,439.11 to 1,525.59  x 1,423.47 to 1,552.27
``clk_core``       south  1      x 1,694.87              x 1,442.79
``rst_core_n``     south  1      x 1,517.31              x 1,316.75
Scan               south  18     x 1,344.35 to 1,842.99  x 1,314.91 to 1,813.55
=================  =====  =====  ======================  ======================

The sample port includes ``clk_sample``, now at y 666.74 (release 1.3:
y 839.46), and ``rst_sample_n``. The APB group includes ``clk_apb``, now at
x 1,459.35 (release 1.3: x 1,478.67), and ``rst_apb_n``.

Throughput and CONFIG
~~~~~~~~~~~~~~~~~~~~~

With two units the block completes 1.69 times as many hypotheses each second
as release 1.3. The cycle counts come from the testbench's sustained
workload in R39, release 1.3's from R22. Cycles per hypothesis are the core
cycles between the first and last record headers of that workload, with the
queue kept full, divided by the hypotheses completed between them, so
records and set-up are included.

==========================================  ===============  ===============
Figure                                      Release 1.3      Release 2.0
==========================================  ===============  ===============
``CONFIG[1:0]``, butterfly units            1                2
``CONFIG``                                  0x0108_0201      0x0108_0202
Cycles per hypothesis                       12,557           7,445
Limit of the specification                  about 12,600     7,600
``LAST_CYCLES`` after each hypothesis       12,550           7,438
Hypotheses per second at 83.3 MHz           6,636            11,193
==========================================  ===============  ===============

Software tells release 2.0 from release 1.3 by ``CONFIG[1:0]``, which reads
the number of butterfly units (Hongze-CAF interface, section Register map).
The revision field ``CONFIG[27:24]`` reads 1 in both, so it cannot tell them
apart. R39's register test read ``CONFIG`` as 0x0108_0202. Software that
waits for a search with a time-out, or estimates its duration, should scale
it by the unit count or take the cycle count from ``LAST_CYCLES``.

Power and supply
~~~~~~~~~~~~~~~~

The power is taken as in section Power below, over the same sustained
workload, in the functional mode at the typical corner and with 5 mW added
for each of the eight macros. The workload runs in 1.52 ms rather than
2.56 ms, so it takes 0.209 mJ against release 1.3's 0.288 mJ, although the
block draws more power while it runs.

=========================================  ===========  ===========
Part (mW)                                  Release 1.3  R39
=========================================  ===========  ===========
Clock network                              11.6         21.9
Registers                                  20.2         26.6
Other logic                                9.2          17.7
Macros, from their Liberty view            31.3         31.3
Macros, 5 mW added for each of eight       40.0         40.0
Total                                      112.3        137.6
=========================================  ===========  ===========

The release 1.3 column is R08's, whose total R22 repeats. The supply pins
are again the horizontal met5 stripes, 1.6 um wide, alternating every
13.6 um and ending 10.12 um inside the west and east edges. The stripe plan
puts them 5.13 um lower against the south edge than in release 1.3, so that
no stripe lies on the end of a macro's supply ring. Every one of the 472
crossings with a ring therefore has two via4 cuts under a met5 widening,
which is part of the pin (232 on ``VDD`` and 240 on ``VSS``, where release
1.3 has 228 and 236).

=======  =======  ======================  ==========  ====================
Net      Stripes  Centre lines, y (um)    Pitch (um)  Ends, x (um)
=======  =======  ======================  ==========  ====================
``VSS``  72       19.35 to 1,950.55       27.2        10.12 and 2,771.50
``VDD``  72       32.95 to 1,964.15       27.2        10.12 and 2,771.50
=======  =======  ======================  ==========  ====================

As in release 1.3, the chip's grid must join both ends of every stripe on
met5, which now makes 144 joins for each net, 288 in all, where release 1.3
has 142 for ``VSS`` and 140 for ``VDD``. Sign-off fed the block at these
points, the centre of each stripe's end square (x 10.92 and 2,770.70), and
none of them lies where a feed point of release 1.3 does. In R39 the static
drop was 6.44 mV (0.36%) on ``VDD`` and 6.29 mV (0.35%) on ``VSS``, where
release 1.3 had 0.28% and 0.26%. Both are worst in the middle of the spine,
at the buffer that drives the FFT engine's clock trunk
(``u_fft_clock_gate_u_cell_driver``, at (1,602.18, 862.24)) and at a full
adder beside it. Every met4 and met5 segment, feed point and via4 is within
its current limit (``make bu2-check-current-density`` on R39's IR-drop
results), and each rail carries 76.4 mA in all.

==============================  ==========================  ==========================
Worst item (ratio to limit)     Release 1.3                 R39
==============================  ==========================  ==========================
via4, ``VSS``                   0.595 (1.48 mA a cut)       0.554 (1.38 mA a cut)
via4, ``VDD``                   0.512 (1.27 mA a cut)       0.657 (1.64 mA a cut)
met5 segment                    0.186                       0.206
met4 segment (macro ring)       0.332                       0.366
Feed point, ``VSS``             0.164 (2.66 mA)             0.140 (2.28 mA)
Feed point, ``VDD``             0.142 (2.31 mA)             0.169 (2.75 mA)
==============================  ==========================  ==========================

The worst via4 of R39 joins the ``VDD`` stripe at y 386.55 to the ``vccd1``
ring of ``u_capture_a0`` (x 55.31), and the worst feed point is the west end
of that stripe.

Scan chains
~~~~~~~~~~~

The eight chains keep their clocks, ports and budgets. The core chains share
the 1,311 flops that the second unit adds and grow by 216 to 220 flops each.
All 8,532 flops of the block are on a chain, and none of them takes the
falling edge or is inverted. In R38 each chain delivered its pattern after
as many clocks as the trace of the final netlist gives, and the longest
chain loads in 52.2 us. The hand-off lists every chain flop by flop
(section Views below).

=====  ==============  ===========  ======
Chain  Clock           Release 1.3  R38
=====  ==============  ===========  ======
0      ``clk_core``    1,087        1,305
1      ``clk_core``    1,083        1,303
2      ``clk_core``    1,088        1,304
3      ``clk_core``    1,085        1,304
4      ``clk_core``    1,085        1,304
5      ``clk_core``    1,085        1,304
6      ``clk_sample``  616          616
7      ``clk_apb``     92           92
=====  ==============  ===========  ======

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The clocks, their periods and the shift mode are those of release 1.3. The
core tree is new. A riser in three repeated parts takes the clock up the
front-end column to the clock gates in the middle of the spine, trunks run
from there along the spine, and the tree builder builds only below their
group taps, whose arrivals are evened out again after global routing
(Hongze-CAF implementation, section Release 2.0: the derivative with two
butterfly units). The core tree is 10 to 15 levels deep, the sample tree 4
and the APB tree 2. The worst clock pin has a slew of 131.31 ps at the
typical corner against sign-off's limit of 150 ps, and
``make bu2-clock-slew`` gives 130.6 ps for the same pin on R38's layout.
The table gives the earliest and the latest sink of each group from R38's
clock-tree report (``make bu2-clock-trees``), as late arrivals in ns with
derates, and the skew in parentheses.

==============================  =====  ======================  ======================  ======================
Sinks                           Count  slow                    typical                 fast
==============================  =====  ======================  ======================  ======================
``clk_core``, flops             7,824  3.759 to 4.153 (0.394)  2.050 to 2.294 (0.244)  1.360 to 1.535 (0.175)
``clk_core``, SRAM clock pins   16     3.900 to 4.098 (0.198)  2.119 to 2.265 (0.146)  1.383 to 1.513 (0.130)
``clk_sample``, flops           616    1.286 to 1.310 (0.024)  0.722 to 0.737 (0.015)  0.490 to 0.501 (0.010)
``clk_apb``, flops              92     0.655 to 0.663 (0.008)  0.371 to 0.377 (0.006)  0.255 to 0.260 (0.005)
==============================  =====  ======================  ======================  ======================

Sign-off measured the mean arrival at the port registers, and their largest
distance from it, as follows.

==============  ===============  ==============  ==============  ==============
Clock           Port registers   slow            typical         fast
==============  ===============  ==============  ==============  ==============
``clk_core``    531              3.860 (0.108)   2.133 (0.073)   1.418 (0.063)
``clk_sample``  70               1.238 (0.007)   0.700 (0.005)   0.477 (0.003)
``clk_apb``     83               0.639 (0.004)   0.367 (0.003)   0.252 (0.002)
==============  ===============  ==============  ==============  ==============

The core's port registers see the edge 0.22 ns earlier than in release 1.3
at the slow corner (0.13 ns at typical, 0.09 ns at fast), and the farthest
of them lies 0.108 ns from that mean, where release 1.3 has 0.110 ns. The
sample and APB registers see it later, by 0.25 and 0.10 ns at the slow
corner (0.14 and 0.06 ns at typical, 0.10 and 0.04 ns at fast), and their
trees have 4 and 2 levels where release 1.3's have 2 and 1. A chip tree
balanced for release 1.3 must therefore be balanced again for all three
clocks, and any difference that remains comes off the budgets as described
in section Clocks.

The port budgets are those of release 1.3. Both releases take their
constraints from the same file, and the port entries of their sign-off
configurations are equal, so the budgets, drivers, loads, uncertainties and
derates of section Pins and port timing hold unchanged. They still count
from the reference pin, which now arrives at the times of the table above.
Sign-off met every budget in R39. Its worst setup slack was +0.404 ns
(functional mode, slow corner, inside the second butterfly unit) and its
worst hold slack +0.086 ns (fast corner, both modes), on the scan path from
``u_peak_unit.square_cross[19]`` to the scan input of
``u_peak_unit.square_cross[2]``. The worst output paths had +1.882 ns of
setup (``result_data[10]``, slow), where release 1.3 has +3.719 ns
(``result_valid``, R32), and +0.286 ns of hold (``apb_pready``, fast).

Views
~~~~~

``make views`` writes the hand-off views of release 2.0 from its final
layout into ``build/handoff_bu2/``. They are the 14 files of section
Hand-off views, with the abstract on the new outline, and three files that
releases 1.0 to 1.3 do not hand off. ``manifest.tsv`` lists all 17 with the
columns given there. The views of R39 were written at commit ``f087267``
from a clean tree.

=================================  ========  ==================================================
File                               Estimate  Content
=================================  ========  ==================================================
``hongze_caf.def``                 no        final DEF with placement, routing, supply nets and
                                             the keep-out
``hongze_caf_scan_chains.json``    no        each chain from ``scan_in`` to ``scan_out``,
                                             traced on the logic netlist, with its clock, length,
                                             shift latency and flops in order
``hongze_caf_power_sources.toml``  no        the IR-drop feed points at both ends of every met5
                                             stripe, as sign-off used them
=================================  ========  ==================================================

``make views`` hands off the feed points only if they equal those derived
afresh from the final DEF, and it writes no manifest if any view is missing
or empty. The abstract is compared with the final DEF as in section
Hand-off views, and all items passed on the views of R38 and of R39.

Release 2.1
-----------

Release 2.1 is release 2.0 with every SRAM port and the largest idle
register groups clock-gated (Hongze-CAF specification, section Release 2.1:
power recovery). Its function, ports, register map (``CONFIG`` reads
0x0108_0202), result words, resets, scan ports, cycle counts (7,445 a
hypothesis) and outline are release 2.0's. Its figures come from R47, the
layout of commit ``0349c92`` and its sign-off run. It is not signed off: the
power goal is missed (below), and the own clock-slew check and the
abstract comparison are listed in the pending list.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, keep-out, grid and IR-drop feed points are release 2.0's:
its final DEF gives exactly release 2.0's feed points
(``signoff/power_sources_bu2.toml``), 144 on each rail. The pins keep their
edges, layers, shapes, groups and allowed ranges, but the pin placer chose
their positions from release 2.1's own placement, so 241 pins of the LEF
abstract lie elsewhere in their ranges than in release 2.0
(``make check-abstract-bu2p``). A chip that routed to release 2.0's pins
must route to release 2.1's again until its floorplan takes release 2.0's
positions.

Power
~~~~~

On the same sustained workload, at the typical corner with 5 mW added for
each macro:

=========================================  ===========  ===========
Part (mW)                                  Release 2.0  Release 2.1
=========================================  ===========  ===========
Clock network                              21.9         28.5
Registers                                  26.6         20.8
Other logic                                17.7         18.4
Macros, from their Liberty view            31.3         12.6
Macros, 5 mW added for each of eight       40.0         40.0
Total                                      137.6        120.2
Energy a hypothesis (nJ)                   12,292       10,740
=========================================  ===========  ===========

Release 2.0's column is R39's. The goal of release 2.1 is 118.0 mW and
10,543 nJ a hypothesis, so both are missed by about 2%. The static IR drop
is 0.33% and the worst current density 0.480 of its limit.

Clocks and timing model
~~~~~~~~~~~~~~~~~~~~~~~

The core tree is deeper than release 2.0's, because every clock-tree pin is
held within 0.150 ns at every corner. The mean arrival at the registers of
each port's paths, as sign-off times the port budgets, and the core tree at
the slow corner:

============================  ========  ========  ========
Mean arrival (ns)             ss        tt        ff
============================  ========  ========  ========
``clk_core``                  6.138     3.369     2.245
``clk_sample``                1.588     0.888     0.600
``clk_apb``                   1.111     0.620     0.420
============================  ========  ========  ========

The core tree's mean latency is 6.44 ns at the slow corner with 0.526 ns of
skew (``make bu2p-clock-trees``), against release 2.0's 4.01 ns and
0.394 ns (R38), so a chip tree balanced for release 2.0 must be balanced
again for about 2.4 ns more insertion delay on ``clk_core`` at the slow
corner.
The port skew is 0.164 ns. The Liberty models of release 2.1
(``build/handoff_bu2p``, three corners, each written in a session of its
own) carry these latencies, so they replace release 2.0's in the chip's
timing.

Releases 1.4 and 2.0.1
----------------------

Releases 1.4 and 2.0.1 are releases 1.3 and 2.0 with the bridge's reply
kept through a core reset (Hongze-CAF specification, section APB reset and
the bridge), each made as a functional ECO on the routed layout of the
release it mends. A refused access that meets a core reset now always ends
with ``apb_pslverr``, so software can count queued searches by the pushes
that complete without it. No register tells the new releases from the old.

What changes for the chip:

* One path of the bridge. The reply's error bit has no reset, so its flop
  loses its recovery and removal arcs against ``rst_core_n``, and the
  asynchronous path from ``rst_core_n`` to the ``apb_pslverr`` output flop
  is gone. A chip-level reset-domain check finds no reset of the core
  reaching that output any more.
* Pins, abstract and supply. Ports, pin shapes and order, outline, the LEF
  abstract (byte for byte the mended release's) and the supply nets (line
  for line) are unchanged. ``make views`` writes the views into
  ``build/handoff_eco4/`` and ``build/handoff_bu2_eco1/`` with their
  manifests, and the timing models and parasitics differ from the mended
  release's only at the reply flop, one tie cell and the two rerouted nets.
* Timing, power and scan. Setup and hold slack, port timing, clock
  latencies, power and the scan chains are those of the mended release.

Hand-off views
--------------

``make views`` writes the hand-off views from the final layout into
``build/handoff/``, and ``make signoff`` runs it ahead of the sign-off
command. The views belong to the layout they were written from and must be
used together, because the netlists, the parasitics and the mode constraints
name the same instances and nets. They are written again after each layout
run. ``manifest.tsv`` lists each file with its size, SHA-256, corner and
mode, whether it is an estimate, the script and make step that wrote it, its
source with that file's time, and the commit and state of the tree. Only
the files it lists belong to the hand-off. The views of R08 were written at
commit ``bf659b6`` from a clean tree.

============================  ========  ==================================================
File                          Estimate  Content
============================  ========  ==================================================
``hongze_caf.gds``            no        final layout, SRAM macros merged, each pin shape
                                        on the drawing datatype as well as the pin
                                        datatype
``hongze_caf.lef``            no        abstract of the block (see below)
``hongze_caf_logic.v``        no        final netlist with the scan chains, without taps,
                                        fill and decaps and without supply pins
``hongze_caf_physical.v``     no        final netlist of all instances, with supply pins
``hongze_caf_slow.lib``       yes       timing model of the slow corner, functional
                                        mode, propagated clocks
``hongze_caf_typical.lib``    yes       the same at the typical corner
``hongze_caf_fast.lib``       yes       the same at the fast corner
``hongze_caf_slow.spef``      no        parasitics of the slow corner
``hongze_caf_typical.spef``   no        parasitics of the typical corner
``hongze_caf_fast.spef``      no        parasitics of the fast corner
``hongze_caf_func.sdc``       no        constraints of the functional mode
``hongze_caf_shift.sdc``      no        constraints of the scan shift mode
``approved_cells.txt``        no        standard cells that the block may use
``approved_cells.py``         no        the script that derives that list from the kit
============================  ========  ==================================================

=========  ===================  ================
Corner     Cells                Extraction rules
=========  ===================  ================
slow       ss, 1.60 V, 100 C    max
typical    tt, 1.80 V, 25 C     nom
fast       ff, 1.95 V, -40 C    min
=========  ===================  ================

The logic netlist is the one to simulate, time and generate patterns from.
It keeps the antenna diodes, because they load their nets and the
parasitics name them. The physical netlist is the one to compare with the
GDS.

Each timing model is written from the constraints of the block less their
``set_driving_cell`` lines, which would otherwise add the delay of the driver
to each arc. The model leaves out path exceptions given with ``-through`` or
``-to``, so it can be tighter than the block itself. The mode constraints are
those of the block, read with the trees built. In them each port delay counts
from the clock pin of one register of its domain, the one whose arrival is
nearest the mean arrival of its clock at the slow corner
(``-reference_pin``), and each file keeps the drivers and the load of the
next section. ``hongze_caf_func.sdc`` holds ``scan_en`` and ``scan_mode`` at
0, and ``hongze_caf_shift.sdc`` holds both at 1 and runs all clocks at
40 ns.

The abstract is a ``CLASS BLOCK`` of the full outline. Its signal pins are the
edge shapes of the next section, with their antenna areas, and ``VDD`` and
``VSS`` are pins made of the met5 stripes (section Power). It obstructs li1
and met1 to met4 over the whole die except the keep-out. On met2 and met3 it
leaves a notch round each pin, with the largest spacing of the layer on all
sides (0.28 um on met2, 0.40 um on met3), so that a wire of the chip can reach
the pin from the edge. The keep-out has no obstruction and no pin below met5.
The abstract has no obstruction on met5, where the block has nothing but the
supply stripes (the macros have no met5). Before it is handed off, the
abstract is compared with the final DEF in size, pins, pin shapes, supply
stripes, keep-out and obstructions, and in R08 all items passed.

Pins and port timing
--------------------

The floorplan confines each group of pins to a range of its edge, and the
placer picks the positions inside it. They change with each layout, so the
abstract of the same layout gives them. Positions below are pin centres.

=====  =====  =====  ======================  ======================  ===========================================
Edge   Layer  Count  Allowed range           R08                     Pins
=====  =====  =====  ======================  ======================  ===========================================
west   met3   70     y 587.30 to 1,073.00    y 693.94 to 994.50      ``clk_sample``, ``rst_sample_n``, ``sample_*``
east   met3   66     y 587.30 to 1,073.00    y 587.86 to 676.26      ``result_valid``, ``result_ready``,
                                                                     ``result_data``
south  met2   104    x 1,314.00 to 1,814.00  x 1,314.91 to 1,813.55  ``clk_core``, ``clk_apb``, ``rst_core_n``,
                                                                     ``rst_apb_n``, ``apb_*``, ``scan_*``
=====  =====  =====  ======================  ======================  ===========================================

A met3 pin is 0.80 um deep and 0.30 um wide, and a met2 pin 0.485 um deep
and 0.14 um wide. No pin lies on the north edge, and the east range ends
below the keep-out.

The budgets below are the chip's share of each port path. They count from the
clock edge at the registers of the block, that is from the reference pin of
the mode constraints, and not from the clock port. The registers of the chip
at these ports must therefore see the clock edge at about that time (section
Clocks). An input delay of 0 to 18.0 ns lets the chip's data arrive up to 18.0
ns after that edge, and its minimum of 0 means that the input must not change
before the edge. An output delay of 0 to 6.0 ns leaves the chip 6.0 ns before
the next edge for its wire and setup, and asks for no hold beyond the edge.

==============  ============  ============  ==================================================
Clock           Input delay   Output delay  Ports
==============  ============  ============  ==================================================
``clk_sample``  0 to 18.0                   ``sample_a_valid``, ``sample_a_data``,
                                            ``sample_b_valid``, ``sample_b_data``
``clk_sample``                0 to 18.0     ``sample_a_ready``, ``sample_b_ready``
``clk_core``    0 to 5.4                    ``result_ready``
``clk_core``                  0 to 6.0      ``result_valid``, ``result_data``
``clk_apb``     0 to 10.0                   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                            ``apb_paddr``, ``apb_pwdata``
``clk_apb``                   0 to 10.0     ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
                                            ``apb_irq``
``clk_core``    0 to 8.0      0 to 8.0      ``scan_in[5:0]``, ``scan_out[5:0]``
``clk_sample``  0 to 8.0      0 to 8.0      ``scan_in[6]``, ``scan_out[6]``
``clk_apb``     0 to 8.0      0 to 8.0      ``scan_in[7]``, ``scan_out[7]``
``clk_core``    0 to 8.0                    ``scan_en``, ``scan_mode``
none            asynchronous                ``rst_core_n``, ``rst_sample_n``, ``rst_apb_n``
==============  ============  ============  ==================================================

All delays are in ns. The scan figures are those of the shift mode, a fifth
of its 40 ns period. In the functional mode the scan ports get a fifth of
their chain's clock period (2.4, 8.0 and 4.0 ns), and ``scan_en`` and
``scan_mode`` are held at 0. The share of the block itself, the period
less the external delay and the setup uncertainty, is derived in Hongze-CAF
implementation, section Port budgets.

The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each data input
(resets and scan ports included), a ``sky130_fd_sc_hd__clkbuf_8`` driving
each clock and 0.02 pF (20 fF) on each output. A weaker driver or a larger
load takes its time from the chip's share. The constraints set a setup
uncertainty of 3% of each period, a hold uncertainty of 0.05 ns and derates
of 5% on cells and wires and 10% on the macros. With these, sign-off's worst
setup slack in R08 was +0.487 ns (functional mode, slow corner, inside the
delay accumulator) and its worst hold slack +0.070 ns (fast corner). The
worst port paths had +3.725 ns at an output (``result_data[49]``, slow) and
+0.281 ns of output hold (``result_data[6]``, fast).

Clocks
------

==============  ======  =========  ==================================================
Port            Period  Frequency  Domain
==============  ======  =========  ==================================================
``clk_core``    12 ns   83.3 MHz   processing, memories, registers, result port
``clk_sample``  40 ns   25 MHz     sample ports, pairing, FIFO write side
``clk_apb``     20 ns   50 MHz     APB bridge, ``apb_irq``
==============  ======  =========  ==================================================

The three clocks are mutually asynchronous (Hongze-CAF specification,
section Clocks). All crossings between them lie inside the block, so the
chip can feed them from independent sources at any phase. The block neither
generates nor forwards a clock. In the shift mode all three run at 25 MHz.

The clock tree of the chip must allow for the insertion delay of the block,
from the clock port to the clock pins inside. The table gives the earliest and
the latest sink of each group, with the skew between them in parentheses.
These are late arrivals in ns, derates included, from the clock-tree report of
R08. The core tree is 10 to 12 levels deep, the sample tree 2 and the APB tree
1.

==============================  =====  ======================  ======================  ======================
Sinks                           Count  slow                    typical                 fast
==============================  =====  ======================  ======================  ======================
``clk_core``, flops             6,510  3.968 to 4.266 (0.298)  2.181 to 2.351 (0.170)  1.453 to 1.567 (0.113)
``clk_core``, SRAM clock pins   16     4.033 to 4.215 (0.182)  2.214 to 2.299 (0.085)  1.470 to 1.523 (0.053)
``clk_sample``, flops           616    0.997 to 1.021 (0.024)  0.558 to 0.573 (0.014)  0.377 to 0.387 (0.010)
``clk_apb``, flops              90     0.535 to 0.542 (0.007)  0.300 to 0.304 (0.004)  0.202 to 0.206 (0.003)
==============================  =====  ======================  ======================  ======================

The registers that serve the ports lie closer together. Sign-off measured
their mean arrival and their largest distance from it as follows.

==============  ===============  ==============  ==============  ==============
Clock           Port registers   slow            typical         fast
==============  ===============  ==============  ==============  ==============
``clk_core``    530              4.079 (0.110)   2.267 (0.058)   1.511 (0.046)
``clk_sample``  70               0.987 (0.007)   0.560 (0.005)   0.379 (0.004)
``clk_apb``     82               0.540 (0.005)   0.306 (0.004)   0.208 (0.003)
==============  ===============  ==============  ==============  ==============

A chip register that exchanges data with the block should see its clock
edge when these registers do. Any difference comes off the budgets of the
previous section, in one direction from setup and in the other from hold.

Resets
------

``rst_core_n``, ``rst_sample_n`` and ``rst_apb_n`` are active low. Each is
asserted asynchronously and released through a synchronizer on its clock. A
reset must stay asserted for at least 200 ns with all three clocks running,
which is five ``clk_sample`` periods. The specification gives no order of
release. Each domain is released by a synchronizer of its own, and a reset
reaches the other domains only as a synchronized level that clears their
halves of the crossings on their clocks, so the chip may assert and release
the three in any order, together or alone (Hongze-CAF specification, section
Resets), but for one order that the known fault below rules out for now. The testbench releases them in a random order 200 to 400 ns after
start-up and applies resets of exactly 200 ns, alone and together (Hongze-CAF
testbench, section Stimulus).

No port accepts a transfer while the logic behind it is in reset. A reset
of one domain alone does the following at the ports.

==================  ==========================================================
Reset alone         Effect at the ports
==================  ==========================================================
``rst_sample_n``    Both sample ready outputs stay low. A capture in progress
                    is aborted, stays incomplete and sets ``EVENTS[2]``
                    (capture aborted), so a search on it gives an error
                    record. An arm that arrives during the reset waits until
                    the reset has ended.
``rst_core_n``      ``result_valid`` drops and the record in flight is lost,
                    so the consumer finds the next record by bit 63 of its
                    header. Both sample ready outputs drop and an open capture
                    closes. A word can still be taken, and is dropped, on the
                    first three ``clk_sample`` edges after the assertion.
                    Queue, search, registers and result FIFO clear. In
                    releases 1.4 and 2.0.1 an APB transfer that is open when
                    the reset arrives completes once: with ``apb_pslverr`` if
                    the core had not answered it, and otherwise with the
                    core's reply or ``apb_pslverr``, so a refused access
                    always ends with ``apb_pslverr``. In releases 1.0 to 1.3,
                    2.0 and 2.1 a refused access that the core answered just
                    before the reset can complete without ``apb_pslverr``
                    (read data 0), so a push refused for a full queue then
                    reads as accepted. Later transfers complete with
                    ``apb_pslverr``, read data 0 and no effect until the reset
                    ends. A transfer that straddles the release completes
                    exactly once.
``rst_apb_n``       The APB side of the bridge clears and drops its request.
                    A request that the core has already taken is still
                    served, so an open transfer has been served once or not
                    at all, and ``apb_irq`` stays low until the reset ends.
==================  ==========================================================

Releases 1.0 to 1.2 have a known fault of the bridge when the resets
overlap in one order. If ``rst_apb_n`` is released first and ``rst_core_n``
25 to 70 ns after it, a transfer started right after the APB reset is
answered with ``apb_pslverr`` but still served by the core, and the next
read can return the earlier transfer's data (Hongze-CAF testbench, section
Known faults). With those releases the chip must release ``rst_core_n`` no
later than ``rst_apb_n``, or start no APB transfer after an APB reset until
the core reset has ended. Release 1.3 corrects the fault and needs neither.
A master must end a transfer that is open when ``rst_apb_n`` asserts, in
every release, or the transfer may be served twice.

In the shift mode ``scan_mode`` lets each reset port drive its flops
directly, past the synchronizer, so the tester must hold the resets
inactive while shifting.

Scan
----

=================  ===  ==============================================================
Port               Dir  Use
=================  ===  ==============================================================
``scan_en``        in   shift enable, and test enable of every clock gate
``scan_mode``      in   lets each reset port drive its flops past the synchronizer
``scan_in[7:0]``   in   chain inputs
``scan_out[7:0]``  out  chain outputs
=================  ===  ==============================================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. To shift, the tester
sets ``scan_mode`` and ``scan_en`` to 1 and runs all clocks at 25 MHz
(40 ns). In functional use the chip holds both at 0. The chains are stitched
by location in the layout, so their order and lengths change with each
layout and must be read from the logic netlist of the same hand-off.
``make signoff`` traces them there and shifts a pattern through each in the
simulator. In R08 each chain delivered its pattern after as many clocks as the
trace gives, and the chains were these.

=====  ==============  ======
Chain  Clock           Flops
=====  ==============  ======
0      ``clk_core``    1,087
1      ``clk_core``    1,083
2      ``clk_core``    1,085
3      ``clk_core``    1,085
4      ``clk_core``    1,085
5      ``clk_core``    1,085
6      ``clk_sample``  616
7      ``clk_apb``     90
=====  ==============  ======

All 7,216 flops of the block are on a chain, and none of them takes the
falling edge or is inverted. The longest chain loads in 43.5 us.

Power
-----

The block has no ring and no supply pin below met5. Its pins are the
horizontal met5 stripes of its grid, 1.6 um wide, which run from x 10.12 to
2,711.70 (the core's width) and so end 10.12 um inside the west and east
edges. ``VDD`` and ``VSS`` alternate every 13.6 um.

=======  =======  ======================  ==========  ==========  ====================
Net      Stripes  Centre lines, y (um)    Pitch (um)  Width (um)  Ends, x (um)
=======  =======  ======================  ==========  ==========  ====================
``VSS``  71       24.48 to 1,928.48       27.2        1.6         10.12 and 2,711.70
``VDD``  70       38.08 to 1,914.88       27.2        1.6         10.12 and 2,711.70
=======  =======  ======================  ==========  ==========  ====================

The chip's grid must join both ends, west and east, of every stripe on met5,
which makes 142 joins for ``VSS`` and 140 for ``VDD``. Sign-off feeds the
block at these 282 points, the centre of each stripe's end square
(x 10.92 and 2,710.90). A stripe held at one end only drops about four times
as much along its length (Hongze-CAF implementation, section IR-drop
estimate).

The share of the block in the IR-drop budget is 3% of 1.8 V, 54 mV, on each
rail, measured from those feed points with ideal supplies there. The drop in
the chip up to the feed points is not part of it and must be carried in the
budget of the chip. In R08 the static drop was 5.22 mV (0.29%) on ``VDD``, at
``u_capture_a1`` (1,134.59, 379.03), and 4.95 mV (0.27%) on ``VSS``, at
``u_capture_b_odd`` (1,134.59, 1,282.93).

Current density is checked on the currents of the sign-off IR run against
the technology LEF's DC limits (``make check-current-density``). The LEF
states them at a junction temperature of 90 C, the slow corner is at 100 C,
and the kit gives no derating, so the margins below are what covers that
gap. On releases 1.2 and 1.3 every met4 and met5 stripe, feed point and
via4 is within its limit (R15, R20). Release 1.3 has release 1.2's supply
nets, and its figures equal release 1.2's.

==============================  ==========================  ==========================
Worst item (ratio to limit)     Releases 1.0 and 1.1        Releases 1.2 and 1.3
==============================  ==========================  ==========================
via4, ``VSS``                   1.025 (2.55 mA, one cut)    0.595 (1.48 mA a cut)
via4, ``VDD``                   0.886 (2.21 mA, one cut)    0.512 (1.27 mA a cut)
met5 segment                    0.163                       0.186
met4 segment (macro ring)       0.314                       0.332
Feed point, ``VSS``             0.145 (2.36 mA)             0.164 (2.66 mA)
Feed point, ``VDD``             0.126 (2.04 mA)             0.142 (2.31 mA)
==============================  ==========================  ==========================

The worst via4 of both columns is the crossing of the ``VSS`` stripe at
y 378.08 with the ``vssd1`` ring of ``u_capture_a0`` (x 51.91). The analysis
puts each macro's 5 mW on one node of its ring, so the crossing nearest that
node takes most of the macro's current, and a real macro spreads it over
its ring. With two cuts the crossing has half the resistance and draws
2.96 mA where the single cut drew 2.55 mA, so each cut carries 0.595 of its
limit rather than half of 1.025. The chip's straps must deliver the feed
point currents at each stripe end. Releases 1.0 and 1.1 keep their single
cut, and their item stands open in the pending list.

The power is taken over the steady part of the testbench's sustained
workload (the four searches of ``workload`` run twice with the queue kept
full, 2.56 ms), in the functional mode at the typical corner. The activity
comes from a simulation without cell delays, so glitch power is left out.
The macros' Liberty view gives them 31.3 mW on this workload, and the
analysis adds the 5 mW for each active macro that the sign-off limits set.
All eight are active in the workload.

=========================================  ======
Part                                       mW
=========================================  ======
Clock network                              11.6
Registers                                  20.2
Other logic                                9.2
Macros, from their Liberty view            31.3
Macros, 5 mW added for each of eight       40.0
Total                                      112.3
=========================================  ======

The power and the drop are estimates, because the macros' share rests on
their typical view and the added 5 mW.

Keep-out for the process monitor
--------------------------------

The keep-out covers the block from (2,312.42, 1,553.12) to its north-east
corner (2,721.82, 1,944.80), 409.40 by 391.68 um. That is 15% of the block's
width by 20% of its height, widened to the site and row grid by 1.13 um to
the west and 2.72 um to the south. It is a placement blockage, so it holds
no cell, and the final DEF of R08 has no pin, wire or via of the block in it
below met5. Only the met5 supply stripes cross it, 14 of each net (``VDD``
from y 1,561.28 and ``VSS`` from y 1,574.88 upward). The monitor and its
wiring may use li1 to met4 anywhere in the keep-out, and must stay off met5
where the stripes run.

Known risks
-----------

The chip must carry the following risks.

* The SRAM read has half a core cycle, from the falling edge that launches
  ``dout`` to the next rising edge, and that time is checked against the
  macros' typical view only. The kit's other ``1rw1r`` macro reads in 5.9 to
  7.8 ns in its 100 C view, so if these macros slow down the same way, the
  half cycle is too short at the slow corner (Hongze-CAF implementation,
  section Read timing). Any timing figure that passes through a macro is
  an estimate for that reason.
* The capture of ``dout`` on the rising edge assumes that the macro holds
  ``dout`` valid for at least 0.20 ns after the rising edge at its clock pin,
  at all corners (Hongze-CAF specification, section Memory read timing).
  The Liberty view has no arc for this, so it is an assumption and not a
  figure of the kit. The project's check of that window passed in R08
  for all 320 capture flops. The worst margin was +0.158 ns at the fast
  corner, at port 1 of ``u_capture_b_odd`` (+0.168 ns typical, +0.226 ns
  slow), so at that port the read still works if ``dout`` stays valid for
  only 0.042 ns after the edge.
* The 136 driven SRAM address and mask pins meet the macros' slew limit of
  0.040 ns (10% to 90%) at all corners, with little margin at the slow
  corner. The worst pin in R08 was ``u_fft_engine.u_bank2.u_macro/addr1[6]``
  with 0.0371 ns at the pin and 0.0278 ns at its driver in the cells' terms
  (20% to 80%, limit 0.030 ns), against 0.0247 ns at typical and 0.0191 ns at
  fast. The limit comes from the typical view, and the relation between the
  two measures assumes a linear edge. 21 of the 168 pin inverters lie
  beyond the floorplan's aim of 10 um from their pin, 14.78 um at most,
  which the slew figures already include.
* The power and the IR drop are estimates, for the reasons given under
  Power.
* No test patterns have been generated. The scan chains were traced and
  shifted in simulation only.
* One via4 at the ``vssd1`` ring of ``u_capture_a0`` is 2.5% over its DC
  current limit in the static analysis, for the reason given under Power.

Sign-off's pending list was empty at the end of R08. It now lists the
current density of that via4, for both releases, as an own check.
