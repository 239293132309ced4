..  ------------------------------------------------------------------
..  integration.rst  Placing, clocking and connecting Vigor-SAI
..  ------------------------------------------------------------------

===========================
Vigor-SAI integration notes
===========================

1. Placement
============

Vigor-SAI is delivered as one hard block, ``vigor``, with all 289 pins on its
south edge. The block contains four lane partitions and a top level, but the
chip sees a single outline, 2,828.16 um by 2,570.40 um at RTL freeze
(Vigor-SAI specification, section 8.1).

The pin order along the south edge is fixed by the neighbours. The PHY abuts
the block, with lanes 3 to 0 running west to east, each in front of its own
partition. The gyro and image buses sit between lanes 1 and 2, in the ISP's
bit order, with the register, clock, reset and test pins beside them. The
order is given in the Vigor-SAI specification, section 8.5, for the block in
R0. The block must be placed so that this edge faces the PHY and the lanes
keep their west-to-east order.

The block uses Metal1 to Metal5 for signals, and its grids use Metal5,
TopMetal1 and TopMetal2. The chip must therefore route no signal across the
block. Its only connection above the block is the supply on TopMetal2
(section 6).

2. Connections
==============

The block's neighbours and the rule that each interface keeps are listed in
the following table. The budgets themselves are stated once, in the Vigor-SAI
specification, section 10.3, and the protocols in the Vigor-SAI interface
specification.

==================  ==================  ==========================================================
Interface           Neighbour           Integration rule
==================  ==================  ==========================================================
lane_clk0 to 3,     PHY, abutting       timed against the block's pins, so the PHY's clock and
lane_data0 to 3                         data must arrive there with the stated eye
gyro_*              sensor hub          the hub is across the die, and its path must fit the
                                        budget counted from the block's port registers
image_*             ISP                 valid and ready in both directions, same rule as gyro
reg_*               camera controller   four-phase handshake on reg_clk
scan_in, scan_out   chip test logic     used in shift mode only
==================  ==================  ==========================================================

The lane data is captured on the falling edge of ``lane_clk`` (Vigor-SAI
specification, section 5.2). The margins there assume a duty cycle of 50%,
so the PHY's recovered clock must keep its falling edge near the middle of the
cycle at the block's pins. The lane clock and its data must be wired from the
PHY with matched delay, because the block's budget is counted at its pins.

The block's ports are timed with ``sg13g2_buf_4`` driving every input and a
load of 20 fF on every output. The chip must drive each input at least as
strongly and load each output with no more than 20 fF, or place a buffer next
to the pin.

3. Clocks
=========

The block has six clock pins, listed in the following table with their
sources.

==============  =====================================  ===========  ===========================
Pin             Source                                 Frequency    Used in shift mode
==============  =====================================  ===========  ===========================
core_clk        chip clock generator                   128 MHz      yes, at 25 MHz
lane_clk0 to 3  PHY recovered clock of each lane       25 MHz       no, replaced by core_clk
reg_clk         camera controller                      16 MHz       no, replaced by core_clk
==============  =====================================  ===========  ===========================

The three kinds of clock are asynchronous to each other, and the lane clocks
are asynchronous to each other too. Every crossing between them is inside the
block, where it is synchronized and bounded, so the chip must time no path
from one of these clocks to another.

The insertion delay of ``core_clk`` inside the block is at most 5.1 ns, and
that of each lane clock at most 4.6 ns. The block's Liberty views give the
actual latency of each clock pin, and the chip's clock tree balances the
``core_clk`` pin against its other sinks with that latency. The block is
constrained with a setup uncertainty of 3% of each period and a hold uncertainty
of 50 ps, so the chip's clocks must carry no more jitter than these allow.

4. Resets
=========

