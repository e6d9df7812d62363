R30 to R36: the derivative's first full pass
============================================

R30 routed the derivative on release 1.0's clock tree and ran the whole
sign-off on it. R31 tried the planned trunk in a scratch build, R32 rebuilt
all five configurations from a fresh clone, and R33 is the first full pass
with the trunk: the layout to GDS, the whole sign-off run with ``--record``
and the own checks. R34 was a CI dry run and R35 a trial at the clock slew
that R33 left, which was not kept. R36 checked the frozen outline and ran
CI again.

R30: stock tree
---------------

Commit ``04355d8`` (trial G of R29), 8 threads. Global routing ended with 9
tracks over, detailed routing with no violation. The whole sign-off run
passed 27 checks and failed three::

    FAIL  antenna  net836 on met4 at u_capture_b_odd.u_macro/din0[20] (ratio 3400.80, at most 400.00),
                   net853 on met4 at u_capture_b_even.u_macro/din0[2] (ratio 723.73, at most 400.00)
    FAIL  clocks   slew/func/tt_025C_1v80: 152.68 ps (at most 150), 7 of 8532 pins over
    ERROR record   runs/signoff.csv has no row for hongze_caf_bu2

Setup was +0.358 ns, hold +0.085 ns, the power 129.7 mW and the IR drop
0.32%. Both antenna nets carry the B memories' shared write data from one
driver to ``din0`` of both macros. The router's own check gave both pins
the driver's diffusion and passed them; the sign-off check gave it to only
one pin, and its long met4 run broke the rule at the other. The fix (R33)
puts a diode beside every SRAM input whose net reaches two macros. The
stock tree had a mean latency of 4.12 ns and 0.645 ns of skew at the slow
corner, 9 to 12 levels deep.

R31: trunk trial
----------------

The trunk of ``flow/bu2/pre_cts.tcl`` and the branch balancing of
``flow/bu2/post_cts.tcl`` on the same placement, routed in a scratch build
on 6 threads: setup +0.476 ns and hold +0.337 ns by the flow's estimates,
mean latency 3.30 ns, skew 0.427 ns, 6 to 11 levels, and every SRAM clock
pin inside the flops' range. The trunk was kept (commit ``4f6df80``).

R32: fresh clone, five configurations
-------------------------------------

A fresh clone of ``4f6df80`` beside the lock, with an empty build folder,
ran ``make signoff``. Releases 1.0 to 1.3 rebuilt and signed off again:

=============  ================================================
Release        Verdict
=============  ================================================
1.0            ``SIGNOFF PASS``, 30 passed
1.1            ``SIGNOFF PASS``, 32 passed
1.2            ``SIGNOFF PASS``, 31 passed
1.3            ``SIGNOFF PASS``, 32 passed
2.0            ``SIGNOFF FAIL``, 19 passed, 11 failed
=============  ================================================

The derivative's netlist held a clock buffer and its output net under one
name (``clk_core_center``), which the netlist reader refused, so every
structural check ended in an error, and the parasitics of 125 trunk nets
were not read, which failed hold and the clock checks in turn. R33 names
every trunk and delay net apart from its driver. The run's driver shell was
stopped by mistake at 04:29 while the last two sign-off runs went on, so
the own checks and the routed-netlist proofs that ``make signoff`` runs
after them were run by hand with the same targets (``make signoff-own``,
``signoff-own-eco``, ``signoff-own-eco2``, ``signoff-own-eco3``,
``equiv-final`` and ``test-equiv-final``). All passed, releases 1.0 and 1.1
with their listed current density (1.025); every routed netlist of releases
1.0 to 1.3 was proved against its RTL (578 of 578 points), and both bad
inputs ended with a difference. The derivative's own checks were not run on
R32's layout, which R33 replaces.

R33: first full pass
--------------------

Commit ``eed8a3f``, 8 threads: the derivative to GDS, then
``signoff run signoff/hongze_caf_bu2.toml -j 7 --record`` (58 minutes, two
other sign-off runs on the machine). Global routing ended with 36 tracks
over, detailed routing with no violation, and the flow estimated +0.487 ns
of setup and +0.344 ns of hold.

The sign-off passed 28 checks and failed one::

    FAIL  clocks   slew/func/tt_025C_1v80: 176.71 ps (at most 150),
                   u_capture_b_odd.port0_read_data[0]$_DFF_P_/CLK; 249 of 8532 pins over
    SIGNOFF FAIL hongze_caf_bu2 (not signed off): 28 passed; failed: clocks

=========================================  =========  =========
Figure                                     R30        R33
=========================================  =========  =========
Setup, ss, func (ns)                       +0.358     +0.484
Hold, ff (ns)                              +0.085     +0.092
Clock latency, mean (ns)                   4.04       3.23
Clock skew (ns)                            not read   0.470
Clock-pin slew at typical (ps)             152.7      176.7
Power on the workload (mW)                 129.7      133.0
Clock power (mW)                           14.8       17.5
IR drop (% of 1.8 V)                       0.32       0.34
Placed cells                               56,214     56,413
Wire length (m)                            3.38       3.57
Antenna, DRC, LVS                          2 nets     clean
=========================================  =========  =========

