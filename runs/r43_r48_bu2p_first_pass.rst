R43 to R48: release 2.1, the first full pass
============================================

R43 was a series of clock-tree trials on release 2.1's placement in
scratch builds, R44 the first routed layout in the main build with the
project's own reports and a sign-off run of the power group alone, and R45
the whole sign-off run with ``--record`` on that layout, the first full
pass. R46 took the fixes that R45 asked for into the RTL, which was then
frozen, and tried the tree's slew three more ways. R47 is the layout after
the freeze with its sign-off run, and R48 the CI dry run.

Sources and function
--------------------

``eco/bu2_power.patch`` gives every SRAM port a clock gate enabled by its
select, and clocks the 320 capture flops through gates enabled by the read
select a cycle late. The first version had one gate for each byte. On the
placement estimate at the slow corner a gate that drives eight flops left
0.177 ns at their clock pins, over the 0.150 ns limit, so the patch now has
one gate for every four bits (80 capture gates, 16 port gates, the four
unit gates). The locked bench passed on the copy with 7,445 cycles a
hypothesis, and so did coverage (99.83% lines, 98.65% branches) and the
mutants (90%, control 80%). Two new survivors come from the gates:
survivor 12, a capture gate's test enable held high, which the bench of
the wrappers' port clocks now kills as a bad copy, and survivor 98, the
``csb1`` of capture A1 held low, which cannot change a port because the
port's gate passes an edge only while its select is high.

R43: clock-tree trials
----------------------

The trials ran from the same placement on the frozen outline, 4 to 8
threads each in ``build/bu2x``, and were judged at the clock-tree stage by
the target that the branch balancing reached (the latest group's mean
arrival at the slow corner on the placement estimate), the delay cells it
took, and the clock pins over 0.150 ns on the same estimate. The estimate
read 0.716 ns on release 2.0's worst spine-tap net where the routed check
reads 0.737 ns, so it serves to rank the trials.

================================  ==========  ======  ======================
Trial                             Balanced    Delay   Pins over 0.150 ns
                                  to (ns)     cells   (estimate; routed)
================================  ==========  ======  ======================
L: release 2.0's trunks, 0.128    4.36        351     802
M: groups of 256, taps, branches  4.90        221     trunk net 1.25 ns
A1, A2: builder on trunk nets     7.23, 5.88  239     trees of depth 10
S: tree builder from the port     7.2 to 7.8  n/a     depth 28 to 33
L2: L, small groups merged        4.33        153     540
R: L2, planned nets split         5.01        155     187
R4: R, groups of 256, branches    5.61        238     71; routed 169 (slow)
R6: split in shares of 300 um     5.90        234     routed 82 (slow)
R7: R6, groups within 300 um      6.09        293     overflow 338
================================  ==========  ======  ======================

Release 2.0's trunks, with the builder's leaves aimed at 0.128 ns, give
the lowest latency, but their planned nets are long: the spine-tap nets
reach group taps up to 1 mm away. The tree builder buffers such a net
every 100 um or so within the limit, which took trees of 10 to 33 levels
wherever it was given a trunk. The planned nets were therefore split by
repeaters within 300 um (``split_net`` in ``flow/bu2_power/pre_cts.tcl``),
the two parts of a split sharing the reach in proportion to their
distances, and a repeater that lands over a macro is moved back along the
wire to a free site. That took the routed pins over the limit from 169 to
82, and the latency to 5.9 ns. What sets the latency is the farthest
groups: single flops and port gates at the macro edges, 1.1 to 1.5 mm from
the top of the column, each seven or eight cells from it at about 0.3 ns
a cell.

