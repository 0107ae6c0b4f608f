Floorplan, pad ring, power grid and clocks
==========================================

Floorplan
---------

Beauly-DME is laid out flat as one square die, and its units stand in the
order of the data flow from west to east. The converter stands at mid-height
on the west edge of the core with the front end at its digital pins. The
coordinate unit and the CORDIC follow in the west of the middle band, then
the segment builder and the linker, the finisher, and the record FIFO and
output port by the east pads. Four object banks face the north channel in
two rows, ``u_link`` stands below them facing the linker control, and
``u_obj4`` with ``u_rec`` closes the inner south row at its east end. The
segment tables stand against the south edge.

The floorplan is built by the scripts in ``flow/`` as hooks of
OpenROAD-flow-scripts. Every macro and pad is found by its instance name or
its master, and every position is computed from the die, the core, the macro
sizes and the cell area of the netlist. No coordinate is typed in from a run.

Buses between units
-------------------

The widths below are taken from the ports of ``beauly_core`` and its units,
and from the SRAM wrappers. An SRAM link counts the data, address and enable
pins of the macro. The floorplan gives the widest links the shortest length.

.. list-table:: Buses between units and macros, widest first
   :header-rows: 1
   :widths: 34 10 56

   * - link
     - bits
     - placement
   * - linker bank slices and ``u_obj0`` to ``u_obj4``
     - 5 x 140
     - each 64-bit slice (read register, shift, forwarding, adder, write
       register) at its own bank's pins, in the north channel for ``u_obj0``
       to ``u_obj3`` and in the south channel for ``u_obj4``
   * - segment builder to linker queue
     - 365
     - segment builder between the CORDIC and the linker queue
   * - linker to finisher (record, ID, handshake)
     - 331
     - finisher in the east of the middle band, between the north channel
       and ``u_obj4``
   * - linker control to the five bank slices
     - 315
     - control in the middle band under ``u_link``, slices reached through
       the gap and both ends of N2
   * - linker and ``u_seg0``, ``u_seg1``
     - 2 x 140
     - registers at the table pins and one pipeline stage across the middle
       band
   * - ring interface configuration to the units
     - 154
     - held data of a synchronized handshake, placed freely
   * - finisher to record FIFO
     - 131
     - both by ``u_rec`` at the east end of the south band
   * - record FIFO and ``u_rec``
     - 84
     - at the macro pins
   * - CORDIC to segment builder
     - 82
     - neighbours in the middle band
   * - coordinate unit to CORDIC
     - 60
     - neighbours in the west of the middle band
   * - record FIFO to output port
     - 58
     - by ``u_rec`` and the east pads
   * - linker and ``u_link``
     - 44
     - ``u_link`` below N2 with its pins toward the linker control
   * - converter and front end
     - 27
     - capture, range and enable registers at the converter's pins
   * - output port and its pads
     - 18
     - east edge
   * - front end to coordinate unit
     - 14
     - neighbours at the west edge

The units also return 240 bits of counters to the ring interface, which reads
them through a snapshot handshake and places no demand on their length.

Core and die size
-----------------

The core is square and sized by the larger of three lengths. The first comes
from the starting cell-row utilization of 53%, which is the standard-cell area
of the placed scan netlist over the core area less the macros, their halos and
the hard blockages. The floorplan hook takes the cell area from the synthesized
netlist, counts every flop at the area of its scan twin and leaves out the
buffers that ABC inserted, since the floorplan step removes them. The second
length is the height of the macro stack, and the third is the width of the
widest SRAM row with its halos. The core side is a whole number of 30.24 um,
the smallest length that holds whole sites and whole rows. The side from the
cell area goes to the nearest such step, because rounding it up by as much as
a step took the measured utilization below 51%, and the stack and the row
width round up. The floorplan step stops with an error when
the die would exceed the locked die-area ceiling of 9,520,000 um2, which it
reads from the locked limits.

The stack is derived from the macro heights below. Each half of the core holds
an edge row, a channel, an inner row and the converter's half height with its
halo, because the converter and its halo must clear rows N2 and S2.