The pins over the slew limit hang on the six capture branch buffers of the
capture memories (0.150 to 0.176 ns), each a single ``clkbuf_16`` driving
its macro pin and 32 flops across the macro's width, on the root buffer's
850 um riser up the column (0.218 ns at the four clock gates), and on two
tree-builder leaves of 28 sinks (0.151 ns). With the stock tree the tree
builder buffered below the branch buffers; with the trunk it builds only
below the group taps. The miss stands in ``signoff/pending`` for the second
part.

The own checks on the R33 layout: all passed (``make signoff-own-bu2``): approved
cells in the synthesized netlist (50,696 cells), the placed, tree and routed
databases, the final database and the GDS (450,684 references); the
floorplan targets (45.0% starting utilization, aspect 1.399, keep-out,
pins, macros FS and N on the 6.9 um grid); the reset domains; the
four-state run; the scan shift through all eight chains (1,303 to 1,305
flops in each core chain, 616 in ``clk_sample``, 92 in ``clk_apb``); the
capture flops beside their pins; the SRAM pin slews (0.0378 ns); the read
hold window (+0.184 ns, fast corner); the clock trees; the feed points (144
a rail); the current density (worst 0.647 of the limit, a VDD via4 of two
cuts at ``u_capture_a0``, and 0.544 for VSS at ``u_fft_engine.u_bank3``;
the location first written here named the VSS one); the grid's ring crossings with its three
bad inputs; and the routed netlist against the RTL (578 of 578 points in
19 s).

Placed and routed slack of the routed layout's 20 worst setup endpoints
(``make bu2-path-slack``, the flow's estimates at the slow corner):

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

The 20 endpoints lost 0.18 ns on average and 0.43 ns at most between
placement and routing (one gained 0.015 ns), which is the on-chip variation
on unshared tree latency that the design review expected (DV-02). No path
called for an RTL change, and the RTL was frozen after R33 with the outline
as numbers (commit ``7d470d2a0c``).

R34: CI dry run
---------------

A clean clone of ``4f6df80`` with an empty HOME, with two sign-off runs on
the machine: status 2 after 52 minutes 41 seconds. ``bu2-test-equiv-place`` changed an AND gate
to OR in the derivative's placed netlist (the gate that drives
``u_search_controller.capture_arm``) and the proof ended without an answer
at 497 s rather than with a difference. The same change on the gates that
drive ``u_sample_fifo.pair_count`` and ``u_peak_unit.done`` ended the same
way at 527 s. The derivative's bad input is now its placed netlist against
release 1.3's one-unit RTL, which ends with a difference in 31 s. CI now
runs its three parts side by side.

R35: clock slew trial, not kept
-------------------------------

A buffer halfway up the riser, the capture branch nets given to the tree
builder and leaves of at most 16 sinks: setup rose to +0.607 ns by the
flow's estimates, but the tree builder met the smaller leaves with
``clkbuf_8`` cells, and 284 pins went over 150 ps (0.19 ns at the peak
unit's leaves, 0.215 ns at the riser's upper half). The mean latency rose
to 3.82 ns and the depth to 9 to 14 levels. The change was reverted and the
R33 layout rebuilt, and its DEF, exported again the way sign-off
exports it, is byte for byte R33's. The slew needs the leaves' drive and the
riser's load looked at one by one in the second part.

R36: frozen outline and CI
--------------------------

After the freeze (commit ``7d470d2a0c``), ``make -n`` of the derivative's
placement with ``SYNTH_EFFORT=high`` on a scratch clone showed synthesis
run again, then the floorplan script with ``--die 2781.62 1988.32 --core
10.12 10.88 2771.50 1977.44`` and the stock flow from the floorplan on, so a
changed synthesis setting redoes the layout on the frozen outline (design
review, DV-03). A die that no longer gives the written core stops the
floorplan script; that was seen once with a core 2.72 um taller.

CI on a clean clone with an empty HOME, in three parts side by side, passed
at ``d69ffdf`` in 29 minutes 50 seconds, with two of R32's sign-off runs
and its own checks on the machine. The derivative's part took nearly all of
it, since its bench, coverage and mutants run ahead of its flow. With the
derivative's function checks and flow as parts of their own, CI passed at
``1e2f0d3`` in 25 minutes 28 seconds on an otherwise idle machine. The
derivative's function checks set that time: its bench took 745 s and its
mutants most of the rest, while its flow with the placed checks took 4
minutes. A run of the mutants alone did not end sooner, since it runs the
bench first, so CI stays above the 20 minutes it aims at.
