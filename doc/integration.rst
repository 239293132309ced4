..  ------------------------------------------------------------------
..  integration.rst  Placing, clocking and connecting Vigor-SAI
..  ------------------------------------------------------------------

===========================
Vigor-SAI integration notes
===========================

1. Placement
============

Vigor-SAI is delivered as one hard block, ``vigor``, with all 289 signal pins
on its south edge. The block contains four lane partitions and a top level,
but the chip sees a single outline, 2,807.04 um by 2,551.50 um (Vigor-SAI
specification, section 8.1). The outline, pins and obstructions are those of
the LEF abstract (section 8).

The block must be placed so that its south edge faces the PHY and the lanes
keep their west-to-east order. The block uses Metal1 to Metal5 for signals,
and its grids use Metal5, TopMetal1 and TopMetal2. The abstract obstructs
Metal1 to TopMetal1 over the whole outline and TopMetal2 everywhere except on
the block's supply straps, so the chip routes no signal across the block. Its
only connection above the block is the supply on TopMetal2 (section 3).

2. South edge
=============

The pins along the south edge follow the neighbours' order, for the block in
R0. Lanes 3 to 0 run west to east, each in front of its own partition, and
the register, gyro, clock, reset, test and image pins sit in the corridor
between lanes 2 and 1. The groups are listed west to east in the following
table, with the span of their pin centres. Every pin is 0.2 um wide, 1 um
deep and on Metal2 or Metal4, and its exact place is in the abstract.

==============================================  ======================  ====================
Pins, west to east                              Span (um)               Neighbour
==============================================  ======================  ====================
scan_in[6:7], lane_rst_n3, lane_data3,          267.84 to 475.20        PHY, lane 3
scan_out[6:7], lane_clk3
scan_in[4:5], lane_rst_n2, lane_data2,          912.00 to 1,119.36      PHY, lane 2
scan_out[4:5], lane_clk2
reg_req, reg_write, reg_addr, reg_wdata,        1,330.08 to 1,363.68    camera controller
reg_rdata, reg_ack
gyro_data[0] to [63], gyro_valid, gyro_ready    1,364.64 to 1,416.48    sensor hub
core_clk, core_rst_n, reg_clk, reg_rst_n,       1,416.96 to 1,421.28    clock generator,
test_mode, scan_en                                                      test logic
image_data[0] to [63], image_valid,             1,421.76 to 1,473.60    ISP
image_ready
scan_in[8], scan_out[8], scan_in[9],            1,474.56 to 1,476.96    chip test logic
scan_out[9]
lane_clk1, scan_out[2:3], lane_data1,           1,687.68 to 1,895.04    PHY, lane 1
lane_rst_n1, scan_in[2:3]
lane_clk0, scan_out[0:1], lane_data0,           2,331.84 to 2,539.20    PHY, lane 0
lane_rst_n0, scan_in[0:1]
==============================================  ======================  ====================

The gyro and image buses are in ascending bit order, as the ISP's and the
hub's buses are. The bits of each lane's ``lane_data`` are not in bit order,
because they stand in front of the partition's own pins, which follow its
placement. ``u_lane1`` and ``u_lane0`` are mirrored, so their groups run the
other way round. The PHY's wiring must therefore take the bit order from the
abstract.

3. Supply
=========

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' array
and periphery supplies are joined to ``VDD`` inside the block. The block's
supply pins are the straps of its top-level grid on TopMetal2. The straps run
west to east across the whole outline, 6 um wide, at a pitch of 60 um for each
net and 30 um between the two nets: 42 ``VDD`` straps with centres from
y = 71.34 um and 42 ``VSS`` straps from y = 41.34 um. Both ends of every strap
lie on the west and east edges. Two narrower straps near the south edge (3 um
wide, centred at y = 14 um and 22 um) stop 23 um short of both edges and are
split around the corridor pins, so the chip does not join them.

3.1 Feed points
---------------

