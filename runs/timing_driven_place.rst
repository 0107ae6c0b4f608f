Timing-driven placement, tree without macro obstructions, router layers
=======================================================================

1. Cause
--------

The landing state of the reworked design (flow of commit 666269b, run record
of the reworked placement, section 4) missed setup by 4.91 ns after the tree
and left 9,947 overflow after five rounds of global routing. Its global
placement was driven by routability alone. OpenSTA on its ``3_place.odb``
(placement parasitics, slow corner, before the tree's repair) gave a worst
slack of -9.04 ns and a total of -10,599.70 ns, with an SRAM address enable
(``u_seg0.u_macro/A_MEN``) at the worst endpoint. The reason given for leaving
timing-driven placement off was that scan is stitched after global placement.
The shift paths are short, and the func paths that timing-driven placement
weights do not depend on the scan order, so that reason does not hold.

2. Runs
-------

Every run below started from the synthesis of the flow of this record, with
eight threads for the flow stages and four for the trials, in scratch copies
of the build folder where a trial changed one setting.

=====  ============================================================  =======================
Run    Change                                                        Stage judged
=====  ============================================================  =======================
TD     ``GPL_TIMING_DRIVEN = 1`` (placement)                         placement, tree
TD-A   TD, tree built with ``-no_obstruction_aware``                 tree, global route
TD-B   TD, ``CTS_BUF_DISTANCE = 200``                                tree
TD-C   TD-A, router adjustments 0.30 on Metal3 and 0.15 on Metal5    global route
TD-D   TD-A, ``-routability_use_grt`` in global placement            placement, failed
TD-E   TD-C, the coordinate unit's cells in an inclusive region      placement, failed
       south and east of the converter (x 363 to 1150 um, then to
       1500 um)
TD-F   TD-C, hard placement blockage over the pocket north of the    placement, global route
       converter (x 363 to 803 um, y 1880 to 2188 um), made before
       global placement
=====  ============================================================  =======================

3. Placement and tree
---------------------

OpenSTA gave the figures below on each run's database, with placement
parasitics at the slow corner (ideal clocks on ``3_place.odb``, propagated
clocks on ``4_cts.odb``). The flow log's figures are those printed at the end
of the tree stage, after its bounded setup repair and the hold repair.

=====================================================  ============  ============  ============
Figure                                                 666269b       TD            TD-A
=====================================================  ============  ============  ============
placement: worst setup, OpenSTA                        -9.04 ns      -1.50 ns      -1.50 ns
placement: total negative slack, OpenSTA               -10,599.70    -466.78       -466.78
tree: worst setup, flow log                            -4.58 ns      -0.39 ns      -0.40 ns
tree: total negative slack, flow log                   -3,147.51     -3.96         -0.59
tree: worst setup, OpenSTA, propagated clocks          -4.91 ns      not run       -0.69 ns
tree: worst hold after repair, flow log                +0.05 ns      +0.05 ns      +0.05 ns
tree: hold buffers                                     356           441           323
clock tree check, ``clk_core`` insertion at slow       3.301 ns      3.683 ns      3.276 ns
clock tree check, ``clk_core`` skew at slow            0.535 ns      0.903 ns      0.457 ns
clock tree check, every item                           pass          fail          pass
converter timing check, every item                     pass          pass          pass
=====================================================  ============  ============  ============

The placement target of the requirements (worst setup at least -0.43 ns before
the tree, 5% of the period) is not met by the placement itself (-1.50 ns), and
is met after the tree's bounded repair (-0.40 ns in the flow log). The OpenSTA
figure with propagated clocks (-0.69 ns) is worse than the flow log's, mostly
by the 0.48 ns of clock skew between the launching configuration register and
the capturing ``u_linker.overlaps`` register on the worst path::

    u_ringif.cfg_tolerance[1]/CLK    3.06   (clock arrival)
    _425010_/Y                       7.98   (carry chain, a21oi and nand2)
    place33603/X                     8.96   (two sg13g2_buf_1 of repair)
    u_linker.overlaps[3]/D          11.52   required 10.83, slack -0.69

At the placement, the worst path of TD ran through six ``sg13g2_buf_1`` in
series (``place33834`` to ``place33823``), each driving seven or eight loads,
which placement repair strung under the Liberty fanout limit of 8; 2.0 ns of
that path are these buffers. The bounded setup repair after the tree removed
most of them. Gain-based buffering (``repair_design -buffer_gain``) was tried
on the TD placement to build balanced trees instead, and stopped with
EST-0104 before any change; it is deprecated in this OpenROAD.

With timing-driven placement, the tree of TD broke its limits. Branch
buffers of the register tree had been moved to the edges of the macros'
halos, up to 1.2 mm from their leaves: ``clkbuf_9_429__f`` stood at
(1582, 1637) um and drove five leaf buffers at y 2446 to 2488 um, in the
north channel between ``u_obj1`` and ``u_obj3``, through 0.26 pF of wire, so
those leaves came 0.66 ns after their parent and 0.9 ns after the earliest
registers. TD-A builds the tree without the macro obstructions
(``-no_obstruction_aware``), and the detailed placement legalizes the branch
buffers into the nearest rows. Insertion and skew then pass at every corner,
and 118 fewer hold buffers are needed. TD-B, buffers 200 um apart, made it
worse (4.139 ns insertion, 1.129 ns skew at slow).

4. Global route
---------------

The figures are those of ``make -f flow/flow.mk grt-placed``, which builds the
tree as the flow does and routes the placement without repair. The report
sum is the sum of the overflow in the congestion report after the round
named; the router's total is its own final figure.

=====================================================  ============  ============  ============
Figure                                                 666269b       TD            TD-C
=====================================================  ============  ============  ============
router adjustments Metal2, Metal3, Metal4, Metal5,     0.25, 0.50,   0.25, 0.50,   0.25, 0.30,
TopMetal1                                              0, 0.30, 0    0, 0.30, 0    0, 0.15, 0
report sum after 5 rounds                              not kept      8,684         3,843
report sum after 10 rounds                             not run       4,658         969
report sum after 15 rounds                             not run       3,558         649
router total after the last round                      9,947 (5)     not ended     598 (15)
wire                                                   18.05 m       not ended     19.07 m
=====================================================  ============  ============  ============

The run TD was stopped after 20 of 30 rounds, once TD-C had shown the effect
of the router adjustments. The wire of TD-C is 1.0 m longer than that of the
landing state; how much of that comes from the placement and how much from
the adjustments was not separated.

After 15 rounds of TD-C, 396 of the 649 are in the 200 um column east of the
converter (x 600 to 800 um), between y 1200 and 2400 um, and 197 gcells
inside the converter carry a wire with no capacity. The 50 nets through the
converter each join cells north of it to cells south of it. The coordinate
unit is placed on both sides (``timing_driven_place_units.png``, orange), and
repair and scan stitching add nets between the two parts, for example::

    net46838   u_ringif.cfg_threshold[13]/SCD at (506, 727) um
               wire46839/X at (494, 1903) um
    net41651   place41652/X at (611, 1926) um
               four loads at (566 to 572, 1121 to 1140) um

The placer counts such a net at its half-perimeter, through the converter,
while the router must take it round the converter's east edge, 460 um
further, where the halo carries no Metal5 or TopMetal1. The remaining
overflow near ``u_obj4``'s north-west corner (122) and in the north-east
(35) is of the ordinary kind.

The pictures are those of TD (and TD-A, whose placement is the same):
``timing_driven_place.png`` (placed layout), ``timing_driven_place_rudy.png``
(RUDY map) and ``timing_driven_place_units.png`` (cells by unit).

TD-D, global placement with the global router's congestion in place of the
RUDY map (``-routability_use_grt``), stopped in its timing-driven pass with
RSZ-0074 (no route tree for a net) after 14 minutes, and was not pursued.

TD-E put the 7,379 cells of the coordinate unit (its registers and the logic
feeding them) into an inclusive region that holds the converter and the core
south and east of it, so that the unit would stand on one side of the
converter. With the region 1150 um wide, global placement warned that the
target density was too low for the region's free area and then stopped on
divergence (GPL-0307); 1500 um wide, it stopped with an invalid step length
(GPL-0305). The region was not kept.

TD-F blocks the pocket between the converter's north halo and the halo of
row N2, where the northern part of the coordinate unit stood. The figures of
its placement and of the global route of its placement are below, with
TD-C's for comparison.

=====================================================  ============  ============
Figure                                                 TD-C          TD-F
=====================================================  ============  ============
utilization of the free rows                           52.4%         54.4%
placement: worst setup, OpenSTA                        -1.50 ns      -1.36 ns
placement: total negative slack, OpenSTA               -466.78       -460.28
report sum after 5 rounds                              3,843         3,200
report sum after 10 rounds                             969           460
report sum after 15 rounds                             649           289
router total after 15 rounds                           598           308
wire                                                   19.07 m       18.92 m
gcells inside the converter with a wire, 10 rounds     not counted   98
=====================================================  ============  ============

No 200 um tile of TD-F holds more than 51 of the overflow after ten rounds.
The rest lies at the ends of the channel between rows S1 and S2 (x 1200 to
1400 um and 1800 to 2000 um, y 400 to 1000 um), whose SRAM pins all face the
channel and whose east end is closed by ``u_rec``, and still in the column
east of the converter. The blockage went into the floorplan
(``flow/macros.tcl``), where it also stands in the free-row count of the
floorplan check.

5. Flow of commit 9d4db60
-------------------------

The flow with the pocket blocked in the floorplan was run from the synthesis
of the flows above (eight threads). The blockage made in the floorplan moves
the tap cells as well, so the placement is not that of TD-F.

=====================================================  ============
Figure                                                 9d4db60
=====================================================  ============
utilization of the free rows                           54.4%
placement: worst setup and total, OpenSTA              -1.58 ns, -499.62
tree: worst setup and total, flow log                  -0.27 ns, -0.45
tree: worst setup and total, OpenSTA, propagated       -0.60 ns, -24.77
tree: worst hold after repair, flow log; hold buffers  +0.05 ns; 349
``clk_core`` insertion and skew at slow                3.291 ns, 0.488 ns
clock tree check, every item                           pass
converter timing check, every item                     pass
scan shift check                                       pass; chains of 3748, 3762,
                                                       3733 and 3748 flops, 2 lockups
floorplan figures check                                pass
=====================================================  ============

The placed layout of this flow and its RUDY map are
``timing_driven_place_pocket.png`` and ``timing_driven_place_pocket_rudy.png``
(``make -f flow/flow.mk picture congestion`` on its build).

6. Global-route stage
---------------------

The flow's global-route stage (``make -f flow/flow.mk grt``) routes the tree
database with forty rip-up rounds, then repairs the design and timing on
global-route parasitics and the antennas, with incremental routes after each.
It was run on the tree of the flow of 03e4e52 with the route settings of
9d4db60 (run TD-C, eight threads), and on the flow of 9d4db60 itself. The
figures are the sums of the congestion reports after the round named, and
the router's final figure after forty rounds.

=====================================================  ============  ============
Figure                                                 TD-C          9d4db60
=====================================================  ============  ============
report sum after 10 rounds                             813           509
report sum after 20 rounds                             918           521
report sum after 30 rounds                             420           not reached
router total after 40 rounds                           428           not reached
wire after 40 rounds                                   20.23 m       not reached
=====================================================  ============  ============

The stage routes the tree database, whose clock tree, repair and 323 to 349
hold buffers the placement's route does not carry, and its overflow stays
above that of the placement's route (308 after fifteen rounds for TD-F). The
rounds do not converge steadily: the total rose between the tenth and the
twentieth round of both runs. Neither run reached zero, so the gate of
``flow/flow.mk`` keeps detailed routing from starting. The repair of TD-C on
global-route parasitics had not ended when this record was written, and
the stage of 9d4db60 had not ended its rounds.
