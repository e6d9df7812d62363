Hongze-CAF implementation
=========================

``hongze_caf`` is built as one flat sky130hd block with a 12.0 ns core clock,
eight SRAM macros and one butterfly unit (``BUTTERFLY_UNITS = 1``). The first
synthesis gave 39,994 cells with one unit and 50,745 with two, and we took the
size nearest the 38,000-cell estimate (R01). A hypothesis then takes at most
about 12,600 core cycles (the specification, section Cycle budget), and the
top-level workload measured 12,557 with one unit. The same workload built
with two units by ``scripts/run_workload.sh 2`` measures 7,445 (R01).
Releases 1.0 to 1.3 are built so. Release 2.0 is the same function with two
units on a layout of its own (section Release 2.0).

The layout is derived from the synthesized netlist. ``scripts/floorplan.py``
sizes the die, places the macros and pins and writes the power grid, and the
stock OpenROAD flow (``flow/config.mk``) runs with the hooks in ``flow/``
from the floorplan to the GDS. ``make place`` stops after detailed
placement, ``make route`` adds the clock trees and routing, ``make final``
adds fill and writes the GDS, and ``make views`` writes the hand-off views
(Hongze-CAF integration, section Hand-off views). These are the GDS, the LEF
abstract, a Liberty model and SPEF for each corner, a logic netlist without
the physical-only cells and a physical one with every instance and its
supply pins, the SDC of each mode and the approved-cell list, and
``manifest.tsv`` names the script, source, commit, corner and mode of every
file and whether it is an estimate. Every figure below names the run that
made it.

=====  ======================================================================
Run    Content
=====  ======================================================================
R01    first synthesis, with one and with two units
R02    first placement of the one-unit netlist, with ideal clocks and wires
       estimated from placement
R03    trials that removed the global-route overflow at the front-end column
R04    trial 7 of R03 carried on through the trees, routing and fill to the
       GDS, with the sign-off command's slack, electrical and clock checks
R06    whole sign-off run on the layout of the RTL freeze, open only on the
       cycle goal of that time
R08    clock trials A to C on the placement of R06 (see Clocks), then a whole
       sign-off run of the current layout, which is trial B built again from
       the floorplan and gives each SRAM read port its own clock branch
=====  ======================================================================

=======================================  ========  ============  ========  ======
R04 by stage                             WNS (ns)  Hold (ns)     Overflow  Cells
=======================================  ========  ============  ========  ======
Placement (ideal clocks)                 +0.684    +0.108        n/a       85,011
Clock trees and repair                   +0.876    +0.100        n/a       85,681
Global route and repair                  +0.901    +0.102        0         86,213
Final (flow extraction, two corners)     +0.912    +0.090        n/a       86,289
Sign-off                                 +0.906    +0.086        n/a       n/a
=======================================  ========  ============  ========  ======

Setup is at the slow corner and hold at the fast corner, both in the
functional mode, and TNS is 0 at every stage. The flow's figures are its own
estimates, and only the last row comes from the sign-off command. The cell
counts include 41,661 taps (44,628 cells without them). In R04 the worst
setup path ran inside the Farrow, from ``u_farrow.mu_terms[9]`` to
``g_part[0].h2_high[18]``, and the worst hold path from the port
``sample_b_data[9]`` to ``u_sample_fifo.b_hold[9]``. The SRAM figures rest on
the macros' typical-only Liberty view, so they are estimates in any case.

The current layout is that of R08. The sign-off command and the project's
own checks gave these figures on it.

=========================================  ======================================
R08                                        Value
=========================================  ======================================
Verdict                                    ``SIGNOFF PASS``, 29 checks passed and
                                           five not applicable, own checks passed
Setup, func, ss 1.60 V 100 C               +0.487 ns
Setup and recovery, shift, ss              +5.299 ns
Hold, func and shift, ff 1.95 V -40 C      +0.070 ns
Core clock, mean latency and skew, ss      4.08 ns, 0.374 ns (sign-off)
Hold buffers in the final netlist          741
Read hold window, worst margin             +0.158 ns (fast)
SRAM address pin slew, worst, ss           0.0371 ns (10% to 90%)
Power on the workload                      112.3 mW (71.3 mW in the macros)
Static IR drop, VDD and VSS                0.29% (5.22 mV), 0.27% (4.95 mV)
Standard cells without taps and fill       44,867
Utilization                                47.8%
Router violations, DRC markers, LVS        0, 0, clean
Cycles per hypothesis (goal 12,600)        12,557
Mutants caught, all modules and control    28 of 30, 18 of 20
Line and branch coverage                   99.8%, 99.3%
=========================================  ======================================

The worst setup path now runs in the delay accumulator, from ``accel[5]``
to ``rate[31]``, and the worst hold path from the accumulator's
``fraction[15]`` to the scan input of
``u_search_controller.entry_delay[0][9]``.
The shift mode's worst figure is a recovery check from ``rst_core_n``.

Memories and their timing
-------------------------

Every macro is a ``1rw1r`` memory of the kit with 32-bit words. Sizes are from
the kit's LEF files.

=========================================  ======================================  =====  ===============  ==========
Instances                                  Macro                                   Words  Size (um)        Area (mm2)
=========================================  ======================================  =====  ===============  ==========
``u_capture_a0``, ``u_capture_a1``         ``sky130_sram_2kbyte_1rw1r_32x512_8``   512    683.10 x 416.54  0.2845
``u_capture_b_even``, ``u_capture_b_odd``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   512    683.10 x 416.54  0.2845
``u_bank0`` to ``u_bank3`` (FFT engine)    ``sky130_sram_1kbyte_1rw1r_32x256_8``   256    479.78 x 397.50  0.1907
=========================================  ======================================  =====  ===============  ==========

The eight macros cover 1.901 mm2. Capture A holds samples 0 to 511 in
``u_capture_a0`` and 512 to 1023 in ``u_capture_a1``. Its port 0 only writes
and its port 1 serves the front end. Capture B is split into even and odd
samples, and both of its ports read during a pass, so the four taps of one
output are read in one cycle. Its port 0 also takes the capture writes,
which never fall in a pass. Each spectrum bank writes on port 0 and reads on
port 1.

Read timing
~~~~~~~~~~~

The macro registers the address on the rising edge, drives ``dout`` after the
falling edge and holds it only until just after the next rising edge. The
wrappers (``caf_sram_512x32``, ``caf_sram_256x32``) capture ``dout`` on that
rising edge, and the spine registers it once more, so a read takes two cycles.
The read path therefore has half a cycle, from the falling-edge launch at
6.0 ns to the capture at 12.0 ns.

The kit gives the macros a typical view only (TT, 1.8 V, 25 C). The SDC
derates it by 10% early and late, against 5% for the cells, and the flow uses
the same view at both corners. The figures below are estimates for that
reason.

==========================================  ==============  ==============
Item (ns)                                   512 x 32        256 x 32
==========================================  ==============  ==============
Clock to ``dout``, typical view, by load    0.383 to 0.529  0.339 to 0.484
Same, derated by 10%                        0.421 to 0.582  0.373 to 0.532
Setup of address, ``csb`` and mask          0.103           0.103
Minimum period                              1.956           1.791
==========================================  ==============  ==============

The half cycle is budgeted as follows for the larger macro.

===============================================  ========
Half-cycle read budget                           ns
===============================================  ========
Falling edge to capture edge                     6.00
``dout`` after the falling edge, derated         -0.58
Capture flop setup (``sdfxtp_2``), R02           -0.63
Setup uncertainty                                -0.36
Left for the wire from ``dout`` to the flop      4.43
===============================================  ========

In R02 the worst read path had 3.33 ns of slack with ideal clocks. In R08
the worst setup slack of the whole block at sign-off is +0.487 ns, so every
read path has at least that. All of this rests on the typical view. The
kit's other ``1rw1r`` macro has a 100 C view in which the read takes 5.9 to
7.8 ns, so if our macros slow down the same way, the half cycle is too short
at the slow corner. No better view is installed, and the risk stays open
until the macros are characterized at the corners.

Read hold window
~~~~~~~~~~~~~~~~

The Liberty view has no arc for ``dout`` turning invalid after the rising
edge, so the timer does not check the hold side of the capture flops. The
specification (section Memory read timing) assumes that ``dout`` stays valid
for 0.20 ns after the rising edge at the macro's clock pin, at every corner,
and the testbench's macro model turns ``dout`` unknown 1 ns after that edge.

``flow/capture_flops.tcl`` finds every flop whose D is driven by a ``dout``
pin, right after the taps are in, and fixes it on a free site within 12 um
of the pin before global placement. Left to the placer in R02, they lay a
median 246 um and up to 709 um from their pins. ``make check-capture-flops``
fails if any of them lies more than 20 um from its pin.

Distance alone does not settle the window. ``make check-capture-hold``
holds each of the 320 capture flops to it at the slow, typical and fast
corners, on parasitics it extracts for each corner. A flop needs the lag of
its latest clock behind the earliest clock at the macro's pin, plus its
library hold and the 0.05 ns hold uncertainty, and the margin is 0.20 ns
less that need. The late-early spread on the clock path that the flop and
the macro share is taken off the lag, as the timer's reconvergence
pessimism removal does, because a shared buffer cannot be early and late at
once. The check fails on a copy of the constraints that makes one flop's
clock 0.30 ns late (``make test-check-capture-hold``).

