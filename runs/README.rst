Runs
====

One row for each run that decided something. Stage is the last stage the
run reached. Timing is at the slow corner (ss, 1.60 V, 100 C) in the
``func`` mode, hold at the fast corner; flow figures are the flow's own
estimates, sign-off figures come from the ``signoff`` command. Area is the
standard-cell area without taps and fill, in um2. The records below the
table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area / cells
     - Record
   * - R01
     - first synthesis, 1 and 2 units
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 39,994 cells (1 unit), 50,745 (2 units)
     - ``r01_size.rst``
   * - R02
     - 1 unit, 01:56
     - placement
     - +0.708
     - 0
     - n/a
     - n/a
     - n/a
     - 435,948 um2 synthesized
     - ``r02_first_place.rst``
   * - R03
     - 1 unit, 02:36
     - global route (trials 1 to 5)
     - +0.26 to +0.78
     - 0
     - n/a
     - 26 to 783
     - n/a
     - 47.5% utilization
     - ``r03_overflow.rst``
   * - R04
     - 1 unit, 02:36
     - GDS and sign-off timing
     - +0.906 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (router)
     - 86,289 cells with taps, 44,628 without
     - ``r04_first_gds.rst``
   * - R05
     - RTL freeze ``fdb5859``
     - whole sign-off run
     - +0.385
     - 0
     - +0.087
     - 0
     - 0 (router and DRC)
     - 44,962 cells without taps
     - ``r05_first_signoff.rst``
   * - R06
     - RTL freeze ``fdb5859``, checks of ``d36d211``
     - whole sign-off run, ``SIGNOFF OPEN``
     - +0.385
     - 0
     - +0.087
     - 0
     - 0 (router and DRC)
     - 44,962 cells without taps
     - ``r06_signoff_open.rst``
   * - R07
     - clean checkout of ``d36d211``
     - ``make signoff``, as R06
     - +0.385
     - 0
     - +0.087
     - 0
     - 0 (router and DRC)
     - 44,962 cells without taps
     - ``r07_clean_rebuild.rst``
   * - R08a
     - RTL freeze, clock branches after the tree
     - GDS, sign-off timing only
     - +0.297
     - 0
     - +0.080
     - 0
     - 0 (router)
     - skew 0.638 ns, 507 hold buffers
     - ``r08_clock_branches.rst``
   * - R08b
     - RTL freeze, clock branches before the tree (kept)
     - GDS, sign-off timing only
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router)
     - skew 0.298 ns, 741 hold buffers
     - ``r08_clock_branches.rst``
   * - R08c
     - as R08b, clock gates copied
     - GDS, sign-off timing only
     - +0.419
     - 0
     - +0.083
     - 0
     - 0 (router)
     - skew 0.311 ns, 735 hold buffers
     - ``r08_clock_branches.rst``
   * - R08
     - layout R08b, checks of ``bf659b6``
     - whole sign-off run, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 cells without taps
     - ``r08_clock_branches.rst``
   * - R09
     - fresh clone of ``d3e0f60``
     - ``make signoff``, ``SIGNOFF PASS``, exit criteria
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 cells without taps
     - ``r09_clean_rebuild.rst``
   * - R10
     - build of R09
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 cells without taps
     - ``r10_release.rst``
   * - R11
     - release 1.1 ECO on the release 1.0 layout (R08 = R09), checks of ``dbc10f4``
     - ECO stage, whole sign-off of ``hongze_caf_eco1`` with ``--record``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,892 cells without taps (25 added, 74 with fill)
     - ``r11_eco.rst``
   * - R12
     - fresh clone of ``50a6901``
     - ``make signoff``, both configurations ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 (1.0) and 44,892 (1.1) cells without taps
     - ``r12_clean_rebuild.rst``
   * - R13
     - build of R12, release 1.0
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 cells without taps
     - ``r13_r14_release.rst``
   * - R14
     - build of R12, release 1.1
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,892 cells without taps
     - ``r13_r14_release.rst``
   * - R15
     - release 1.2 ECO on the release 1.1 layout (R12), checks of ``5124c0f``
     - metal-only ECO stage, whole sign-off of ``hongze_caf_eco2`` with ``--record``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,892 cells without taps (none added; 464 vias and patches)
     - ``r15_eco2.rst``
   * - R16
     - fresh clone of ``27b85f7``
     - ``make signoff``, the three configurations ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 (1.0), 44,892 (1.1 and 1.2) cells without taps
     - ``r16_clean_rebuild.rst``
   * - R17
     - build of R16, release 1.0
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 cells without taps
     - ``r17_r19_release.rst``
   * - R18
     - build of R16, release 1.1
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,892 cells without taps
     - ``r17_r19_release.rst``
   * - R19
     - build of R16, release 1.2
     - ``signoff run --release``, ``SIGNOFF PASS``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,892 cells without taps
     - ``r17_r19_release.rst``
   * - R20
     - release 1.3 patch, ECO stage on release 1.2
     - ECO layout, frozen check alone, then whole sign-off: ``SIGNOFF FAIL`` on ``faults`` (bench before its overlap sweep) and ``record``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,896 cells without taps (4 added)
     - ``r20_r22_eco3.rst``
   * - R21
     - as R20
     - whole sign-off with ``--record``, ``faults`` still failing, record row written
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,896 cells without taps
     - ``r20_r22_eco3.rst``
   * - R22
     - fresh clone of ``4f58be9``, releases 1.0 to 1.3
     - ``make signoff``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - 44,867 (1.0), 44,892 (1.1, 1.2), 44,896 (1.3) cells without taps
     - ``r20_r22_eco3.rst``
   * - R23 to R26
     - build of R22, releases 1.0 to 1.3
     - ``signoff run --release``
     - +0.487
     - 0
     - +0.070
     - 0
     - 0 (router and DRC)
     - as R22
     - ``r23_r26_release.rst``
   * - R27
     - release 2.0, two units
     - synthesis
     - +0.24 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 50,696 cells, 540,649 um2
     - ``r27_r29_bu2_floorplan.rst``
   * - R28
     - release 2.0
     - placement (trials a to c), global route of c failed
     - +0.517 (c)
     - 0
     - n/a
     - 10,132 (c)
     - n/a
     - outline 2,781.62 x 1,988.32 um
     - ``r27_r29_bu2_floorplan.rst``
   * - R29
     - release 2.0
     - global route (trials A to G), G kept
     - +0.367 (G)
     - 0
     - n/a
     - 9 (G)
     - n/a
     - wire 4.50 m (G)
     - ``r27_r29_bu2_floorplan.rst``
   * - R30
     - release 2.0, stock tree, ``04355d8``
     - whole sign-off, ``SIGNOFF FAIL`` (antenna, clock slew, record)
     - +0.358
     - 0
     - +0.085
     - 9
     - 0 (router and DRC), 2 antenna nets
     - 56,214 placed cells, 648,771 um2
     - ``r30_r36_bu2_first_pass.rst``
   * - R31
     - release 2.0, trunk, scratch build
     - GDS, clock trees
     - +0.476 (flow)
     - 0
     - +0.337 (flow)
     - 34
     - 0 (router)
     - n/a
     - ``r30_r36_bu2_first_pass.rst``
   * - R32
     - fresh clone of ``4f6df80``, five configurations
     - ``make signoff``: releases 1.0 to 1.3 ``SIGNOFF PASS``, 2.0 errors on a netlist name
     - as R22 (1.0 to 1.3)
     - 0
     - as R22
     - 34 (2.0)
     - 0 (router and DRC)
     - as R22
     - ``r30_r36_bu2_first_pass.rst``
   * - R33
     - release 2.0, ``eed8a3f``
     - first full pass: GDS, whole sign-off with ``--record`` (``SIGNOFF FAIL``, clock slew only), own checks
     - +0.484
     - 0
     - +0.092
     - 36
     - 0 (router and DRC)
     - 56,413 placed cells, 655,402 um2
     - ``r30_r36_bu2_first_pass.rst``
   * - R34
     - CI dry run of ``4f6df80``
     - ``make ci``: failed at the derivative's placed-netlist bad input
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52 min 41 s
     - ``r30_r36_bu2_first_pass.rst``
   * - R35
     - release 2.0, clock slew trial
     - GDS, clock trees; not kept
     - +0.607 (flow)
     - 0
     - +0.359 (flow)
     - 65
     - 0 (router)
     - n/a
     - ``r30_r36_bu2_first_pass.rst``
   * - R36
     - release 2.0 frozen, ``7d470d2a0c`` and later
     - outline test (DV-03) and CI dry run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI 25 min 28 s at ``1e2f0d3``
     - ``r30_r36_bu2_first_pass.rst``
   * - R37
     - release 2.0 frozen, clock and routing trials A to P
     - GDS in scratch builds, clock-pin slew and clock-tree reports
     - +0.26 to +0.53 (flow)
     - 0
     - n/a
     - 0 to 166
     - 0 (router)
     - n/a
     - ``r37_r41_bu2_closure.rst``
   * - R38
     - release 2.0, ``e0b943e``
     - release candidate: GDS, own reports, sign-off ``clocks,slack,electrical``, own checks
     - +0.404 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (router)
     - 57,433 placed cells
     - ``r37_r41_bu2_closure.rst``
   * - R39
     - fresh clone of ``f087267``, five configurations
     - ``make signoff SIGNOFF_ARGS=--record``: five ``SIGNOFF PASS``, own checks and proofs passed, status 0 in 169 min 53 s
     - +0.404 (2.0)
     - 0
     - +0.086 (2.0)
     - 0
     - 0 (router and DRC)
     - 57,433 placed cells, 663,636 um2 (2.0)
     - ``r37_r41_bu2_closure.rst``
   * - R40
     - release 2.0 on R39's build
     - ``signoff run --release``: ``SIGNOFF PASS``, 29 passed, 57 min 27 s
     - +0.404
     - 0
     - +0.086
     - n/a
     - 0
     - n/a
     - ``r37_r41_bu2_closure.rst``
   * - R41
     - CI dry run of ``f087267``
     - ``make ci`` on a clean clone with an empty HOME: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 min 36 s
     - ``r37_r41_bu2_closure.rst``
   * - R42
     - CI dry run of ``075ffcd``
     - ``make ci`` on a clean clone with an empty HOME, idle machine: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 min 25 s
     - ``r37_r41_bu2_closure.rst``
   * - R43
     - release 2.1, clock-tree trials L to R7
     - clock tree in scratch builds; R4 to GDS, sign-off ``--only power``
     - n/a
     - n/a
     - n/a
     - 0 (R4)
     - n/a
     - R4: 123.57 mW
     - ``r43_r48_bu2p_first_pass.rst``
   * - R44
     - release 2.1, ``b784a2f`` (RTL ``40b6185``)
     - GDS, own reports, sign-off ``--only power``
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 117.49 mW, 2,466 clock buffers
     - ``r43_r48_bu2p_first_pass.rst``
   * - R45
     - R44's layout
     - whole sign-off ``--record``: ``SIGNOFF FAIL``, 25 passed (rtl, antenna, slack, electrical failed)
     - -0.513 (sign-off)
     - n/a
     - +0.088 (sign-off)
     - 0
     - 0
     - 714,612 um2, 63,821 placed cells
     - ``r43_r48_bu2p_first_pass.rst``
   * - R46
     - RTL freeze ``73a4de7``, slew tries
     - GDS in scratch builds and the main build, own slew check
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 107 to 207 clock pins over at slow
     - ``r43_r48_bu2p_first_pass.rst``
   * - R47
     - release 2.1, ``0349c92``
     - GDS, own checks, whole sign-off ``--record``: ``SIGNOFF FAIL``, 28 passed, the power goals missed (120.21 mW)
     - +0.204 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0 (router and DRC)
     - 737,890 um2, 67,072 cells, 2,580 clock buffers
     - ``r43_r48_bu2p_first_pass.rst``
   * - R48
     - CI dry run of ``0349c92``
     - ``make ci`` on a clean clone with an empty HOME: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 min 22 s
     - ``r43_r48_bu2p_first_pass.rst``
   * - R49
     - CI dry run of ``56dc086``
     - ``make ci`` on a clean clone with an empty HOME, idle machine: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14 min 20 s
     - ``r43_r48_bu2p_first_pass.rst``
   * - R50
     - releases 1.0 to 1.3 and 2.0 rebuilt, releases 1.4 and 2.0.1, ``ca0e1b6``
     - GDS of all, ECO stages, sign-off ``logic`` and ``timing,layout,decks`` groups, views, refused-access runs: pass
     - +0.487 and +0.404 (sign-off)
     - 0
     - +0.070 and +0.086 (sign-off)
     - 0
     - 0 (router and DRC)
     - 1 cell added to each
     - ``r50_r56_reply_eco.rst``
   * - R51
     - release 1.4, ``ca0e1b6``
     - whole sign-off ``--record``: ``SIGNOFF PASS``, 31 passed
     - +0.487 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 528,135 um2, 44,897 cells
     - ``r50_r56_reply_eco.rst``
   * - R52
     - release 2.0.1, ``ca0e1b6``
     - whole sign-off ``--record``: ``SIGNOFF PASS``, 31 passed
     - +0.404 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 663,640 um2, 57,434 cells
     - ``r50_r56_reply_eco.rst``
   * - R53
     - releases 1.3 and 2.0 as released, with the new bench
     - sign-off bench alone: the ``apb_reset`` run fails on the refused accesses
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r50_r56_reply_eco.rst``
   * - R54
     - releases 1.4 and 2.0.1, ``ca0e1b6``
     - own checks: pass, two listed (release 1.4's sequencer proof, release 2.0.1's clock slew)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r50_r56_reply_eco.rst``
   * - R55
     - releases 1.4 and 2.0.1, ``12aa246`` (the design of ``ca0e1b6``)
     - ``signoff run --release`` of both: ``SIGNOFF PASS``
     - +0.487 and +0.404 (sign-off)
     - 0
     - +0.070 and +0.086 (sign-off)
     - 0
     - 0
     - as R51 and R52
     - ``r50_r56_reply_eco.rst``
   * - R56
     - CI dry run of ``9e7b149``
     - ``make ci`` on a clean clone with an empty HOME, at the lowest priority beside the two release runs: passed, nine parts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 22 min 32 s
     - ``r50_r56_reply_eco.rst``
