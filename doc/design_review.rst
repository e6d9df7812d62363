Design review
=============

The plan was reviewed against the requirements before design work began, in
two rounds that worked concrete cases through it. Every finding of those
rounds is now part of the specification. The section Found later lists
faults that the project's own tests, checks and runs found afterwards. The
last column names the testbench run (``+test=NAME``), script or flow run that
covers each finding. A row whose check has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The SRAMs have a typical view only. The kit's other 1rw1r macro reads
       in 5.9 to 7.8 ns at 100 C against 0.6 ns at 25 C, so a read captured
       half a cycle after launch could miss by up to 2 ns at the slow corner.
     - high
     - Superseded by R2-01 below: read data is captured on the rising edge
       after the read by flops beside the macro pins, and registered again
       in the spine. The read latency stays two cycles. The half cycle from
       the falling-edge launch is what the requirements allow, and the
       typical view is derated by 10%.
     - Slow-corner setup of every SRAM read path and fast-corner hold of the
       capture flops, in the placement runs and at sign-off. Figures on the
       macros' typical view are marked as estimates. The window after the
       capture edge is checked by ``make check-capture-hold`` (L-05).
   * - DR-02
     - A capture armed during a search needs the B macros' read-write port
       while the tap reads use it, and rewrites data before the zoom pass
       reads it.
     - high
     - Arming is a command in the search queue and runs in order. No search
       runs while a capture fills.
     - ``+test=arm_order``: an arm pushed in each of the four passes and
       between rate steps.
   * - DR-03
     - With separate FIFOs for A and B, the streams can start one sample
       apart, a silent 40 ns delay bias.
     - high
     - A and B are paired in ``clk_sample`` and cross in one 64-bit FIFO.
       ``A[n]`` and ``B[n]`` are the n-th samples accepted on each port
       after the capture opens.
     - ``+test=pairing``: running index on both streams, random arm times,
       B lagging A.
   * - DR-04
     - A sample reset in mid-capture loses one word of a pair and splices
       the capture without telling the host.
     - medium
     - A sample reset aborts the capture, leaves it incomplete and sets the
       sticky ``CAPTURE_ABORTED`` event. A search on it gives an error
       record.
     - ``+test=sample_reset``: resets at several capture indices and in each
       core cycle of a pointer transfer.
   * - DR-05
     - A reset released between the setup and access phases of an APB
       transfer leaves ``apb_pready`` low or writes the wrong register.
     - medium
     - The bridge changes between the in-reset answer and normal service
       only between transfers.
     - ``+test=apb_reset``: core and APB resets released at every
       ``clk_apb`` phase of back-to-back transfers.
   * - DR-06
     - A core reset in mid-record leaves a consumer that counts five words
       per record out of step for good.
     - medium
     - Bit 63 marks the header word. A core reset drops the record in
       flight.
     - ``+test=core_reset``: a core reset after each word of a record, and
       the next record decoded from its header.
   * - DR-07
     - A flop cleared asynchronously by another domain's reset can change in
       the middle of a live cycle there.
     - medium
     - Foreign resets enter a domain only as synchronized levels. The APB
       request is a four-phase level, and ``apb_pready`` and
       ``apb_pslverr`` come from ``clk_apb`` flops.
     - ``+test=core_reset``, ``+test=apb_reset`` and ``+test=min_resets``:
       each reset alone mid-push and mid-transfer. ``make check-resets``
       traces every flop's reset to its own domain's synchronizer in the
       synthesized and placed netlists.
   * - DR-08
     - With one butterfly unit the cycle budget leaves 12 cycles of stage
       turnaround, not 18.
     - medium
     - The budget is stated for each size.
     - The block is built with one unit. ``scripts/run_workload.sh 2``
       builds the workload with two. The bench holds ``LAST_CYCLES`` to the
       budget of the size it runs. A check of each stage's turnaround is
       only in the FFT engine's unit testbench (512 + 10 cycles per stage),
       not in the top-level bench, which cannot see it from the ports.
   * - DR-09
     - The tag and the delay acceleration were outside the queue entry, so
       a second push changed the running search.
     - medium
     - Every field that a search uses is copied into its queue entry.
     - ``+test=searches``: two searches back to back with different tags
       and accelerations.
   * - DR-10
     - The hill-climb ends on a worse hypothesis, so the peak unit holds the
       wrong bins at the end.
     - medium
     - The controller keeps a copy of the best hypothesis and writes the
       record from it.
     - ``+test=searches``: a search whose true rate is the centre, which
       ends on step -1.
   * - DR-11
     - The SRAM address and mask pins' 0.04 ns slew limit can be met by a
       large inverter close to the pin, so listing every pin as unmeetable
       would be untrue.
     - medium
     - The floorplan places a large inverter at every address and mask pin.
       A pin goes on the list of macro pins held to the SDC's limit only
       with a measured slew.
     - ``make check-sram-drivers``: the timer's slew at every pin and at its
       driver, at slow, typical and fast on the final layout (L-04). Worst
       pin 0.0371 ns at slow in the macros' 10% to 90% terms (R08).
       Distance is reported only.
   * - DR-12
     - A 6.0 ns output delay against about 3.8 ns of clock insertion would
       leave 0.6 ns at the result port.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers.
       Every output is driven from a flop and every input goes to one.
     - Port-path slack in both modes at sign-off.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - The macros drive read data after the falling edge and hold it only
       until just after the next rising edge. A negative-edge flop a full
       cycle after the launch samples it after it has become invalid, while
       setup and hold on the launch arc still pass.
     - high
     - Read data is captured on the next rising edge by flops beside the
       pins and registered again in the spine. The flops of each read port
       share one clock buffer with the macro's clock pin (L-05).
     - Every bench run, with an SRAM model whose output turns unknown 1 ns
       after the rising edge. ``make check-capture-flops``: the capture
       flops lie 3.8 to 11.9 um from their pins (R08). The timer has no
       arc for the end of the data window, so ``make check-capture-hold``
       times it (L-05).
   * - R2-02
     - An APB transfer in its access phase when ``rst_core_n`` asserts never
       completes, because the request is cleared and the bridge may not
       change its answer mid-transfer.
     - medium
     - A transfer open when the synchronized core reset arrives completes
       once with ``apb_pslverr`` and its acknowledge is dropped. The
       between-transfers rule applies only to the return to service.
     - ``+test=apb_reset``.
   * - R2-03
     - A sample reset when both FIFO pointers are at 15 clears the write
       pointer to a code that also means one more word. If the reset level
       arrives a cycle after the pointer, the core pops a stale pair and
       completes the capture.
     - medium
     - The synchronized write pointer passes two more stages than the reset
       level, and pops and completion are blocked while the level is active.
     - ``+test=sample_reset``, with the reset in each core cycle around the
       last pair.
   * - R2-04
     - Registering every handshake input repeats a result word when ready
       stays high, and lets a sample port accept a second word into a full
       holding register.
     - medium
     - ``result_ready`` drives the result register's next state directly,
       and the sample valids drive the next-state logic of the ready flops.
       The outputs stay registered.
     - ``+test=searches`` (throttled ``result_ready``) and
       ``+test=pairing``, with one stream valid for several cycles while
       the other is idle.

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-01
     - An arm pushed in the first cycles after ``rst_sample_n`` is released
       reached the capture writer while the synchronized reset level was
       still active, and was aborted at once with no pair taken.
     - medium
     - The capture writer holds an arm until the sample reset has ended.
     - ``+test=sample_reset``, 30 seeds.
   * - L-02
     - In a simulation from a random start, flops in the clock-gated units
       kept their power-up state through the core reset, because the gates
       were closed and no clock edge reached them. Silicon clears them
       asynchronously, but gate-level simulation from random states does
       not.
     - low
     - The clock-gate enables reset to open.
     - ``+test=min_resets`` and ``+test=registers`` from random starts,
       30 seeds each.
   * - L-03
     - The nets of the SRAM pin drivers had the names of their instances,
       and the layout netlist could not be read back.
     - low
     - The nets get names of their own.
     - Sign-off's netlist checks on the final layout.
   * - L-04
     - The timer's 0.037 ns at an SRAM address pin was read as a 20% to 80%
       figure and scaled to about 0.049 ns in the macros' 10% to 90% terms,
       so every pin seemed over its 0.040 ns limit. The pins were held to
       the inverters' distance instead of their slew, and that check failed
       on 21 of 168.
     - low
     - The timer gives a macro pin's slew in the macro view's own terms
       (0.0370 ns at the pin and 0.0277 ns at its inverter on the R06
       layout). Every pin is held to 0.040 ns and every driver to 0.030 ns,
       at three corners. Distance is a figure only.
     - ``make check-sram-drivers`` (R08: worst pin 0.0371 ns, its inverter
       0.0278 ns, at slow) and ``make test-check-sram-drivers``, which must
       fail with one pin's inverter swapped for a ``clkinv_1``.
   * - L-05
     - The read hold window rested on the capture flops' distance and clock
       lag, with no stated time for which ``dout`` stays valid. Timed against 0.20 ns,
       port 0 of ``u_capture_b_odd`` missed by 0.173 ns at slow on the R06
       layout, because its clock pin and its flops parted at the tree's
       first branch.
     - high
     - The specification (section Memory read timing) assumes ``dout``
       valid for 0.20 ns after the macro's rising edge. Before the tree is
       built, each read port gets one ``clkbuf_16`` that clocks the macro's
       clock pin and its 32 capture flops.
     - ``make check-capture-hold`` on all 320 flops at slow, typical and
       fast (R08: worst margin +0.158 ns, at fast), and
       ``make test-check-capture-hold``, which must fail with one flop's
       clock 0.30 ns late.
   * - L-06
     - Sign-off's IR drop held every met5 stripe along its whole length,
       though the chip can join the block's stripes only at its west and
       east edges, so its 0.05% said little.
     - low
     - ``scripts/power_sources.py`` feeds both ends of every met5 stripe of
       the final DEF (``signoff/power_sources.toml``). On the R06 layout the
       drop rose to 0.29% on VDD and 0.27% on VSS.
     - Sign-off's IR-drop check (R08: 0.29% on VDD, 0.27% on VSS),
       ``make power-sources`` and ``make test-power-sources``.
   * - L-07
     - The hand-off LEF abstract bloated the block's shapes and put 37
       obstruction rectangles into the keep-out, where the chip routes.
     - medium
     - The abstract obstructs li1 and met1 to met4 over the die less the
       keep-out, with a notch at every pin.
     - ``scripts/check_abstract.py`` in ``make views``, and
       ``make test-views-checks``, which must fail on an obstruction added
       in the keep-out and on one taken off met4.
   * - L-08
     - A mutant that keeps the capture writer's B address from loading in a
       cycle that writes a pair survived every bench run, because at
       12.0 ns no two pairs reach the core in consecutive cycles.
     - low
     - ``+test=pairing`` adds a capture with the core clock at half speed.
       The four remaining survivors, and why none can change a port, are in
       Hongze-CAF testbench, section Mutant survivors.
     - ``+test=pairing`` and sign-off's mutant check (R08: 28 of 30 over
       all modules, 18 of 20 in the control draw).

