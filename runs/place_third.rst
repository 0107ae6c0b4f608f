Third placement, with the linker's controller pipelined
=======================================================

1. Run
------

Commit 52a7828 was placed by the CI entry (``make ci`` in a fresh clone, with
an empty home folder). Since the second placement the linker's free IDs come
from registers so that a close costs no link-memory access, its queue's write
enables depend on queue registers only, its controller decides in two cycles
with the window's overlap flags registered a cycle ahead, and the high-fanout
selects of the queue and the bank pipeline have registered copies. The flow
now cuts rows back at the SRAM halos and sizes the core on the cell area
grown by the 7% that placement repair adds. The core came out at 2358.72 um
and the die at 3084.48 um. The placed layout is ``place_third.png`` and its
wiring-demand map ``place_third_rudy.png``.

2. Results
----------

The figures are from the flow's placement report, the project's checks and a
timing session on the placed database, at the slow corner with placement
parasitics and ideal clocks, before any setup repair. The figures of the
earlier placements are given for comparison.

=====================================  ============  ============  ============
Figure                                 place_first   place_second  place_third
=====================================  ============  ============  ============
Worst setup slack, all clocks          -21.14 ns     -24.64 ns     -9.87 ns
Total negative slack                   -62,697 ns    -48,385 ns    -55,463 ns
Failing endpoints                      19,897        19,256        19,994
Overflowed tiles, global placement     6.6%          7.0%          6.1%
Utilization of the free rows           55.0%         54.5%         51.5%
Placed-design check, func and shift    failed        failed        passed
Floorplan and scan check               failed        failed        passed
=====================================  ============  ============  ============

The failing endpoints are grouped below by the units at their ends, worst
first.

==============================================  ============  ==========
Start unit to end unit                          Worst (ns)    Endpoints
==============================================  ============  ==========
linker banks to linker banks                    -10.13        836
linker controller to link memory                -9.23         20
linker queue to linker controller               -9.06         540
linker controller to its window cache           -7.97         399
segment builder to segment builder              -7.74         370
finisher to finisher                            -6.63         717
``rst_n`` to every reset pin (8 ns bound)       -5.91         11,000+
linker queue to linker queue                    -4.63         134
==============================================  ============  ==========

3. Diagnosis
------------

The controller's worst path fell from -25.2 ns to -9.1 ns, so the decision is
no longer three cycles deep, but the controller's window cache and the
queue's head pointer still reach the link memory and the candidate registers
through about 40 levels at placement, against about 8.5 ns before layout. The
bank pipeline is now the worst group: ``close_id`` fans out to the clamp and
hazard compares of every stage, and the age-3 and age-4 multiply and add
stages miss by about 1.7 ns even before layout. The segment builder's
``load_3`` select and the finisher's step decode are the fanout chains seen in
``place_second``, which ``repair_design`` buffers for slew only. The reset
paths are the 8 ns bound from ``rst_n`` through the test-mode bypass to 13,245
reset pins and grew with the flop count. Total negative slack rose because the
pipeline added registers on the failing cones.

The limits are therefore of two kinds. In the RTL, the bank datapath needs one
more stage per multiply and add (which moves the write and hazard ages, so the
Murphi pipeline model must follow), and the high-fanout selects need
registered copies per slice. In the flow, setup repair and a reset buffer tree
are needed before the clock tree, since the stock flow repairs only after it;
``place_repair`` shows that repair at placement reaches only the worst group
within a usable run time.

4. What was not done
--------------------

No setup repair was run on this placement, and no clock tree. Hold was not
judged. The fixes named above were not made in this session.
