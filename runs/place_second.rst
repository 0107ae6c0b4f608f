Second placement, after the sample-path and output-side fixes
=============================================================

1. Run
------

Commit e8db4db was placed by the CI entry (``make ci`` in a fresh clone, with
an empty home folder). It carries the first round of RTL timing work: the
CORDIC's gain applied once to the radius, the coordinate unit's phase add and
the segment builder's accumulators split, the finisher's operand shifter fed
from registers, the record FIFO's full and ready flags registered so that no
reset net feeds data logic, ``cls_ready`` from a flop, and ``out_ready``
choosing only between hold and advance on a two-register output stage.
``CORDIC_ITERATIONS`` is 12. The floorplan sized the core at 2298.24 um and the
die at 3024.0 um from 1.75 mm2 of cells.

2. Results
----------

The figures are from the flow's placement report and the project's floorplan
check, at the slow corner with placement parasitics and ideal clocks, before
any setup repair. The first placement is given for comparison.

=======================================  ================  ================
Figure                                   place_first       place_second
=======================================  ================  ================
Worst setup slack, all clocks            -21.14 ns         -24.64 ns
Total negative slack                     -62,697 ns        -48,385 ns
Worst setup slack, clk_out               -4.84 ns          +2.79 ns
Failing endpoints                        19,897            19,256
Overflowed tiles in global placement     6.6%              7.0%
Utilization of the free rows             55.0%             54.5%
Scan chain lengths                       3539 to 3552      3296 to 3301
=======================================  ================  ================

The failing endpoints are grouped below by the units at their ends, worst
first.

==============================================  ============  ==========
Start unit to end unit                          Worst (ns)    Endpoints
==============================================  ============  ==========
linker queue to linker controller and u_link    -25.24        780
linker banks to linker banks                    -12.23        985
segment builder to segment builder              -10.36        359
segment builder to linker queue                 -8.64         1,358
finisher to finisher                            -6.29         693
``rst_n`` to every reset pin (8 ns bound)       -4.57         10,000+
coordinate unit to coordinate unit              -3.31         130
CORDIC to CORDIC                                -2.91         37
==============================================  ============  ==========

3. Diagnosis
------------

The board port is closed: ``out_ready`` now meets its 12 ns budget with
2.79 ns to spare, against -4.84 ns before. The worst path is still the
linker's controller, 50 logic levels from the token queue's read pointer
through the window compare to the link memory's enable. That is a depth of
the RTL, and no placement closes it.

The other groups are mostly fanout, not depth. The segment builder's worst
path starts at ``load_3``, a single control flop whose select reaches about
400 accumulator bits through a chain of ten ``sg13g2_buf_1`` and ``buf_2``
cells (about 6 ns), followed by the 44-bit accumulator add. The unit meets
7.2 ns before layout with 1.65 ns to spare. The linker banks have the same
shape on their forwarding select, and the reset paths are the 8 ns bound from
``rst_n`` through the test-mode bypass to 13,193 reset pins, which
``repair_design`` buffers for slew but not for delay.

4. What followed
----------------

The linker's link memory was taken off the segment's path and its queue's
write enables were made to depend on queue registers only (commit e778f81).
The fanout chains are the kind of path that the flow's ``repair_timing``
mends, and it runs only after the clock tree in the stock flow; the effect of
running it at placement is recorded in ``place_repair``.