Release 1.1: search-idle event
------------------------------

The ECO that adds ``EVENTS[4]`` and ``CONFIG[27:24]`` was worked through
the cases below before the patch was written. The tests are in the patched
testbench (``eco/search_idle.patch``); ``+part=NAME`` runs one part of
``idle_batches`` or ``idle_cycles``. Sign-off's fault check puts the release
1.0 RTL back into the patched copy and must see ``registers``,
``idle_batches`` and ``idle_cycles`` fail, and each part was also run alone
on the release 1.0 RTL and failed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Case
     - Outcome in the specification
     - Covered by
   * - E-01
     - An idle cycle between two queued entries would give one event per
       record, not per batch.
     - The next entry is queued or being pushed when one ends, so the block
       never looks idle between entries.
     - ``idle_batches`` parts ``two_entries`` and ``three_entries`` (arm and
       up to three searches, ``EVENTS`` polled throughout)
   * - E-02
     - An idle cycle before the last word reaches the result FIFO: the word
       sits in the search controller's output register for a cycle after
       the search ends.
     - The output register's flag is part of the idle condition, so the
       event waits until the consumer has taken the last word.
     - ``idle_batches`` part ``word_held``, ``idle_cycles`` part
       ``set_cycle``, and the model's ``test_last_word_with_ready_dropped``
   * - E-03
     - A push in the cycle in which the block becomes idle, a push while the
       event is set, and a clear in the cycle of the set.
     - The finished batch's event is set, and the new batch sets it again.
       A push leaves a set event set. The set wins over the clear.
     - ``idle_cycles`` parts ``push_cycle`` and ``clear_cycle``,
       ``idle_batches`` part ``push_while_set``
   * - E-04
     - A search pushed in the last cycle of an arm.
     - The push is in progress in the next cycle, so there is no event
       after the arm and one after the search.
     - ``idle_cycles`` part ``arm_cycle``
   * - E-05
     - An arm, an error record and a result stall as the last entry.
     - One event when the arm or the record ends, none while a stalled
       batch still holds words.
     - ``idle_batches`` parts ``arm_last``, ``error_last`` and ``stalled``
   * - E-06
     - Each reset alone, with the event set or in mid-batch, and an access
       right after the core reset.
     - A core reset clears the event and sets none at its end. An APB or
       sample reset lets the batch end with one event.
     - ``idle_batches`` parts ``core_reset_set``, ``core_reset_batch``,
       ``apb_reset`` and ``sample_reset``. The core's very first cycle
       after the reset cannot be reached from the ports, because the bridge
       answers with an error until it sees the core out of reset.
   * - E-07
     - A gated clock leaf for the new flops would stop them with their
       unit's clock gate.
     - The new flops are on the free-running leaf of ``events[0]``.
     - The ECO stage traces the leaf to the ``clk_core`` port through clock
       buffers only and stops otherwise. Sign-off's clocks and frozen checks
       (R11).
   * - E-08
     - A chain link inside a synchronizer or inside a pair that the stitcher
       keeps together.
     - The new flops enter chain 2 between ``events[3]`` and ``events[0]``.
     - The ECO stage refuses a link whose first flop feeds only the next,
       or a synchronizer stage. ``make scan-shift`` on the ECO layout
       (R12) and sign-off's crossings check (R11).
   * - E-09
     - Filler cells counted as added cells, or not at all.
     - Sign-off's ``[frozen]`` figures leave filler cells out, so the stage
       counts them itself.
     - The ECO stage's report (25 cells and 49 filler cells added, 53
       removed), held to 60 by ``make``, and the frozen check (R11).

