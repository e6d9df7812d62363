R50 to R56: functional ECO of the APB bridge's reply on releases 1.3 and 2.0
============================================================================

Releases 1.4 and 2.0.1 keep the APB bridge's reply through a core reset.
R50 is the main build of commit ``ca0e1b6`` on a new machine: releases 1.0
to 1.3 and 2.0 rebuilt from the committed scripts, the ECO stage on both
routed releases, and the checks that need no bench. R51 and R52 are the
whole sign-off runs of ``signoff/hongze_caf_eco4.toml`` and
``signoff/hongze_caf_bu2_eco1.toml`` with ``--record``, side by side on
six threads each. R53 is the sign-off bench alone on the released sources
of releases 1.3 and 2.0, R54 the own checks of both layouts, R55 the
release runs (``--release``) and R56 the CI dry run.

The fault
---------

In ``caf_apb_bridge`` the core half cleared ``response_error`` in its
``rst_core_n`` branch, while the APB half copies it into ``apb_pslverr``
once the synchronized acknowledge shows. The acknowledge can already be in
the first flop of the APB side's synchronizer when the reset clears the
reply, and the fall of ``core_alive`` is then one ``clk_apb`` edge behind
it. The bridge sees the acknowledge without the reset and completes the
transfer as OKAY. ``response_data`` has no reset, so a refused read returns
0 without an error, and a push refused for a full queue reads as accepted.

Of the registers of the three crossings that sign-off takes as qualified,
the sample FIFO's ``storage``, the bridge's ``held_*`` fields and its
``response_data`` have no reset; ``response_error`` was the only one that
its own side's reset cleared. The patch moves it into the process without
reset, where it loads with the read data on the edge that raises the
acknowledge.

The bench
---------

The sign-off bench's ``apb_reset`` run gains four refused accesses (a write
to ``ID``, a ``COMMAND`` write of 3, a read of 0x018 and a push to a full
queue, the queue held full by an arm with no samples on offer and two
searches behind it), each met by a 200 ns core reset 0 to 200 ns after its
setup phase in 4 ns steps, 204 trials. Each must complete exactly once with
``apb_pslverr``. The twelve runs of the bench took 10.6 s of simulation
against 9.0 s before. On the released sources (R53, the bench alone in
Verilator, seed 6) the run fails on both releases, from 64 to 116 ns after
the setup phase, before the bench stops at its 30 errors:

::

    ERROR 640128.0 ns [apb_reset]: refused write to ID met by a core reset at 64 ns: completed without pslverr

    Release 1.3  write to ID 4, COMMAND of 3 9, read of 0x018 11, push 6 failing points
    Release 2.0  write to ID 4, COMMAND of 3 9, read of 0x018 10, push 7 failing points

With the error limit raised, release 1.3's bridge fails 44 of the 204
trials, from 64 to 156 ns. The reset-window bench's ``refused`` run sweeps
the same four accesses in 2 ns steps over three rounds, with the setup
phase in every 1 ns bin of the core clock: 1,212 trials. It passes on both
patched copies and fails on both released bridges at 226 trials
(``make test-reset-refused-eco4``: write to ``ID`` 62, ``COMMAND`` 45, read
60, push 59, from 60 to 154 ns).

The stage
---------

``flow/eco_apb_reply.tcl`` first stopped on release 2.0: it required the
reply flop and the acknowledge flop to share one reset net, and release
2.0's reset tree feeds them from two buffers. The check now follows both
nets through buffers to one synchronized reset. Its reports:

::

    reply flop u_apb_bridge.response_error$_DFFE_PP0P_ (sky130_fd_sc_hd__sdfrtp_2) on reset net3776 with 12 pins, buffered from _01996_
    placed u_apb_bridge.eco_reply_reset_off         sky130_fd_sc_hd__conb_1      at  1531.800   546.720
    nets routed again: 2 (net3776 u_apb_bridge.reply_reset_off)
    cells added: 1 logic, flops and hold cells, 1 fill

    reply flop u_apb_bridge.response_error$_DFFE_PP0P_ (sky130_fd_sc_hd__sdfrtp_2) on reset net4275 with 5 pins, buffered from _009539_
    placed u_apb_bridge.eco_reply_reset_off         sky130_fd_sc_hd__conb_1      at  1516.160   184.960
    nets routed again: 2 (net4275 u_apb_bridge.reply_reset_off)
    cells added: 1 logic, flops and hold cells, 3 fill

The detailed router ended with no violation and the antenna checks found
none. The stage with the final report and GDS took 49 s and 43 s on eight
threads.

Results
-------

The rebuilt releases gave their release runs' figures before the ECO
(release 1.3: setup +0.487 ns, hold +0.070 ns, 112.3 mW; release 2.0:
+0.404 ns, +0.086 ns, 137.59 mW), and the ECO moves none of them.

=============================================  ====================  ====================
Figure                                         R51, release 1.4      R52, release 2.0.1
=============================================  ====================  ====================
Verdict                                        ``SIGNOFF PASS``,     ``SIGNOFF PASS``,
                                               31 passed             31 passed
Setup at ss, hold at ff (ns)                   +0.487, +0.070        +0.404, +0.086
Cells added, removed, moved; nets rerouted     1, 0, 0; 2            1, 0, 0; 2
Cycles per hypothesis                          12,557                7,445
Coverage, lines and branches                   99.82%, 99.09%        99.82%, 99.10%
Mutants killed, all and control draw           93.3%, 90%            93.3%, 85%
Power, IR drop                                 112.3 mW, 0.28%       137.6 mW, 0.36%
Released bridge planted back                   ``apb_reset`` fails   ``apb_reset`` fails
Run time                                       6,102 s               6,309 s
=============================================  ====================  ====================

The surviving mutants are the four of release 1.3 in R51 and those of
release 2.0 in R52, with the same arguments. The synthesis of the patched
RTL, the reference of the equivalence checks, has 40,087 and 50,983 cells
against 40,014 and 50,696 for the releases' own; the layouts keep the
releases' cells.

R54, the own checks: every one passes on release 1.4 (``make
signoff-own-eco4``) but the reset proofs, where the sequencer's
``transform_done`` proof gives no answer as on releases 1.0 and 1.3; the
bridge's proof passes and is listed with it. On release 2.0.1 every one
passes (``make signoff-own-bu2eco1``) but release 2.0's clock-slew check,
which the unchanged tree fails exactly as release 2.0 (642 pins over
0.18 ns at the slow corner); listed. Its first run failed on a missing
final SDC, since the ECO's flow variant writes none, and the check now reads
the fill stage's copy of release 2.0's final SDC. The routed netlists prove
equal to the patched RTL at 578 of 578 points, and the released netlists
against the same RTL end as a difference at the reply. The LEF abstracts are
byte for byte the releases', the supply nets line for line.

R55, the release runs: ``signoff run --release`` of both configurations on
the same build, side by side on six threads each, ended ``SIGNOFF PASS``
with nothing open or not run (32 passed in 6,281 s for release 1.4,
32 passed in 6,283 s for release 2.0.1), and their record checks found the
figures within 2% of R51's and R52's.

R56, the CI dry run: a clean clone of ``9e7b149`` with an empty HOME
passed all nine parts in 22 min 32 s, at the lowest priority while the two
release runs used twelve threads. The new part runs the refused-access run
on both patched copies and on both released bridges, and release 1.4's
``lock,design,bench``; release 1.3's bench moved from CI to ``make
signoff``.

Not run: a fresh clone's ``make signoff`` of all eight configurations, and
CI on an idle machine with the new part.
