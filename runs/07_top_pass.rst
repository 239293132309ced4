..  ------------------------------------------------------------------
..  07_top_pass.rst  The top level signs off
..  ------------------------------------------------------------------

Run 07: vigor signed off
========================

Run 05 left the top with five failing checks. The fixes that followed were
these:

- ``lvs`` and ``levels`` needed the partition's own sign-off on the same GDS,
  which run 06 gave.
- ``antenna``: sign-off found nets into the partitions at ratios up to 440,
  since the partition's abstract carries no antenna values. A diode now
  stands beside every partition input (400 in all), on rows that the
  floorplan adds back under the partitions' edges.
- ``crossings``: the partitions' scan inputs, reset pins and constant weight
  bits are now listed with their reasons.
- ``drc``: a second run found two TM2.bR markers, TopMetal2 straps beside the
  partitions' south edge closer than 5.0 um over a long run. The straps were
  moved by half a pitch.
- The core_clk tree was rebuilt with stronger bank leaf and group buffers
  after the flat clock check measured 5.123 ns of insertion against 5.1 ns.

``signoff run signoff/vigor.toml --record`` on the layout of commit 5f5b09e
took 14 min 39 s:

::

    SIGNOFF PASS vigor: 30 passed; not applicable: frozen, rebuilt, faults, record
    note: the kit's extra rules were not run: decks.extra_rules is false in a
          design of over 10,000 cells

===============================  ===========  =============  ===================
Figure                           Run 05       Run 07         Target
===============================  ===========  =============  ===================
Checks passed                    26           30
Setup slack, slow, func          +0.297 ns    +0.411 ns      0 or more
Setup slack, slow, shift                      +2.080 ns      0 or more
Hold slack, fast, func           +0.085 ns    +0.028 ns      0 or more
Hold slack, fast, shift                       +0.028 ns      0 or more
core_clk latency, top registers  4.79 ns      4.20 ns
core_clk skew, top registers     0.19 ns      0.18 ns
Router violations, DRC markers   0, 0         0, 0
IR drop                          0.064%       0.060%         2.0%
Power (workload)                 158 mW       199 mW
Mutants (all, control)                        86.7%, 100%    85%, 70%
Coverage (lines, branches)                    99.4%, 99.3%   90%, 90%
===============================  ===========  =============  ===================

The project's own checks, run by ``make ci`` on a clean clone of the same
commit, gave the following. Flat across both levels at the slow corner,
core_clk reaches every register and SRAM clock pin (14,822 sinks) within
4.392 ns with a skew of 0.376 ns, and each lane clock reaches its partition's
registers and buffer within 2.808 ns with a skew of 0.218 ns. The
partition's five Gray pointers spread by at most 0.43 ns and their longest
path is 1.17 ns. The partition's own core_clk tree is 1.589 ns, over the
1.5 ns share that the specification gives it, and that miss is listed in
``signoff/pending``.

Not run: the kit's extra DRC rules, which take over an hour on this die, and
the stricter antenna deck that the sign-off notes describe. The top's power
and IR drop are estimates, because the partition's Liberty carries no power.