The chip feeds the block at both ends of every full-width TopMetal2 strap,
where a core ring or the chip's own grid meets the west and east edges. The
block's static drop is analysed from exactly these 168 points (84 on ``VDD``
and 84 on ``VSS``), each held at the ideal supply, so the chip's own drop up to
the block's edges comes on top of the figures below. Each partition is fed
inside the block where the top's TopMetal2 straps drop vias onto its TopMetal1
straps (143 points on ``VDD`` and 132 on ``VSS``), and its own drop adds to the
top's. The drops of sign-off's static analysis at the workload's power are
given in the following table (run 30).

=======  =============  ===================  =====================  =======
Rail     Top, 2.0%      Partition, 1.0%      Sum, worst partition   Limit
=======  =============  ===================  =====================  =======
VDD      0.17%          0.026%               0.20%                  3%
VSS      0.17%          0.026%               0.20%                  3%
=======  =============  ===================  =====================  =======

The top's analysis counts each partition with the power of its own sign-off
run (4.43 mW), so the figures hold for the whole block. The feed points are
generated from the final layouts by ``scripts/power_sources.tcl`` and
compared with the sign-off configurations by ``make power-sources``.

4. Clocks
=========

The block has six clock pins, listed in the following table with their
sources and periods. The lane period is 25 MHz at +300 ppm.

==============  =================================  ===========  ============  ===========================
Pin             Source                             Func period  Shift period  Setup uncertainty (func)
==============  =================================  ===========  ============  ===========================
core_clk        chip clock generator               7.8125 ns    40 ns         0.234375 ns
lane_clk0 to 3  PHY recovered clock of each lane   39.988 ns    not used      1.19964 ns
reg_clk         camera controller                  62.5 ns      not used      1.875 ns
==============  =================================  ===========  ============  ===========================

The three kinds of clock are asynchronous to each other, and the lane clocks
are asynchronous to each other too. Every crossing between them is inside the
block, where it is synchronized and bounded, so the chip must time no path
from one of these clocks to another. The hold uncertainty is 50 ps on every
clock, and the chip's clocks must carry no more jitter than these
uncertainties allow.

The insertion delays inside the block are given in the following table. The
latest and skew figures are those of flat timing across both levels, on the
flow's extraction (run 30). The mean arrival is the mean latency of the clock
at the block's own registers, which the port budgets count from, measured on
sign-off's own extraction (run 30).

==============  ======================  ===========================
Clock           Latest, skew (slow)     Mean arrival, slow and fast
==============  ======================  ===========================
core_clk        2.49 ns, 0.57 ns        2.431 ns, 1.043 ns
lane_clk0 to 3  2.21 ns, 0.34 ns        not used, timed at the pin
reg_clk                                 0.911 ns, 0.369 ns
==============  ======================  ===========================

The ``gyro_*``, ``image_*`` and ``reg_*`` budgets are counted from the mean
arrival, so they hold as stated when the chip's registers at the other end
see their clock at the same time as the block's registers. The chip's clock
tree must therefore reach the ``core_clk`` pin about 2.43 ns (slow) and
1.04 ns (fast) before it reaches the sensor hub's and the ISP's registers,
and likewise ``reg_clk`` 0.91 ns and 0.37 ns before the camera controller's.
With sign-off's extraction the latest ``core_clk`` register is reached
2.68 ns after the pin, with 0.64 ns of skew.
Any other balance moves the budgets by the difference, one for one: a
``core_clk`` pin that is reached later shortens the inputs' share outside the
block and lengthens the outputs'. The lane budget is counted at the pins
instead, because the PHY forwards its clock with the data.

The timing views carry these latencies as clock tree arcs at each clock pin,
which a timer adds only when the clock is propagated. The hand-off SDC names
the register whose clock arrives nearest the mean at both corners (section 9).

5. Resets
=========