Release 1.2: two via4 cuts at the macro supply crossings
--------------------------------------------------------

The metal-only ECO of release 1.2 was worked through the cases below, from
the plan, the released scripts, the sign-off command's frozen check and the
kit's LEFs, before the stage was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-01
     - The frozen check reads the supply nets and records a via4 on its met4
       enclosure, so the new cuts and patches make ``VDD`` and ``VSS`` count
       as rerouted and differ on met4. Its ``pins`` item skips supply pins,
       so nothing in it guards the met5 supply shapes.
     - high
     - ``layers`` lists li1, met1 to met4 and the cuts up to via3; ``VDD``
       and ``VSS`` stand under ``except`` with the reason; at most two nets
       rerouted. ``make check-supply-eco`` shows that the supply nets differ
       from release 1.1 by exactly the vias and patches at the listed
       crossings.
     - Sign-off of ``hongze_caf_eco2``, frozen and goals, 2 nets rerouted
       (R15, R16); ``make check-supply-eco`` (R15, R16) and
       ``make test-check-supply-eco`` (a moved signal wire and a removed
       supply met4 via each fail).
   * - MR-02
     - The abstract's supply pins are the met5 straps. Patches drawn as
       straps fail the abstract check, and patches left out of the pins let
       a chip met5 wire come within 0.8 um of one, under the 1.6 um spacing.
       The byte comparison with release 1.1's abstract stops ``make``.
     - high
     - The patches join the block pins of ``VDD`` and ``VSS``; the abstract
       check counts them with the straps; the comparison with release 1.1
       allows one met5 rectangle per patch and nothing else.
     - ``make eco2-views``, 464 rectangles added and nothing else (R15,
       R16); ``make test-abstract-compare`` (a dropped patch and a shifted
       signal pin each fail).
   * - MR-03
     - The feed-point generator rejects a met5 supply shape that is not
       horizontal, and on a 3.2 um patch would take the wider width and
       move the feed points, so the feed-point check would fail as stale.
     - medium
     - Strap width from the full-length strap; local widenings accepted.
     - ``make power-sources`` on the release 1.2 layout gives the committed
       file's body (R15, R16); ``make test-power-sources`` still fails the
       short strap and fails a met5 shape that widens no strap.
   * - MR-04
     - The lower-row macros' ``vccd1`` rings end at y 582.54 um under the
       ``VDD`` strap at y 582.08 um. A centred pair there puts a cut 0.74 um
       past the ring end, against the 0.19 um met4 enclosure. The released
       layout has no via at these crossings.
     - medium
     - Every crossing is tested against the ring's extent; a pair that does
       not fit moves onto the ring with its patch grown; the crossings
       without a via stay as they are; the stage lists each one.
     - The stage's report (eight ring ends, no via, left); ``make
       check-supply-eco`` checks every cut's enclosures and fails on a
       centred pair at a ring end; sign-off DRC (R15, R16).
   * - MR-05
     - Does a second cut take current off the hot via in the static
       analysis? The lumped macro current enters at the ring node nearest
       the macro's centre, 0.95 um from the strap at y 378.08 um for
       ``u_capture_a0``.
     - not a fault
     - None. The LEF states its limits at 90 C and the slow corner is at
       100 C; the kit gives no derating, and the notes say so.
     - ``make check-current-density`` on release 1.2, with the cut count
       read from the via definition: 1.48 mA a cut (0.595), more than the
       expected 1.28 to 1.39 mA, because the pair draws more of the macro's
       current into its strap (R15, R16).