R4 was routed and signed off for the power group alone (sign-off
``--only power``): 123.57 mW, with the macros' view at 12.56 mW (31.3 in
release 2.0) but the clock network at 28.89 mW (21.9). The builder's leaves
alone drew 14.2 mW: 887 leaves, 745 of them ``clkbuf_16``, where release
2.0's 501 leaves drew 10.7 mW, because a leaf within 0.12 ns drives about
ten flops where one within 0.18 ns drove seventeen. The power report then
named the largest free-running register groups: the result FIFO's 512
entry flops (1.70 mW), the search controller's queue entries, running
values, best copy and score pipeline (about 1,000 flops, 4.1 mW in all).
Each holds its value for thousands of cycles, so each got a gate of its own
in the patch, enabled by the strobes that load it.

R44: the first routed layout
----------------------------

The main build at ``b784a2f`` (RTL ``40b6185``) took every gate on
``clk_core``, the four unit gates and the six new ones, to the top of the
riser with a trunk of its own, from two hubs that share the riser's end.

::

    clk_core    flops  slow   7834   6.180   6.489   6.879   0.699  21-26
    clock        buffers  inverters  gates
    clk_core        2466          0    106
    corner   mode      pins   over  worst ns
    slow     func     13958    114    0.3664
    typical  func     13958      7    0.2259
    fast     func     13958      2    0.1607
    capture hold, all corners: worst margin +0.159 ns (fast) at u_capture_b_odd.u_macro clk1

Sign-off's power group read 117.49 mW: clock network 27.59, registers
20.75 (25.69 in R4), other logic 16.58, macros 52.56 (12.56 of them the
macros' view and 40.0 the limits' 5 mW a macro). The result FIFO's 512
flops spread over 1.1 by 0.6 mm toward the east port, and the tree builder
under its gate alone had taken 4.1 ns until that gate moved to the riser's
top with a trunk of its own.

R45: the whole sign-off run
---------------------------

``signoff run signoff/hongze_caf_bu2_power.toml --record`` on R44's layout
ended ``SIGNOFF FAIL`` after about 52 minutes with 25 passed and four
failed; its rows are in ``runs/signoff.csv``::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst hold11044/X 2.829 ns (at most 1.512)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.5127 ns (at least 0), result_ready to u_result_fifo.u_entry_clock_gate.u_cell/GATE
    FAIL  antenna      0 of 1 items passed
            fail nets: 5 nets break an antenna rule: net3499 on met4 at u_capture_b_even.u_macro/din0[17] (ratio 414.53, at most 400.00)
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    figures: power_mw=117.49 energy_per_hypothesis_nj=10496 setup_slack_ns=-0.5127 hold_slack_ns=0.088077

Every other group passed: the bench (7,445 cycles), coverage, mutants,
gate simulation, equivalence, crossings, clocks (typical clock-pin slew
105.7 ps, port skew 0.129 ns), power and both goals (117.49 mW against
118.0, 10,496 nJ a hypothesis against 10,543), IR drop (0.33%), routing,
DRC and LVS.

Causes and fixes, each at its source:

- Setup: the result FIFO's gate took ``result_ready`` from the port into
  its enable, through the pop, and the gate's clock arrives at the top of
  the riser, some 5 ns before the flops'. The enable now opens the gate
  while a word waits, taken or not, and leaves the port out.
- ``rtl``: the search controller's two queue entries, each written on a
  gated clock of its own, became one memory with two write clocks, which
  the check's reader cannot map. The entries are now packed vectors.
- Electrical: hold repair after global routing put ``clkbuf_1`` cells on
  two ``result_data`` outputs, each driving some 600 um of wire to the east
  port. ``repair_design`` now follows the hold repair in
  ``flow/bu2_power/post_global_route.tcl``.
- Antennas: five ``din0`` nets of the capture B macros.

R45 is the first full pass, however dirty. The RTL was frozen after it
with the two RTL fixes above.

R46: fixes and tries after the first full pass
----------------------------------------------

The tree's slew was tried three more ways on the frozen RTL, each from the
same placement and judged by ``make bu2p-clock-slew`` on the routed layout.

=====================================================  ==========  ============  ===============
Try                                                    Latency     Clock         Pins over at
                                                       (ns, ss)    buffers       slow corner