==========================  ===========  ===========
Item                        North (um)   South (um)
==========================  ===========  ===========
Edge row (N1, S1)           191.34       191.34
Channel                     130.00       130.00
Inner row (N2, S2)          191.34       219.77
Converter halo              40.00        40.00
Half of the converter       300.00       300.00
Half stack                  852.68       881.11
==========================  ===========  ===========

The taller south half sets the stack at 1762.22 um. The widest row is N2 at
1728.96 um, which is two 784.48 um macros 120 um apart with a 20 um halo at
each end.

The channel height follows from the bank slices. The north channel carries the
slices of ``u_obj0`` to ``u_obj3`` along a length of about 1700 um. With four
slices of about 20,000 um2 (read and write registers, the shift products,
forwarding mux and adders of one 64-bit bank) at 53%, the cells need about
89 um, and the two SRAM halos of 20 um bring the channel to about 130 um edge
to edge. The south channel uses the same height for ``u_obj4``, the segment
tables and the record FIFO.

Placement repair adds buffers before the utilization is measured, so the
cell area is grown by ``PLACE_AREA_GROWTH`` (7%, measured on the first
placement) before the core is sized.

The die adds a fixed margin on every side. The margin is set by the pad ring
and rounded up to 30.24 um, the smallest length that is a whole number of
both the site width (0.48 um) and the row height (3.78 um), so that the core
is exactly square on the placement grid.

==========================  ==========  ==============================================
Item                        Size (um)   Source
==========================  ==========  ==============================================
Seal ring offset            70          kit I/O library layout
Bond pad                    70          bondpad_70x70
Pad cell depth              180         sg13g2 I/O cells
Pad to core clearance       40          core ring (4 + 10 + 2 + 10 um) and pad wiring
Margin, rounded             362.88      12 x 30.24 um
==========================  ==========  ==============================================

The east edge carries 21 pads of 80 um between two corners of 180 um, so the
die must be at least 2320 um wide. The figures of the current netlist are listed
under its own heading below.

Pad ring
--------

The pads are placed by edge from the lists in ``flow/pad_ring.tcl``, spread
evenly between the corners. North and south run from west to east, east and
west from south to north. The pad order by edge is listed below.

=====  ======================================================================
Edge   Pads in order
=====  ======================================================================
North  vdd_0, vss_0, clk_ring, ring_sdi, ring_load, ring_sdo, iovdd_0,
       iovss_0, stage_index, stage_gate, rst_n, status_active, status_error,
       vdd_1, vss_1
East   out_data[0] to [7], iovdd_1, clk_out, iovss_1, out_data[8] to [15],
       out_valid, out_ready
South  vdd_2, vss_2, scan_in[0] to [3], iovdd_2, iovss_2, scan_en,
       test_mode, scan_out[0] to [3], vdd_3, vss_3
West   iovdd_3, iovss_3, vdd_4, vss_4, converter span, clk_core, vdd_5, vss_5
=====  ======================================================================

The converter span on the west edge is centred on the converter and holds the
nine 70 um bond pads of its analog pins at an 80 um pitch, in the order of the
pins along the converter's west edge. It holds no I/O cell. The pads on either
side abut its ends, and the I/O fill is removed inside it, so the pad ring
rails end at both sides of the span. The clock pad ``clk_core`` abuts the
north end of the span.

Every port pin is placed on TopMetal1 of its bond pad, since signals stay on
TopMetal1 and below. Each analog pin of the converter lies on TopMetal1 and is
joined to its bond pad by a 20 um TopMetal1 strap that turns once. The straps
are drawn in pin order, and a strap that travels further turns nearer the
converter, so that no two straps cross. Each strap is a fixed wire of its net,
which the routers keep and the extraction reads, and the analog port's pin
stands on the strap at the pad's edge. The core ring's TopMetal1 rails are cut
along the converter's west edge, where the straps pass. Routing blockages on
Metal2 to TopMetal1 fill the rest of the span between the die edge and the
converter, so no signal passes the converter there.