Each clock domain has its own active-low reset pin: ``core_rst_n``,
``reg_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3``. The block synchronizes
every reset, so the pins may be asserted and released at any time and in any
order, without regard to the clocks. Each reset must be held low for at least
its minimum length, which counts cycles of the clocks that it reaches, so
those clocks must run while it is held. The minimum lengths, the effect of
each reset alone and the ports that stay closed during reset are given in the
Vigor-SAI interface specification, section 12. For placing the reset sources,
the minimum lengths are 125 ns for ``core_rst_n`` and ``reg_rst_n`` and 80 ns
for each ``lane_rst_nK``. A ``core_rst_n`` asserted alone after power-up,
before the other resets, must be held for 250 ns, because the halves of the
crossings that no reset has reached yet need four cycles of their own clock
to settle their handshake flags (interface specification, section 12.3).
Resets asserted together at power-up need only their minimums.

The resets may be released in any order. Each port opens after the last of
the resets behind it has been released, within the times of the interface
specification, section 12.2. Every reset pin must be held high in shift mode,
because the resets act on the flops asynchronously and would disturb the
chains. The SDC bounds each reset pin to 5 ns up to its synchronizers and
times no hold on it.

6. Modes and scan
=================

The pins ``test_mode`` and ``scan_en`` are both 0 in functional mode and both
1 in shift mode. In shift mode the clock muxes put ``core_clk`` on the lane
and register domains, and every domain shifts at 25 MHz from the ``core_clk``
pin. ``test_mode`` selects the clock muxes and is treated as static by the
constraints, so it must be changed only while the block is held in reset.

The flops form the ten scan chains listed in the following table, with their
lengths as stitched (run 30). Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``.

=======  =========  ======================  ============================
Chains   Level      Length (flops)          Pins
=======  =========  ======================  ============================
0, 1     u_lane0    779, 779                in front of lane 0
2, 3     u_lane1    779, 779                in front of lane 1
4, 5     u_lane2    779, 779                in front of lane 2
6, 7     u_lane3    779, 779                in front of lane 3
8, 9     top        5,084, 5,082            in the corridor, beside the
                                            image bus
=======  =========  ======================  ============================

Chain 0 of each partition and chain 9 carry one lockup latch each where the
chain passes from one clock tree to the other. The falling-edge lane capture
flops of each partition head its first chain. Capture cycles (``test_mode``
at 1 and ``scan_en`` at 0) are not a mode of the block's sign-off. They use
the functional paths on one clock at 40 ns and are not timed separately.

7. Port budgets
===============

The budgets are stated once, in the Vigor-SAI specification, section 10.3,
and the protocols in the Vigor-SAI interface specification. The neighbours
and the rule that each interface keeps are listed in the following table.

==================  ==================  ==========================================================
Interface           Neighbour           Integration rule
==================  ==================  ==========================================================
lane_clk0 to 3,     PHY, abutting       timed against the block's pins, so the PHY's clock and
lane_data0 to 3                         data must arrive there with the stated eye
gyro_*              sensor hub          the hub is across the die, and its path must fit the
                                        budget counted from the block's mean clock arrival
image_*             ISP                 valid and ready in both directions, same rule as gyro
reg_*               camera controller   four-phase handshake on reg_clk
scan_in, scan_out   chip test logic     16 ns each way in shift mode, bounded to 5 ns like
                                        asynchronous pins in functional mode
==================  ==================  ==========================================================

The lane data is captured on the falling edge of ``lane_clk`` (Vigor-SAI
specification, section 5.2). The PHY's recovered clock must therefore have a
high time and a low time of at least 18.0 ns at the block's pins (a duty
cycle of 45 to 55%), which the block's functional constraints time by a
falling edge at 18 ns. The lane clock and its data must be wired from the PHY
with matched delay, because the block's budget is counted at its pins.

The block's ports are timed with ``sg13g2_buf_4`` driving every input and a
load of 20 fF on every output. The chip must drive each input at least as
strongly and load each output with no more than 20 fF, or place a buffer next
to the pin.