Each clock domain has its own active-low reset pin: ``core_rst_n``,
``reg_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3``. The block synchronizes
every reset, so the pins may be asserted and released at any time and in any
order, without regard to the clocks. Each reset must be held low for at least
its minimum length, which counts cycles of the clocks that it reaches, so
those clocks must run while it is held. The minimum lengths, the effect of
each reset alone and the ports that stay closed during reset are given in the
Vigor-SAI interface specification, section 12.

Every reset pin must be held high in shift mode, because the resets act on the
flops asynchronously and would disturb the chains.

5. Modes and scan
=================

The block has two modes. The pins ``test_mode`` and ``scan_en`` are both 0 in
functional mode and both 1 in shift mode. In shift mode the clock muxes put
``core_clk`` on the lane and register domains, and every domain shifts at
25 MHz from the ``core_clk`` pin. ``test_mode`` selects the clock muxes and is
treated as static by the constraints, so it must be changed only while the
block is held in reset.

The flops form the ten scan chains listed in the following table. Chain *n*
runs from ``scan_in[n]`` to ``scan_out[n]``.

=======  ===============  ============================
Chains   Level            Pins
=======  ===============  ============================
0, 1     u_lane0          in front of lane 0
2, 3     u_lane1          in front of lane 1
4, 5     u_lane2          in front of lane 2
6, 7     u_lane3          in front of lane 3
8, 9     top              in the corridor, beside the
                          image bus
=======  ===============  ============================

The falling-edge lane capture flops of each partition head one of its chains. The
chain lengths are fixed when the chains are stitched after placement, and
will be stated with the netlist. Capture cycles (``test_mode`` at 1 and
``scan_en`` at 0) are not a mode of the block's sign-off. They use the
functional paths on one clock at 40 ns and are not timed separately.

6. Supply
=========

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' array
and periphery supplies are joined to ``VDD`` inside the block. The block's
supply pins are the straps of its top-level grid on TopMetal2, and the chip's
grid must join every one of them. The static drop inside the block is at most
3% of the supply on each rail, measured with the block fed over all its
TopMetal2 pins. The chip's own drop up to those pins is outside that budget.
The share of the 3% between the block's levels is given in the Vigor-SAI
specification, section 9.

7. Hand-off views
=================

The views in the following table are built by make from a clean checkout.
None of them is committed to the repository. Until the block is signed off,
they are built from the best routed database, and the README states whether
the block is signed off.

==================  =================================================================
View                Content
==================  =================================================================
GDS                 the whole block, with the kit's SRAM layouts merged in
LEF abstract        outline, pins, supply pins on TopMetal2 and obstructions
Liberty             one view per corner: slow_1p08V_125C, typ_1p20V_25C and
                    fast_1p32V_m40C, each written with that corner alone
Netlist             the final Verilog netlist of the top and of ``vigor_lane``
SPEF                parasitics extracted from the final layout of each level
SDC                 one file per mode, ``func`` and ``shift``, for each level
==================  =================================================================

The Liberty views are written from the routed block with its extracted
parasitics. They carry the block's side of every port path and the latency of
every clock pin. The views of ``vigor_lane`` are internal to the block and are
listed only because a flat chip-level analysis reads its netlist and SPEF.

8. Chip-level constraints
=========================

The chip's constraints for the block's ports follow the block's own SDC of
each mode. The rules that the chip must keep are these.

- ``core_clk`` is defined at 7.8125 ns, each lane clock at 39.988 ns (25 MHz
  at +300 ppm) and ``reg_clk`` at 62.5 ns.
- In functional mode ``test_mode`` and ``scan_en`` are set to 0 by case
  analysis. In shift mode both are 1 and ``core_clk`` is 40 ns.
- No path is timed between ``core_clk``, the lane clocks and ``reg_clk``.
- The port budgets of the Vigor-SAI specification, section 10.3, bound the
  chip's side of every gyro, image, register and scan path.
- The lane budget is met at the block's pins, with the PHY's clock and data
  wired with matched delay.
- The reset pins are asynchronous inputs and need only their minimum length
  and a clean edge.