No signal is routed outside the I/O cells. Routing blockages on every layer
from Metal1 to TopMetal2 cover the band from the die edge to halfway into the
I/O cells (230 um), which holds the seal ring and the bond pads, except
across the converter span, which keeps the blockages of its straps. The I/O
cells obstruct every layer themselves and keep their pins on the core side. Without these blockages the first routed layout ran
core nets around the die through the converter span and the band, where their
wires met the bond pads (Pad.fR) and the seal ring (Seal.c1, Seal.d).

Macros
------

The converter ``u_adc`` is placed R0 at mid-height, which puts its digital
pins on the east edge facing the front end. Its west edge stands 2.40 um (five
sites) east of the core's west boundary. That is the least offset that ends
its body's routing blockage west of a global-routing cell boundary and puts
its east pins in the next cell, since a pin in a cell that the body fills has
no horizontal track to leave by (run record of global-route capacity). A hard
placement blockage covers it and a 40 um halo, from the core's west boundary. Routing blockages cover it on every layer from Metal1 to TopMetal2,
except its pins and a 0.5 um margin around each. The grid layers Metal5,
TopMetal1 and TopMetal2 are also blocked over the halo, so that the power grid
ends at the halo's edge. Signals still cross the halo on Metal2 to Metal4.

A second hard placement blockage fills the pocket between the converter's
north halo and the halo of row N2, from the core's west edge to the east edge
of the converter's halo (440 by 308 um). Cells placed there were joined to
cells south of the converter, and the placer counted their nets straight
through it, while the router had to take them round its east edge. The pocket
costs 2 points of utilization (54.4% of the free rows) and took the overflow
of the placement's global route after fifteen rounds from 598 to 308 (run
record of the timing-driven placement).

The SRAMs stand in the rows below. Edge rows abut the core boundary, and inner
rows stand one channel inside them. Rows are centred on the core, except S2,
where ``u_rec`` closes the row at the east end. Every SRAM has its pins on
the bottom edge in R0, so the orientations turn the pins toward the channels.

======  ======================  ===========  =====================================
Row     Macros, west to east    Orient.      Position
======  ======================  ===========  =====================================
N1      u_obj0, u_obj1          R0           against the north edge, pins down
N2      u_obj2, u_obj3          MX           one channel below N1, 120 um apart
Middle  u_link                  R0           below N2 at 62% of the core width
S2      u_obj4, u_rec           R0           one channel above S1, east end, 120 um
                                                 apart
S1      u_seg0, u_seg1          MX           against the south edge, pins up
======  ======================  ===========  =====================================

``u_obj2`` and ``u_obj3`` stand 120 um apart, so that the north channel
reaches the middle band on Metal2 to Metal4 and not only on TopMetal1 over the
SRAMs. ``u_obj4`` and ``u_rec`` stand 120 um apart for the same reason. With
them 40 um apart, the south channel between S1 and S2 opened only at its west
end, and every overflow left by the global route of the tree database lay in
that mouth (run record of global-route capacity, section 6). ``u_link`` faces the linker control in the middle band with its pins
down. Each SRAM has a 20 um hard placement halo. All macros are snapped to the
placement grid and fixed in the floorplan step, so the macro placer that
follows finds no unfixed macro and leaves them (MPL-0017).