Release 1.3: the APB bridge after an APB reset
----------------------------------------------

The functional ECO of release 1.3 makes the APB bridge wait, after an APB
reset, for a sample of the core's reset level taken since that reset ended.
It was worked through the cases below, from the plan, the released and
patched bridge RTL, the sign-off configurations of releases 1.1 and 1.2 and
the reset-window bench. The checks in the last column belong to the release
1.3 configuration, and each passed in R22, the rebuild of all releases from a
fresh clone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-01
     - A master that is not reset holds ``apb_psel`` and ``apb_penable``
       through an APB reset that comes after the core has taken its
       ``COMMAND`` write. After the reset the bridge starts on ``apb_psel``,
       waits for the settle register, sees the core alive and raises the
       request again, so one APB transfer queues two searches and gives two
       records. Release 1.2 does the same. For this master the rule that a
       cut transfer was served once or not at all would be false, and the
       Resets table's "without effect" was false in every release.
     - medium
     - The specification (section Resets) requires the master to end a
       transfer that is open when ``rst_apb_n`` asserts, as a master on the
       same reset does, and its table no longer says "without effect".
       Hongze-CAF interface, section Outcomes where requests meet, gives the
       outcome for a master that holds the transfer.
     - ``+test=apb_reset`` in the sign-off bench of release 1.3 adds a push
       started before an APB reset, with the master held through it, and
       accepts one or two records as the interface table says. The
       master-reset cases of that run keep once or not at all. Passed in
       R22.
   * - BR-02
     - Release 1.1's patch brings the sign-off bench to twelve runs, the
       most that sign-off's design check allows, so a new overlap run would
       fail the design check before the planted fault is tried. The
       reset-window bench's 93 overlap trials would also break the
       40 seconds that all bench runs get together.
     - low
     - The overlap case goes into the existing ``apb_reset`` run as a short
       sweep of APB-first offsets from about 20 to 75 ns, one transfer kind
       at each, and the planted fault names that run.
     - Sign-off's design and bench checks of release 1.3, within twelve
       runs and 40 seconds. Sign-off's fault check puts release 1.2's
       bridge into the release 1.3 copy and must see ``+test=apb_reset``
       fail, which it does with ten errors (stale read data, a write and a
       push that took effect). Passed in R22.
   * - BR-03
     - Is the core-alive synchronizer's new reset value needed, and can it
       be built without a set flop?
     - not a fault
     - None. A reset value of 0 is a plain scan flop with reset, as in the
       bridge's other synchronizers. The settle register masks the value at
       the ports. With 0, a settle register that is too short shows as a
       spurious ``apb_pslverr`` in the ordinary APB reset tests, not only
       in the overlap case.
     - Sign-off's gate simulation and equivalence checks (gatesim, equiv
       and rtl) on the release 1.3 netlists, ``+test=apb_reset``, and
       ``make equiv-final`` on the routed netlist (578 of 578 points
       proved). Passed in R22.