=====================================================  ==========  ============  ===============
Each SRAM macro on one branch with its enable flops    6.9 (CTS)   n/a           not routed
Small groups joined within 800 um                      6.9 (CTS)   n/a           not routed
Repeaters placed along the spine, then up or down      6.06 (CTS)  n/a           137
Every clock net over 0.125 ns on the global routes     8.79        3,648         107
mended (driver sized up, or its far half buffered)
None of these (R47's layout)                           6.44        2,580         207
=====================================================  ==========  ============  ===============

The repair on the global routes moved every branch it touched, so the
balancing after it needed 358 delay cells against 74 and the skew grew to
1.54 ns; it was dropped. The other two gave no gain over splitting the
planned nets as in R44. The slew check stays listed in ``signoff/pending``
with R47's figures, after three tries.

R47: the layout after the RTL freeze
------------------------------------

The main build at ``0349c92`` (RTL freeze ``73a4de7``) is the layout that
release 2.1's figures come from. Its own reports:

::

    clk_core    flops  slow       7834   6.206   6.441   6.731   0.526  21-26
    clock        buffers  inverters  gates
    clk_core        2580          0    106
    slow     func     14197    207    0.3279  u_front_end_clock_gate_u_cell_driver_split_48_..._split_61/A
    typical  func     14197      4    0.2056
    fast     func     14197      0    0.1450
    capture hold, all corners: worst margin +0.161 ns (fast) at u_capture_a0.u_macro clk1

Placed setup at the slow corner was -0.567 ns (``make bu2p-place-report``),
within 5% of the period, and global routing ended without overflow. The
abstract of its hand-off views (``make handoff-bu2p``) has the outline,
keep-out and feed points of release 2.0 but 241 pins elsewhere in the same
ranges (``make check-abstract-bu2p``), because the pin placer picks the
positions from each layout's own placement; that stands in
``signoff/pending``.

``signoff run signoff/hongze_caf_bu2_power.toml --record`` on this layout
ended ``SIGNOFF FAIL`` after 56 minutes with 28 passed and one failed:
R45's four failures are gone, and the power goal is now missed::

    FAIL  goals        3 of 5 items passed
    figures: power_mw=120.21 setup_slack_ns=0.2041 hold_slack_ns=0.082535 energy_per_hypothesis_nj=10740

==========================  ========  ========
Sign-off figure             R45       R47
==========================  ========  ========
Setup, slow corner (ns)     -0.513    +0.204
Hold, fast corner (ns)      +0.088    +0.083
Power (mW)                  117.49    120.21
Clock network (mW)          27.59     28.49
Registers (mW)              20.75     20.80
Other logic (mW)            16.58     18.36
Energy a hypothesis (nJ)    10,496    10,740
==========================  ========  ========

The other logic grew by 1.8 mW: the timing repair that took setup from
-0.51 to +0.20 ns left 3,698 buffers where R45 had 3,098, and
``repair_design`` after the hold repair 377 slew buffers where R45 had 300.
The clock network grew by 0.9 mW with 114 more clock buffers. Both goals
stand in ``signoff/pending`` with these figures; the shares of the tree
that the 0.150 ns limit costs are in the record of R43 above. Every own
check of release 2.1 passed on the layout (``make signoff-own-bu2p``),
except the two listed ones, the clock slew and the abstract.

R48: CI dry run
---------------

``.ci/run`` on a clean clone of ``0349c92`` with an empty HOME, beside
R47's sign-off run: every one of the eight parts passed, in 15 minutes
22 seconds (R42: 27 minutes 25 seconds). The bench of release 2.1 and its
coverage and mutants run in two sign-off calls side by side, and release
2.0 keeps only its lock and design in CI.

R49 repeated the dry run at ``56dc086``, the records' commit, on an idle
machine: every part passed in 14 minutes 20 seconds. The commits after it
change only documents.