The corrected plan put the five object banks and ``u_link`` in one cluster of
three northern rows (N1, N2 and N3, with ``u_obj4`` and ``u_link`` in N3 beside
the linker control). That arrangement was built by script and judged by a
global route of the placed design, against the rows above with the same grid
and the same reworked netlist. After five rounds of the router the cluster
left 74,991 overflow and 19.9 m of wire, although the converter span was left
open to routing in that run, and the rows above 8,722 and 17.5 m with the
span blocked (run record of the reworked design's placement). The rows above are therefore
kept. On the netlist before the linker rework the two arrangements gave 4,845
and 1,125 (run record of the bank cluster rows).

Placement of the units
----------------------

The netlist is flat, and the global placer is given no regions. The converter
and the pads fix both ends of the data flow, and the SRAMs, fixed by script,
fix the linker's place between them, so the placer orders the units by their
connections. The order is judged on a map of the placed cells by unit
(``make -f flow/flow.mk units-map``).

Fence regions (``dbRegion`` with ``dbGroup``) were tried for the converter's
column, the segment builder and the linker's control. The global placer
counts the area of every fixed macro of the die against each region and
diverges (GPL-0017, GPL-0305), so regions cannot be used beside the SRAMs.
An inclusive region for the coordinate unit south and east of the converter
diverged in the same way (GPL-0307, GPL-0305).

Converter registers
-------------------

The 27 registers at the converter's digital pins are placed by
``flow/converter_registers.tcl`` before global placement and fixed there. The
script finds the converter by its master and each register by its connection:
the register that drives ``en``, ``range_a`` or ``range_b``, and the register
whose data input is a ``dout`` pin. A pin with no such register, or with more
than one, stops the flow. Each register takes the row at its pin's height, at
the first free site east of the 40 um halo. A capture register's data input
then stands 43 to 45 um from its converter pin, and the output of the enable
and range registers 58 to 59 um. The pins stand 6.72 um apart and the rows
3.78 um, so no two registers share a row.

Power grid
----------

The core supply ``VDD``/``VSS`` is distributed by the grid below. A core ring
on TopMetal1 and TopMetal2 surrounds the core and is joined to every core
supply pad of the ring.

============  ============  =========  ==========  ===========================
Layer         Use           Width um   Pitch um    Direction
============  ============  =========  ==========  ===========================
Metal1        rails         0.44       3.78        horizontal, along the rows
Metal5        SRAM straps   2.0        15.12       horizontal, over the SRAMs
TopMetal1     stripes       5.0        80.0        vertical, in pairs 5 um apart
TopMetal2     stripes       5.0        40.0        horizontal
TopMetal1/2   core ring     10.0       (2.0 gap)   around the core
============  ============  =========  ==========  ===========================

Rows are cut back by the 20 um halo around every macro, so no rail piece is
left between two abutting halos where no TopMetal1 stripe would reach it. The
rails connect straight to TopMetal1. Metal5 stripes among the standard
cells left the rails near them without vias, so Metal5 is used over the SRAMs
only, where it crosses their upright Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and is tied to TopMetal1 above.

Each rail meets a TopMetal1 stripe of its own net every 80 um through a stack
of Via1 to TopVia1 that is three cuts wide. The stacks leave metal on Metal2 to
Metal5, which the signals have to route around. Their share is measured by
``scripts/layout/grid_tracks.tcl`` on the floorplan database. A track counts as
taken wherever a wire of default width on it would come within the layer's
spacing of a supply shape among the standard-cell rows. The router's share
counts a track as lost in a global-routing cell (15 Metal2 pitches, 7.2 um)
wherever a shape takes any part of it there, which is how the global router
derates its capacity. The table gives the share before and after the change,
on two floorplans of the same 2358.72 um core. On the old floorplan the new
grid gives the same shares within 0.1%.

=========  ==========  ==============================  ==============================
Layer      Direction   TopMetal1 at 40 um, stacks      TopMetal1 at 80 um, stacks
                       across the 5 um stripe          three cuts wide
                       (first routed pass)             (bank cluster rows)
=========  ==========  ==============================  ==============================
Metal2     vertical    27.2%                           4.0%
Metal3     horizontal  3.6%                            1.2%
Metal4     vertical    27.2%                           4.0%
Metal5     horizontal  10.7%                           4.1%
All four               16.5%                           3.3%
=========  ==========  ==============================  ==============================

Under the old grid every Metal2 and Metal4 track below a stripe met a stack at
each rail of its net, 7.56 um apart, so a quarter of the vertical capacity among
the cells was lost, and the congestion of the first routed pass was vertical.
A rail segment of 80 um carries about 20 uA at each stack, which three cuts
carry with a drop of well under a millivolt, and the TopMetal1 stripes are fed
by TopMetal2 every 40 um, so the wider pitch does not move the static drop.
The global router's own count agrees. On the floorplan and placement of the
first routed pass, the new grid raised its Metal2 resources from 1,410,019 to
1,656,368, Metal4 from 1,428,222 to 1,674,571 and TopMetal1 from 301,441 to
363,293 before any derating, and the overflow of the placed design's global
route after five rounds fell from 13,047 to 1,125.

The grid stops at the converter's halo. Its digital supply pins ``dvdd`` and
``dvss`` lie on TopMetal1 at the east edge. Each TopMetal2 stripe of the grid
that lies in front of one of them on its own net is carried across the halo,
and a TopMetal1 stub from the pin meets it just outside the macro, with an
array of TopVia2 cuts. A TopMetal2 stripe begins at the first TopMetal1 stripe
of its net, and only stripes that begin within 80 um of the converter are
carried across. The offset of the TopMetal1 pairs is therefore taken from the
converter's east edge, so that one pair stands 5 um east of its halo, and
three straps reach ``dvss`` and four ``dvdd``. The static drop at these pins is
judged by sign-off against the 2% limit and is not derived here.

Clock structure
---------------

Each clock tree starts at its pad. ``clk_core`` enters on the west edge next to
the converter, so the root of the core tree lies beside the capture registers
and the converter's clock pin, which is a sink of the same tree. ``clk_out``
enters in the middle of the east edge among the board port pads it times, and
``clk_ring`` on the north edge with the ring pads. The output and ring clocks
each pass the test clock mux (``u_core.u_clkmux_out.u_mux`` and
``u_core.u_clkmux_ring.u_mux``) ahead of their trees.

The tree builder uses clusters of at most 8 sinks, because the kit's Liberty
fanout limit of 8 binds clock nets too, and a buffer distance of 300 um at the
root. At 100 um the core tree had 18 or more buffers from root to leaf and an
insertion delay of 4.0 ns at the slow corner. The insertion delay must stay
within 3.5 ns of the pad and the skew within 0.6 ns, the SRAM clock pins and
the converter's clock pin included.

The tree builder gives the macro clock pins a tree of their own, which is
balanced only among them and reached them 1.3 to 1.8 ns before the latest
flops. Once the tree is built, each macro clock pin is therefore moved onto a
net of the register tree of the same root that drives fewer than 8 loads and
whose buffer stands within 200 um of the pin, and the emptied macro tree is
removed (``flow/macro_clock_pins.tcl``). Each SRAM takes the leaf or inner net
whose clock arrives closest to 0.5 ns before the latest register at the slow
corner, so that it lands at the early end of the skew limit, because a late
SRAM clock shortens the read path (6.5 ns of the 8.695 ns cycle). The
converter takes the leaf net that the clock reaches last, because the setup
of ``en``, ``range_a`` and ``range_b`` at its pins binds, while its data
outputs have time to spare. Arrivals are read with ``test_mode`` at 0.

The two clock gates of the ring unit (``u_config_gate`` and
``u_snapshot_gate``) are the kit's gating cell with test enable
(``sg13g2_slgcp_1``), so the tree builder passes through each gate and times
its enable against the gate's own clock pin.

After the tree is built the SDC is read again, so that the port budgets count
from the mean clock arrival, and timing is repaired.

Reset distribution
------------------

Each reset of ``rstgen`` leaves through the test-mode bypass gate that selects
between its release register and ``rst_n``. The resulting nets reach every
flop, so ``flow/reset_tree.tcl`` builds a buffered tree on each net that
drives more than 8 asynchronous reset pins, and on the gated ``rst_n`` net
that all bypass gates share. The step runs after global placement and scan
stitching and before placement repair. The sinks are then placed and final,
and repair finds every reset net within the fanout limit, so it adds none of
its own minimum-strength buffers.

The loads are split by position into groups of at most 8, each behind one
buffer at the member nearest to the group's centre, until a single group
remains. A root buffer beside the bypass gate drives it, or, for the
``rst_n`` pad, beside the core cell nearest to the pad. A group whose
estimated load (pins and star wiring at 0.173 fF/um) exceeds 320 fF is split
further, and a long root wire gets repeaters. Each buffer is the weakest of
``sg13g2_buf_2`` to ``sg13g2_buf_16`` that drives its load at 20 fF per unit of
strength. The buffers are named ``reset_tree_*`` and are legalized by the
detailed placement that follows.

Scan
----

Every flop is replaced by its scan twin in the floorplan step, before the
power grid is built, and every scan enable is tied to ``scan_en``. After global
placement the flops are stitched into four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``. The flops are grouped by clock tree (named by the clock mux
or pad that starts it, through buffers, inverters and clock gates), largest
tree first, and ordered in each tree along 50 um bands of rows, alternately
west and east. The order is split into four chains of equal length.

A flop whose output feeds only the data input of one other flop on the same
tree, as the first stage of a synchronizer does, is always followed by that
flop, so no chain ends on the first stage of a synchronizer. Where a chain
passes from one clock tree to another, a lockup latch ``sg13g2_dllrq_1`` with
its reset tied high is inserted. It is open while the launching clock is low,
so it holds the bit during the high phase. The latch is placed at the
launching flop, among the sinks of its own tree. Placed at the next flop, it
was the only distant sink of a test clock mux, and the tree builder gave it a
copy of the mux of its own, outside the balanced tree.

Figures of the current netlist
------------------------------

The cell area sets the core. The sizes below are those that the floorplan
step derived for the netlist of commit 666269b, from the log of
``make -f flow/flow.mk place``.

================================  ==========================================
Figure                            Value
================================  ==========================================
Cell area at scan area            1,821,021 um2 (14,993 flops)
Macros with their halos           1,886,842 um2
Side from the cell area           2358.7 um
Side from the row stack           1762.2 um
Width of row N2                   1729.0 um
Core side                         2358.72 um
Die side                          3084.48 um
Die area                          9,514,017 um2 (ceiling 9,520,000 um2)
================================  ==========================================

The macros stand as listed below, in um from the core's south-west corner.
The figures were read from the tree database of that run, except those of
``u_adc`` and ``u_obj4``, which come from the floorplan of the flow that first
placed the converter off the core edge and opened S2 to 120 um (run record of
global-route capacity).

========  ======  ============  ============  ============  ============
Macro     Orient  West (um)     South (um)    East (um)     North (um)
========  ======  ============  ============  ============  ============
u_adc     R0      2.40          876.96        402.40        1476.96
u_obj0    R0      374.88        2165.94       1159.36       2357.28
u_obj1    R0      1199.04       2165.94       1983.52       2357.28
u_obj2    MX      334.56        1844.64       1119.04       2035.98
u_obj3    MX      1239.36       1844.64       2023.84       2035.98
u_link    R0      1344.00       1614.06       1580.80       1805.40
u_obj4    R0      768.48        321.30        1552.96       512.64
u_seg0    MX      374.88        0.00          1159.36       191.34
u_seg1    MX      1199.04       0.00          1983.52       191.34
u_rec     R0      1672.80       321.30        2358.29       541.07
========  ======  ============  ============  ============  ============

The placed database of that run was measured by
``scripts/check_floorplan.tcl`` and ``scripts/layout/floorplan_figures.tcl``,
and the tree database by the scan shift check, with the results below. Every
item of these checks passes.

================================  ==========================================
Figure                            Value
================================  ==========================================
Standard-cell area, placed        1.970 mm2
Free row area                     3.728 mm2
Utilization of the free rows      52.8%
Gap between u_obj2 and u_obj3     120.32 um
Cells in halos                    0
Scan chain lengths                3748, 3748, 3747, 3748
Lockup latches                    2
================================  ==========================================

The global route of that placement, with the tree built but not repaired,
ends with overflow (9,947 after five rounds, run record of the reworked
design's placement), and no detailed route has been made on this floorplan.

Checks
------

``flow/check_place.tcl`` runs after placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin. ``scripts/check_floorplan.tcl`` holds the placed
design and the flow's settings to the targets of this section: utilization
within two points of 53%, cells outside every halo, routing blockages over the
converter, the grid ending at its halo, pin sides, macro orientations and
positions (the converter within one routing cell of the core boundary, with
its east signal pins in a cell that its body does not reach), the four chains with a lockup latch at every change of clock tree
and at no other place, and the routing layers.
The bad input in ``tests/cases/floorplan`` carries one fault for each target
and must fail the check on every one (``make -f flow/flow.mk
check-floorplan-bad``).
