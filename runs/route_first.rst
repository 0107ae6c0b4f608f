First pass through clock tree, routing and GDS
==============================================

1. Run
------

The RTL of commit 52a7828 was taken through the flow's tree, routing and
finishing stages, on the placed database of that commit (the same database
as ``place_third``). Synthesis, floorplan and placement ran with eight
threads, global routing with one and detailed routing with thirteen. The
flow's make rules restart at the first stage whose inputs changed, so the
four routing attempts below each started from the saved ``4_cts.odb``.

2. Clock tree and repair
------------------------

The tree builder made nine trees. The core clock's register tree has 12,142
sinks and at least 18 buffers from root to leaf, because the clusters hold
eight sinks at most (the Liberty fanout limit) and the buffers stand at most
100 um apart. The converter and the SRAMs form a macro tree of 16 sinks of
their own.

=====================================  ===========
Tree                                   Sinks
=====================================  ===========
``clk_core`` to registers              12,142
``clk_core`` to macros                 16
``clk_ring`` after the test mux        364
``clk_out`` after the test mux         346 and 1 macro
configuration clock gate               242
snapshot clock gate                    155
=====================================  ===========

The SDC was then read again on the built tree, so that the port budgets count
from the mean register arrival, and the bounded setup repair and the hold
repair of ``flow/post_cts.tcl`` ran. The figures below are from the stage's
log (``4_1_cts.log``), at the slow corner with placement parasitics.

=====================================  ============  ============
Figure                                 Tree built    After repair
=====================================  ============  ============
Worst setup slack                      -10.19 ns     -4.26 ns
Total negative slack                   -22,511 ns    -3,045 ns
Failing setup endpoints                16,858        4,620
Worst hold slack                       not judged    +0.05 ns
Buffers inserted (setup, hold)                       526, 292
Cells resized                                        1,417
=====================================  ============  ============

The worst endpoint moved from the link memory's write enable to the linker
banks (``u_core.u_linker.u_banks.clamp_age3``). The project's clock check
(``scripts/layout/clock_tree.tcl``, placement parasitics) then measured
insertion of 4.03 ns for ``clk_core`` at the slow corner, against 3.5 ns, and
skew of 1.80 ns, against 0.6 ns. The macro tree reaches the SRAM clock pins
and ``u_adc/clk`` 1.3 to 1.8 ns before the latest flops, because the tree
builder balances it on its own. Without the macros and the lockup latches the
skew is about 0.4 ns. ``doc/layout_checks.rst`` gives the figures of every
clock and corner.

3. Global routing
-----------------

The first attempt used the floorplan's layer adjustments for Metal2 and
Metal3 (0.65 and 0.50) and 0.15 above, with thirty rounds of rip-up. The
overflow did not fall: the congestion reports after 5, 10 and 15 rounds
listed overflows that sum to 47,613, 39,554 and 44,618 on their first 20,000
edges, and the run was stopped in its nineteenth round after an hour.

A first route without rip-up on the same database showed the cause. The
vertical layers overflowed across the core's middle band, between the north
and south SRAM rows, while the horizontal layers were barely used. The
overflow by layer is given below for the first attempt's adjustments and for
the ones now used (Metal2 0.25, Metal3 0.50, Metal4 0, Metal5 0.30,
TopMetal1 0).

==========  ==========  ============  ============  ============
Layer       Direction   First route,  First route,  After five
                        old settings  new settings  rounds, new
==========  ==========  ============  ============  ============
Metal2      vertical    80,862        13,404        1,704
Metal3      horizontal  243           38            6,857
Metal4      vertical    139,608       43,580        2,586
Metal5      horizontal  425           59            1,338
TopMetal1   vertical    3,104         273           793
Total                   224,242       57,354        13,278
==========  ==========  ============  ============  ============

With overflow left after ten rounds, the router took the tree's wide-spacing
rules off one clock net per further round of ten, each round taking about
seven minutes. The route hook (``flow/pre_global_route.tcl``) now takes those
rules off every net before routing. The overflow that remains after five
rounds is handed to the detailed router, since the flow's power recovery
step otherwise stops on it.

The overflowed edges of the final global route (``congestion.rpt``, 10,850
edges) were counted by the nets that cross them. Of the named nets, the
linker's banks, controller and queue cross 14,571 of them, the coordinate
unit 2,891 and the finisher 2,975, while the segment builder crosses 563 and
the front end 35. The 320-bit bank record that fans across five banks is
the largest single source.

Antenna repair after global routing found 2,415 violations, inserted 2,029
jumpers and 1,569 diodes, and then spent 35 minutes in the router's search
for the nets near each overflowed edge (``updateDirtyRoutes``, read from a
stack trace of the running process) without ending. It was stopped, and
antenna repair is off for this pass.

4. Detailed routing
-------------------

The detailed router ran with thirteen threads, with its last iteration set
to 2 (``DETAILED_ROUTE_END_ITERATION``), which the router reads as three
iterations, numbered from 0. Its first iteration took 63 minutes and ended with 204,690 violations, all
but a few hundred of them shorts and spacing in the congested middle band.
They are listed below by layer, from the stage's log, besides 260 rechecks
on Metal1.

==============  =========  =========  =========  =========  =========  =========
Kind            Metal2     Metal3     Metal4     Metal5     TopMetal1  Vias
==============  =========  =========  =========  =========  =========  =========
Short           55,747     12,455     29,101     10,093     10,420     5,129
Metal spacing   27,102     818        8,888      4,832      3,967      0
Recheck         13,814     7,632      6,745      5,501      0          0
Other           17         0          0          0          1,569      600
==============  =========  =========  =========  =========  =========  =========

The wire length after that iteration is 13.92 m, of which 3.57 m is on
Metal2, 3.34 m on Metal3, 4.34 m on Metal4, 2.19 m on Metal5 and 0.48 m on
TopMetal1. The second iteration took 41 minutes and left 144,687 violations.
The third was still running, at 10% after three minutes, when this record
was written, so no routed database exists for this pass.

5. What failed or went unchecked
--------------------------------

- Setup at the slow corner misses by 4.26 ns after the tree, in the linker
  banks, the linker controller and the segment builder, as at placement.
- Clock insertion and skew miss their limits at placement parasitics,
  because the macro tree is not balanced against the register tree. The
  converter's ``en`` (-2.00 ns) and ``range_a`` (-0.05 ns) miss setup at its
  pins, and ``dout_b[0]`` misses hold by 0.003 ns.
- Global routing ends with overflow (13,278), so detailed routing starts from
  a guide that cannot be met in the core's middle band.
- Antenna repair is off for this pass.
- No routed database, GDS or whole sign-off run exists for this pass, so the
  own checks ran on the placed and tree databases only (``doc/layout_checks.rst``),
  and the seal ring and fill step ran on a GDS streamed from the tree database.

The picture ``tree_sealed.png`` shows the tree database, with filler cells
placed and streamed by the flow's GDS step in a work folder of its own, after
``flow/seal_fill.sh``. It holds the seal ring and the fill but no signal
wiring. It was drawn with the layer colours of the platform, as
``flow/picture.py`` draws, at 900 pixels.

6. Next pass
------------

The overflow and the setup misses share their source, the linker's bank
datapath and its 320-bit record, with the coordinate unit and the finisher
next. Fewer and narrower bank paths, which the cell count calls for as well
(``cell_count.rst``), are the fix that the reports point to, and a change of
the RTL after freeze has its reason here. The macro clock tree needs its
insertion matched to the register tree, with the SRAM and converter clock
pins taken as ordinary sinks or given the register tree's latency.
