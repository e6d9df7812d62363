Hongze-CAF integration
======================

The chip places one ``hongze_caf``, a hard block of 2,721.82 by 1,944.80 um in
sky130hd. It has one supply pair (``VDD`` and ``VSS``, 1.8 V) whose pins are
met5 straps across the block, signal pins on met2 and met3 along the west,
south and east edges, and three mutually asynchronous clocks. Its signals use
met1 to met4 only. The north-east corner is kept free for the chip's process
monitor. Ports, registers and result words are in the interface description,
and the reasons for the sizes below are in Hongze-CAF implementation.

The outline was derived from the synthesized cell area by
``scripts/floorplan.py`` and is now fixed in the layout flow, so a change of
the RTL no longer moves it. Coordinates below are in the block's own frame,
with the origin at its south-west corner. Figures name the run that made
them (Hongze-CAF implementation lists the runs).

Hand-off views
--------------

``make final`` takes the layout through the clock trees, routing and fill to
the GDS, and ``make views`` writes the hand-off views from its final database
into ``build/handoff/``. ``make signoff`` runs both, then the sign-off
command and the project's own checks. The views are written from the final
layout that is in the build folder at the time, so they must be written again
after every layout run.

==================================  =======================================  ===========================
View                                File in ``build/handoff/``               Written by
==================================  =======================================  ===========================
LEF abstract                        ``hongze_caf.lef``                       ``make views``
Liberty timing model, per corner    ``hongze_caf_slow.lib``,                 ``make views``
                                    ``hongze_caf_fast.lib``,
                                    ``hongze_caf_typical.lib``
Parasitics (SPEF), per corner       ``hongze_caf_slow.spef``,                ``make views``
                                    ``hongze_caf_fast.spef``,
                                    ``hongze_caf_typical.spef``
Constraints (SDC), per mode         ``hongze_caf_func.sdc``,                 ``make views``
                                    ``hongze_caf_shift.sdc``
Final netlist with scan chains      ``hongze_caf.v``                         ``make final``, copied by
                                                                             ``make views``
GDS, SRAM macros merged             ``hongze_caf.gds``                       ``make final``, copied by
                                                                             ``make views``
==================================  =======================================  ===========================

=========  ==================  ================
Corner     Cell view           Extraction rules
=========  ==================  ================
slow       ss, 1.60 V, 100 C   max
fast       ff, 1.95 V, -40 C   min
typical    tt, 1.80 V, 25 C    nom
=========  ==================  ================

The SRAMs have a typical view only (tt, 1.8 V, 25 C), which serves every
corner with a derate of 10%, so every figure that involves them is an
estimate. Each timing model is written in the functional mode with
propagated clocks, from the block's SDC without its ``set_driving_cell``
lines, which would otherwise add the driver's delay to every arc. The model
leaves out path exceptions given with ``-through`` or ``-to``, so it may be
tighter than the block itself.

The two mode SDCs are written from the block's SDC with the tree built. A
port delay there counts from the clock pin of a register near the mean
clock arrival (``-reference_pin``), and these registers are named as in the
final netlist, so each SDC belongs with the netlist of the same layout. The
files keep the block's assumptions at its ports: a ``buf_4`` driving every
data input, a ``clkbuf_8`` driving every clock and 0.02 pF on every output.

In the block's own SDC (``constraints/hongze_caf.sdc``) both modes share one
file. ``SIGNOFF_MODE=func`` sets ``scan_mode`` and ``scan_en`` to 0 and the
clocks to their functional periods, and ``SIGNOFF_MODE=shift`` sets both to 1
and every clock to 40 ns. Without the variable (in the layout flow) the
functional clocks apply and both test inputs stay free. That file sources
the sign-off command's procedures for the mean clock arrival, so it reads
only where that command is installed. The mode SDCs of the hand-off do not
need them.

The GDS carries every pin shape on the drawing datatype as well as the pin
datatype (``flow/gds_pins.py``), so that a top's wires meet metal at every
pin.

The LEF abstract is a ``CLASS BLOCK`` of the full outline. Its signal pins
are on met2 and met3 and its supply pins are the met5 straps. Its
obstructions follow the drawn shapes, bloated and merged
(``flow/abstract.tcl``), so the keep-out carries none on met1 to met4.

Supply
------

The block has no ring and no supply pin below met5. Its supply pins are the
met5 straps of its grid, 1.6 um wide and horizontal, which run from x 10.12
to 2,711.70, the core's width, and so stop 10.12 um inside the block's west
and east edges.

=======  ======  ====================================  ==========
Net      Straps  Centre lines (um)                     Width (um)
=======  ======  ====================================  ==========
``VSS``  71      y = 24.48 + 27.2 k, k = 0 to 70       1.6
``VDD``  70      y = 38.08 + 27.2 k, k = 0 to 69       1.6
=======  ======  ====================================  ==========

