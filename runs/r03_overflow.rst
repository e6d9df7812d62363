R03: global-route overflow at the front-end column
==================================================

The front-end column opens into the spine between two macro corners, and
only met2 and met4 run vertically there. Every placement put a cluster of
bus-heavy logic (the register file and search-controller command buses, or
the product and APB logic) at one of the two mouths.

=====  =====================================================  =========  ==========
Trial  Change                                                 Place WNS  Overflow
=====  =====================================================  =========  ==========
0      as in R02                                              +0.708     26 / 26
1      capture flops fixed at their pins, soft blockages      +0.261     not run
       over all six gaps between macros
2      soft blockage over the lower column's top 100 um       +0.699     405 / 330
3      soft blockages over both column segments               +0.261     783 / 564
4      no blockages, capture flops kept                       +0.750     109 / 95
5      placement density 0.50 to 0.35                         +0.775     267 / 232
6      trial 4, global-route derating 0.1 on met2 and met4    +0.750     4 / 4
7      trial 6, 40 um soft blockages in the spine at both     +0.684     0
       mouths of the column
=====  =====================================================  =========  ==========

Overflow is tracks over capacity on gcell edges. Trial 1 cost 0.45 ns on the
B address loop into ``u_capture_b_odd`` because its port 1 address pins face
the column that the blockage emptied. Trials 2, 3 and 5 only moved the
congestion. Only the vertical layers overflowed, by one to three tracks on a
capacity of 12 (met2) and 17 (met4), with free tracks on every such edge.
Lowering their derating to 0.1 and keeping 40 um of the spine free of
global placement at each mouth removed it (trial 7, kept). The fix is proved
on this netlist only, since the placement moves the clusters around.