On the R06 layout the check failed at port 0 of ``u_capture_b_odd``, with a
margin of -0.173 ns at slow, -0.048 ns at typical and +0.010 ns at fast. That
macro's clock pin and its flops parted at the tree's first branch, so the
derates of two separate paths of about 4 ns came on top of the lag. Before
the tree is built, ``flow/capture_clock.tcl`` (from ``flow/pre_cts.tcl``)
now gives each of the ten read ports one ``clkbuf_16``, placed at the middle
of its sinks, which clocks the macro's clock pin and its 32 capture flops.
The tree builder then balances these ten branches with the rest, and the
macro and its flops share their clock path at least down to that buffer,
whose spread is credited. The script stops if a capture flop hangs behind
another clock gate than its macro's.

==============================================  ==================  ==================
Capture flops (320)                             R06                 R08
==============================================  ==================  ==================
Pin to D, Manhattan                             3.8 to 11.9 um,     3.8 to 11.9 um,
                                                median 7.7 um       median 7.7 um
Worst hold-window margin, slow                  -0.173 ns           +0.226 ns
Worst hold-window margin, typical               -0.048 ns           +0.168 ns
Worst hold-window margin, fast                  +0.010 ns           +0.158 ns
==============================================  ==================  ==================

In R08 every port passes at every corner. The worst margin is +0.158 ns at
fast, at port 1 of ``u_capture_b_odd``, and no flop's clock lags its
macro's by more than 0.063 ns once the shared path is credited.

B address loop
~~~~~~~~~~~~~~

The delay accumulator adds the rate to the position, forms the four tap
words of the even and odd B macros from the sum and drives the address pins
in the same cycle (the specification, section Delay accumulator). The
carry out of the 32-bit fraction comes from a prefix tree and only selects
between two word sets that are formed from registers, so the tap logic runs
beside the adder and not behind it.

================================================  ========
B address loop, worst path in R02                 ns
================================================  ========
Period                                            12.00
Setup uncertainty                                 -0.36
Address setup at the macro                        -0.10
Available from the clock edge                     11.54
Clock to Q of ``fraction[19]`` (``sdfxtp_2``)     1.10
Adder, tap words, multiplexers and wires          8.50
Buffer and two inverters at the pin               0.55
Arrival at ``u_capture_b_odd`` ``addr1[8]``       10.15
Slack with ideal clocks                           1.39
================================================  ========

The accumulator is clocked through the front end's clock gate, while the B
macros take ``clk_core`` directly, so whatever time the macros' clock arrives
ahead of the gated branch comes off the 1.39 ns. With the trees built (R08)
the loop still has at least the block's worst setup slack of +0.487 ns.

Address and mask pins
~~~~~~~~~~~~~~~~~~~~~

The macro's Liberty view holds its address and mask pins to a slew of
0.040 ns, measured between 10% and 90%. The cells' views measure slew
between 20% and 80%, so on a linear ramp the same edge is held to
0.040 x 0.6 / 0.8 = 0.030 ns in their terms. No cell meets that through a
routed net, so every such pin gets a fixed chain of a ``buf_16``, which hides
the slew of the logic before it, and two ``clkinv_16``, which keep the
polarity. ``flow/sram_pin_inverters.tcl`` places the chain after the taps
are in, the last inverter first and as close to the pin as a free site
allows, and keeps repair off it. The flow's copy of the macro view
(``flow/sram_views.py``) drops the 0.040 ns limit, which would otherwise stop
repair at the slow corner.

Note that the timer gives the slew at a macro pin in the thresholds of the
macro's view and the slew at the inverter's output in those of the cells.
On the R06 layout at slow the worst pin (``addr1[5]`` of ``u_bank0``) read
0.0370 ns at the pin and 0.0277 ns at its inverter, which is the same edge
(0.0370 x 0.75), and with a copy of the SRAM view set to 20% and 80% the pin
read 0.0277 ns too. So the worst pin meets both the macros' 0.040 ns and
the 0.030 ns in the cells' terms. An earlier version of this section took
the 0.037 ns for a 20% to 80% figure, scaled it to about 0.049 ns and
called the pins over the limit. That was wrong.

``make check-sram-drivers`` reads the slew of every one of the 168 pins and
of its driver from the timer at the slow, typical and fast corners, on the
final SPEF. It fails on a pin over 0.040 ns, a driver over 0.030 ns, a pin
without a single driving cell, a constant on an address pin, or a mask pin
tied other than by a tie cell. The masks are tied, so 136 pins are driven.
``make test-check-sram-drivers`` sees the check fail on a copy of the layout
in which one pin's last inverter is a ``clkinv_1``.

===================================  ====================  ====================
SRAM pins, worst driven pin (ns)     R06                   R08
===================================  ====================  ====================
Slow, at the pin (10-90%)            0.0370                0.0371
Slow, at the inverter (20-80%)       0.0277                0.0278
Typical, at the pin                  0.0246                0.0247
Fast, at the pin                     0.0190                0.0191
===================================  ====================  ====================

The inverters aim at 10 um from their pin. Distance is reported as a figure
only, because the slew is what the macro needs. In R06 the farthest lay
14.78 um away (``addr1[5]`` of ``u_bank1``, between pin centres) and 21 of
168 lay beyond 10 um, and R08 gave the same figures. A ``clkinv_16`` cannot do
better at every pin. Its output pin lies 5.5 um inside the 11.04 um cell,
so with the 2 um halo a pin on the macro's side edge is already 8 um away,
and pins 5 to 7 um apart share rows (the banks' ``addr1[4]`` to
``addr1[7]`` lie within 2.1 um of each other, where only two such cells fit
within 10 um). No pin is listed as a macro pin held to the SDC. Sign-off's
electrical check, on its own extraction, passed with them in R08 and read
0.0372 ns at most at slow (``addr1[5]`` of ``u_bank3``).

Floorplan
---------

``scripts/floorplan.py`` reads the netlist and the LEF sizes and derives the
outline at 45% starting utilization: the standard-cell area of synthesis plus
the macro area, over the core. The die is 1.4 wide by 1 high, and the core is
the die less 22 sites at each side and 4 rows at top and bottom, rounded up
to whole sites and rows. The outline derived this way is now fixed in
``flow/flow.mk`` (``FLOORPLAN_DIE``), so a change of the RTL no longer moves
it.

=======================================  ====================================
Item                                     Value
=======================================  ====================================
Standard-cell area (synthesis)           435,948 um2
Macro area                               1,901,004 um2
Core area needed at 45%                  5,193,227 um2
Die                                      2,721.82 x 1,944.80 um (5.293 mm2)
Core                                     (10.12, 10.88) to (2,711.70, 1,933.92)
Core size                                2,701.58 x 1,923.04 um, 5,195,246 um2
Starting utilization                     45.0%
Utilization (R04), placed and final      47.5%, 47.8%
Utilization (R08), final                 47.8%
Placement density target                 0.50
=======================================  ====================================

The chip's process monitor sits above the north-east corner. The keep-out
spans 15% of the die width by 20% of its height, from the corner to
(2,312.42, 1,553.12), which is 409.40 by 391.68 um. It is pushed out by 1 um
and snapped to the site and row grid so that rail ends and pin shapes stay
clear. It is a placement blockage with obstructions on met1 to met4. Rows
that reach into it are cut back to its west edge, and so is the row just
below, whose upper rail lies on its edge. The met5 supply straps cross it,
and nothing else lies in it. An earlier picture of the layout showed a dark
band at its east end, which was KLayout's fill of cell boxes smaller than a
pixel and not a shape of the layout. ``flow/layout_png.py`` now draws the
picture from the DEF and the LEFs, with the macros named, the cell density
shaded, the pins grouped and the keep-out outlined.

The LEF abstract obstructs li1 and met1 to met4 over the whole die less the
keep-out, and leaves each pin a notch as wide as the layer's spacing, so the
chip can use those layers in the keep-out and nowhere else over the block.
The first abstract bloated the block's own shapes instead and put 37
obstruction rectangles into the keep-out. ``scripts/check_abstract.py``
holds the LEF to the final DEF and the keep-out when ``make views`` writes
it.

Macros
~~~~~~

The macros sit in two rows around a horizontal spine, which carries the data
flow from the sample pins on the west edge to the result pins on the east
edge. The capture macros form the western half, B above A, and the spectrum
banks the eastern half. The upper row is mirrored (``MX``, ``FS`` in DEF) and
the lower row upright (``R0``), so the read port 1 of every macro faces the
spine. Port 0 lies on the outer edge, which for A and the banks is the write
port. The script places the macros through the database, because
``place_macro`` would move their top edges off the 6.9 um grid (offset
0.8 um) that routing needs at their pins.

=====================  ======  =========================  =========================
Instance               Orient  Lower left (um)            Upper right (um)
=====================  ======  =========================  =========================
``u_capture_b_even``   MX      (49.68, 1,074.66)          (732.78, 1,491.20)
``u_capture_b_odd``    MX      (793.04, 1,074.66)         (1,476.14, 1,491.20)
``u_bank0``            MX      (1,651.86, 1,073.00)       (2,131.64, 1,470.50)
``u_bank1``            MX      (2,191.90, 1,073.00)       (2,671.68, 1,470.50)
``u_capture_a0``       R0      (49.68, 170.76)            (732.78, 587.30)
``u_capture_a1``       R0      (793.04, 170.76)           (1,476.14, 587.30)
``u_bank2``            R0      (1,651.86, 189.80)         (2,131.64, 587.30)
``u_bank3``            R0      (2,191.90, 189.80)         (2,671.68, 587.30)
=====================  ======  =========================  =========================