8. Hand-off views
=================

``make views`` builds the views below under ``build/views`` from the final
databases of release 1.4 at both levels, and ``make views-check`` reads every
one of them back. None of them is committed. Until the block is signed off,
they are built from the best routed database, and the README states whether
the block is signed off. The views of ``vigor_lane`` are internal to the
block and are listed because a flat chip-level analysis reads its netlist
and parasitics.

Every view that holds parasitics takes them from the sign-off command's own
extraction of its level, which ``make views`` runs on the level's final DEF
with the level's sign-off configuration. That extraction gives one SPEF for
each corner
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``), and each
corner's timing views are written on the SPEF of that corner. The
views are listed in the following table with the parasitics that each holds,
which the header comment of the SPEF, Liberty and SDC files names as well.

===================================  ============================================  ===============================
File                                 Content and origin                            Parasitics
===================================  ============================================  ===============================
vigor/vigor.gds                      the whole block, merged with the partitions'  none
                                     and the SRAMs' layouts, the file that
                                     sign-off's DRC and LVS read
vigor/vigor.lef                      abstract of the routed top, written by the    none
                                     router, with TopMetal2 obstructed outside
                                     the supply straps
vigor/vigor_CORNER.spef              parasitics of the top at slow, typ and fast   sign-off's extraction of the
                                                                                   top at that corner
vigor/vigor_MODE_CORNER.lib          timing model of the top's ports, func and     vigor_CORNER.spef, with the
                                     shift, at slow, typ and fast, one corner and  partitions as their hand-off
                                     mode a session                                views of the same mode and
                                                                                   corner
vigor/vigor.MODE.sdc                 stand-alone constraints of each mode          mean arrivals measured on
                                                                                   vigor_slow.spef and
                                                                                   vigor_fast.spef
vigor/vigor.v, vigor_lane/...v       final netlist of each level                   none
vigor_hierarchy.v                    the top and the ``vigor_lane`` module in one  none
                                     file
vigor_lane/...                       the same views of the partition               the partition's own extraction,
                                                                                   as for the top
===================================  ============================================  ===============================

The timing models are written by the router's ``write_timing_model`` on the
final database of each level and the SPEF of the corner, with the hand-off SDC
of that mode read without its ``set_driving_cell`` lines. The top's database
holds the partitions as macros, and the top's sessions read the partition's
hand-off views, so the top's model carries every port's arc, whether it ends
at a top register or inside a partition. Its setup and hold arcs include the
data path and the clock path inside the block, its clock pins carry the
insertion delay as clock tree arcs, and it has no power. The delay arcs are
not derated, so the chip's analysis must apply the 5% of the block's
constraints. The model leaves out exceptions with ``-through`` or ``-to``, and
treats the partitions' tied pins (``lane_index``, ``scan_en``) as constant.
The shift-mode views of the top are written on the partitions' shift views,
because only those time the lane pins on ``core_clk``. The partition's
functional views leave ``scan_en`` free, as the views that the top was built
on do, so they keep the arcs of the scan pins.

The views of release 1.4 were read back as follows (run 30).

=======================  ============================================  =====================================
View                     Read by                                       Result
=======================  ============================================  =====================================
GDS                      KLayout: top cell, cells, layers, labels      top cell vigor, 2,807.04 x 2,551.50
                         against the abstract                          um; every pin label on its abstract
                                                                       pin (291 of 291)
LEF                      the router, placed as a macro in a test die   289 signal pins on the south edge,
                                                                       supplies on TopMetal2, obstructions
                                                                       on every layer
Liberty                  the timer, in a wrapper of the netlist's      every pin has an arc but the known
                         ports                                         ones; port slack within 0.016 ns of
                                                                       the netlist's at slow and fast
Netlist, SPEF, SDC       the timer, each mode at slow and fast, on     no unmatched object; no unconstrained
                         the SPEF of the corner                        endpoint beyond the known ones
=======================  ============================================  =====================================

