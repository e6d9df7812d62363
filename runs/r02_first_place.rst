R02: first placement on the designed floorplan
==============================================

The floorplan script derived a die of 2,721.82 x 1,944.80 um (1.400 : 1)
from 435,948 um2 of synthesized cells and 1,901,004 um2 of macros at 45%
utilization. Macros sit in two rows around a spine 486 um high, with the
front-end column between the capture memories and the spectrum banks.

``make place`` took 49 s on 8 threads. After detailed placement, with ideal
clocks and estimated wires::

    worst slack max 0.708
    tns max 0.000
    sram pins over 0.04 ns: 0, worst slew 0.0376 ns

That meets the trial netlist's bar (within 0.6 ns of the 12.0 ns period) with
0.7 ns to spare. Two weaknesses showed: the SRAM read-capture flops lay a
median of 246 um (up to 709 um) from their dout pins, and a trial global
route left 26 tracks of overflow at the lower mouth of the front-end column
(x 1,480 to 1,560 um, y 500 to 600 um), where the register file's command
buses crowd. Both are taken up in R03 and R04.