Derivative with two butterfly units (release 2.0)
-------------------------------------------------

Release 2.0 is release 1.3's function built with ``BUTTERFLY_UNITS = 2`` and
laid out anew from synthesis to GDS on an outline of its own (Hongze-CAF
specification, section Sizes and releases). Its plan was worked through the
cases below. The last column names the check and the run record that holds
it. Where that run has not been made yet, the row says so, and the record
will be among the release 2.0 rows of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-01
     - The derivative's limits plan a size of 76,000 cells, and the size
       check accepts a synthesized count of up to 1.5 times that, about
       114,000 cells. That is three times the specification's estimate of
       about 38,000, so the check would not notice a two-unit netlist that
       had doubled.
     - medium
     - None in the limits. Every release plans twice the estimate, the
       synthesis settings alone move the count by about half, and a cell
       count is an estimate. Instead the documents of every release give
       the measured count against 38,000 and explain any growth from one
       run to the next.
     - The synthesized cell count in every run record and in the README's
       targets table. R27: 50,696 standard cells, 1.33 times the estimate,
       against 50,745 in R01. The release run R39 synthesized the same
       50,696 from a fresh clone, and the final layout holds 57,433 cells
       with the tree, repair, taps and diodes. Closed.
   * - DV-02
     - Placement times the block with ideal clocks. Once the tree exists, a
       path between two flops whose clocks share only the trunk of a tree
       of about 4 ns loses about 0.3 ns more to on-chip variation. A path
       let through at -0.5 ns after placement would then land near -0.8 ns
       with the RTL already frozen.
     - medium
     - A layout goes on to routing only with its placed setup slack within
       5% of the period, as before, and the RTL stays open for fixes until
       the first sign-off run on a routed layout. The RTL freeze comes
       after that run.
     - Placed and routed slack of the same worst paths, side by side, in
       the record of R30 to R36 (``make bu2-path-slack`` on the layout of
       the first full pass, R33). The 20 worst routed endpoints lost 0.18
       ns on average and 0.43 ns at most from placement (+0.51 to +1.04 ns)
       to routing (+0.49 to +0.63 ns). The sign-off run R33 met setup with
       +0.484 ns, so the RTL was frozen after it with no change. The
       release run R39, with the tree that closed the clock slew, met setup
       with +0.404 ns on the frozen RTL. Closed.
   * - DV-03
     - The outline follows from the synthesized area, and every clean build
       synthesizes again. A later synthesis setting that grows the area
       moves every macro and pin and fails the die-area goal, and one that
       shrinks it moves the outline with nothing to show it.
     - low
     - At the RTL freeze the die and core boxes go into the derivative's
       floorplan settings as numbers, as release 1.0's did. The die-area
       goal that then joins the locked limits is a window of 200 um2.
     - The die and core stand in ``flow/bu2.mk`` from the RTL freeze
       (commit ``7d470d2a0c``). In R36, ``make -n`` of the derivative's
       placement with ``SYNTH_EFFORT=high`` showed synthesis, the floorplan
       script with ``--die 2781.62 1988.32 --core 10.12 10.88 2771.50
       1977.44`` and the layout run again. Sign-off reports
       ``die_area_um2`` as 5,530,750.68 (R33). The goal of 5,530,650 to
       5,530,850 um2 then joined the locked limits, and the release run R39
       met it with 5,530,750.68 on a fresh clone. Closed.
   * - DV-04
     - The lock now holds ``tb/``. A miss of the derivative's bench or gate
       simulation would then have no pending list to be listed on, and
       every commit would fail CI until it was mended.
     - low
     - The locked pending list holds the single row ``*``, so the project
       may list any item. The project keeps its one list,
       ``signoff/pending``, because the sign-off command refuses a second
       one.
     - ``signoff lock`` with the present ``signoff/pending`` passed
       (``LOCK PASS``, 0 pending rows not on the locked list). On a copy of
       the tree it passed with a ``hongze_caf_bu2`` row added, and stopped
       with an error once a ``tb/pending`` stood beside the list. The
       derivative's one row, the clock-pin slew, stood there from R33 until
       R38's clock check passed it, and the release run R39 passed the lock
       with the list holding only the rows of releases 1.0 and 1.1. Closed.