The worst slack of each mode on the hand-off files is given in the following
table. Each pair gives setup at slow and hold at fast, on sign-off's own
extraction.

==================  ==================  ==================
Level, mode         Release 1.4         Release 1.3
                    (run 30)            (run 29)
==================  ==================  ==================
vigor, func         +0.136, +0.094 ns   +0.086, +0.076 ns
vigor, shift        +2.133, +0.094 ns   +1.855, +0.076 ns
vigor_lane, func    +1.019, +0.064 ns   +0.956, +0.082 ns
vigor_lane, shift   +2.469, +0.064 ns   +2.269, +0.082 ns
==================  ==================  ==================

Sign-off times the top in shift mode on the partitions' shift views, which
the partition's flow writes from its own extraction, one corner a session.
The top's configuration gives shift mode two corners of its own
(``shift_slow`` and ``shift_fast``), which differ from the kit's slow and
fast corners only in the partitions' views, so the 80 lane data pins of the
partitions are timed on ``core_clk`` there as well (run 27). Flat timing
across both levels times the same paths.

9. Chip-level constraints
=========================

The hand-off SDC of each mode is written from the block's constraint files,
with every object named as in the netlist and nothing sourced. Where the
constraint files ask the sign-off helper for the mean clock arrival, the
hand-off SDC names the register found there as the reference pin of the port
delays (``core_clk_reference``, ``reg_clk_reference``), with the mean arrival
of both corners in a comment. On the netlist and parasitics this reproduces
the budgets of section 7 at every corner. A chip analysis that reads the block
as its timing view can't name that pin and must instead count the budgets from
the mean arrivals of section 4.

The rules that the chip must keep are these.

- ``core_clk`` is defined at 7.8125 ns, each lane clock at 39.988 ns (25 MHz
  at +300 ppm) with its falling edge at 18 ns, the shortest high time that
  the PHY may give, and ``reg_clk`` at 62.5 ns.
- In functional mode ``test_mode`` and ``scan_en`` are set to 0 by case
  analysis. In shift mode both are 1 and ``core_clk`` is 40 ns.
- No path is timed between ``core_clk``, the lane clocks and ``reg_clk``.
- The port budgets of the Vigor-SAI specification, section 10.3, bound the
  chip's side of every gyro, image, register and scan path.
- The lane budget is met at the block's pins, with the PHY's clock and data
  wired with matched delay.
- The reset pins are asynchronous inputs and need only their minimum length
  and a clean edge.

10. Release 1.2
===============

Release 1.2 gates the clocks of most registers at both levels and is a new
layout of both, with release 1.1's function: the ports, the registers and
``ID`` 0x5A02 are unchanged, and so are the pin order, the edges the pins
sit on, the supply layers and the scan chains' ports. What changed for the
chip is listed in the following table.

======================  ==========================================  ==========================================
Item                    Release 1.1                                 Release 1.2
======================  ==========================================  ==========================================
Outline                 2,835.84 x 2,577.96 um                      2,798.40 x 2,543.94 um
Pins                    south edge, order of section 2              same order, positions follow the outline
core_clk mean arrival   3.878 ns slow, 1.643 ns fast                2.579 ns slow, 1.141 ns fast
Power, workload         200.8 mW                                    129.7 mW
IR drop, both levels    0.32% VDD                                   0.20% VDD
Feed points             85 straps, both ends                        same straps, from the new layout
Timing views            release 1.1's                               built again from release 1.2's layouts
======================  ==========================================  ==========================================

The chip must use release 1.2's abstract, timing views, netlist and SDC,
and balance its clock tree to the new mean arrival, which is 1.3 ns earlier
at slow than release 1.1's. The ``core_clk`` pin now carries 94 fF, because
the top's tree starts about 0.48 mm inside the die. The views were built and
read back as in section 8 (run 25). The block holds spare cells for a later metal-only
ECO (Vigor-SAI specification, section 14.6). They are tied off, on no clock
tree and in no scan chain, and the chip needs nothing for them.

