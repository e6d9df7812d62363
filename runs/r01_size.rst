R01: first synthesis and the size parameter
===========================================

The first synthesis of the whole RTL (slow corner, 12.0 ns, approved cell
list, registers kept by name) gave:

===================  ==========  ===========
BUTTERFLY_UNITS      1           2
===================  ==========  ===========
Cells                39,994      50,745
Logic cells          39,893      50,524
Registers            7,215       8,526
Synthesis run time   13 s        14 s
===================  ==========  ===========

The plan sets the parameter to the size nearest the 38,000-cell estimate, so
the block is built with one butterfly unit. Its cycle figure is then the
one-unit budget of about 12,600 cycles per hypothesis (the unit testbench of
the top measured 12,554, the top-level workload 12,557). The two-unit build
measures 7,445.

The units over their estimates are the Farrow (7,949 cells against 5,500,
from six 20 x 16 products over two stages each), the peak unit (8,354 against
3,200, from exact squares and 42-bit ranking keys in every lane) and the
two FIFOs (the 8 x 64-bit storage). Nothing was cut to reach the estimate.

The sign-off limits name a planned size of 76,000 cells and a cycle goal of
7,600, which is the two-unit figure. The first is twice the specification's
estimate and is noted in the README. The second fails for the one-unit build
and stands in ``signoff/pending``.