Release 2.1: power recovery on the derivative
---------------------------------------------

Release 2.1 is release 2.0 with every SRAM port clocked only when it is
selected and a core clock tree balanced by construction, laid out anew from
synthesis to GDS on release 2.0's outline (Hongze-CAF specification, section
Release 2.1: power recovery). Its plan was worked through the cases below.
The last column names the check that covers each row and ends with its
state, from the runs R43 to R48.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-01
     - With the port gates as sinks of the trunk and the capture flops on
       the ungated clock, each macro clock pin and its 32 capture flops
       would part at the trunk, about 2.7 ns above the pins at the slow
       corner. The 5% derates on two such paths add about 0.27 ns to the
       flops' lag, so release 1.0's read-hold margin of +0.226 ns at the
       slow corner (R08) would fall below zero with no skew at all, and to
       about -0.2 ns with the spread of R38's branches. Without padding,
       the macro pins would also arrive about 1.5 ns early, and the capture
       B address loop would lose as much. The step that gives each read
       port its clock branch would stop as well, because the flops' clock
       root would no longer be their macro's.
     - high
     - Each port's gate sits between that port's branch buffer and its
       macro clock pin, and the port's capture flops hang on the same
       branch through their capture gates, one for every four bits. The port gates stay out of the
       move of the unit gates to the trunk, and the branch step takes the
       port's own gate as the root of the macro pin's clock. The gate
       makes the macro pin about 0.1 ns later than the leaf buffer it
       replaces, which widens the hold margin and costs the half-cycle
       read about 0.1 ns.
     - The read-hold check at the slow, typical and fast corners after the
       tree is built and on the routed layout (``make
       bu2p-check-capture-hold``), and the capture B address loop in placed
       timing. On R47's layout the margin is +0.221 ns at the slow corner,
       +0.170 ns at the typical and +0.161 ns at the fast, for all 320
       capture flops, and placed setup at the slow corner was -0.567 ns,
       within 5% of the period; the routed setup is +0.204 ns. Closed.
   * - PR-02
     - A unit gate used as one tap puts the tree builder under it across
       four 400 um slots. The front-end gate clocks 2,114 flops over about
       1,500 by 500 um. R37's trials with one group a slot built trees of
       5.3 ns against 3.8 to 4.0 ns, so the gate's branch would end about
       1.3 ns after its neighbours. Evening it out would put about 1.3 ns
       of delay in front of every other tap, for a mean latency near 5 ns
       and more clock power.
     - medium
     - Each unit gate drives a matched sub-trunk with taps of the common
       size.
     - A clock-tree trial before routing, with the tree report giving each
       tap's mean latency at the slow corner. R43's trials and R47 built
       each gate's trunk with taps of at most 256 sinks; the clock-path
       limit of 0.150 ns sets the latency instead (6.44 ns mean, 0.526 ns
       skew at the slow corner in R47), and the aims are missed. Open.
   * - PR-03
     - Built to the slew limit at the slow corner, the tree would fail a
       check at that corner, because routed leaf slews came out up to 17%
       above the tree builder's estimate (R37). R38 read 0.208 ns at the
       slow corner against release 2.0's aim of 0.18 ns, and only the
       typical and slow corners had been read.
     - medium
     - The specification (section Clock slew) states the limit at every
       corner, and the builder aims below it at the slow corner by the
       measured margin. The project's own check reads every clock-tree pin
       at the three corners in both modes and fails ``make signoff`` where
       one is over.
     - The slew check on the first routed layout of release 2.1, its run
       on a bad input, which must fail, and sign-off's electrical group.
       The check fails its three bad inputs, and sign-off's electrical
       group passed in R47, but the check finds 207 pins over the limit at
       the slow corner on R47's layout after three tries. Listed in the
       pending list. Open.
   * - PR-04
     - CI cannot come below 25 minutes by moving the derivative's part to
       release 2.1, because that part runs its bench (about 12 minutes) and
       its mutants one after the other in one call, and release 2.0's lock,
       design and bench would add a second bench of 12 minutes.
     - low
     - Coverage and mutants run in a sign-off call of their own, beside
       lock, design and bench. Release 2.0, whose RTL and bench are
       frozen, keeps lock and design in CI and runs its bench in ``make
       signoff``.
     - A timed CI dry run on a clean clone with an empty HOME: 15 minutes
       22 seconds, every part passing (R48). Closed.
   * - PR-05
     - Is the power goal reachable, and does it ask for both changes?
     - not a fault
     - None. By the sizing of the goal (Hongze-CAF specification, section
       Power goals), the port gates alone leave the block above 118.0 mW
       (10,543 nJ a hypothesis), so the tree or the capture flops must add
       to the saving. The capture flops' gates and the register groups'
       gates are that part.
     - Sign-off's ``power_mw`` and the energy goal, and the table of power
       by part for releases 2.0 and 2.1 on the same workload. The port gates
       took the macros' view from 31.3 to 12.6 mW, but with them alone the
       block drew 123.6 mW (R43), because the tree built to the slew limit
       draws some 7 mW more than release 2.0's. The gates of the largest
       register groups took it to 117.5 mW (R44), and R47 reads 120.2 mW
       after its timing and slew repair. Listed in the pending list. Open.
