..  ------------------------------------------------------------------
..  02_first_synthesis.rst  Cell counts and the choice of PHOTON_SLOTS
..  ------------------------------------------------------------------

Run 02: first synthesis and the photon slots
============================================

Each level was synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF for wire estimates. The partition was synthesized for each
accepted value of ``PHOTON_SLOTS``. The top was synthesized at three slots,
with the partition as a black box.

=============  ================  =========  ===============================
Level          PHOTON_SLOTS      Cells      Area with macros (um2)
=============  ================  =========  ===============================
vigor_lane     1                 7,198      167,745
vigor_lane     2                 9,509      196,784
vigor_lane     3                 11,644     223,477
vigor          3                 45,549     3,217,707
=============  ================  =========  ===============================

The specification plans 22,000 cells a partition and 30,000 in the top, about
118,000 for the block. No setting comes near both. Three slots give the
partition nearest its plan, and the whole block (4 x 11,644 + 45,549 =
92,125 cells) nearest its total. The top is 52% over its plan because of the
crossbar (15,300 cells at twelve slots) and the banks' 64-bit capture,
forwarding and return-bus registers (about 18,000 for sixteen banks).

Throughput decided it as well. A crossbar and bank simulation with random
photons at 15% of pixels gave 1.466 photons per cycle at one slot, below the
1.54 that 40 kfps needs, 1.643 at two slots and 1.721 at three. Three slots
were therefore chosen, and no logic was added to reach a size. The locked
ceilings (1.5 x 29,333 and 1.5 x 40,000 cells) hold at both levels.

The later partition flow synthesizes 11,076 cells at three slots, since its
script differs from the first trial (signoff's ``synth_cells``, run 04).
