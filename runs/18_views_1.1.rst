..  ------------------------------------------------------------------
..  18_views_1.1.rst  Hand-off views from sign-off's extraction
..  ------------------------------------------------------------------

====================================================
Run 18: hand-off views from sign-off's extraction
====================================================

Run 14 found that the hand-off SPEF, the layout flow's own extraction, read
hold at the fast corner up to 21 ps better than sign-off's. ``make views``
now runs ``signoff run --only parasitics`` on each level (about 125 s for the
top and 20 s for the partition), hands over one SPEF per corner, and writes
each corner's Liberty views from that corner's SPEF, the partition's
functional views included. The headers name the extraction.

On release 1.0 the hand-off files give exactly sign-off's figures (top func
setup +0.541 ns, hold +0.061 ns; partition +0.881 and +0.042 ns), so the gap
of run 14 is gone. On release 1.1, ``make views-check`` passed, with every
model's port slack within 0.096 ns of the netlist's (limit 0.15 ns), and
``make views-check-faults`` rejected its bad views, among them a moved pin,
a setup arc 20 ps late and a misspelt SDC port. The release 1.1 views read::

    VIEWS vigor      func  slow setup   0.542 ns  hold   0.249 ns
    VIEWS vigor      func  fast setup   2.438 ns  hold   0.061 ns
    VIEWS vigor      shift slow setup   2.193 ns  hold   0.249 ns
    VIEWS vigor      shift fast setup   2.581 ns  hold   0.061 ns

``make views-compare`` compares release 1.1's views with release 1.0's. The
LEF of both levels and every view of the partition are identical. The top's
Liberty views have the same pins and arcs, but 80 values on nine ports move
by more than 10 ps, the largest 18.0 ps (clock to ``image_data[33]``, fast),
and the SDC names another register as the mean ``core_clk`` arrival, 3 ps
later. The check therefore fails, and the miss is listed in
``signoff/pending``. The integration notes, section 10, give the tolerances
and what the difference means for the chip. The views took 6 min 24 s with
the comparison, on three cores of the machine that ran them.

The cause was read from the two releases' fast-corner extractions. The
cells and wires on the path to ``image_data[33]`` (its register, the two
buffers, the port buffer and the whole ``core_clk`` branch above them) are
the same in both DEFs. Only the capacitance of the port buffer's input net
changed, from 174.0 to 188.5 fF, because the new net ``eco_far_1_net`` runs
beside it through the bus corridor with 16.7 fF of coupling. That net
carries an address decode of the register bridge, by the south edge, up to
the new register's clear logic in the middle of the die. The other eight
ports move for the same kind of reason: couplings of 2 to 7 fF to other new
nets (``eco_far_2_net``, ``eco_far_15_net``, ``eco_far_23_net``, two new
gate outputs and three new registers' outputs) and to release nets that
the router moved aside. A new net that crosses the corridor can therefore
not leave the port views exactly as they were. A non-default rule with
double spacing on the ECO's long nets, or release wiring held as special
nets, would reduce these couplings. Neither was tried, and the miss stays
listed.