11. Release 1.3
===============

Release 1.3 is a metal-only ECO of both levels on release 1.2's routed
layouts. It maps new logic onto spare cells that release 1.2 already holds (25
in each partition and 20 in the top) and routes again only the nets whose
pins changed. Its changes at the registers are listed in the following table
(Vigor-SAI interface specification, sections 10.1, 10.3 and 10.4).

======================  ======================  ============================================
Register                Release 1.2             Release 1.3
======================  ======================  ============================================
``ID`` (0x00)           0x5A02                  0x5A03
``LANEk_ERRORS``        both counts wrap at     both counts hold at 255 until the lane's
(0x18 to 0x1B)          256                     reset or core reset
``STATUS`` bit 5        reads 0                 ``DROPPED``, set while a cause bit of
                                                ``DROP_CAUSES`` (bits 4:0) is set
======================  ======================  ============================================

Software that reads ``ID`` can tell the releases apart. Nothing that the
chip places, supplies, clocks or tests changes. The outline, the pins and
their order, the abstracts of both levels, the supply straps and feed points,
the clock trees and the scan chains are release 1.2's, because the ECO keeps
every cell, the base layers, both thick metals and the clock nets' wiring.
The abstract of each level is identical to release 1.2's, every scan flop of
both netlists takes its scan data from the same net as in release 1.2, and
``core_clk`` reaches its latest register 2.864 ns after the pin with 0.640 ns
of skew on sign-off's extraction, as in release 1.2 (run 29).

The timing views did change. ``make views-compare`` compared release 1.3's
views with release 1.2's, both built from sign-off's own extraction of their
layouts, against the tolerance of the Vigor-SAI specification, section 10.5:
22 ps on every arc and 17 fF on every pin's capacitance. The results are given
in the following table (run 29). Each Liberty view was compared at every pin
(289 of the top, 292 of the partition), every arc and every table value. The
shift views gave the same figures as the functional views, within 0.1 ps.

================  ======  ==========================  ===============  ====================
Level             Corner  Largest move                Ports over       Largest capacitance
                                                      22 ps            move
================  ======  ==========================  ===============  ====================
vigor             slow    37.2 ps, ``gyro_data[31]``  1                0.2 fF
vigor             typ     21.0 ps, ``gyro_data[31]``  0                0.2 fF
vigor             fast    11.3 ps, ``gyro_data[31]``  0                0.2 fF
vigor_lane        slow    216.4 ps,                   16               1.4 fF
                          ``status_code_errors[4]``
vigor_lane        typ     122.9 ps,                   15               1.2 fF
                          ``status_code_errors[4]``
vigor_lane        fast    69.7 ps,                    13               1.1 fF
                          ``status_code_errors[4]``
================  ======  ==========================  ===============  ====================

The abstracts of both levels were identical, antenna figures included. The
hand-off SDC of each level and mode names another register as the reference
of the mean ``core_clk`` arrival, because another register is now nearest the
mean at both corners. The mean arrival moved by at most 1 ps, and the new
reference is reached at most 2.7 ps later than the old one (the top at slow),
so the budgets that the SDC gives move by no more than that. The comparison
therefore fails on these lines as well as on the arcs below, and the chip
must use release 1.3's views, constraints and netlist.

The 16 ports over the tolerance in the partition are its count outputs,
``status_code_errors[7:0]`` and ``status_overflows[7:0]``, which the top reads
into ``LANEk_ERRORS``. Each count register (``sg13g2_sdfrbpq_1``) drives its
port's output buffer and now also an input of a spare gate of the decode that
holds the count at 255. Those spares stand 28 to 420 um from the registers, and the
register's output net gained 8 to 38 fF at slow. For ``status_code_errors[4]``
it went from 71.1 to 109.2 fF, its register's clock to output from 656 to
825 ps and the output buffer from 337 to 387 ps. The one exception is
``status_code_errors[0]``, over at slow alone (35.9 ps), whose net keeps its
loads and its route but gained 5.6 fF from the ECO's wires beside it. These
ports are inside the block. The top's release 1.3 views and its sign-off are
written on the partition's release 1.3 views, so they include these moves.

