Repairs of the shape, the merged revolution count and the ring output budget
============================================================================

1. Shape of an object without spread
------------------------------------

A one-sample object at an odd anchor offset read elongation 255 and orientation
128 (or 0 or 64 at an odd x) where the datasheet gives 0 and 0. The moment
phase forms the means and the second moments about the anchor from one
truncated reciprocal, and their roundings do not cancel: for m0 = 2832 it left
Cyy = 3,839,999 where the exact value is 0, and the shape phase read that
remainder as a line. The remainder of an object without spread is bounded
below 15 * 2^20 + 4 (datasheet, section Arithmetic), so the finisher now clears
each of Cxx, Cyy and Cxy that lies within 2^24 of zero (``rtl/finisher.sv``, no
new register or step), and the model does the same. An exact form
(m0 * myy - my^2) was not taken, because its 70 to 76 bit products need about
four passes of the 25 x 25 multiplier a term, which the sixteen steps of the
moment phase do not hold.

The model was swept before and after the repair.

=====================================================  ===========  =========
Set                                                    before       after
=====================================================  ===========  =========
one sample, every m0 up to 2^16, four parities         196,608      0
(262,144 objects), shapes not 0 and 0
one sample, 1,000,000 random m0 above 2^16, three      3,000,000    0
odd parities, shapes not 0 and 0
no spread at random offsets (1,000,000 objects)        not counted  0
sampled objects of 2 to 60 samples (185,285), records  --           13,130
changed                                                             (13,124
                                                                    without
                                                                    spread)
=====================================================  ===========  =========

Unit synthesis of the finisher at slow (``scripts/timing/unit_sta.sh``) gives
13,654 cells against 13,651 and a worst register slack of 0.541 ns against
0.532 ns. That slack was already below the script's 1.2 ns layout margin
before the repair, and is left to the layout. Spreads smaller than about
29 * 2^20 on the moment phase's scale can now read 0, which lies within the
rounding error of the old arithmetic. An object with U = V = 0 and S > 0 still
reads orientation 71 from the CORDIC, as before.

2. Revolutions of a merged object
---------------------------------

A merged object read revs 2 for segments in three revolutions. The survivor's
update raises its count before the merge, and the merge took the larger of the
two counts, so an absorbed object seen in more revolutions than the survivor
left the current revolution out. The join object of a cut run that absorbs an
older object lost it in the same way. ``linker_slice_first`` now raises the
absorbed count at age 2 when its tag is not the current one, as an update does,
and takes the larger value over all nine bits at age 8, so that 256 saturates
with ``ovf``. The model and the datasheet (section Update and merge) follow.
The count is exact for objects with a segment in every revolution, and can
still fall short after a gap through a seam entry, which no case drives.

3. Ring output budget
---------------------

``ring_sdo`` was held to 20 ns with no hold, which let an upstream bit change at
the edge while the next chip holds ``ring_sdi`` for 2 ns, and left nothing of
the next chip's 20 ns for the board. It is now valid within 16 ns and held
3 ns (output delay 24 ns max and -3 ns min in ``func``), which leaves the board
4 ns of setup and 1 ns of hold.

4. Tests before and after
-------------------------

Each repair has a test of the project that fails on the design before it and
passes after it.

=======================================  ==========================  =======================
Test                                     before the repairs          after
=======================================  ==========================  =======================
finisher unit bench, 528 objects         48 errors (pin case: 255,   pass
                                         128)
linker unit bench, case ``revs_merge``   11 errors                   pass (70 of 70 runs)
chip run ``one_sample``                  elongation 255,             pass
                                         orientation 128
chip run ``merge_revs``                  revs 2                      pass
``make ring-chain``                      setup 24 ns against 20 ns,  pass (20 against 20,
                                         hold 0 ns against 3 ns      3 against 3)
=======================================  ==========================  =======================

A fresh clone of 258bc4f passed CI (34 passed, 0 failed) in 15 min 51 s on
four cores beside a seven-thread global route. Its steps include the sign-off
bench, coverage and mutant checks on the twelve runs that sign-off takes, and
``make bench`` with all fourteen.

5. Layout run
-------------

The repairs change the RTL after its freeze and the constraints after layout,
so they were taken in by a new layout run of the whole flow from synthesis,
with the flow of commit 258bc4f (the stages to global route) and the route
stage of commit 4037b93, whose only change is a comment in its hook. The run
used seven threads to global route and fourteen for detailed routing, on a
new machine of the same kind. Placement and the tree took about two thirds of
the earlier machine's time, the global-route stage 38 min against 55 to 65,
and the first router iteration 39 min against 51.

=========================  ====================  ==========================
Stage                      time                  figures
=========================  ====================  ==========================
synthesis                  2 min
floorplan and placement    10 min                placer's estimate -0.543 ns
clock tree                 3 min                 setup -0.51 ns, hold met
                                                 with its 0.05 ns margin
global-route stage         38 min                no overflow, 17.32 m of
                                                 wire, setup -0.349 ns at 7
                                                 endpoints
                                                 (``u_linker.overlaps[2]``),
                                                 68 hold buffers, 2,352
                                                 antenna nets to 0 (3,780
                                                 diodes, 277 jumpers)
=========================  ====================  ==========================