The banks' tops are the highest line of the macro grid at least 80 um below
the keep-out, and the upper capture macros share the banks' spine edge. Of
the height left below the spine, a quarter goes to the strip under the lower
row and the rest to the spine. The columns keep 40 um channels at the side
edges, where the macros' control pins sit, and 60 um between macros.

==============================================  ==========
Channel                                         Width (um)
==============================================  ==========
West core edge to the capture macros            39.56
Between the two capture columns                 60.26
Front-end column, capture macros to banks       175.72
Between the two bank columns                    60.26
Banks to the east core edge                     40.02
Strip under the lower row (capture, banks)      159.88, 178.92
Spine, from 587.30 to 1,073.00                  485.70
Bank tops to the keep-out                       82.62
Upper capture macros to the core top            442.72
==============================================  ==========

Two soft blockages keep global placement out of the spine at the column's
two mouths (see Routing below). The taps (``tapvpwrvgnd_1``, every 14 um) go into rows cut 2 um
clear of each macro, 41,661 of them in R04 and in R08.

Pins
~~~~

Pins are constrained to three edges, and none is placed on the north edge.

===============================================================================  =====  =====  ======================
Pins                                                                             Edge   Layer  Range (um)
===============================================================================  =====  =====  ======================
``clk_sample``, ``rst_sample_n``, ``sample_*``                                   west   met3   y 587.30 to 1,073.00
``result_*``                                                                     east   met3   y 587.30 to 1,073.00
``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, ``apb_*``, ``scan_*``  south  met2   x 1,314.00 to 1,814.00
===============================================================================  =====  =====  ======================

The west and east ranges are level with the spine. The east range ends 20 um
below the keep-out at the latest, here at the spine's top, so the result
path never squeezes past the corner. The south range is 500 um wide and
centred under the front-end column. The placer picks each position inside
its range, so the exact positions change with every layout and are taken
from the LEF abstract.

Clocks
------

