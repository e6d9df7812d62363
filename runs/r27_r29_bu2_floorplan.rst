R27 to R29: the derivative's synthesis, outline and floorplan
=============================================================

Release 2.0 is release 1.3's function with ``BUTTERFLY_UNITS = 2``, built
by ``make bu2-source`` and synthesized by ``make bu2-synth`` (R27) with
release 1.0's script and settings. R28 placed it on the outline that the
floorplan rule derives from that synthesis, and R29 tried placements at
global route until one routed.

R27: synthesis
--------------

==========================  ============  ============  ============
Figure                      Release 1.3   R01, 2 units  R27, 2 units
==========================  ============  ============  ============
Cells without the macros    40,014        50,745        50,696
Registers                   7,221         8,526         8,532
Standard-cell area (um2)    435,822       not recorded  540,649
Synthesis estimate, 12 ns   met, +0.06    met           met, +0.24
==========================  ============  ============  ============

The count is 1.33 times the specification's estimate of 38,000 for two
units and 49 below R01's, from the same RTL with the patches of releases
1.1 and 1.3, which add about 50 cells. By cell class: 8,532 flops, 4
clock gates, 22,476 other logic cells, 7,715 NAND2, 8,217 NOR2, 3,583
inverters, 167 buffers and 2 ties. Synthesis took about 2 minutes on 4
threads.

By unit, each module synthesized alone with the block's script, cell list
and clocks (``make bu2-unit-counts``, about 20 s):

======================  ===========  ===========  ======
Unit                    One unit     Two units    Growth
======================  ===========  ===========  ======
Front end               18,880       18,880       0
FFT engine              6,934        12,634       +5,700
Peak unit               4,060        9,353        +5,293
Search controller       4,155        4,155        0
Sample FIFO             1,784        1,784        0
Result FIFO             1,531        1,531        0
Registers               854          846          -8
APB bridge              358          358          0
Capture writer          281          281          0
Four capture wrappers   268          268          0
Synchronizers, gates    16           16           0
Sum of units            39,121       50,106       +10,985
Whole block, flat       40,014       50,696       +10,682
======================  ===========  ===========  ======

The second unit adds 10,985 cells by unit, close to the plan's 10,750: the
FFT engine's second butterfly with its twiddle ROM and the wider
crossbars and sequencer (+5,700), and the peak unit's two more lanes
(+5,293). R01's peak unit figure of 8,354 was of the two-unit size. The
flat block holds 590 more cells than its units, mainly buffers and logic
restructured for wires across the whole block, less the 64 port 0 capture
flops of the A memories that nothing reads at the top.

R28: first placements
---------------------

The rule (45% starting utilization of cells and macros on a 1.4 : 1
rectangle) gives a die of 2,781.62 x 1,988.32 um and a core of 10.12,
10.88 to 2,771.50, 1,977.44 um. The keep-out is 2,363.02 to 2,781.62 by
1,588.48 to 1,988.32 um, the spine runs from 594.20 to 1,107.50 um and the
front-end column from 1,476.14 to 1,711.66 um. Release 1.0's arrangement
holds with no change to the script: each macro keeps its size, and the
added width and height go into the spine and the column.

=====  ==================================================  =========  ========================
Trial  Butterfly placement                                 Place WNS  Result
=====  ==================================================  =========  ========================
a      free                                                +0.239     units stacked north and
                                                                      south in the eastern spine
b      one region a unit, west and east halves of the      -9.032     the unit's logic left
       eastern spine, registers only                                  outside its region
c      as b, with the registers' fan-in logic              +0.517     global route failed
=====  ==================================================  =========  ========================

In trial b the placer pulled each unit's registers into its region and
left the multiplier logic between them where it was, so a twiddle register
reached its product register over 9 ns. Trial c adds to each region the
cells in the fan-in of its registers that no other unit's registers reach
(about 8,700 a unit). Placement then met timing, but global routing ended
with 10,132 tracks of overflow and stopped (GRT-0116). The wire length was
5.19 m, against 3.49 m for release 1.0. The overflow was vertical, in the
60 um gaps between the bank columns and the 40 um channel east of them.
The nets there were the sequencer's peak bins and the result data: with
the regions filling the eastern spine at the placer's density of 0.5, the
sequencer and the result FIFO had moved to the strip south of the lower
bank row.

R29: global-route trials
------------------------

Each trial placed the derivative and ran global routing in a scratch build
on 4 threads.

=====  ==================================  =======  ===========  =========  ===========
Trial  Regions                             Density  Overflow     Wire (m)   Place WNS
=====  ==================================  =======  ===========  =========  ===========
A      none                                0.50     6            4.33       not run
C      west and east halves, 60 um clear   0.50     2,422        5.13       not run
D      as C                                0.35     7,214, fail  5.13       not run
F      north and south halves, 10 um       0.50     4,779, fail  4.84       not run
E      north and south halves, 60 um       0.65     11           4.57       +0.573
G      west and east halves, 60 um         0.65     9            4.50       +0.367
=====  ==================================  =======  ===========  =========  ===========

The standard cells fill only a sixth of the free core. At a density of 0.5
they spread out of the spine into the column and the strips beyond the
macro rows, and every such cell pulls wires through the gaps between the
macros. Keeping the regions 60 um clear of the macros left the crossbars
and the sequencer room at the bank pins (C against c), and a density of
0.65 kept the rest of the logic in the spine. Trial G, the plan's
arrangement with the two units side by side, was kept. The tightest area
after it is 114% of what detailed routing can fill, at (2,622, 690) um in
the eastern spine next to the lower banks' top edge. A lower density (D)
made it worse, and splitting the spine north and south (E, F) gave no
better result than G.

The density map of trial G shows the spine at 40 to 80% cell area along
its whole length, the two units side by side east of the column, and a
narrow stack of logic in the column north of the upper row, between
``u_capture_b_odd`` and ``u_bank0``, where the front end's tap reads of B
meet the search controller's command buses. The strips beyond the macro
rows hold only the write registers at the port 0 pins and the tap-read
registers north of B.
