..  ------------------------------------------------------------------
..  19_release_1.1.rst  Release 1.1 from a clean clone, CI, extra rules
..  ------------------------------------------------------------------

==========================================================
Run 19: release 1.1 from a clean clone, CI and extra rules
==========================================================

Release 1.1 had been signed off from the working tree's builds (run 17). This
run rebuilt it from a clean clone, ran the test command of continuous
integration with the ECO on a clean clone, and ran the kit's extra DRC rules
and the stricter antenna deck on the ECO's GDS.

1. Clean-clone sign-off
=======================

``make signoff`` on a clean clone of commit 463c1a0 rebuilt release 1.0's
partition and top from RTL, ran the ECO, every own check of the ECO top and
the hand-off views, and both sign-off runs. It took 39 min 41 s on the 15
cores of the machine that ran it. The extra-rule run and the stricter
antenna deck of section 3 ran beside it for its first 23 and 11 minutes. Both levels passed::

    SIGNOFF PASS vigor_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 260 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vigor_eco: 31 passed; not applicable: lock, rebuilt, faults

The lock check was not applicable in that clone, because no locked copy of
the limits lies beside it. The limit files are the committed ones, and the
lock check passes in the bench runs of continuous integration (section 2).
The DEF files of ``vigor_lane``, ``vigor`` and ``vigor_eco`` were identical
byte for byte to those of the working tree, so every figure of runs 17 and
18 was reproduced: setup +0.541 ns, hold +0.061 ns, 234 cells added, 111
removed, none resized or moved, 827 nets rerouted. Every own check passed,
as listed in the following table, except the comparison of the two
releases' timing views, which failed with the same 403 findings as in run
18 and stays listed in ``signoff/pending``.

====================================  =============================================
Own check                             Result on the clean clone
====================================  =============================================
Flat timing, both modes and corners   FLAT TIMING PASS in all four runs
Clocks                                CLOCK CHECK PASS (slow)
Gray pointers (partition)             worst spread 0.359 ns, longest 1.625 ns
Floorplan                             PASS for both levels and the final top
Scan shift, all ten chains            PASS (10 chains)
Reset domains                         PASS
Four-state reset, RTL and netlists    PASS in all eight runs
Equivalence, both levels and ECO      EQUIVALENT (exit 0) in all three
Supply feed points                    MATCH
Netlist run                           4, 4, 4 and 5 frames matched
Views read back                       VIEWS CHECK PASS for 8 views
Views compared with release 1.0       FAIL, 403 findings (listed)
====================================  =============================================

2. Continuous integration
=========================

The first landing of release 1.1 failed CI after 33 s. The bench run of
``signoff/vigor_eco.toml`` reads the patched sources under ``build/eco/src``,
which nothing had built on a clean checkout. The ``bench`` and ``mutants``
targets now build them first.

Run in turn, the test command then passed on a clean clone with an empty
``HOME`` in 35 min 56 s, over the aim of about 30 minutes. The bench and
mutant runs took 8 minutes, the three routed-layout checks 9 minutes and the
own checks 11. The ``ci`` target now runs the bench and mutants beside the
flow of both levels, starts the ECO once release 1.0's top is built, and
judges the early and routed layouts side by side. A first try that started
the ECO with the flow failed at once, because the ECO's synthesis read the
partition's timing view before the partition had written it; the ECO's
targets never build release 1.0 themselves, so the ECO now follows in its
own step, run one after the other inside a target beside the bench and
mutant runs.

With that, ``.ci/run`` on a clean clone of commit 6e7703d, with an empty
``HOME`` and nothing else running, passed in 26 min 42 s on the 15 cores of
the machine that ran it. The following table gives its parts.

====================================================  ============  ======
Part                                                  Time          Result
====================================================  ============  ======
bench and mutants of three configurations, beside     8 min 14 s    pass
release 1.0's flow and the ECO to GDS
early sign-off of each layout, and the routed         6 min 5 s     pass
checks of the three levels side by side
own checks and their bad inputs, in turn              12 min 23 s   pass
====================================================  ============  ======

That commit also makes the top's synthesis, floorplan and GDS stream, and
the partition's stream, depend on the content of their sources rather than
on their dates, as the partition's other stages already did. The three DEF
files came out identical to those of section 1. The own checks
now take the longest part; they run in turn because most of them are pinned
to the same three cores.

3. Extra rules and antennas on the ECO's GDS
============================================

The kit's extra DRC rules ran on the ECO's GDS, apart, with a copy of
``signoff/vigor_eco.toml`` that differs only in ``extra_rules = true`` and
in reading copies of the two GDS files, as ``signoff run ... --only drc``::

    PASS  drc          3 of 3 items passed, 4951 s
    note: black boxes, not checked inside: vigor_lane (passed in build/signoff/vigor_lane/report.json)

The stricter antenna deck of the sign-off notes, the kit's antenna deck with
protection diodes left out of the count, ran on the same merged GDS in
957 s and wrote a report with no marker in any of its 32 rules. The
configuration copy, the deck copy and their reports were not committed.

4. Release bars
===============

``signoff run --release`` ran on the working tree's builds, whose DEF files
are those of section 1, first for the partition and then for the ECO top, in
3 min 30 s and 15 min on the 15 cores of the machine that ran them. Both
passed, with the lock compared::

    SIGNOFF PASS vigor_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 276 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vigor_eco: 32 passed; not applicable: rebuilt, faults
