R16: clean rebuild of the three releases
========================================

``make signoff`` in a fresh clone of commit ``27b85f7``, with ``build/`` an
empty folder. It built release 1.0 from synthesis to GDS, applied the
functional ECO of release 1.1 and the metal-only ECO of release 1.2, wrote
the hand-off views of the three, ran the whole sign-off of the three
configurations, two side by side, and the own checks on the three final
layouts. It took 61 minutes on the shared machine and ended with status 0.

::

    SIGNOFF PASS hongze_caf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hongze_caf_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS hongze_caf_eco2: 31 passed; not applicable: rebuilt, levels, faults
    own check check-current-density: OPEN, listed in signoff/pending
    own check check-current-density-eco: OPEN, listed in signoff/pending
    PASS current density: worst ratio 0.595 (VSS via4)
    PASS supply ECO: 464 crossings patched and 8 left, 464 single-cut vias replaced by 464 two-cut vias (928 cuts), ...
    abstract comparison: PASS, only the 464 listed patches added to the supply pins
    LEF abstract of the ECO equals release 1.0's

The final DEFs of releases 1.0 and 1.1 are byte for byte those of R12, and
release 1.2's final DEF, stage report and LEF abstract are those of R15. So
every figure of R15 stands, and the record checks of all three
configurations passed against ``runs/signoff.csv``. The own checks passed on
all three layouts except current density on releases 1.0 and 1.1, which
failed with the verdict that their pending rows describe (1.025 at the
single via4 of ``u_capture_a0``). On release 1.2 that check passed at 0.595
with no row.

The first attempt, at commit ``688ed44``, ran the three configurations at
once with five jobs each. The kernel stopped the routing rules check of
release 1.0 (``openroad exited with -9``, 8.6 GB resident) when the three
runs, each holding about 7 GB, were in their routing and DRC checks at the
same time, and the run was stopped by hand. ``make signoff`` now runs two
configurations side by side with seven jobs each and starts the third when
one ends. The peak memory of that scheme was not measured; readings taken
during R16 showed 19 to 23 GB in use.

Not run by ``make signoff``: the reset-mutant proofs (``make reset-proofs``,
run apart on the working build, both exit 0 in 6 minutes) and the
four-state run on release 1.2, whose synthesized netlist is release 1.1's.
