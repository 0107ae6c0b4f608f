Metal5 in the core grid
=======================

1. Run
------

The power grid step (``2_4_floorplan_pdn``) was run on the floorplan of the
full netlist with Metal5 stripes of 2 um at a 30.24 um pitch among the
standard cells, tied to TopMetal1, beside the Metal1 rails, the TopMetal1 and
TopMetal2 stripes and the SRAM grid.

2. Cause and fix
----------------

The grid generator could not join the rails near the Metal5 stripes to
TopMetal1 and stopped::

    [WARNING PDN-0178] Remaining channel (362.8800, 370.2200) - (750.2400, 551.6600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (362.8800, 551.6600) - (2751.8400, 688.1800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rails are joined to TopMetal1 by stacks of vias through Metal2 to Metal5.
Metal5 runs parallel to the rails, and a stack whose Metal5 landing would come
too near a stripe of the other net is dropped, so whole bands of rails lost
their VSS vias. Two variants failed as well. Stripes laid over rails of their
own net left 137 channels, and a pitch of 75.6 um left 103. Metal5 was
therefore kept to the SRAM grid, where it crosses the SRAMs' upright Metal4
supply pins, and the rails go straight to TopMetal1.

The table below compares the two grids.

===========================  ===============  ===============
Figure                       Metal5 in core   Metal5 on SRAMs
===========================  ===============  ===============
Channels left unconnected    20               0
PDN-0110 warnings            not reached      26
Grid step                    failed           passed, 10 s
===========================  ===============  ===============

The PDN-0110 warnings mark rail ends that overlap a TopMetal1 stripe by
0.02 um at the edge of a macro's cut rows, where no via fits. Those rail
pieces are joined through the rest of their row.

3. Not checked
--------------

The static drop of the grid was not computed in this run. It is judged by
sign-off against the 2% limit.