Each of the three clocks has its own tree, built from its own port with
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` and routed on met3 and met4. The
core tree also drives the sixteen SRAM clock pins and four clock gates. The
gates (``caf_clock_gate``, an ``sdlclkp_4``) switch off the units that are idle
between passes. Their enables come from registers in the search controller
and are high while the unit is busy or has work pending.

=======================================  ==============================================
Tree branch                              Sinks (synthesis)
=======================================  ==============================================
``clk_core``, ungated                    2,334 flops, including the 192 capture flops of
                                         the capture macros, 8 SRAM clock pins
                                         (capture macros), 4 clock gates
Front-end gate                           2,114 flops
FFT gate                                 1,219 flops, including the 128 capture flops
                                         of the banks, 8 SRAM clock pins (banks)
Peak-unit gate                           739 flops
Capture-writer gate                      103 flops
``clk_sample``                           616 flops
``clk_apb``                              90 flops
=======================================  ==============================================

The capture flops take the rising edge after a read, as described under
Read timing. Each read port's macro clock pin and its 32 capture flops hang
on one ``clkbuf_16`` that ``flow/capture_clock.tcl`` adds before the tree is
built, as described under Read hold window, so the tree reaches ten such
branches instead of 330 separate sinks.

The SDC sets the setup uncertainty to 3% of each period and the hold
uncertainty to 0.05 ns. On-chip variation is a derate of 5% early and late on
cells and nets, and 10% on the macros. The tree is built without repair, the
SDC is read again with propagated clocks (``flow/post_cts.tcl``), and repair
then runs with a hold margin of 0.1 ns. In R08 hold repair added 170 buffers
after the tree and 571 after global routing, and the final netlist holds
741 instances named ``hold*`` (R04 had 104 and 548).

``make clock-trees`` extracts the routed layout at each corner and reports,
for each clock, the least, mean and most insertion delay from the port, the
skew and the depth in cells, at the flops and at the SRAM clock pins. It
fails if a flop or SRAM clock pin hangs on no tree, or on two, and
``make test-clock-trees`` sees it fail on a clock held at its port.

=================================  =====  ================  =====  =====  =====
Tree and sinks (R08, slow)         Count  Insertion (ns)    Mean   Skew   Depth
=================================  =====  ================  =====  =====  =====
``clk_core``, flops                6,510  3.968 to 4.266    4.163  0.298  10-12
``clk_core``, SRAM clock pins      16     4.033 to 4.215    4.124  0.182  10-12
``clk_sample``, flops              616    0.997 to 1.021    1.006  0.024  2
``clk_apb``, flops                 90     0.535 to 0.542    0.538  0.007  1
=================================  =====  ================  =====  =====  =====

Delays are late arrivals with the derates, at the flops' clock pins. The
core tree is deep rather than long. A trace of its latest sink on the R06
layout (``u_search_controller.entry_delay_accel[0][19]``) passes 12
``clkbuf`` stages of 0.24 to 0.42 ns each at slow, 4.36 ns in cells against
0.14 ns in wires. Most of levels 2 to 9 drive one to three loads, so they
are branch and balancing stages, and the depth, not the wire, sets the
latency.

The clock branches for the read ports were tried on the placement of R06
before they went into the flow (R08). Trial A hung them on the tree after it
was built, trial B before, and trial C also copied clock gates next to their
sinks. Latency and skew are those of the core tree's flops at slow from
``make clock-trees``, setup and hold come from the sign-off command's slack
check, and the margin is the worst of ``make check-capture-hold`` over the
three corners.

==============================  ============  =====  ======  ======  ======  ====  ======
Layout                          Latency (ns)  Mean   Skew    Setup   Hold    Hold  Margin
                                                                             bufs
==============================  ============  =====  ======  ======  ======  ====  ======
R06                             4.05 to 4.50  4.29   0.448   +0.385  +0.087  708   -0.173
A, branches after the tree      3.93 to 4.57  4.30   0.638   +0.297  +0.080  507   +0.183
B, branches before the tree     3.97 to 4.27  4.16   0.298   +0.487  +0.070  741   +0.158
C, B with cloned clock gates    3.73 to 4.04  3.93   0.311   +0.419  +0.083  735   +0.153
==============================  ============  =====  ======  ======  ======  ====  ======

All figures are in ns except the count of hold buffers. Hung after the
tree was built, the branches of trial A took the latency of the leaves they
replaced, which the tree had not balanced for 33 sinks spread over some
400 um, and the skew rose by 0.19 ns. Hung before the tree, they are sinks
that the tree builder balances with the rest, and skew, latency and setup
all improved. Trial C took 0.24 ns off the mean latency and one level off
the depth, but its setup slack was 0.07 ns worse than B's, its three gate
copies would have to be followed by scan and equivalence, and the tree
report had to be mended to pass over an antenna load cell with its output
open. Trial B was kept, and the layout of R08 is trial B built again from
the floorplan, with the same DEF.

Sign-off's clock checks, which measure skew in their own way, passed in
R08. They read 0.374 ns of clock skew and 0.110 ns of port skew on
``clk_core`` at slow, and 104 ps of clock slew at most at typical, where R06
had 0.410 ns, 0.189 ns and 112 ps.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Before the
tree they refer to the clock itself, and after it (``flow/post_cts.tcl``
reads the SDC again) to the register nearest the mean. The block's own share
of a port path is the period less the external delay and the setup
uncertainty.

===========================================  ======  ========  ===========  ========
Ports                                        Period  External  Uncertainty  Block
===========================================  ======  ========  ===========  ========
``sample_*`` inputs, ``sample_*_ready``      40.0    18.0      1.20         20.80
``result_valid``, ``result_data``            12.0    6.0       0.36         5.64
``result_ready``                             12.0    5.4       0.36         6.24
``apb_*`` inputs and outputs                 20.0    10.0      0.60         9.40
``scan_in``, ``scan_out`` (shift, 40 ns)     40.0    8.0       1.20         30.80
``scan_en``, ``scan_mode`` (functional)      12.0    2.4       0.36         9.24
===========================================  ======  ========  ===========  ========

All times are in ns. Every output is driven from a flop and every input goes
to one, so each budget holds one flop, the port buffer and the wire. In R02
the worst result output arrived at 3.00 ns against 5.64 ns, and in R08
sign-off's slack checks passed in both modes (worst setup in the shift mode
+5.299 ns, a recovery check from ``rst_core_n``). The scan ports get a fifth
of their chain's clock period outside the block, and ``scan_en`` and
``scan_mode`` a fifth of the core period. The resets and the crossings
between the clocks are bounded to one core period with
``-ignore_clock_latency`` and have no hold check, as the SDC explains at each
line.

Routing
-------

Signals are routed on met1 to met4 and the clock trees on met3 and met4.
Met5 carries only the supply straps. The front-end column opens into the
spine between two macro corners, and there only met2 and met4 run
vertically. Every placement put a cluster of bus-heavy logic (the register
file and search-controller command buses, or the product and APB logic) at
one of the two mouths, and global routing overflowed there by one to three
tracks on a capacity of 12 (met2) and 17 (met4), while every such edge still
had free tracks (R03). Two measures removed it. ``flow/global_route.tcl``
derates met2 and met4 by 0.1 instead of 0.2, and ``scripts/floorplan.py``
puts a soft blockage in the spine at each mouth, 40 um deep and as wide as
the column, which keeps global placement out and still lets repair and the
tree use it.

=====================================================  ==========  ==========
R03 trial                                              Place WNS   Overflow
=====================================================  ==========  ==========
0, as in R02                                           +0.708      26
4, no blockages, capture flops fixed                   +0.750      109
6, trial 4 with derating 0.1 on met2 and met4          +0.750      4
7, trial 6 with the two 40 um blockages (kept)         +0.684      0
=====================================================  ==========  ==========

Overflow is in tracks over capacity, and the slack is that of placement with
ideal clocks. Blockages over the gaps between the macros, over the column
itself and a lower placement density (trials 1, 2, 3 and 5) only moved the
congestion or cost the B address loop 0.45 ns. The fix is proved on this
netlist only, because each placement moves the clusters around.

The flow's copies of the SRAM LEFs (``flow/sram_views.py``) give every macro
input an antenna gate area, which the kit's LEF lacks. Antenna repair runs
once after global routing with a 30% margin (``flow/antennas.tcl``). In R04
the detailed router started with 1,355 violations and had none from its
fifth iteration on, and its own check on the final layout found none. Its
count leaves out 141 markers that lie inside cells, which only the sign-off
DRC judges. In R08 it started with 1,351 and had none from its sixth
iteration on, with the same 141 markers left out, and the sign-off
DRC and LVS found no marker and no fault.

Power grid
----------

The grid is written by ``scripts/floorplan.py`` into ``pdn.tcl``. The met5
straps cross the whole core, keep-out and macros included, and are the
block's supply pins. The met4 straps stay in the logic areas, because the
macros and the keep-out obstruct met4.

======  =============================  ==========  ==========  ===========  ==========
Layer   Use                            Width (um)  Pitch (um)  Offset (um)  Direction
======  =============================  ==========  ==========  ===========  ==========
met1    rails on every row             0.48        2.72        on rows      horizontal
met4    straps, cut at macros          1.6         27.14       13.57        vertical
met5    straps and block pins          1.6         27.2        13.6         horizontal
======  =============================  ==========  ==========  ===========  ==========

The pitch is that of one net, so VDD and VSS alternate every 13.6 um on met5.
The macros' ``vccd1`` and ``vssd1`` rings run up met4 at both side edges, and a
macro grid with a 2 um halo joins them to the met5 straps. The grid has
71 VSS and 70 VDD straps on met5. The grid step reported 67 places where a
met4 strap meets met5 at a macro's edge without a via (``PDN-0110``, R02).
They have not been judged yet.

A met5 strap lands on a ring through one via4 cut, because a 1.6 um strap
holds only one 0.8 um cut with its 0.4 um end enclosure. Releases 1.0 and 1.1
have 464 such vias. Sign-off's IR-drop run puts each macro's 5 mW on one
node of its ring, so the via nearest that node carries almost the whole
macro current, and at ``u_capture_a0`` that is 2.55 mA against the
technology LEF's 2.49 mA per cut. Release 1.2 gives every one of these
crossings two cuts (next section). The table shows what fits.

================================================  =============
Two via4 cuts on a 1.74 um ring                   um
================================================  =============
Cut size, and cut pitch along the ring            0.8, 1.6
met5 needed along the ring (0.31 + 2.4 + 0.31)    3.02
met5 patch along the ring (strap + one pitch)     3.2
met4 needed across the ring (0.19 + 0.8 + 0.19)   1.18
Widening of the strap on each side                0.8
Gap to the next strap, of the other net           12.0 less 0.8
================================================  =============

IR-drop estimate
~~~~~~~~~~~~~~~~

The budget is 3% of 1.8 V, or 54 mV, on each rail, with 5 mW for each active
macro. All figures below are estimates made on the placement of R02.

================================================  ============
Item                                              Estimate
================================================  ============
Logic, report_power on placement (activity 0.1)   58 mW
Clock trees, about 23 pF at 83.3 MHz              7 mW
Macros, all eight active at 5 mW                  40 mW
Total                                             105 mW
Current on each rail                              58 mA
Current on one met5 strap across four macros      1.24 mA
Resistance of one met5 strap (0.0285 ohm/sq)      48.1 ohm
Drop, strap fed at both ends                      7.5 mV
Drop, strap fed at one end                        30 mV
Largest pitch within 54 mV, fed at both ends      197 um
Largest pitch within 54 mV, fed at one end        49 um
================================================  ============

The logic figure takes the typical corner, placement wires, no clock tree and
an input activity of 0.1 that the timer propagates. A strap carries the
current of its 27.2 um share of the core height, and one in the macro rows
also takes 27.2/416.5 of four macros' 2.8 mA each. The drop along a uniformly
loaded strap is IR/8 when both ends are held and IR/2 when one end is. The
met1 rails and met4 straps carry a few microamperes between vias and add less
than 0.1 mV. The 27.2 um pitch therefore leaves the budget a margin of about
seven times when the chip grid holds both ends of each strap, and about two
times when it holds one. At twice the logic estimate the drop with both ends
held is about 11 mV.

Sign-off computes a static drop from the power of the testbench's workload
instead of an assumed activity, with ideal supplies at the points that the
configuration names. met5 is the top metal, so the chip's straps can join
the block's stripes only at its west and east edges.
``scripts/power_sources.py`` writes both ends of every met5 stripe of the
final DEF into ``signoff/power_sources.toml`` (140 points on VDD and 142 on
VSS), which the sign-off configuration includes. ``make power-sources``
fails when the committed file differs from a fresh one, and
``make test-power-sources`` sees the script fail on a stripe cut short of the
east edge and on a DEF without met5.

==========================================  ================  ================
Static IR drop, worst                       VDD               VSS
==========================================  ================  ================
R06, fed along every stripe                 0.05% (0.86 mV)   0.04% (0.80 mV)
R06 layout, fed at both ends                0.29% (5.21 mV)   0.27% (4.94 mV)
R08, fed at both ends                       0.29% (5.22 mV)   0.27% (4.95 mV)
==========================================  ================  ================

The runs of R05 and R06 held every stripe along its whole length, which
says little about the grid. The second row comes from a sign-off run of the
power and IR-drop checks alone on the R06 layout with the new feed points.
Fed at the ends, the drop stays within the 7.5 mV estimated above for a
strap held at both ends, and far under the 54 mV budget. The power and the
drop are estimates in any case, because the SRAMs' power is only what their
Liberty view states and the activity comes from a simulation without cell
delays, which leaves glitch power out.

Scan
----

Scan is inserted in the layout flow, not in synthesis. After the floorplan,
``flow/scan_replace.tcl`` swaps every flop for the scan flop of the same kind
and drive and joins its ``SCE`` to ``scan_en``. After the first global
placement, ``flow/scan_stitch.tcl`` traces each flop's clock through buffers,
inverters and clock gates back to its port and stitches eight chains by
location.

======  ==============  ==========  =========================================
Chain   Clock           Flops       Order
======  ==============  ==========  =========================================
0 to 4  ``clk_core``    1,085 each  vertical stripes of equal count, each
                                    snaked through bands 50 um high
5       ``clk_core``    1,084       the same
6       ``clk_sample``  616         one stripe, snaked the same way
7       ``clk_apb``     90          one stripe, snaked the same way
======  ==============  ==========  =========================================

The counts are from R02, in which all 7,215 flops were swapped. They change
with every layout, because the chains are stitched by location. A flop
whose output feeds only the data input of another flop of its domain keeps
that flop as its successor. Synchronizer stages and shift registers stay
together, and no chain ends on the first stage of a synchronizer. Flops on
the falling edge would go first in each chain, and the block has none. No
chain crosses a clock domain.

In shift mode every clock runs at 25 MHz (40 ns), so the longest chain loads
in 43.4 us. ``scan_en`` is the test enable of every clock gate, so all gates
are open while shifting. ``scan_mode`` lets each reset port drive its flops
directly, past its ``caf_reset_synchronizer``.

``make scan-trace`` follows each chain through the netlist of a layout from
``scan_in`` to ``scan_out`` and fails on a cut chain, a chain across two
domains or one that ends on a synchronizer's first stage. ``make scan-shift``
then shifts a pattern through all eight chains in the simulator and expects
each to deliver it after exactly its traced length. ``make ci`` runs both on
the placed netlist, together with copies that each break one connection, and
``make signoff`` runs them on the final netlist. In R08 ``make scan-shift``
traced all 7,216 scan flops of the final netlist onto the eight chains
(1,083 to 1,087 on each core chain) and shifted every pattern out after
exactly its traced length.

Cell list
---------

The approved cells are derived from the installed kit at build time by
``scripts/approved_cells.py`` (``make cells``), from the slow Liberty view and
the transistor netlists. It removes four classes:

* the drive-0 and drive-1 variants of every cell except inverters, buffers,
  two-input NAND and NOR, the clock gate, and tie, tap and fill cells
* every cell with four or more transistors in series
* every latch except the clock gate (``sdlclkp``)
* every flop with an asynchronous set

From 445 kit cells this approves 251. The don't-use list of the flow holds
the 194 removed cells and 30 approved ones that need what the block lacks
(the ``lpflow`` cells, the probe cells and the spare-cell cluster). The
list governs synthesis, repair, the tree, hold fixing and the tie, tap and
fill cells. ``scripts/check_cells.py`` looks up every instance on the list.
``make ci`` runs it on the synthesized netlist and the placed layout, and
``make signoff`` on the synthesized netlist, the databases after placement,
the tree, routing and fill, and the GDS. In R08 every instance passed,
40,010 in the synthesized netlist and 419,996 in the final database and the
GDS.

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the search-idle event (``EVENTS[4]``, ``IRQ_ENABLE[4]``)
and the revision field ``CONFIG[27:24]`` to the routed release 1.0 without
touching its RTL, scripts or database. The change lives in
``eco/search_idle.patch``: ``make eco-source`` applies it to a copy of
``rtl/``, ``tb/``, ``model/`` and ``tests/`` under ``build/eco/src``, and
``make eco-synth`` synthesizes the patched RTL with the release's script
(40,160 cells against 40,010, most of the difference from the mapper's
different choices elsewhere). That netlist is the reference for sign-off's
equivalence check of release 1.1.

The patch adds three registers to ``caf_registers`` (``events[4]``,
``irq_enable[4]`` and ``was_busy``, which is ``!idle`` delayed by a cycle)
and one input, the search controller's output-register flag. ``was_busy``
resets to 0 rather than ``was_idle`` to 1, because the approved cells have
no scan flop with an asynchronous set.

``flow/eco_search_idle.tcl`` is the ECO stage. It reads the release's
``6_final.odb`` and finds every object by query: the address, write, access
and write-data flops of the APB bridge, the queue level, push, busy and
output-register flops, and the first result FIFO flag. It then adds 22
gates and the three flops, named as the patched RTL's synthesis names its
registers so that equivalence matches them, and widens the next state of
``irq``, ``response_data[4]`` and ``response_data[24]`` with one ``a21o``
each. The address decode is built afresh from the address flops (three
``nor3``, an ``and3`` and three selects) rather than taken from the synthesized
read mux, whose internal nets have no stable names.

The new flops are ``sdfrtp_2`` on ``clknet_leaf_34_clk_core``, the leaf of
``events[0]``, which the script traces to the ``clk_core`` port through
clock buffers only. They take the reset and scan enable nets of
``events[0]`` and enter chain 2 between ``events[3]`` and ``events[0]``.
That link is not a pair that the stitcher keeps together, since
``events[3]`` feeds logic too, and neither flop is a synchronizer stage. No
clock buffer is added.

Every start cell is locked while the stage runs and gets its own status
back before the database is written, so no repair or legalizing step can
move one. Each new cell goes into the nearest run of filler cells that is wide
enough, beside the centre of the cells it connects to, with the flops beside
``events[0]``. Only the fill under the cell is taken out, and the rest of
that gap is filled again. A gate whose output net spans more than 150 um at
the targets is built in its ``_4`` size (seven of them, among them the
buffer of the FIFO flag, which sits by its flop so that the 660 um wire
does not load the ``result_valid`` flop). On placement parasitics every
endpoint that the ECO feeds keeps more than 0.1 ns of hold, so no delay cell
was needed. The nets that gained or lost a pin lose their wires and are
routed again by incremental global routing and the detailed router, with
antenna checks after. The result is saved as the fill stage of the flow
variant ``eco``, whose final report, parasitics and GDS the stock flow then
writes.

The stage prints its own count, which ``make`` holds to 60: 25 cells (22
gates and three flops, no hold cells), 53 filler cells removed and 49 added,
74 cells added in all. Sign-off's ``[frozen]`` check does not count filler
cells. On a scratch copy it reported no placement change although 53 fill
cells were gone, and ``cells_added`` = 25. So the limit of 150 cells added
in all is held by the stage's own count, and the check's figures hold the
rest: no start cell moved, 68 nets rerouted against 500, and the three flops
as the only clock-tree change.

Metal-only ECO of release 1.2
-----------------------------

Release 1.2 changes only met5 and via4 of the routed release 1.1. At every
crossing of a met5 strap with a macro ring of its own net that carries a
via today, the stage takes out the single-cut via and puts in a met5 patch
3.2 um high and as wide as the ring, with a via of two cuts stacked along the
ring. The patch is also added to the strap's block pin, so the LEF abstract
shows it and a chip wire that is legal against the abstract keeps its
1.6 um met5 spacing. Cells, fill, placement, li1 to met4, the cuts up to
via3, every signal and clock wire, the signal pins, the ports and the outline
stay as they are. Signals route on met1 to met4 only, so no signal wire
lies on met5.

``flow/eco_supply_vias.tcl`` is the stage. It reads release 1.1's final
database and finds the crossings by query. For each macro it takes the met4
shapes of the ``vccd1`` and ``vssd1`` pins that run up the side edges, and
the met5 wires of the net that the pin is connected to. The strap width is
read from the strap, the cut size, cut pitch and minimum enclosures from the
technology's via rule for met4 to met5, and the ring width from the pin.
The new via has two rows of one cut at the rule's pitch. Its met5 enclosure
is the patch, and its met4 enclosure across the ring is the ring's width, so
neither adds a shape outside the ring or the patch.

Every crossing is tested against the ring's extent. Where a centred pair
would put a cut closer than 0.19 um to a ring end, the pair moves along the
ring until it fits and the patch grows to cover it. The lower-row macros'
``vccd1`` rings end at y 582.54 um under the ``VDD`` strap at y 582.08 um,
and these crossings hold no via in the released layout (among the
``PDN-0110`` warnings above), so they stay as they are. The stage's report
lists every crossing by macro, net and side with what was done, and it
stops with an error if a crossing that had a via ends with fewer than two
cuts or if a cut misses its 0.19 um met4 or 0.31 um met5 enclosure. The
result is saved as the fill stage of the flow variant ``eco2``, whose final
report and GDS the stock flow writes.

Three released scripts read met5 and take the patches. The abstract check
counts the patches with the straps as the supply pins. ``make eco2-views``
compares the abstract with release 1.1's and allows exactly one met5
rectangle on a supply pin for each patch and no other difference. The
feed-point generator takes each strap's width from its full length and
accepts local widenings, so the feed points of release 1.2 are those of the
earlier releases. On releases 1.0 and 1.1 each script writes what it wrote
before.

Sign-off's ``[frozen]`` check reads the supply nets too and records a via4
on its met4 enclosure, so ``VDD`` and ``VSS`` count as rerouted and differ
on met4. The configuration ``signoff/hongze_caf_eco2.toml`` therefore names
them under ``except`` and allows two rerouted nets. ``make check-supply-eco``
holds what ``except`` opens: it compares the final DEF with release 1.1's
and fails unless the only differences are the vias and patches at the
listed crossings, and unless every via4 cut keeps 0.19 um of met4 inside the
macro's pin and 0.31 um of met5.

In R15 the stage found 472 crossings on the 32 side rings and gave the 464
that had a via two cuts each, 928 in all. The other eight are the ring ends
named above, and no pair had to move. Sign-off's frozen check counted no
cell added, removed or moved and two nets rerouted, and its slack, drop and
DRC passed (``SIGNOFF PASS``). The same run's currents put the worst via4 at
0.595 of its limit, at the pair of ``u_capture_a0`` under the ``VSS`` strap
at y 378.08 um, where the single cut of release 1.1 was at 1.025. Each cut
carries 1.48 mA, more than half of the single cut's 2.55 mA, because the
pair has half the resistance and draws more of the macro's current into its
strap (Hongze-CAF integration, section Power, has the before-and-after
table). The LEF states its current limits at 90 C, the slow corner is at
100 C, and the kit gives no derating, so the 0.405 left is the margin for
that. The picture below shows the west edge of ``u_capture_a0`` around that
strap before and after (``make eco2-picture``): the vertical bars are the
``vssd1`` and ``vccd1`` rings on met4, the horizontal bars the straps on met5,
and the black squares the via4 cuts.

.. image:: eco2_closeup.png
   :width: 600

Functional ECO of release 1.3
-----------------------------

Release 1.3 makes the APB bridge wait, after an APB reset, until its
synchronizer of the core's reset level shows a sample taken since that reset
ended (Hongze-CAF specification, section Resets). The change lives in
``eco/apb_settle.patch``, which ``make eco3-source`` applies after release
1.1's patch to a copy under ``build/eco3/src``. In the bridge, the
core-alive synchronizer resets to 0 instead of 1, and a settle register of
two ``clk_apb`` flops, cleared by the APB reset and filled with 1, gates the
transfer start. ``make eco3-synth`` synthesizes the patched RTL with the
release's script (40,014 cells, with two flops more than release 1.1's
synthesis), and that netlist is the reference of sign-off's equivalence
check of release 1.3.

``flow/eco_apb_settle.tcl`` is the stage. It reads release 1.2's final
database, finds the bridge's state register, the two synchronizer stages,
the core-alive flop and the input buffer of ``apb_psel`` by query, and
checks what it relies on: the synchronizer as release 1.0 built it (an
inverter from the core-alive flop into stage 0, so that the stages held the
in-reset level and cleared to "alive"), a ``clk_apb`` leaf that reaches the
port through clock buffers only, and a chain link that the stitcher does not
keep together. The edit has three parts.

* Settle register. Two ``sdfrtp_2`` named as synthesis names them
  (``u_apb_bridge.settle[0]$_DFF_PP0_`` and ``settle[1]``) go on
  ``clknet_leaf_1_clk_apb``, the leaf of ``state[0]``, with the reset and
  scan enable nets of that flop. A ``conb_1`` ties the first stage's input
  high, with one site of fill on each side because ``conb_1`` against some
  cells breaks npc.2. They enter chain 7 between ``state[1]`` and
  ``state[0]``, so the chain grows from 90 to 92 flops. ``state[1]`` feeds
  logic too and neither flop is a synchronizer stage, and ``settle[0]``
  feeds only ``settle[1]``, which is the pair the stitcher would keep.
* Transfer start. ``apb_psel`` reaches nothing in the bridge but the
  transfer start, so one ``and2_2`` of ``apb_psel`` and ``settle[1]`` now
  feeds the one gate that read the buffered port. That is the patched RTL's
  transfer start.
* Synchronizer polarity. A plain reset flop cannot clear to a stored 1, so
  the stages now hold the core-alive level itself. Stage 0 takes the
  core-alive flop's output directly, stage 1 drives a new net, and the former
  input inverter (``_69132_``) moves to the output and drives the old
  in-reset net from it, so the gates that read that net are untouched. The
  chain link from stage 1 to ``apb_prdata[13]`` follows stage 1's output,
  so the chain keeps its true polarity. The two flops keep their release 1.0
  names, which end in ``$_DFF_PP1_``. No cell is removed.

Cells are placed into filler runs beside the bridge, with every start cell
locked while the stage runs. On placement parasitics, in the flow's mode in
which the shift paths are timed too, every ``D`` and ``SCD`` pin that a new
or rewired net reaches keeps more than 0.1 ns of hold, so no delay cell was
needed. The 11 nets that gained or lost a pin (among them the APB reset net
and a scan enable net, which the new flops join) lose their wires and are
routed again. The detailed router ended with no violation and the antenna
check found none.

The stage prints its own count, which ``make`` holds to 20 logic cells,
flops and hold cells and to 60 cells in all with the fill: four cells (two
flops, the tie and the gate) and 11 filler cells put back for the 11 taken
out, 15 in all. Sign-off's frozen check leaves filler cells out, which R20
showed again on the first layout before the whole run: ``cells_added`` 4
and ``cells_removed`` 0 with 11 fill cells gone. The goals of
``signoff/hongze_caf_eco3.toml`` were set in those terms before that run:
20 cells added, 10 removed, none moved and 100 nets rerouted. R20 measured
4, 0, 0 and 13, with the two settle flops as the only clock-tree change.
Ports, pins, pin order, outline and placement are unchanged, and
``make eco3-views`` finds the LEF abstract byte for byte equal to release
1.2's. The supply nets are release 1.2's, line for line
(``make check-supply-equal``).

The release's worst paths do not move: sign-off's setup slack is +0.487 ns
and its hold slack +0.070 ns, as in release 1.2. ``make eco3-paths`` reads
the endpoints that the ECO feeds or rewires on the flow's parasitics of both
layouts. The new paths have at least 17.6 ns of setup at the slow corner
and 0.207 ns of hold at the fast one, and the transfer start lost about
0.3 ns of its 6.8 ns of setup at the slow corner to the new gate. The worst removal check of ``clk_apb`` at the slow corner, on the APB
reset net that was routed again, went from +0.412 to +0.389 ns.

================================================  =====================  =====================
Endpoint, functional mode (ns)                    Release 1.2            Release 1.3
================================================  =====================  =====================
``settle[1]`` D, slow setup and fast hold         absent                 +17.926, +0.207
``settle[0]`` SCD, slow setup and fast hold       absent                 +17.685, +0.264
``state[0]`` D, slow setup and fast hold          +6.830, +0.383         +6.533, +0.376
``request`` D, slow setup and fast hold           +6.868, +0.369         +6.550, +0.369
``apb_pready`` D, slow setup and fast hold        +7.490, +0.294         +7.184, +0.313
``apb_pslverr`` D, slow setup and fast hold       +7.411, +0.273         +7.101, +0.294
``held_address[0]`` D, slow setup and fast hold   +6.460, +0.182         +6.142, +0.184
``apb_prdata[13]`` SCD, slow setup and fast hold  +17.652, +0.318        +17.702, +0.295
================================================  =====================  =====================

Release 2.0: the derivative with two butterfly units
----------------------------------------------------

Release 2.0 is built from the committed RTL with release 1.1's patch,
release 1.3's patch and then ``eco/bu2_units.patch``, which sets the top's
``BUTTERFLY_UNITS`` default to 2. ``make bu2-source`` writes that copy to
``build/bu2/src``, and ``make bu2-TARGET`` runs any target of the Makefile
on the derivative, in its own build folder with its own flow settings
(``flow/bu2/config.mk``), floorplan script (``scripts/floorplan_bu2.py``)
and outline, so no output of releases 1.0 to 1.3 is touched. Its sign-off
configuration is ``signoff/hongze_caf_bu2.toml``, whose limits are release
1.3's with the cycle goal at 7,600 cycles per hypothesis.

With two units every bank serves one read and one write in every cycle of a
stage, so the read and write crossbars grow to four by four. The second
unit brings a butterfly with its own twiddle ROM, and the peak unit gets two
more top-4 trackers. The sign-off bench measures 7,445 cycles per
hypothesis (R30, R33), as the first two-unit build did in R01.

Synthesis
~~~~~~~~~

=====================================  ===========  ============  ===========
Synthesis                              Release 1.3  R01, 2 units  R27
=====================================  ===========  ============  ===========
Standard cells (estimate 38,000)       40,014       50,745        50,696
Flops                                  7,221        8,526         8,532
Standard-cell area (um2)               435,822                    540,649
Slack of the synthesis estimate (ns)   +0.06                      +0.24
=====================================  ===========  ============  ===========

The derivative has 1.33 times the specification's estimate, and 27% more
cells than release 1.3. Synthesized alone, the FFT engine grows by 5,700
cells and the peak unit by 5,293, and every other unit keeps its size
(``make bu2-unit-counts``, run record of R27 to R29).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows release 1.0's rule (section Floorplan): the
standard-cell area of synthesis plus the macro area at 45% starting
utilization, a die 1.4 wide by 1 high, and the process monitor's keep-out of
15% of the width by 20% of the height in the north-east corner. It was
derived from R27's area and is fixed as numbers in ``flow/bu2.mk`` at the
derivative's RTL freeze (design review, DV-03), where the floorplan stops if
the die no longer gives the same core.

==================================  ========================================
Item                                Release 2.0
==================================  ========================================
Die                                 2,781.62 x 1,988.32 um, 5,530,751 um2
Core                                (10.12, 10.88) to (2,771.50, 1,977.44) um
Starting utilization                45.0% of 5,430,419 um2
Keep-out                            (2,363.02, 1,588.48) to the die corner
Spine                               y 594.20 to 1,107.50 um
Front-end column                    x 1,476.14 to 1,711.66 um
Against release 1.0's die           59.80 um wider, 43.52 um higher
==================================  ========================================

The macros keep release 1.0's places relative to the edges, and the
``dout1`` edge of every macro faces the spine. The added height goes into
the spine and the added width into the front-end column. The two
butterflies, each with the top-4 trackers of its two lanes, sit side by
side in the eastern spine between the bank rows. The floorplan script puts
each unit in an inclusive region of its own half, with the unit's
registers, the tracker registers of its lanes (a peak-unit register of W
bits belongs to lane index / (W / 4)) and every cell in their fan-in that
no other unit's registers reach, about 10,000 cells a unit. The regions
stay 60 um clear of the macros and the column, and placement runs at a
density of 0.65. The trials that led there are in the record of R27 to
R29: regions holding only registers left the logic outside (-9 ns), and
regions reaching the macro edges at the stock density of 0.5 pushed the
sequencer and the result FIFO out of the spine, which overflowed global
routing by 10,000 tracks.

Every SRAM input whose net reaches two macros (the shared write data of
the capture memories, 132 pins) gets a diode beside the pin before
placement, because the sign-off antenna check gave the driver's diffusion
to only one of the two pins and failed two such nets in R30.

Power grid
~~~~~~~~~~

The grid step builds release 1.2's connection itself
(``flow/pdn_macro_vias.tcl``): every crossing of a met5 stripe with a macro
supply ring gets two via4 cuts stacked along the ring under a 3.2 um met5
widening, which is also part of the block's supply pin. The stripe plan
(``scripts/pdn_plan.py``) keeps the 27.2 um pitch and chooses the offset
that keeps every stripe furthest from every ring end, 8.47 um on this
outline, at least 0.71 um from the nearest end. The step found 472
crossings, gave each two cuts (944 in all) and left no stripe over a ring
end, where releases 1.0 to 1.3 leave eight crossings without a via.
``make bu2-check-supply-grid`` holds the routed layout to that rule.

Clocks
~~~~~~

The core clock runs on a planned trunk (``flow/bu2/pre_cts.tcl``). A root
buffer at the south pin drives a riser up the front-end column to the
spine's middle, where the four clock gates sit. Each gate, and a centre
buffer for the ungated flops, drives its own trunk along the spine with
spine taps every 400 um. Each spine tap drives at most four group taps, and
each group tap serves at most 512 sinks within 400 um. Each macro clock pin
and each capture branch buffer gets a group tap of its own. The tree
builder then builds only below the group taps, each group net on its own,
so the branches end at different latencies. After the tree,
``flow/bu2/post_cts.tcl`` puts delay buffers in front of the early spine
and group taps until each branch's mean arrival is within half a buffer of
the latest on the placement's estimate, and the release's timing repair
follows.

R33 failed sign-off's clock-pin slew at the typical corner (176.71 ps
against 150 ps, 249 of 8,532 pins) for three causes, and each is now fixed
where it arose.

* The riser was one net of about 1,000 um and 0.18 pF from the root
  buffer, and ``clkbuf_16`` gives a 0.12 ns edge into only about 0.1 pF at
  the typical corner. Two repeaters now part it into three lengths of some
  330 um, the last ending at the gates.
* Each SRAM read port's branch buffer (``flow/capture_clock.tcl``) drove
  its macro clock pin and 32 capture flops across the macro, up to 640 um
  of wire. Below the branch buffer the pins now part into clusters of at
  most nine within 150 um, each driven by a ``clkbuf_16`` at its middle.
  The macro pin joins the cluster nearest it, so the macro and its flops
  still part only below the branch buffer, one cell each.
* The tree builder aimed its leaves at a slew from the libraries. The leaf
  nets of R33 showed 1.57 times their typical slew at the slow corner,
  where the tree is built (514 nets, 1.51 to 1.75), and their routed slews
  came within 2% of the builder's estimate on average and 17% above it at
  worst. The builder now aims at 150 ps x 1.57 / 1.3 = 0.18 ns at the slow
  corner (``set_max_transition -clock_path``) and builds with
  ``clkbuf_8`` and ``clkbuf_16`` only, since ``clkbuf_4`` reaches 150 ps at
  the typical corner with 0.05 pF.

``make bu2-clock-slew`` then extracted the routed layout at the typical and
the slow corner and gave the worst clock pin by class and by the kind of
cell that drives it, in about a minute. Its worst pin on R38's layout was
130.6 ps, against sign-off's 131.31 ps for the same pin (R33: 185.6 against
176.71 ps). It has since become a check of every clock-tree pin, the
planned trunk's buffer inputs included, at three corners and both modes
against the final SDC's limit. On the released layout it finds the spine-tap
nets up to 0.737 ns at the slow corner against the flow's 0.18 ns, since
the limit set before the tree never bounded the planned trunk; that item
stands in ``signoff/pending``.

==================================  =============  =============
Worst clock pin (ns), tt / ss       R33            R38
==================================  =============  =============
Flops behind the capture branches   0.186 / 0.290  0.064 / 0.104
Clock gates on the riser            0.207 / 0.332  0.102 / 0.162
Flops on the tree builder's leaves  0.149 / 0.235  0.131 / 0.208
Flops on the trunk's taps           n/a            0.092 / 0.142
SRAM clock pins                     0.248 / 0.388  0.086 / 0.139
Sign-off, typical corner            176.71 ps      131.31 ps
==================================  =============  =============

The routed skew followed the placement's estimate poorly. In R37 the group
taps' mean arrivals spread by 0.24 ns after the tree on that estimate and
by 0.38 ns once routed. The routed arrivals were later than the estimate by
0.00 to 0.28 ns, most on the trunks with the longest nets and the largest
trees below them, and the estimate from the global routes followed them
better. A step after global routing (``flow/bu2/post_global_route.tcl``)
therefore evens the group taps out again on that estimate, with clock
delay cells in front of the early ones, each judged with its nets routed,
in two passes. It then repairs hold and routes the new nets. In R38 it put
135 cells in front of 122 group taps and brought their spread on the
estimate from 0.52 to 0.20 ns. The rest of the skew comes from what the
global routes still miss against the detailed ones.

=====================================  ============  ============  ============
Core tree at the slow corner (ns)      Release 1.3   R33           R38
=====================================  ============  ============  ============
Latency, least / mean / most           3.97 / 4.16   3.10 / 3.34   3.76 / 4.01
                                       / 4.27        / 3.56        / 4.15
Skew at the flops                      0.298         0.461         0.394
SRAM clock pins, least to most         4.03 to 4.22  3.20 to 3.51  3.90 to 4.10
Levels from the port                   10 to 12      7 to 11       10 to 15
Clock buffers                          661           846           1,230
Delay cells among them                 none          176           314
Clock-tree power (mW, typical corner)  11.6          17.5          21.9
=====================================  ============  ============  ============

Release 1.3's tree is release 1.0's, which its ECOs kept. The figures come
from ``make clock-trees`` on the routed layouts with extracted parasitics,
the power from sign-off on each release's workload (release 1.3's from R08,
R38's from R39, the same layout). The skew stays 0.10 ns above release 1.3's. The riser's repeaters, the
capture leaves and the delay cells cost 0.67 ns of mean latency against
R33. Hold at the fast corner is +0.086 ns (sign-off's clock and slack
checks on R38's layout), and the capture flops' read-hold margin is
+0.174 ns at the fast corner (``make bu2-check-capture-hold``, R38).

Routing
~~~~~~~

R33's global routing ended with 36 tracks over, one or two tracks at a
time, and R37's trials with the new tree with 62 to 100. The congestion map
and the nets through it show three places. Horizontally, both butterfly
units' buses cross the western edge of their regions on the way to the
crossbar. Vertically, the wires to the far edges of the upper macros pass
the upper mouth of the front-end column and the channel between the upper
banks, where the banks' side pins face each other. Every such edge still
had tracks that the layer derating held back. Soft blockages keep global
placement out of the 60 um channels between neighbouring macros, which left
the channel's overflow as it was, and the derivative's hook
(``flow/bu2/global_route.tcl``) derates met1 and met3 by 0.1, as release
1.0 derates the vertical layers, and met2 not at all.

=====================================  ============  ============
Global routing                         R33           R38
=====================================  ============  ============
Overflow (tracks)                      36            0
Wire length (m)                        4.69          4.78
Placed setup at ss, ideal clocks (ns)  +0.517        +0.392
Detailed-routing violations            0             0
=====================================  ============  ============

The placed figures come from ``make bu2-place-report``. R33's column gives
the report on R30's placement (trial G of R29), which R33 kept but for the
diodes at the SRAM inputs. The blockages moved logic out of the channels,
and placed setup lost 0.13 ns with it, while the routed setup stayed
positive.

Timing from placement to sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty on ideal clocks, met with +0.367 ns (R29, trial G), so no path
called for an RTL change. The table gives the routed layout's 20 worst
setup endpoints with their placed slack (``make bu2-path-slack``, R33
layout, the flow's estimates at the slow corner). Placement gave +0.51 to
+1.04 ns and routing +0.49 to +0.63 ns. On average a path lost 0.18 ns,
and at most 0.43 ns, and the ten worst are shown, close to the 0.3 ns of OCV on unshared tree latency
that the design review expected (DV-02).

===============================================================  ======  ======  ======
Endpoint (D pin)                                                 Placed  Routed  Change
===============================================================  ======  ======  ======
``u_fft_engine.g_butterfly[0].u_butterfly.y_data[14]``           +0.657  +0.487  -0.170
``u_front_end.u_farrow.g_part[0].h1_high[14]``                   +0.731  +0.509  -0.222
``u_front_end.u_farrow.g_part[0].h2_high[26]``                   +0.829  +0.521  -0.308
``u_front_end.u_farrow.g_part[0].h2_high[18]``                   +0.860  +0.525  -0.335
``u_fft_engine.g_butterfly[1].u_butterfly.imag_sine_low[21]``    +0.511  +0.526  +0.015
``u_front_end.u_farrow.g_part[1].h0_high[14]``                   +0.582  +0.563  -0.019
``u_front_end.u_farrow.g_part[0].h1[17]``                        +0.720  +0.575  -0.145
``u_fft_engine.g_butterfly[0].u_butterfly.y_data[15]``           +0.676  +0.576  -0.100
``u_front_end.u_farrow.g_part[0].h1[18]``                        +0.843  +0.581  -0.262
``u_fft_engine.g_butterfly[1].u_butterfly.real_cosine_low[23]``  +0.696  +0.595  -0.101
===============================================================  ======  ======  ======

First full pass
~~~~~~~~~~~~~~~

R33 (commit ``eed8a3f``) took the derivative to GDS and ran the whole
sign-off with ``--record``. It passed 28 checks, with setup +0.484 ns at the
slow corner, hold +0.092 ns at the fast corner, 7,445 cycles per
hypothesis, 133.0 mW on the two-unit workload (71.3 mW of it in the
macros, 17.5 mW in the clock trees, against 112.3 mW for release 1.3) and
0.34% of IR drop. DRC, LVS and the antenna check were clean. It failed the
clock-pin slew above. Every own check passed on its layout: approved cells
in the synthesized, placed, tree, routed and final netlists and the GDS,
the floorplan and scan targets, reset domains, the four-state run, the
shift through the eight chains (1,303 to 1,305 flops in each core chain,
616 and 92), capture-flop distance and hold window, SRAM pin slews
(0.0378 ns), the clock trees, the feed points (144 a rail), the current
density (worst 0.647 of the limit, a VDD via4 of two cuts), the grid's ring
crossings and the proof of the routed netlist against the RTL (578 of 578
points). The RTL was then frozen with the outline above (commit
``7d470d2a0c``), since no path called for an RTL change.

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

R38 (commit ``e0b943e``) laid the derivative out again with the clock tree
and routing above, and sign-off's clock check passed its clock-pin slew
(131.31 ps against 150 ps at the typical corner). R39, a fresh clone of the
release commit ``f087267`` with an empty build folder, rebuilt the same
layout (the same final DEF, byte for byte) and ran the whole sign-off with
``--record``. It ended ``SIGNOFF PASS`` with 28 checks passed, the outline
goal included (``die_area_um2`` 5,530,750.68). Setup was +0.404 ns at the
slow corner and hold +0.086 ns at the fast corner, 7,445 cycles per
hypothesis, 137.6 mW on the two-unit workload (71.3 mW in the macros, 21.9
mW in the clock trees), 0.36% of IR drop, and DRC, LVS and the antenna
check clean. The tree's additions cost 4.4 mW of clock power and 0.08 ns of
setup against R33.

Release 2.1: power recovery on the derivative
---------------------------------------------

Release 2.1 is release 2.0's copy with ``eco/bu2_power.patch`` after it
(``make bu2p-source``), laid out anew by ``make bu2p-TARGET`` on release
2.0's outline, pins and grid with its own clock and routing hooks
(``flow/bu2_power/``). Its sign-off configuration is
``signoff/hongze_caf_bu2_power.toml``, whose limits add a power goal of
118.0 mW and an energy goal of 10,543 nJ a hypothesis to release 2.0's. The
copy's build refuses a patch that changes any file outside ``rtl/``
(``scripts/check_patch_files.py``).

RTL
~~~

Every SRAM port is clocked through a gate enabled by its select, and the
320 capture flops through 80 gates of four flops each, enabled by the read
select a cycle late (specification, section Release 2.1: power recovery).
A gate of eight flops left 0.177 ns at their clock pins on the placement's
estimate at the slow corner, over the limit, so each gate takes four. The
first routed layout with these gates alone drew 123.6 mW (R43), its clock
network 28.9 mW of it, so the five largest free-running register groups
that the power report named got gates of their own: the result FIFO's 512
entry flops and the search controller's two queue entries, running values,
best copy and score pipeline, about 1,000 flops. That took the power to
117.5 mW (R44). The first full pass R45 asked for two RTL changes, and the
RTL was frozen with them (commit ``73a4de7``): the result FIFO's gate had
taken ``result_ready`` from the port into its enable, and the two queue
entries, written on two gated clocks, had become a memory that sign-off's
``rtl`` check cannot read.

Clocks
~~~~~~

The tree follows release 2.0's plan with four changes
(``flow/bu2_power/pre_cts.tcl``).

* Each SRAM read port gets a branch buffer behind which its port gate and
  its eight capture gates hang, each gate placed at the middle of the pins
  that it clocks (``flow/bu2_power/port_clocks.tcl``). The macro pin and
  its flops part one cell above their pins, and the read-hold margin is
  +0.161 ns at the fast corner, +0.227 ns at the slow corner (R47 layout).
* Every gate on ``clk_core``, the four unit gates and the six of the
  register groups, moves to the top of the riser and drives a trunk of its
  own, fed by two hubs that share the riser's end.
* Groups hold at most 256 sinks within 400 um, and a group of fewer than 32
  joins its nearest within 300 um. Spine taps sit at the middle of clusters
  of at most four groups.
* The clock-path limit is 0.150 ns at every corner, and the builder aims at
  0.12 ns at the slow corner. A clkbuf_16 keeps its edge within that over
  about 300 um, so every planned net (trunk, spine tap, capture branch) is
  split by repeaters until its loads lie within 300 um of its driver.

The limit costs latency and power. The farthest groups, single flops and
port gates at the macro edges, lie 1.1 to 1.5 mm from the top of the
column, seven or eight cells of about 0.3 ns each, and the branches are
evened out to them: the mean latency at the slow corner is 6.44 ns and the
skew 0.526 ns (``make bu2p-clock-trees``, R47 layout), against 4.01 ns and
0.394 ns in release 2.0, with 2,580 clock buffers. A leaf within 0.12 ns
drives about ten flops where one within 0.18 ns drove seventeen, so the
builder's leaves alone draw 14 mW. The trials that led here are in the
record of R43 to R46.

The own slew check (``make bu2p-clock-slew``) finds 207 of 14,197 pins
over the limit at the slow corner (worst 0.328 ns), 4 at the typical corner
and none at the fast corner. 170 of them lie on the builder's own nets in
groups along macro edges, which it aims at 0.12 ns and routing makes up to
0.238 ns, and the rest on split nets whose repeaters found no free site
beside a macro. Three tries did not close it (record of R43 to R46), and it
stands in ``signoff/pending``.

Routing
~~~~~~~

``flow/bu2_power/post_global_route.tcl`` evens the group taps out on the
global routes as release 2.0's does, takes a delay cell only where it
leaves its load within 0.125 ns at the slow corner, follows hold repair
with ``repair_design`` (two ``clkbuf_1`` hold cells had driven
``result_data`` wires at 2.8 ns in R45), and repairs antennas with a
margin of 50% (five capture B ``din0`` nets broke the rule by up to 13% at
30% in R45).

Functional ECO of releases 1.4 and 2.0.1
----------------------------------------

Releases 1.4 and 2.0.1 keep the bridge's reply through a core reset
(Hongze-CAF specification, section APB reset and the bridge). In releases
1.3 and 2.0 the core half cleared the reply's error bit in its reset branch,
while the APB half copies it into ``apb_pslverr`` once the synchronized
acknowledge shows. A core reset that came while the acknowledge was already
in the APB side's synchronizer therefore completed a refused access as
OKAY. Every crossing that sign-off takes as qualified was checked for such a
register: the sample FIFO's words, the bridge's request fields and its read
data have no reset, so the error bit was the only one. The change lives in
``eco/apb_reply.patch``, which ``make eco4-source`` applies after the
patches of releases 1.1 and 1.3, and ``make bu2eco1-source`` after those and
``eco/bu2_units.patch``. In the RTL the error bit moves into the core half's
process without reset and loads with the read data. The patch also adds the
refused accesses met by a core reset to the sign-off bench's ``apb_reset``
run. The patched RTL is synthesized with the release's script as the
reference of the equivalence checks (``make eco4-synth``,
``make bu2eco1-synth``: 40,087 and 50,983 cells); the layouts keep the
releases' cells.

``flow/eco_apb_reply.tcl`` is the stage for both. It reads the release's
final database, finds the reply flop and the acknowledge flop by query, and
checks that the reply flop is a scan flop with a reset and that both resets
are buffered copies of one synchronized core reset. The flop's ``RESET_B``
then leaves the core reset net for a new net that a ``conb_1``
(``u_apb_bridge.eco_reply_reset_off``) holds high, so the flop keeps its
cell, place, clock and scan links and never clears. The tie cell goes into
the filler run nearest the reset pin with one site of fill on each side,
because ``conb_1`` against some cells breaks npc.2, and every start cell is
locked while the stage runs. Only the core reset net that loses the pin and
the new tie net lose their wires and are routed again. The detailed router
ended with no violation and the antenna check found none on both layouts.

================================  =====================  =====================
Stage figure (R50)                Release 1.4            Release 2.0.1
================================  =====================  =====================
Reply flop                        ``sdfrtp_2``           ``sdfrtp_2``
Core reset net (pins before)      ``net3776`` (12)       ``net4275`` (5)
Tie cell at (um)                  1,531.80, 546.72       1,516.16, 184.96
Cells added, fill put back        1 and 1                1 and 3
Fill removed                      one ``fill_4``         one ``fill_8``
Nets routed again                 2                      2
Stage, report and GDS, 8 threads  49 s                   43 s
================================  =====================  =====================

``make eco4-paths`` and ``make bu2eco1-paths`` read the reply's endpoints on
the flow's parasitics of both layouts. The reply flop's data and scan
inputs, ``apb_pslverr``, ``apb_prdata[0]`` and the acknowledge keep their
slack within 2 ps at the slow and fast corners in both modes (release 1.4:
``response_error`` D +5.085 ns setup at slow and +0.497 ns hold at fast;
release 2.0.1: +3.766 and +0.356 ns). The reply flop no longer has a
recovery or removal check.

Sign-off's frozen check counts one cell added, none removed or moved and
two nets rerouted on each layout, against the goals of four, none, none and
eight that the configurations set before their first run. The whole runs
R51 and R52 ended ``SIGNOFF PASS`` with the releases' setup and hold slack
(+0.487 and +0.070 ns for release 1.4, +0.404 and +0.086 ns for release
2.0.1), and the released bridge planted back fails the ``apb_reset`` run.
The routed netlists prove equal to the patched RTL at all 578 compare
points, and the released netlists against that RTL end as a difference, at
the reply. On release 1.4 the sequencer's ``transform_done`` reset proof
gives no answer, as on release 1.3, and on release 2.0.1 the clock-slew
check fails on release 2.0's unchanged tree; both are listed.

Open items
----------

R08 passed sign-off (``SIGNOFF PASS``, 29 checks passed and five not
applicable), and every own check passed. The cycle goal of the sign-off
limits is now the one-unit figure of 12,600, which R08 meets at 12,557.
These items remain open.

* The read half cycle and the B address loop rest on the macros' typical
  view.
* The read hold window rests on the specification's assumption that
  ``dout`` stays valid for 0.20 ns after the rising edge. The macros have no
  characterized figure for it.
* The 67 ``PDN-0110`` warnings (met4 meeting met5 with no via at macro
  edges) were not looked at one by one. The sign-off grid, IR-drop, DRC and
  LVS checks pass with them (R08). Eight of them are the ring ends that the
  release 1.2 stage lists and leaves without a via.
* Releases 1.0 and 1.1 keep the single via4 cut at 1.025 of its current
  limit, listed in the pending list. Release 1.2 closes it.
* The global-route fix is proved on this netlist only.
* The sign-off DRC did not check metal density, and DRC and LVS take the
  SRAMs as the kit's black boxes (R08).
* Release 2.0's core skew at the slow corner is 0.394 ns against release
  1.3's 0.298 ns. The branches are evened out on the global routes, and
  what those still miss against the detailed routes (R37) sets the rest.
