Floorplan, pad ring, power grid and clocks
==========================================

Floorplan
---------

Beauly-DME is laid out flat as one square die. Data flows from west to east.
The converter stands at mid-height on the west edge of the core, with the
front end at its digital pins. The coordinate unit and the CORDIC fill the
middle band east of it, followed by the segment builder and the linker control,
and the finisher and output serializer by the east pads. The nine SRAMs stand
in four rows along the north and south edges. Each pair of rows faces a logic
channel that holds the datapath slices of the banks at their pins.

The floorplan is built by the scripts in ``flow/`` as hooks of
OpenROAD-flow-scripts. Every macro and pad is found by its instance name or
its master, and every position is computed from the die, the core and the
macro sizes. No coordinate is typed in from a run.

Core and die size
-----------------

The core is square and sized by the larger of three lengths. The first comes
from the starting cell-row utilization of 53%, which is the standard-cell area
of the placed scan netlist over the core area less the macros, their halos and
the hard blockages. The floorplan hook takes the cell area from the synthesized
netlist, counts every flop at the area of its scan twin and leaves out the
buffers that ABC inserted, since the floorplan step removes them. The second
length is the height of the macro stack, and the third is the width of the
widest SRAM row with its halos.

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
TopMetal1 and below. Each analog pin of the converter is joined to its bond
pad by a 20 um TopMetal2 strap that turns once. The straps are drawn in pin
order, and a strap that travels further turns nearer the converter, so that no
two straps cross. The analog nets are special nets, so the router leaves them
alone.

No signal is routed outside the I/O cells. Routing blockages on every layer
from Metal1 to TopMetal2 cover the band from the die edge to halfway into the
I/O cells (230 um), which holds the seal ring and the bond pads, and the
converter span from the die edge to the inner edge of the I/O row. The I/O
cells obstruct every layer themselves and keep their pins on the core side. Without these blockages the first routed layout ran
core nets around the die through the converter span and the band, where their
wires met the bond pads (Pad.fR) and the seal ring (Seal.c1, Seal.d).

Macros
------

The converter ``u_adc`` is placed R0 with its west edge on the core's west
boundary and its centre at mid-height, which puts its digital pins on the east
edge facing the front end. A hard placement blockage covers it and a 40 um
halo. Routing blockages cover it on every layer from Metal1 to TopMetal2,
except its pins and a 0.5 um margin around each. The grid layers Metal5,
TopMetal1 and TopMetal2 are also blocked over the halo, so that the power grid
ends at the halo's edge. Signals still cross the halo on Metal2 to Metal4.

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
S2      u_obj4, u_rec           R0           one channel above S1, east end
S1      u_seg0, u_seg1          MX           against the south edge, pins up
======  ======================  ===========  =====================================

``u_obj2`` and ``u_obj3`` stand 120 um apart, so that the north channel
reaches the middle band on Metal2 to Metal4 and not only on TopMetal1 over the
SRAMs. ``u_link`` faces the linker control in the middle band with its pins
down. Each SRAM has a 20 um hard placement halo. All macros are snapped to the
placement grid and fixed in the floorplan step, so the macro placer that
follows finds no unfixed macro and leaves them (MPL-0017).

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
TopMetal1     stripes       5.0        40.0        vertical
TopMetal2     stripes       5.0        40.0        horizontal
TopMetal1/2   core ring     10.0       (2.0 gap)   around the core
============  ============  =========  ==========  ===========================

Rows are cut back by the 20 um halo around every macro, so no rail piece is
left between two abutting halos where no TopMetal1 stripe would reach it. The
rails connect straight to TopMetal1. Metal5 stripes among the standard
cells left the rails near them without vias, so Metal5 is used over the SRAMs
only, where it crosses their upright Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and is tied to TopMetal1 above.

The grid stops at the converter's halo. Its digital supply pins ``dvdd`` and
``dvss`` lie on TopMetal1 at the east edge. Each TopMetal2 stripe of the grid
that lies in front of one of them on its own net is carried across the halo,
and a TopMetal1 stub from the pin meets it just outside the macro, with an
array of TopVia2 cuts. The static drop at these pins is judged by sign-off
against the 2% limit and is not derived here.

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
fanout limit of 8 binds clock nets too, and a buffer distance of 100 um at the
root. The insertion delay must stay within 3.5 ns of the pad and the skew
within 0.6 ns, the converter's clock pin included. After the tree is built the
SDC is read again, so that the port budgets count from the mean clock arrival,
and timing is repaired.

Scan
----

Every flop is replaced by its scan twin in the floorplan step, before the
power grid is built, and every scan enable is tied to ``scan_en``. After global
placement the flops are stitched into four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``. The flops are grouped by clock tree (named by the clock mux
or pad that starts it), largest tree first, and ordered in each tree along
50 um bands of rows, alternately west and east. The order is split into four
chains of equal length.

A flop whose output feeds only the data input of one other flop on the same
tree, as the first stage of a synchronizer does, is always followed by that
flop, so no chain ends on the first stage of a synchronizer. Where a chain
passes from one clock tree to another, a lockup latch ``sg13g2_dllrq_1`` with
its reset tied high is inserted. It is open while the launching clock is low,
so it holds the bit during the high phase.

Figures of the current netlist
------------------------------

The netlist is far larger than the plan's estimate (282,513 cells with
14,154 flops, 2.06 mm2 of standard cells at scan area before placement), so
the cell area sets the core, and the macro stack leaves a middle band much
taller than the converter band. The figures below are measured by
``scripts/check_floorplan.tcl`` on the first placed database, before the
core was sized with the placement growth.

================================  ==============
Figure                            Value
================================  ==============
Core side                         2419.2 um
Die side                          3144.96 um
Standard-cell area, placed        2.21 mm2
Free row area                     4.02 mm2
Utilization of the free rows      55.0%
Gap between u_obj2 and u_obj3     120.32 um
Cells in halos                    0
Scan chain lengths                3539, 3552, 3525, 3538
Lockup latches                    2
================================  ==============

Placement repair added 7.3% to the cell area, which put the utilization two
points over the target. The core is therefore sized on the cell area grown
by ``PLACE_AREA_GROWTH`` (7%), which gives a core of about 2460 um for this
netlist.

Checks
------

``flow/check_place.tcl`` runs after placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply pin. ``scripts/check_floorplan.tcl`` holds the placed
design and the flow's settings to the targets of this section: utilization
within two points of 53%, cells outside every halo, routing blockages over the
converter, the grid ending at its halo, pin sides, macro orientations and
positions, the four chains with their lockup latches, and the routing layers.
The bad input in ``tests/cases/floorplan`` carries one fault for each target
and must fail the check on every one (``make -f flow/flow.mk
check-floorplan-bad``).