At the top, ``gyro_data[31]`` is the only port over the tolerance, by a setup
arc 37.2 ps later at slow. Its cells and route are release 1.2's. The net
between its mux gate (``sg13g2_a22oi_1``) and the next gate, 367 um long,
gained 3.4 fF because the ECO's net ``eco_address_not_zero7_4`` runs beside it
for 241 um on Metal4, one and two tracks away. The next largest moves are on
``gyro_data[48]`` (21.4 ps, beside ``eco_address_zero32_drive``),
``gyro_data[47]`` (18.1 ps) and ``gyro_valid`` (14.6 ps). The gyro inputs keep
at least 0.682 ns of setup margin in release 1.3, so the port budgets of the
Vigor-SAI specification, section 10.3, still hold.

The moves by coupling alone are those of ``gyro_data[31]`` and
``status_code_errors[0]``. A spacing rule on the ECO's nets would have to cover
``eco_address_not_zero7_4`` and ``eco_address_zero32_drive`` at the top, and
``eco_overflows_and3_0``, ``eco_overflows_and7_4``, ``eco_overflows_and76`` and
``eco_code_errors_hold`` in the partition. The partition's nets run mostly two
tracks away from ``status_code_errors[0]`` already, so only a rule wider than
double spacing would move them further. No such rule was tried. The other 15
partition ports move by the load of the new spare gate, which no spacing rule
removes.

12. Release 1.4
===============

Release 1.4 mends four faults of release 1.3 at the ports (Vigor-SAI
interface specification, sections 2.2, 3.3, 6.4, 8.1, 8.2, 10.1 and 12.1),
times the lane clocks at their shortest high time, and is a new layout of
both levels. The ports, their order and edges, the supply layers and the
scan chains' ports are unchanged. What changed for the chip is listed in the
following table.

======================  ==========================================  ==========================================
Item                    Release 1.3                                 Release 1.4
======================  ==========================================  ==========================================
``ID`` (0x00)           0x5A03                                      0x5A04
``FRAME_COUNT``         wraps at 65,536                             holds at 65,535
Outline                 2,798.40 x 2,543.94 um                      2,807.04 x 2,551.50 um
Pins                    south edge, order of section 2              same order, positions follow the outline
lane_clk0 to 3          timed with a 50% duty cycle                 high and low times of at least 18 ns,
                                                                    timed with the falling edge at 18 ns
core_clk mean arrival   2.579 ns slow, 1.141 ns fast                2.431 ns slow, 1.043 ns fast
reg_clk mean arrival    0.834 ns slow, 0.345 ns fast                0.911 ns slow, 0.369 ns fast
Timing views            release 1.3's ECO views                     built again from release 1.4's layouts
======================  ==========================================  ==========================================

The chip must use release 1.4's abstract, timing views, netlist and SDC, and
balance its clock tree to the new mean arrival. ``core_clk`` reaches its
latest register 2.679 ns after the pin with 0.636 ns of skew on sign-off's
extraction, and each lane clock 2.31 ns with 0.34 ns (run 30). The views
were built and read back as in section 8 (run 30).

13. Estimates and limits of the views
=====================================

The following figures and views rest on estimates or leave something out.

- No view of the block carries power. The IR drop of section 3.1 counts each
  partition with its own sign-off run's power.
- The timing model's port slack differs from the netlist's by up to 0.10 ns
  at slow, optimistic at outputs and pessimistic at inputs, since the model
  carries one clock tree arc for all registers of a clock and no derate on
  the clock nets. Port paths with less margin must be timed on the netlist.
- The typical views are read for their arcs only, and the typical SPEF only
  by the sessions that write them. No typical slack is compared.