Against the global-route stage of 4ddcb35 (setup -0.517 ns at six endpoints,
hold -0.285 ns at one scan input, 18.09 m of wire) the stage now meets hold
and leaves a smaller setup miss at about the same number of endpoints.

At the tree stage, with placement parasitics, ``ring_sdo`` meets its new
budget at both corners of the flow: setup +5.424 ns at slow (the pad arrives
9.376 ns after the ``clk_ring`` pad edge) and hold +0.350 ns at fast (3.400 ns
against 3.050 ns, the clock insertion of 0.99 ns included, since the budget
counts from the pad edge). The three-cell estimate without the tree had read
1.77 ns against 3.0 ns, so no delay cell was needed on this path.

The route stage (router iterations 0 to 5, 14 threads) took 2 h 25 min and
left fewer violations at every iteration than the route of cf2e6c1 did.

=========  ===============  ===========  ======================
Iteration  this run         time         route of cf2e6c1
=========  ===============  ===========  ======================
0          211,789          39 min       223,397
1          134,840          19 min       148,546
2          120,899          16 min       133,739
3          50,699           29 min       61,744
4          28,475           22 min       35,736
5          18,551           20 min       23,071
=========  ===============  ===========  ======================

Its marker report holds 15,586 markers, of which 7,956 are Metal2 shorts and
5,076 Metal2 spacing, then 1,133 Metal3 shorts, 548 Metal5 shorts and 363
Metal4 shorts. The column east of the converter (806 to 1,210 um in x, 860 to
1,910 um in y) holds 26.6% of them, and the fullest bins of 100 um lie at
(1,100, 600), (800, 1,800), (1,100, 900) and in the middle band's east at
(2,500, 1,500 to 1,600), as in the route of cf7065e. The wire is 14.81 m
(15.48 m before). ``route_fourth.png`` is the routed layout after iteration 5
and ``route_fourth_markers.png`` maps the markers in bins of 100 um (black is
652 markers, north up).

6. Repair stage and sign-off of the route stage
-----------------------------------------------

The repair stage (``flow/eco.tcl``, 10 threads) read the route stage's wires
with slow and fast SPEF from its own extraction. Before repair it read setup
-2.974 ns (TNS -6,855 ns) and hold -0.097 ns at slow, the worst path running
from ``u_coord.period[11]`` through an ``inv_1`` of 3.59 ns on a detoured
net. Its design repair inserted 630 buffers in 1,858 nets and resized 598
cells, its setup repair ended at -0.370 ns (21 endpoints,
``u_slice1.u_second_product.carry[44]``) and its hold repair at +0.033 ns with
52 buffers on estimated parasitics, and 3,775 nets were redrawn. Its router's
first iteration counted 49,815 violations at 30% of its work, against 45,103
at the same point of the route stage's first iteration and 18,551 at the
route stage's end, so it routes the chip again rather than going on from the
saved wires. It was still in that iteration when this record was written, so
there is no repaired routed database, no GDS and no whole sign-off run of
this layout.

In place of that, sign-off judged the route stage's database as if it were
the final one (``signoff run --only`` with ``-D results`` on a folder whose
``6_final.odb`` is ``5_route.odb``), in two runs beside the repair stage:
placement, routing, antenna, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions, and gatesim, size, equiv, rtl, structure,
crossings, frozen, macros, grid and rebuilt. Lock, design, bench, mutants and
coverage ran in CI, and power, ir, drc, lvs, levels, goals, faults and record
were not run, since they need the GDS or a whole run.

=============================  ========  ==========================================
Check                          verdict   figure
=============================  ========  ==========================================
gatesim, size, equiv, rtl,     pass      every item
structure, crossings, macros,
rebuilt, placement, corners,
sdc, constrained, exceptions
parasitics                     fail      every loaded net annotated; the only item
                                         that failed was its pending row, under
                                         which nothing failed, and that row has
                                         been removed
slack                          fail      setup -3.071 ns at slow in func (1,786
                                         endpoints), hold -0.122 ns at fast,
                                         recovery -4.251 ns in shift;
                                         gating setup met (its row removed)
electrical                     open      1,996 pins over slew and 1,290 over
                                         capacitance at slow
clocks                         open      447.5 ps of clock slew at 4 pins at typical
antenna                        open      2,139 nets over the ratio
grid                           fail      828,224 filler supply pins on no net, since
                                         the route stage fills after its last
                                         global_connect
routing                        fail      17,643 markers (Metal2 shorts 9,614 and
                                         spacing 5,021), 4,061 shorts, no open net;
                                         no net above TopMetal1, so the analog
                                         straps' top-layer row has been removed
frozen                         n/a       nothing listed
=============================  ========  ==========================================

``ring_sdo`` meets its new budget at every corner in ``func``, read from
sign-off's timing of the extracted route stage:

======  ===========  ==========
Corner  setup slack  hold slack
======  ===========  ==========
slow    +3.661 ns    +5.901 ns
typ     +7.814 ns    +2.368 ns
fast    +10.030 ns   +0.618 ns
======  ===========  ==========

In ``shift`` it misses the 8 ns bound on the outputs by 0.491 ns at slow, and
``status_error`` misses its budget by 0.020 ns in ``func`` at slow. Both were
not listed before and now stand in ``signoff/pending``, with the other items
above at their new figures.
