First placement of the full netlist
===================================

1. Run
------

The netlist of 282,513 cells (14,154 flops, 144,887 ABC buffers that the
floorplan step removed) was placed by ``make -f flow/flow.mk place``. The core
came out at 2419.2 um and the die at 3144.96 um. Global placement took 17
minutes, timing repair of the placement stage (``repair_design``) inserted
15,396 buffers, and detailed placement followed. The placed layout is shown
in ``place_first.png``.

2. Results
----------

The figures below are at the slow corner with placement parasitics and ideal
clocks, before any setup repair, which the flow does after the clock tree.

========================================  ==========================
Figure                                    Value
========================================  ==========================
Worst setup slack, clk_core               -21.14 ns
Worst setup slack, clk_out                -4.84 ns
Worst setup slack, clk_ring               +6.06 ns
Total negative slack, all clocks          -62,697 ns
Worst hold slack                          -0.57 ns
Routing overflow in global placement      365 (6.6% of tiles)
Standard-cell area                        2.21 mm2
Utilization of the free rows              55.0%
Scan chains                               3539, 3552, 3525, 3538
Lockup latches                            2
========================================  ==========================

The worst clk_core paths all start at the segment queue's read pointer::

    Startpoint: u_core.u_linker.u_queue.read_pointer[1]$_DFFE_PN0P_
    Endpoint: u_core.u_linker.u_link.u_macro              -21.142 slack (VIOLATED)
    Endpoint: u_core.u_linker.window_end[67]$_DFF_PN0_    -20.813 slack (VIOLATED)
    Endpoint: u_core.u_linker.window_start[60]$_DFF_PN0_  -20.797 slack (VIOLATED)

The worst path passes 70 cells, 51 of them logic and 19 repair buffers, from
the queue head through the window compare into the link memory's enable. It
is a path of the RTL, about 29 ns deep at the slow corner, which no placement
can close. It was reported to the linker's owner.

3. Cause and fix in the flow
----------------------------

The checks after placement found three faults of the flow itself.

``flow/check_place.tcl`` failed on 53 Metal1 rail pieces of VDD that reached
no grid::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1554.720um, 366.440um) - (1589.760um, 366.880um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

They lie in the 40 um gaps between abutting SRAM halos, where rows were left
under the blockages and no TopMetal1 stripe crosses. The rows are now cut back
by the halo around every macro (``flow/rows.tcl``). On the floorplan of the
next netlist the grid step then gave no PDN-0110 warning, and no rail piece
was left unconnected.

``scripts/check_floorplan.tcl`` found 55.0% utilization, two points over the
target, because the core was sized on the netlist before placement repair,
which added 7.3% of cell area. The floorplan now sizes the core on the cell
area grown by ``PLACE_AREA_GROWTH = 7`` percent.

The same check took 22 minutes, because the clock tree of every flop was traced
through the full sink list of its clock net. Tracing each net once brought it
to 17 seconds.

The table below compares the figures before and after these fixes.

==============================  ===============  ================================
Figure                          This run         After the fixes
==============================  ===============  ================================
Floating VDD rail pieces        53               0 (at the floorplan)
PDN-0110 warnings               26               0
Floorplan check run time        22 min           17 s
Utilization target              55.0%            not yet placed
==============================  ===============  ================================

4. Not checked
--------------

The mode SDCs leave endpoints unconstrained in the placed netlist: the
synchronizer inputs of ``stage_index`` and ``stage_gate`` in both modes, and
the scan data inputs of the first flop of each chain in ``func``. They were
reported to the constraints' owner. The placement with the row and growth
fixes was not rerun, the clock tree and routing were not run, and the static
drop of the grid was not computed.
