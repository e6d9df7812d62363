R04: first GDS
==============

Trial 7 of R03 went on through the clock trees, repair, routing and fill to
the GDS, with the read-capture flops fixed beside their dout pins before
global placement (3.8 to 11.9 um from pin to D, median 7.7 um).

=======================================  ========  ===  ============  ========  =========
Stage                                    WNS (ns)  TNS  Hold (ns)     Overflow  Cells
=======================================  ========  ===  ============  ========  =========
Placement (ideal clocks)                 +0.684    0    +0.108        n/a       85,011
Clock trees and repair                   +0.876    0    +0.100        n/a       85,681
Global route and repair                  +0.901    0    +0.102        0         86,213
Final (flow extraction, two corners)     +0.912    0    +0.090        n/a       86,289
Sign-off (slack, electrical, clocks)     +0.906    0    +0.086 (ff)   n/a       n/a
=======================================  ========  ===  ============  ========  =========

Cell counts include 41,661 tap cells. Hold repair added 104 buffers after the
tree and 548 after global route. The router ended with no violation from its
fifth iteration (1,355 at the start). Sign-off read::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       22 of 22 items passed

The worst setup path runs from ``u_farrow.mu_terms[9]`` to
``g_part[0].h2_high[18]`` in the Farrow, and the worst hold path from the
port ``sample_b_data[9]`` to ``u_sample_fifo.b_hold[9]``. The core tree has
6,525 sinks, a latency of 3.76 to 4.10 ns and 334 ps of skew; sign-off read
a port skew of 0.196 ns. The SRAM address and mask pins reach 0.037 ns
of slew at most, under their 0.04 ns limit, so no pin is listed as a macro
pin held to the SDC. 21 of their 168 drivers are still more than 10 um from
the pin (worst 14.8 um): the output pin of a ``clkinv_16`` sits 5.5 um inside
its cell, and pins 5 to 7 um apart share rows.
