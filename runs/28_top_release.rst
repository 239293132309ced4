..  ------------------------------------------------------------------
..  28_top_release.rst  Release run of the top's sign-off
..  ------------------------------------------------------------------

=====================================
Run 28: release run of the top
=====================================

``signoff run signoff/vigor.toml --release`` was run on the working tree at
4f36529, whose layouts are release 1.2's of run 25 (the same DEF files) and
whose partition views include the shift views of run 27. A release run
compares the lock, counts only the design's own bench for mutants and
coverage, and fails on any item that ``signoff/pending`` lists. The run took
30 min 5 s.

1. Result
=========

Every check but mutants passed, and the verdict was a failure, as the open
item made certain before the run::

    PASS  slack        40 of 40 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 813 s
    FAIL  mutants      1 of 2 items passed, 1657 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 1793 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL vigor (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The figures were those of run 25: setup slack +0.086 ns, hold slack
+0.076 ns, 42,764 fps, 129.72 mW. The control draw passed. The drc check ran
without the kit's extra rules, which a release leaves out above 10,000 cells.

The draw was the same as in runs 25 to 27. The survivors are mutants 3, 9,
11, 15, 18, 27 and 32, and mutant 10, which only the extra bench catches and
a release does not count. Their reasons are given in the testbench README,
section 5.

2. The two gate survivors
=========================

The logs of the command's proofs were read for mutants 3 and 18. Each first
gets a proof that no output changes, limited to 20 s of processor time, and
both logs end without a verdict. Each then gets the command's analysis of
how far the difference travels, limited to 25 s of processor time on this
design and tried at several depths. For mutant 18 the last attempt reached
15.8 s in its log without a verdict. For mutant 3 the analysis ended in
0.26 s with a path to an output in frame 10 of its model, which lets the
lane and core clocks tick in any order and treats the SRAM's pins as
outputs. Mutant 3 is therefore kept by the analysis's model of the design,
and not by its time limit, as runs 25 to 27 had stated. Only mutant 18 is a
case of the time limit.

3. What this leaves
===================

With mutant 10 the release counts 8 survivors of 30, against at most 4.
Mutant 10 is the only survivor that a test at the ports was found to reach.
The bench and its case data are release 1.1's, and the bench already has the
twelve runs that the command takes, so a new case could only take the place
of one of those runs. Even with mutant 10 caught that way, and mutant 18 set
aside and its replacement caught, the release would count 24 of 30. The
top's release run therefore stays failed on this item, which
``signoff/pending`` lists.