The chip grid joins these straps on met5. The block's IR-drop estimate holds
both ends of each strap at the chip's supply, and gives about 7.5 mV of drop
inside the block against a budget of 54 mV (3% of 1.8 V) on each rail. Held
at one end only, the estimate is 30 mV. The chip's own drop to the straps adds
to the block's, so the chip must keep its share within what is left. The
estimated power is 105 mW with all eight macros active. Both figures are
estimates made on the placement of R02 (Hongze-CAF implementation, section
IR-drop estimate), and sign-off's own figures have no run record yet.

Pins
----

The pins sit inside the ranges below, which the floorplan script constrains.
The placer picks the exact positions, which change with every layout and
are given by the LEF abstract of the same layout.

===============================================================================  =====  =====  ======================
Pins                                                                             Edge   Layer  Allowed range (um)
===============================================================================  =====  =====  ======================
``clk_sample``, ``rst_sample_n``, ``sample_*``                                   west   met3   y 587.30 to 1,073.00
``result_valid``, ``result_ready``, ``result_data``                              east   met3   y 587.30 to 1,073.00
``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, ``apb_*``, ``scan_*``  south  met2   x 1,314.00 to 1,814.00
===============================================================================  =====  =====  ======================

No pin is placed on the north edge. The east range ends below the keep-out,
so the result port stays clear of the monitor.

Keep-out for the process monitor
--------------------------------

The keep-out covers the block from (2,312.42, 1,553.12) to its north-east
corner (2,721.82, 1,944.80), which is 409.40 by 391.68 um. That is 15% of the
block's width by 20% of its height, widened by about 1 um to the site and row
grid. The block places no cells there and has obstructions on met1 to met4
over the whole area. Its met5 supply straps cross it (14 of each net), which
met5 may do, so the monitor and its wiring must stay off met5 where the
straps run. The LEF abstract shows the keep-out free below met5.

Clocks and resets
-----------------

==============  ==========  ======  ==============  =========================================
Port            Period      Edge    Latency (ns)    Notes
==============  ==========  ======  ==============  =========================================
``clk_core``    12.0 ns     south   3.76 to 4.10    drives the core registers, the 16 SRAM
                                                    clock pins and 4 clock gates
``clk_sample``  40.0 ns     west    0.955 to 0.963  sample ports and the FIFO's write side
``clk_apb``     20.0 ns     south   0.584 to 0.589  APB bridge and ``apb_irq``
==============  ==========  ======  ==============  =========================================

The latencies are the flow's figures after the trees were built in R04.
The three clocks are asynchronous to each other, and the block neither
generates nor forwards a clock. Port timing counts from the mean clock
arrival at the block's registers, and the external budgets are listed in
Hongze-CAF implementation, section Port budgets. Every budget has a
minimum external delay of 0 ns. The block's tightest hold path starts at the
port ``sample_b_data[9]`` and has +0.086 ns at the fast corner (R04), so the
chip must not change a sample input before the clock edge reaches the
block's registers.

``rst_core_n``, ``rst_sample_n`` and ``rst_apb_n`` are active low. Each is
asserted asynchronously and released through a synchronizer of its own
clock. A reset must stay asserted for at least 200 ns with all three clocks
running. The effect of each reset alone is given in the specification,
section Resets.

Scan
----

=================  ===  ==========================================================
Port               Dir  Use
=================  ===  ==========================================================
``scan_en``        in   shift enable, and test enable of every clock gate
``scan_mode``      in   lets each reset port drive its flops past the synchronizer
``scan_in[7:0]``   in   chain inputs
``scan_out[7:0]``  out  chain outputs
=================  ===  ==========================================================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 shift
on ``clk_core``, chain 6 on ``clk_sample`` and chain 7 on ``clk_apb``, and
every clock runs at 25 MHz while shifting. The chains are stitched by
location in the layout, so their order and lengths change with every
layout (in R02 they held 1,085 flops each in chains 0 to 4, then 1,084, 616
and 90). A pattern generator must read them from the final netlist.
``make signoff`` traces them there into ``build/scan/final/``. In the
synthesized netlist ``scan_out`` is tied to 0 and ``scan_in`` has no load.
In functional use the chip holds ``scan_en`` and ``scan_mode`` at 0.

Open items
----------

* The block is not signed off. The whole sign-off run R06 ended
  ``SIGNOFF OPEN``: 28 checks passed, DRC and LVS among them, and the cycle
  goal is open.
* The sign-off's pending list holds two rows. The cycle goal of 7,600 per
  hypothesis is the two-unit figure, and the one-unit build measures 12,557
  (7,445 with two units). 21 of the 168 inverters at the SRAM address and
  mask pins lie 10.1 to 14.8 um from their pin against the 10 um aim, while
  every pin's slew stays within 0.037 ns as the timer reports it.
* The SRAMs' timing rests on their typical view at every corner.
* No test patterns exist. The scan shift simulation passes on the final
  netlist (``make signoff-own``).
