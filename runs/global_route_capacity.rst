Global-route capacity and the converter's pin cells
===================================================

1. Cause
--------

The global-route stage of the flow of 9d4db60 (run record of timing-driven
placement, section 6) left 509 overflow after ten rip-up rounds and 521 after
twenty, 235 after thirty, and was stopped at round 37. Its congestion reports
were read gcell by gcell. After thirty rounds, 143 of the 227 overflowing
gcells had a capacity of five tracks or fewer. They lay over the east half of ``u_seg0``
and the west end of ``u_obj4`` (x 1150 to 1350 um), where the SRAMs leave
Metal5 as the only horizontal layer, and in the column of gcells along the
converter's east edge (x 756 to 763.2 um), which held no horizontal capacity
at all.

The router's layer adjustments took 25% of Metal2, 30% of Metal3 and 15% of
Metal5 (runs of timing-driven placement, TD-C). Usage after the stage was
61% on Metal2 and 63% on Metal3, so the overflow was a matter of a few
tracks in the narrow places rather than of the layers as a whole.

The converter's east pins are 2 um deep on Metal3, and its blockage leaves
them open with a 0.5 um margin. Routing cells are 7.2 um square from the die
origin (GRT-0023), and the converter's east edge at x 762.88 um fell inside
the cell from 756.0 to 763.2 um, whose other 4.4 um the body's blockage
fills. Every horizontal track of that cell is therefore blocked, and each net
reaching a pin there counted one overflow, however many rounds were run.

2. Runs
-------

Each trial is a global route alone (pin access, then ``global_route`` with
thirty rip-up rounds, no repair) of the tree database ``4_cts.odb`` of the
flow of 9d4db60, with four threads. The clock nets' non-default rules were
taken off first, as the stage's hook does.

=====  ===============================================================  =========
Trial  Change                                                           Threads
=====  ===============================================================  =========
base   the flow's stage: Metal2 0.25, Metal3 0.30, Metal4 0,            13
       Metal5 0.15, TopMetal1 0 (with repair between the routes)
A      Metal2 0.25, Metal3 0.15, Metal4 0, Metal5 0, TopMetal1 0        4
B      Metal2 0.10, Metal3 0.10, Metal4 0, Metal5 0, TopMetal1 0        4
C      B, with the converter and its blockages moved 2.40 um east       4
       (five sites), so that its body ends at x 762.78 um, west of the
       cell boundary at 763.2 um, and its pins lie in the next cell
=====  ===============================================================  =========

3. Results
----------

The overflow after each tenth round is the sum over the congestion report
written then. The total at the end is the router's own.

=====================================  ========  ========  ========  ========
Figure                                 base      A         B         C
=====================================  ========  ========  ========  ========
overflow after 10 rounds               509       193       95        98
overflow after 20 rounds               521       31        18        0
overflow after 30 rounds               235       29        15        ended
overflow at the end                    stopped   30        15        0
  of it in the converter's pin cells   not read  15        14        0
Metal2 usage at the end                61.4%     60.9%     56.4%     56.2%
Metal3 usage at the end                63.0%     53.9%     47.3%     45.5%
wire length                            20.23 m   19.55 m   18.36 m   18.20 m
router run time                        over 76   28.4      10.2      8.7
                                       minutes   minutes   minutes   minutes
=====================================  ========  ========  ========  ========

The base column's usage and wire length are those of run TD-C after forty
rounds (428 overflow), since the stage of 9d4db60 was stopped at round 37.
Trial C reached zero overflow before its last round and ended there::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1071641        601797           56.16%             0 /  0 /  0
    Metal3         1288100        586503           45.53%             0 /  0 /  0
    Metal4         1257787        623233           49.55%             0 /  0 /  0
    Metal5         1592447        254131           15.96%             0 /  0 /  0
    TopMetal1       281441         88132           31.31%             0 /  0 /  0
    Total          5491416       2153796           39.22%             0 /  0 /  0

4. Change
---------

The flow takes both changes of trial C. The router's adjustments are 0.10 on
Metal2 and Metal3 and none above (``flow/pre_global_route.tcl``). The
placer's own adjustments in ``flow/fastroute.tcl`` stay as they were, since
the placer inflates cells by them. The converter is placed the fewest sites
east of the core boundary that put its body west of a routing-cell boundary
and its east pins east of it (``flow/macros.tcl``), and the converter's halo
blockage now starts at the core boundary, so the 2.40 um strip west of it
holds no cells.

5. Not checked here
-------------------

Trial C moved the converter in the tree database without placing again, so
the cells in the 2.40 um that its halo gained were left where they were. The
flow's placement, tree and global-route stage with repair and antenna repair
on the new floorplan are recorded in section 6. A larger share of Metal2 and
Metal3 for the router may slow detailed routing, which the stock adjustments
were set to avoid. No detailed route was judged in this record.
