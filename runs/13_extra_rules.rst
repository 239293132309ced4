..  ------------------------------------------------------------------
..  13_extra_rules.rst  Kit's extra DRC rules on the final GDS
..  ------------------------------------------------------------------

===============================================
Run 13: the kit's extra DRC rules, run apart
===============================================

The top's sign-off configuration leaves out the kit's extra DRC rules
(``[decks] extra_rules = false``), which the sign-off command allows over
10,000 cells and which take about two hours on one core at this die. They
were run apart on the final GDS of run 11, with a copy of the configuration
that differs only in ``extra_rules = true``, as
``signoff run ... --only drc``. The partition's own sign-off runs include the
extra rules, so they ran on its final GDS in run 11 itself.

1. The two minimum-area markers of run 10
=========================================

Run 10 recorded two markers of the extra rules on a top layout built before
the last RTL change, a Metal4 shape of 0.104 um2 (M4.d) and a Metal5 shape of
0.058 um2 (M5.d), and took them for shapes that the router leaves where the
top's routes meet the partitions' pins. The sign-off folder of that run was
read again:

::

    polygon: (1075.1,718.245;1075.1,718.765;1075.3,718.765;1075.3,718.245)   M4.d
    polygon: (2418.095,721.46;2418.095,721.66;2418.385,721.66;2418.385,721.46)   M5.d
    drc  pass  deck: ran 862 KLayout rules
    note: black boxes, not checked inside: vigor_lane (passed in .../report.json)

Both markers lie inside a partition's outline, 3.2 um and 0.3 um below the
north edge of ``u_lane2`` and ``u_lane0`` (then at y = 721.98 um), and the
sign-off command passed the check with both of them in its marker file,
because it checks a hardened partition as a black box, whose own run has
passed. The GDS that it checks holds only the pieces of each partition's
shapes that lie next to the top's own shapes, cut where that region ends.
That GDS held the 0.104 um2 Metal4 piece and a Metal5 strip 230 um long
inside ``u_lane2``, with no shape at the same place inside ``u_lane3``, which
is the same partition in the same orientation, and the top's DEF has no wire
at either place. The markers were therefore cut pieces of the partitions'
own wiring, not shapes of the layout, and the router did not leave them. The
partition's own sign-off, which runs the extra rules on its whole GDS, passed
on that layout too.

A rebuild of the commit that layout came from, and every layout since, has
no merged Metal2 to Metal5 shape under 0.144 um2 in the whole hierarchy. The
router itself extends its via pads next to the partitions to the minimum:
in the final GDS of run 11, the 34 top-level Metal3 and Metal4 pieces under
0.16 um2 that lie within 2 um of a partition merge with their vias to
0.145 um2 or more. No
change of pin geometry or router setting was therefore made, and none is
needed.

2. Result on the final GDS
==========================

The extra rules on the final GDS of run 11 gave the result in the following
table.

=====================  ===================  ============================  ==========
Level                  Run                  Extra rules                   Markers
=====================  ===================  ============================  ==========
vigor_lane             sign-off, run 11     in the routine configuration  0
vigor                  apart, this run      only ``drc``, 7,141 s         0
=====================  ===================  ============================  ==========

The run's marker files (front, back, wells and extra rules) hold no item,
and the check passed::

    PASS  drc          3 of 3 items passed, 7141 s
    note: black boxes, not checked inside: vigor_lane (passed in build/signoff/vigor_lane/report.json)

The configuration copy and the GDS copy that the run read were not
committed. The stricter antenna deck of the sign-off notes was not run again
on this layout.
